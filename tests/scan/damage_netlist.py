#!/usr/bin/env python3
# =============================================================================
# damage_netlist.py : broken scan chains for the check's self-test
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def find_instance(text, name):
    """Start and end of the statement that instantiates name."""
    for written in (f"\\{name} ", f" {name} "):
        for match in re.finditer(r"\n\s*\w+\s+" + re.escape(written.lstrip()) + r"\s*\(", text):
            end = text.index(");", match.end())
            return match.start(), end + 2
    raise SystemExit(f"no instance {name} in the netlist")


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\((\\\S+\s*|[^()\s]*)\)", statement)
    if not match:
        raise SystemExit(f"no pin {pin} in: {statement[:100]}")
    return match.group(1)


def reconnect(text, name, pin, net):
    start, end = find_instance(text, name)
    statement = text[start:end]
    changed = re.sub(r"\." + pin + r"\((\\\S+\s*|[^()\s]*)\)", lambda _: f".{pin}({net})", statement, count=1)
    return text[:start] + changed + text[end:]


def top_flop(chains, chain, index):
    flop = chains[chain]["flops"][index]
    if "/" in flop:
        raise SystemExit(f"flop {index} of chain {chain} is inside a partition")
    return flop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    chains = {record["chain"]: record for record in json.loads(Path(arguments.chains).read_text())["chains"]}
    text = Path(arguments.netlist).read_text()

    # Chain 3 bypasses one flop
    skipped = top_flop(chains, 3, 100)
    follower = top_flop(chains, 3, 101)
    start, end = find_instance(text, skipped)
    text = reconnect(text, follower, "SI", pin_net(text[start:end], "SI"))
    print(f"chain 3: {follower} takes the scan input of {skipped}, which leaves the chain")

    # Chain 9 has one flop held in capture
    captured = top_flop(chains, 9, 50)
    text = reconnect(text, captured, "SE", "1'b0")
    print(f"chain 9: scan enable of {captured} tied low")

    # Chain 12 has one scan input tied high
    tied = top_flop(chains, 12, 200)
    text = reconnect(text, tied, "SI", "1'b1")
    print(f"chain 12: scan input of {tied} tied high")

    Path(arguments.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
