#!/usr/bin/env bash
# SRAM wrappers with gated clocks against the macro models in Poppy, once as written (must pass)
# and once with the gate's enable held low in a copy of the wrappers (must fail).
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/sram_gate_test
mkdir -p "$build/broken"

run() {
  local name=$1 data=$2 meta=$3 status=0
  poppy sim "$data" "$meta" rtl/sbc_clock_gate.sv model/cells/ICGx2_ASAP7_75t_L.sv \
    model/macros/fakeram7_64x256.sv model/macros/fakeram_256x64.sv tests/sram_gate_tb.sv \
    --top sram_gate_tb --timescale 1ns/1ps --seed 1 > "$build/$name.log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -q '^PASS sram_gate' "$build/$name.log"; then
    echo pass
  else
    echo fail
  fi
}

for ram in sbc_sram_64x256 sbc_sram_256x64; do
  sed -e 's/\.enable(enable),/.enable(1'"'"'b0),/' rtl/$ram.sv > "$build/broken/$ram.sv"
  if cmp -s rtl/$ram.sv "$build/broken/$ram.sv"; then
    echo "sram_gate_test: FAIL, the broken copy of $ram equals the wrapper"
    exit 1
  fi
done

written=$(run written rtl/sbc_sram_64x256.sv rtl/sbc_sram_256x64.sv)
broken=$(run broken "$build/broken/sbc_sram_64x256.sv" "$build/broken/sbc_sram_256x64.sv")
tail -2 "$build/written.log"
echo "sram_gate_test: wrappers as written $written, with the gates held closed $broken"
if [ "$written" != pass ] || [ "$broken" != fail ]; then
  echo "sram_gate_test: FAIL"
  exit 1
fi
echo "sram_gate_test: PASS"
