#!/usr/bin/env bash
# Four-state reset check of sbc_top in Poppy: no control output is unknown after the minimum reset
#
# The RTL files come from design.json, the models and the testbench from tools/reset_xcheck.f.
# RTL_LIST=FILE replaces the RTL list, SEED=N sets the seed. Passes only on exit 0 with the PASS line.
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/reset_xcheck
mkdir -p "$build"

rtl_list=${RTL_LIST:-$build/rtl.f}
if [ -z "${RTL_LIST:-}" ]; then
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$rtl_list"
fi

status=0
poppy sim -f "$rtl_list" -f tools/reset_xcheck.f --top reset_xcheck_tb --timescale 1ns/1ps \
  --seed "${SEED:-1}" --threads 2 --build-threads 2 > "$build/sim.log" 2>&1 || status=$?
cat "$build/sim.log"

if [ "$status" -ne 0 ] || ! grep -q '^PASS reset_xcheck' "$build/sim.log"; then
  echo "reset_xcheck: FAIL (exit $status)"
  exit 1
fi
echo "reset_xcheck: PASS"
