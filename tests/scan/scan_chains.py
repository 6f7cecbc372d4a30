#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chain trace and shift result table
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

FRAMER = "fgd_framer"


# =============================================================================
# Netlist reading
# =============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def normalize(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_concat(text):
    text = text.strip()
    if not (text.startswith("{") and text.endswith("}")):
        return [normalize(text)]
    return [normalize(part) for part in re.split(r",\s*", text[1:-1].strip())]


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s*)|(?:[^()\s]*))\s*\)")


def read_netlist(path):
    text = strip_comments(Path(path).read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        body = match.group(3)
        statements = re.split(r";\s*(?=\S)", body)
        for statement in statements:
            statement = statement.strip().rstrip(";").strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                declaration = re.match(r"(input|output|inout)\s*(?:wire|logic|reg)?\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                names = [normalize(name) for name in declaration.group(5).split(",")]
                for name in names:
                    module.ports[name] = declaration.group(1)
                    if declaration.group(2):
                        module.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                continue
            if head in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            if head == "assign":
                assignment = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", statement, re.S)
                if not assignment:
                    raise SystemExit(f"{path}: unreadable assignment: {statement[:120]}")
                module.assigns.append((normalize(assignment.group(1)), normalize(assignment.group(2))))
                continue
            instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                raise SystemExit(f"{path}: unreadable statement: {statement[:120]}")
            pins = {}
            for connection in CONNECTION.finditer(instance.group(3)):
                pins[connection.group(1)] = split_concat(connection.group(2))
            module.instances.append((instance.group(1), normalize(instance.group(2)), pins))
        modules[module.name] = module
    return modules


def cell_outputs(kit_files):
    outputs = {}
    for path in kit_files:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*[;)]", match.group(2) + ";" + match.group(3)):
                names.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
            outputs[match.group(1)] = names
    return outputs


# =============================================================================
# Connectivity
# =============================================================================

class Level:
    def __init__(self, module, outputs_of, child_widths):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        self.driver = {}
        self.instances = {}
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            for pin, nets in pins.items():
                if cell in child_widths and pin in child_widths[cell]:
                    high, low = child_widths[cell][pin]
                    bits = [f"{pin}[{index}]" for index in range(high, low - 1, -1)] if high >= low \
                        else [f"{pin}[{index}]" for index in range(high, low + 1)]
                else:
                    bits = [pin]
                if cell not in outputs_of:
                    raise SystemExit(f"{module.name}: no model gives the pin directions of {cell}")
                for bit, net in zip(bits, nets):
                    if pin in outputs_of[cell]:
                        net = self.resolve(net)
                        if net in self.driver:
                            raise SystemExit(f"{module.name}: net {net} has two drivers")
                        self.driver[net] = (name, bit)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def pin_net(self, instance, bit):
        cell, pins = self.instances[instance]
        match = re.match(r"(\w+)\[(\d+)\]$", bit)
        if bit in pins:
            return self.resolve(pins[bit][0])
        if match and match.group(1) in pins:
            return self.resolve(pins[match.group(1)][-1 - int(match.group(2))])
        return None


# =============================================================================
# Tracing
# =============================================================================

class ChainError(Exception):
    pass


def trace_back(level, start_net, stop_ports, on_framer):
    """Walks from a net back to an input port, returning the scan flops in
    shift order, the number of inversions and the lockup latches met."""
    flops = []
    latches = []
    inversions = 0
    net = level.resolve(start_net)
    for _ in range(1_000_000):
        if net in stop_ports:
            flops.reverse()
            latches.reverse()
            return net, flops, inversions, latches
        if net not in level.driver:
            raise ChainError(f"{level.module.name}: net {net} has no driver and is no scan input")
        instance, pin = level.driver[net]
        cell = level.instances[instance][0]
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(instance)
            inversions += 1
            net = level.pin_net(instance, "SI")
        elif re.match(r"(BUF|HB)\w*_ASAP7", cell):
            net = level.pin_net(instance, "A")
        elif re.match(r"INV\w*_ASAP7", cell):
            inversions += 1
            net = level.pin_net(instance, "A")
        elif re.match(r"(DLL|DHL)\w*_ASAP7", cell):
            latches.append(instance)
            net = level.pin_net(instance, "D")
        elif cell == FRAMER:
            inner_flops, inner_inversions, inner_latches, entry = on_framer(instance, pin)
            flops.extend(reversed(inner_flops))
            latches.extend(reversed(inner_latches))
            inversions += inner_inversions
            net = level.pin_net(instance, entry)
        else:
            raise ChainError(f"{level.module.name}: chain passes through {cell} {instance}/{pin}")
        if net is None:
            raise ChainError(f"{level.module.name}: {instance} ({cell}) has an open scan input")
    raise ChainError(f"{level.module.name}: chain from {start_net} does not end")


def trace(top, framer, outputs_of):
    child_widths = {FRAMER: framer.widths}
    top_level = Level(top, outputs_of, child_widths)
    framer_level = Level(framer, outputs_of, {})

    framer_inputs = {f"scan_in[{index}]" for index in range(2)}
    framer_chains = {}
    for bit in range(2):
        port = f"scan_out[{bit}]"
        try:
            entry, flops, inversions, latches = trace_back(framer_level, port, framer_inputs, None)
            framer_chains[port] = (flops, inversions, latches, entry, None)
        except ChainError as error:
            framer_chains[port] = ([], 0, [], None, str(error))

    def on_framer(instance, pin):
        flops, inversions, latches, entry, error = framer_chains[pin]
        if error:
            raise ChainError(f"{instance}: {error}")
        return [f"{instance}/{flop}" for flop in flops], inversions, [f"{instance}/{latch}" for latch in latches], entry

    high, low = top.widths["scan_out"]
    chains = []
    top_inputs = {f"scan_in[{index}]" for index in range(low, high + 1)}
    for index in range(low, high + 1):
        record = {"chain": index, "length": 0, "inverting": False, "top_flops": 0,
                  "partition": "", "partition_flops": 0, "latches": [], "error": "", "flops": []}
        try:
            entry, flops, inversions, latches = trace_back(top_level, f"scan_out[{index}]", top_inputs, on_framer)
            record["entry"] = entry
            if entry != f"scan_in[{index}]":
                raise ChainError(f"scan_out[{index}] is reached from {entry}")
            record["flops"] = flops
            record["length"] = len(flops)
            record["inverting"] = inversions % 2 == 1
            record["latches"] = latches
            record["top_flops"] = sum(1 for flop in flops if "/" not in flop)
            inner = [flop for flop in flops if "/" in flop]
            record["partition_flops"] = len(inner)
            record["partition"] = ", ".join(sorted({flop.split("/")[0] for flop in inner}))
        except ChainError as error:
            record["error"] = str(error)
        chains.append(record)

    framer_count = sum(1 for cell, _, _ in top.instances if cell == FRAMER)
    top_scan = [name for cell, name, _ in top.instances if cell.startswith("SDFH")]
    framer_scan = [name for cell, name, _ in framer.instances if cell.startswith("SDFH")]
    every_flop = set(top_scan)
    for cell, instance, _ in top.instances:
        if cell == FRAMER:
            every_flop.update(f"{instance}/{name}" for name in framer_scan)
    unscanned = sum(1 for cell, _, _ in top.instances if cell.startswith("DFF")) \
        + framer_count * sum(1 for cell, _, _ in framer.instances if cell.startswith("DFF"))
    return chains, every_flop, framer_count, len(top_scan), len(framer_scan), unscanned


# =============================================================================
# Stitch reports
# =============================================================================

def stitch_counts(top_report, framer_report):
    top_counts = {}
    for line in Path(top_report).read_text().splitlines():
        match = re.match(r"chain\s+(\d+):\s+(\d+) top flops, .* then (\w+)/scan_in\[(\d+)\]", line)
        if match:
            top_counts[int(match.group(1))] = (int(match.group(2)), match.group(3), int(match.group(4)))
    framer_counts = {}
    for line in Path(framer_report).read_text().splitlines():
        match = re.match(r"chain (\d+): (\d+) flops", line)
        if match:
            framer_counts[int(match.group(1))] = int(match.group(2))
    return top_counts, framer_counts


# =============================================================================
# Commands
# =============================================================================

def command_trace(arguments):
    kit = Path(arguments.kit)
    kit_files = sorted(kit.glob("asap7sc7p5t_*.v")) + [Path(arguments.sram)]
    outputs_of = cell_outputs(kit_files)
    for name, suffix in list(outputs_of.items()):
        if name.endswith("_ASAP7_75t_R"):
            for tag in ("L", "SL"):
                outputs_of.setdefault(name[:-1] + tag, suffix)
    top = read_netlist(arguments.top)["lajes_fgd"]
    framer = read_netlist(arguments.framer)[FRAMER]
    outputs_of[FRAMER] = {port for port, direction in framer.ports.items() if direction == "output"}

    chains, every_flop, framer_count, top_scan, framer_scan, unscanned = trace(top, framer, outputs_of)

    seen = {}
    for record in chains:
        for flop in record["flops"]:
            seen.setdefault(flop, []).append(record["chain"])
    repeated = sorted(flop for flop, owners in seen.items() if len(owners) > 1)
    missing = sorted(every_flop - set(seen))

    top_counts, framer_counts = stitch_counts(arguments.top_report, arguments.framer_report)
    for record in chains:
        expected = top_counts.get(record["chain"])
        if expected is None:
            record["stitched"] = None
            continue
        top_expected, partition, bit = expected
        record["stitched"] = top_expected + framer_counts.get(bit, 0)
        record["stitched_partition"] = partition

    result = {
        "chains": chains,
        "scan_flops": len(every_flop),
        "top_scan_flops": top_scan,
        "framer_scan_flops": framer_scan,
        "framers": framer_count,
        "unscanned": unscanned,
        "repeated": repeated,
        "missing": missing,
    }
    Path(arguments.output).write_text(json.dumps(result, indent=1))
    longest = max(record["length"] for record in chains)
    print(f"traced {len(chains)} chains, {sum(r['length'] for r in chains)} of {len(every_flop)} scan flops, longest {longest}")
    return 0


def command_report(arguments):
    traced = json.loads(Path(arguments.chains).read_text())
    measured = {}
    completed = False
    if Path(arguments.log).exists():
        for line in Path(arguments.log).read_text().splitlines():
            match = re.match(r"SHIFT chain (\d+) length (\d+|none) inverting (\d|-)", line)
            if match:
                length = None if match.group(2) == "none" else int(match.group(2))
                inverting = None if match.group(3) == "-" else match.group(3) == "1"
                measured[int(match.group(1))] = (length, inverting)
            if line.startswith("SHIFT done"):
                completed = True

    failures = []
    rows = []
    for record in traced["chains"]:
        chain = record["chain"]
        length, inverting = measured.get(chain, (None, None))
        problems = []
        if record["error"]:
            problems.append(record["error"])
        if record.get("stitched") is None:
            problems.append("not in the stitch report")
        elif record["stitched"] != record["length"]:
            problems.append(f"stitch report gives {record['stitched']} flops")
        elif record["stitched_partition"] != record["partition"]:
            problems.append(f"stitch report passes through {record['stitched_partition']}")
        if chain not in measured:
            problems.append("no simulation result")
        elif length is None:
            problems.append("scan_out never shows the pattern")
        elif length != record["length"] or inverting != record["inverting"]:
            polarity = "inverted" if inverting else "true"
            problems.append(f"pattern seen after {length} cycles, {polarity}")
        verdict = "FAIL" if problems else "pass"
        rows.append((chain, record["top_flops"], record["partition"] or "-", record["partition_flops"],
                     len(record["latches"]), record["length"], "inverted" if record["inverting"] else "true",
                     "-" if length is None else length, verdict))
        for problem in problems:
            failures.append(f"chain {chain}: {problem}")

    header = ("chain", "top", "partition", "part", "latches", "length", "polarity", "shifted", "result")
    print("%5s %5s  %-10s %5s %7s %7s %8s %7s  %s" % header)
    for row in rows:
        print("%5d %5d  %-10s %5d %7d %7d %8s %7s  %s" % row)

    total = sum(record["length"] for record in traced["chains"])
    print(f"scan flops in chains {total}, in the design {traced['scan_flops']} "
          f"(top {traced['top_scan_flops']}, {traced['framers']} x {FRAMER} {traced['framer_scan_flops']})")
    print(f"flops without scan, left out of the chains: {traced['unscanned']}")
    if total != traced["scan_flops"]:
        failures.append(f"chains hold {total} scan flops, the design has {traced['scan_flops']}")
    for flop in traced["repeated"][:5]:
        failures.append(f"{flop} is shifted more than once")
    for flop in traced["missing"][:5]:
        failures.append(f"{flop} is in no chain")
    if len(traced["missing"]) > 5:
        failures.append(f"{len(traced['missing']) - 5} more scan flops are in no chain")
    if not completed:
        failures.append("the shift simulation did not complete")

    for failure in failures:
        print(f"FAIL {failure}")
    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


def command_cycles(arguments):
    traced = json.loads(Path(arguments.chains).read_text())
    print(max(record["length"] for record in traced["chains"]) + arguments.pattern)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace_command = commands.add_parser("trace")
    trace_command.add_argument("--top", required=True)
    trace_command.add_argument("--framer", required=True)
    trace_command.add_argument("--kit", required=True)
    trace_command.add_argument("--sram", required=True)
    trace_command.add_argument("--top-report", required=True)
    trace_command.add_argument("--framer-report", required=True)
    trace_command.add_argument("--output", required=True)

    report_command = commands.add_parser("report")
    report_command.add_argument("--chains", required=True)
    report_command.add_argument("--log", required=True)

    cycles_command = commands.add_parser("cycles")
    cycles_command.add_argument("--chains", required=True)
    cycles_command.add_argument("--pattern", type=int, required=True)

    arguments = parser.parse_args()
    handler = {"trace": command_trace, "report": command_report, "cycles": command_cycles}[arguments.command]
    sys.exit(handler(arguments))


if __name__ == "__main__":
    main()
