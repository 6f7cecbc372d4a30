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

# Each step's command, by name. A failed step does not stop the later ones,
# so one run lists every miss. The check steps run make with -k,
# so that a check's self-test runs after the check itself fails (r50: the
# flat-timing self-test was not reached).
#
# Steps run in waves, and the lanes of a wave side by side: the partition's
# sign-off reads nothing the top's layout writes, and the own checks read
# only the finished layouts, so each runs beside the other level's long
# step (about 40 min and 25 min of the whole run saved; the top's detailed
# routes take 12 threads and 32 GB, the partition's sign-off NUM_CORES
# jobs). A lane is a list of steps separated by ';', run in order.
declare -A command
command[fgd_framer_layout]="make --no-print-directory fgd_framer-final fgd_framer-views fgd_framer-image"
command[fgd_framer_signoff]="signoff run signoff/fgd_framer.toml -j $NUM_CORES --out $out/fgd_framer"
command[lajes_fgd_layout]="make --no-print-directory lajes_fgd-final lajes_fgd-abstract lajes_fgd-image"
command[lajes_fgd_signoff]="signoff run signoff/lajes_fgd.toml -j $NUM_CORES --out $out/lajes_fgd"
command[floorplan]="make --no-print-directory -k check-floorplan-fgd_framer check-floorplan-lajes_fgd check-floorplan-selftest"
command[clock_tree]="make --no-print-directory -k check-skew-fgd_framer check-skew-lajes_fgd check-skew-selftest"
command[flat_timing]="make --no-print-directory -k check-flat-timing check-flat-timing-selftest"
command[slvt]="make --no-print-directory -k check-slvt check-slvt-selftest"
command[scan_shift]="make --no-print-directory -k check-scan check-scan-selftest"
command[four_state]="make --no-print-directory -k check-x check-x-selftest"
command[handoff]="make --no-print-directory handoff"

waves=(
  "fgd_framer_layout"
  "fgd_framer_signoff|lajes_fgd_layout"
  "lajes_fgd_signoff|floorplan;clock_tree;flat_timing;slvt;scan_shift;four_state;handoff"
)
order=(fgd_framer_layout fgd_framer_signoff lajes_fgd_layout lajes_fgd_signoff
       floorplan clock_tree flat_timing slvt scan_shift four_state handoff)

run_step() {
    local name=$1 start status seconds verdict result
    echo "== $name: ${command[$name]}"
    start=$(date +%s)
    eval "${command[$name]}" > "$out/$name.log" 2>&1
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
    printf "%-5s %-20s %6d s  %s\n" "$result" "$name" "$seconds" "$verdict" > "$out/$name.result"
    cat "$out/$name.result"
    if [ "$result" != "PASS" ]; then
        tail -15 "$out/$name.log" | sed 's/^/      /'
    fi
}

run_lane() {
    local name
    for name in ${1//;/ }; do run_step "$name"; done
}

for name in "${order[@]}"; do rm -f "$out/$name.result"; done
for wave in "${waves[@]}"; do
    for lane in ${wave//|/ }; do run_lane "$lane" & done
    wait
done

# A step whose lane stopped without a result counts as failed.
for name in "${order[@]}"; do
    if [ -f "$out/$name.result" ]; then
        cat "$out/$name.result"
    else
        printf "%-5s %-20s %6s    no result\n" "FAIL" "$name" "-"
    fi
done > "$summary"

echo "signoff: $(grep -c '^PASS' "$summary") passed, $(grep -vc '^PASS' "$summary") open or failed"
! grep -qv '^PASS' "$summary"
