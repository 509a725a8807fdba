#!/usr/bin/env bash
# Four-state reset check of sbc_top in Poppy: no control output is unknown after the minimum reset
#
# The RTL files and the slice count come from the top level's design description (TOP_DESIGN,
# design.json by default), the models and the testbench from tools/reset_xcheck.f. SLICES=N
# replaces the description's SBC_SLICES, RTL_LIST=FILE the RTL list, and SEED=N sets the seed.
# Passes only on exit 0 with the PASS line.
set -euo pipefail
cd "$(dirname "$0")/.."

design=${TOP_DESIGN:-design.json}
slices=${SLICES:-$(python3 -c '
import json, sys
defines = json.load(open(sys.argv[1])).get("defines", [])
print(" ".join(d.split("=", 1)[1] for d in defines if d.startswith("SBC_SLICES=")))' "$design")}
if ! [[ "$slices" =~ ^[0-9]+$ ]]; then
  echo "reset_xcheck: FAIL not run: no single SBC_SLICES in $design, and SLICES is not set"
  exit 1
fi

build=build/reset_xcheck/slices$slices
mkdir -p "$build"

rtl_list=${RTL_LIST:-$build/rtl.f}
if [ -z "${RTL_LIST:-}" ]; then
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$rtl_list"
fi

echo "reset_xcheck: $slices slices, RTL from $rtl_list"
status=0
poppy sim -f "$rtl_list" -f tools/reset_xcheck.f --top reset_xcheck_tb --timescale 1ns/1ps \
  +define+SBC_SLICES=$slices --seed "${SEED:-1}" --threads 2 --build-threads 2 > "$build/sim.log" 2>&1 || status=$?
cat "$build/sim.log"

if [ "$status" -ne 0 ] || ! grep -q '^PASS reset_xcheck' "$build/sim.log"; then
  echo "reset_xcheck: FAIL (exit $status)"
  exit 1
fi
echo "reset_xcheck: PASS"
