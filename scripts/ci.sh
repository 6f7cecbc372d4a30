#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration checks, run in parallel groups
# ============================================================================
set -u
cd "$(dirname "$0")/.."

NUM_CORES="${NUM_CORES:-4}"
out=build/ci
rm -rf "$out"
mkdir -p "$out"

# One group a line: name, then the command
groups=(
  "function_top|signoff run signoff/lajes_fgd.toml -j $NUM_CORES --only lock,design,bench,coverage,mutants,faults --out $out/signoff_lajes_fgd"
  "function_partition|signoff run signoff/fgd_framer.toml -j $NUM_CORES --only lock,design,bench,coverage,mutants --out $out/signoff_fgd_framer"
  "model|python3 -m pytest -q tests/test_model.py"
  "fifo|make --no-print-directory test-fifo"
  "xcheck|make --no-print-directory check-x check-x-selftest"
  "flow_partition|make --no-print-directory ci-flow fgd_framer-early check-floorplan-fgd_framer check-floorplan-selftest"
  "early_top|make --no-print-directory TOP_BUILD=build/lajes_fgd-early FRAMER_VIEWS=build/lajes_fgd-early/views lajes_fgd-early-synth"
)

# Launch
for entry in "${groups[@]}"; do
    name="${entry%%|*}"
    command="${entry#*|}"
    ( eval "$command" > "$out/$name.log" 2>&1; echo $? > "$out/$name.status" ) &
done
wait

# Verdicts
passed=0
failed=0
for entry in "${groups[@]}"; do
    name="${entry%%|*}"
    status=$(cat "$out/$name.status" 2>/dev/null || echo 1)
    if [ "$status" -eq 0 ] && ! grep -q "SIGNOFF FAIL\|SIGNOFF ERROR" "$out/$name.log"; then
        echo "PASS  $name"
        passed=$((passed + 1))
    else
        echo "FAIL  $name (exit $status)"
        tail -25 "$out/$name.log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
done

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
