#!/usr/bin/env bash
# ============================================================================
# signoff.sh : every level to GDS, the sign-off runs and own checks
# ============================================================================
set -u
cd "$(dirname "$0")/.."

NUM_CORES="${NUM_CORES:-4}"
out=build/signoff
mkdir -p "$out"
summary="$out/summary.txt"
: > "$summary"

# One step a line: name, then the command. Steps run in order, and a failed
# step does not stop the later ones, so one run lists every miss. The check
# steps run make with -k, so that a check's self-test runs after the check
# itself fails (r50: the flat-timing self-test was not reached).
steps=(
  "fgd_framer_layout|make --no-print-directory fgd_framer-final fgd_framer-views fgd_framer-image"
  "fgd_framer_signoff|signoff run signoff/fgd_framer.toml -j $NUM_CORES --out $out/fgd_framer"
  "lajes_fgd_layout|make --no-print-directory lajes_fgd-final lajes_fgd-abstract lajes_fgd-image"
  "lajes_fgd_signoff|signoff run signoff/lajes_fgd.toml -j $NUM_CORES --out $out/lajes_fgd"
  "floorplan|make --no-print-directory -k check-floorplan-fgd_framer check-floorplan-lajes_fgd check-floorplan-selftest"
  "clock_tree|make --no-print-directory -k check-skew-fgd_framer check-skew-selftest"
  "flat_timing|make --no-print-directory -k check-flat-timing check-flat-timing-selftest"
  "slvt|make --no-print-directory -k check-slvt check-slvt-selftest"
  "scan_shift|make --no-print-directory -k check-scan check-scan-selftest"
  "four_state|make --no-print-directory -k check-x check-x-selftest"
  "handoff|make --no-print-directory handoff"
)

for entry in "${steps[@]}"; do
    name="${entry%%|*}"
    command="${entry#*|}"
    echo "== $name: $command"
    start=$(date +%s)
    eval "$command" > "$out/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    verdict=$(grep -hoE "^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)" "$out/$name.log" | tail -1)
    if [ "$status" -ne 0 ]; then
        result="FAIL"
    elif [ -n "$verdict" ] && [ "$verdict" != "SIGNOFF PASS" ]; then
        result="OPEN"
    else
        result="PASS"
    fi
    printf "%-5s %-20s %6d s  %s\n" "$result" "$name" "$seconds" "$verdict" | tee -a "$summary"
    if [ "$result" != "PASS" ]; then
        tail -15 "$out/$name.log" | sed 's/^/      /'
    fi
done

echo "signoff: $(grep -c '^PASS' "$summary") passed, $(grep -vc '^PASS' "$summary") open or failed"
! grep -qv '^PASS' "$summary"
