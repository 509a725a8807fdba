#!/usr/bin/env bash
# Scan shift simulation of one level's gate-level netlist in Poppy: run_scan_shift.sh slice|top
#
# The netlist is the level's final one, or else one written from its latest layout database.
# The cells are the kit's Verilog models, renamed at run time for the L and SL flavours.
# Passes only on exit 0 with the PASS line.
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: run_scan_shift.sh slice|top}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=${PLATFORM_DIR:-$flow_home/platforms/asap7}
# The level's build folders and slice count come from the configuration (flow/configurations.mk)
slice_build=${SLICE_BUILD:?SLICE_BUILD is not set}
top_build=${TOP_BUILD:?TOP_BUILD is not set}
slices=${SLICES:?SLICES is not set}
out=${CHECKS:?CHECKS is not set}/scan_shift
mkdir -p "$out"

not_run() {
  echo "scan_shift $level: FAIL not run: $1"
  exit 1
}

# latest netlist of a level: the final one, or one written from the latest database
level_netlist() {
  local build=$1 top=$2 lefs=$3
  if [ -s "$build/6_final.v" ]; then
    echo "$build/6_final.v"
    return
  fi
  local stage def=""
  for stage in 5_3_eco 5_2_route 5_1_grt 4_cts 3_place; do
    if [ -s "$build/$stage.def" ]; then def=$build/$stage.def; break; fi
  done
  [ -n "$def" ] || return 1
  local netlist=$out/${top}_$(basename "$def" .def).v
  openroad -no_init -no_splash -threads 2 -exit <(
    for lef in $lefs; do echo "read_lef $lef"; done
    echo "read_def $def"
    echo "write_verilog $netlist"
  ) > "$out/${top}_netlist.log" 2>&1 || { cat "$out/${top}_netlist.log"; return 1; }
  echo "$netlist"
}

tech_lef=$platform/lef/asap7_tech_1x_201209.lef
cell_lefs="$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
macro_lefs="$platform/lef/fakeram7_64x256.lef $platform/lef/fakeram_256x64.lef"

slice_tsv=${SLICE_SCAN_CHAINS:-$slice_build/4_cts.scan_chains.tsv}
[ -s "$slice_tsv" ] || not_run "$slice_tsv"
slice_netlist=$(level_netlist "$slice_build" sbc_slice "$tech_lef $cell_lefs $macro_lefs") \
  || not_run "$slice_build/6_final.v (and no slice layout database)"

# chain file: index, length, parity of scan_out against scan_in
chains=$out/$level.chains
summary() { awk -v offset="$1" -v extra="$2" \
  '/^# chain/ { print $3 + offset, $5 + extra, $7 }' "$3"; }
case $level in
  slice)
    summary 0 0 "$slice_tsv" > "$chains"
    ports=8
    dut=sbc_slice
    netlists=$slice_netlist
    ;;
  top)
    top_tsv=$top_build/sbc_top.scan_chains.tsv
    [ -s "$top_tsv" ] || not_run "$top_tsv"
    [ -s "$top_build/sbc_slice.lef" ] || not_run "$top_build/sbc_slice.lef"
    top_netlist=$(level_netlist "$top_build" sbc_top "$tech_lef $cell_lefs $top_build/sbc_slice.lef") \
      || not_run "$top_build/6_final.v (and no top layout database)"
    # Each slice chain gets a register stage at each end in the top. Both keep the true value,
    # so the parity is the slice's and the length two more.
    : > "$chains"
    for slice in $(seq 0 $((slices - 1))); do
      summary $((slice * 8)) 2 "$slice_tsv" >> "$chains"
    done
    summary 0 0 "$top_tsv" >> "$chains"
    ports=$((slices * 8 + 2))
    dut=sbc_top
    netlists="$top_netlist $slice_netlist"
    ;;
  *)
    echo "usage: run_scan_shift.sh slice|top" >&2
    exit 2
    ;;
esac
[ "$(wc -l < "$chains")" -eq "$ports" ] || not_run "chain summaries for $ports chains in $chains"

# Kit cell models in both flavours, each primitive once. The flop outputs get a 20 ps delay, so
# that a shift through the zero-delay clock tree does not rest on the order of events in a time step.
cells=$out/cells.v
models="$platform/verilog/stdcell/asap7sc7p5t_*_RVT_*.v $platform/verilog/stdcell/empty.v"
for flavour in L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $models
done | awk '
  /^primitive / { name = $2; sub(/\(.*/, "", name); skip = (name in seen); seen[name] = 1 }
  !skip { print }
  /^endprimitive/ { skip = 0 }' \
| sed -E 's/^(\s*)buf \((Q|QN), int_fwire_(IQ|IQN)\);/\1buf #(0.02) (\2, int_fwire_\3);/' > "$cells"

echo "scan_shift $level: $netlists, chains $chains"
log=$out/$level.log
status=0
poppy sim "$cells" model/macros/fakeram7_64x256.sv model/macros/fakeram_256x64.sv $netlists \
  tests/scan_shift_tb.sv --top scan_shift_tb -nospecify --timescale 1ns/1ps \
  +define+SCAN_DUT=$dut +define+SCAN_PORTS=$ports +chains=$chains \
  --seed 1 --threads 2 --build-threads 2 > "$log" 2>&1 || status=$?
grep -E '^(scan shift|PASS|FAIL)' "$log" | tail -60 || true

if [ "$status" -ne 0 ] || ! grep -q '^PASS scan_shift' "$log"; then
  tail -20 "$log"
  echo "scan_shift $level: FAIL (exit $status, log $log)"
  exit 1
fi
echo "scan_shift $level: PASS"
