#!/usr/bin/env bash
# Unit testbenches of tests/ in Poppy, each against the reference model, from a random start state
# of the unit under test and at two seeds. Usage: tools/run_unit_tests.sh FOLDER
# Passes only when every run exits 0 with its PASS line.
set -euo pipefail
cd "$(dirname "$0")/.."

folder=${1:-build/unit_tests}
mkdir -p "$folder"

# testbench, unit module, RTL files of the unit
tests=(
    "scatter_expand_tb:sbc_scatter:rtl/sbc_pkg.sv rtl/sbc_clock_gate.sv rtl/sbc_scatter.sv"
)

failed=0
for test in "${tests[@]}"; do
    IFS=: read -r top unit files <<< "$test"
    for seed in 1 2; do
        log=$folder/$top.seed$seed.log
        status=0
        poppy sim $files model/sbc_model_pkg.sv model/cells/ICGx2_ASAP7_75t_L.sv "tests/$top.sv" \
            --top "$top" --timescale 1ns/1ps --seed "$seed" --two-state=random:"$seed" \
            --two-state-module "$unit" --threads 2 --build-threads 2 > "$log" 2>&1 || status=$?
        if [ "$status" -eq 0 ] && grep -q "^PASS ${top%_tb}" "$log"; then
            echo "unit test $top seed $seed: $(grep "^PASS" "$log")"
        else
            echo "unit test $top seed $seed: FAIL (exit $status), log in $log"
            tail -n 5 "$log"
            failed=1
        fi
    done
done
exit $failed
