#!/bin/bash
# Equivalence of recoded slice units with their form at a base commit: eqcheck of each unit's
# synthesized netlist against gatesyn's reference of the unit at the base commit, registers paired
# one to one and either polarity.
# Usage: tools/eqcheck_units.sh BASE FOLDER [NAME..]
# The names pick units of the list below, all by default. SYNTH_LIBS names the cell libraries and
# SYNTH_DONT_USE the cells that synthesis must not use.
# Each unit's verdict, time and register pairs go to FOLDER/results.tsv, and the script exits 1
# unless every unit passes.
set -euo pipefail

base=$1
folder=$2
shift 2
threads=${THREADS:-4}

# the units at the slice's parameters: name, file, module, parameters. The scatter is not listed:
# its crossbar differs from release 1.1 where a source register holds a value that only power-up
# gives it, so it has a unit testbench against the reference model instead.
all_units=(
    "store_rx:sbc_link_rx.sv:sbc_link_rx:WIDTH=325,CLASSES=1,DEPTH=8"
    "load_rx:sbc_link_rx.sv:sbc_link_rx:WIDTH=296,CLASSES=2,DEPTH=8,SECOND_DEPTH=4,CLASS_BIT=295"
    "store_tx:sbc_link_tx.sv:sbc_link_tx:WIDTH=304,LEVELS=3"
    "load_tx:sbc_link_tx.sv:sbc_link_tx:WIDTH=296"
    "classify:sbc_classify.sv:sbc_classify:SIDE_BITS=37"
    "gather:sbc_gather.sv:sbc_gather:SIDE_BITS=37"
    "merge:sbc_merge.sv:sbc_merge"
)
units=()
for unit in "${all_units[@]}"; do
    if [ $# -eq 0 ] || [[ " $* " == *" ${unit%%:*} "* ]]; then
        units+=("$unit")
    fi
done
if [ ${#units[@]} -eq 0 ] || { [ $# -gt 0 ] && [ ${#units[@]} -ne $# ]; }; then
    echo "unit equivalence: no unit or an unknown one in '$*'" >&2
    exit 1
fi

for lib in $SYNTH_LIBS; do
    test -s "$lib" || { echo "unit equivalence: library $lib is missing" >&2; exit 1; }
done
libs=""
for lib in $SYNTH_LIBS; do libs="$libs --lib $lib"; done
liberty=$(printf "'%s', " $SYNTH_LIBS)

# eqcheck refuses paths through links and inputs in its own folder: work in the real folder,
# with the inputs one folder below.
mkdir -p "$folder"
root=$(pwd -P)
top_folder=$(cd "$folder" && pwd -P)
results=$top_folder/results.tsv
printf 'unit\tverdict\texit\tseconds\tpaired\tturned\tunpaired\n' > "$results"
failed=0

for unit in "${units[@]}"; do
    IFS=: read -r name file module parameters <<< "$unit"
    work=$top_folder/$name
    rm -rf "$work"
    mkdir -p "$work/in/golden" "$work/in/candidate"

    # the unit's file after the package and the wrappers that it may instantiate
    sources="sbc_pkg.sv sbc_clock_gate.sv sbc_sram_64x256.sv sbc_sram_256x64.sv $file"
    for source in $sources; do
        git -C "$root" show "$base:rtl/$source" > "$work/in/golden/$source"
        cp "$root/rtl/$source" "$work/in/candidate/$source"
    done

    # Both sides get the slice's parameters as the defaults of their copy of the unit's file.
    for setting in ${parameters//,/ }; do
        parameter=${setting%%=*}
        value=${setting#*=}
        for side in golden candidate; do
            sed -i -E "s/(parameter int $parameter = )[0-9]+/\1$value/" "$work/in/$side/$file"
            grep -qE "parameter int $parameter = $value\b" "$work/in/$side/$file" \
                || { echo "unit equivalence: $name has no parameter $parameter" >&2; exit 1; }
        done
    done

    start=$(date +%s)

    gatesyn ref --top "$module" $libs --findings "$work/in/ref.findings" --threads "$threads" \
        -o "$work/in/ref.v" $(for source in $sources; do echo "$work/in/golden/$source"; done) \
        > "$work/ref.log" 2>&1

    # the candidate synthesized as the slice is: every register kept, at the RTL's polarity
    cat > "$work/synth.tcl" <<TCL
set_thread_count $threads
foreach lib {$SYNTH_LIBS} {
    read_liberty \$lib
}
set_dont_use {$SYNTH_DONT_USE}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $module $(for source in $sources; do echo -n "$work/in/candidate/$source "; done)
link_design $module
set_dont_touch [get_cells -hierarchical *u_icg]
synthesize -stages $work/in/stages
write_netlist $work/in/net.v
TCL
    gatesyn "$work/synth.tcl" > "$work/synth.log" 2>&1

    cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [${liberty%, }]
registers: paired
polarity: either
controls: plain
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML
    # Registers are paired, which takes golden_x: free. The netlist then has to agree with the
    # reference whatever an x of the reference holds, such as a run-time index.
    grep -E '^(x|undriven|full_case|parallel_case)' "$work/in/ref.findings" || true

    status=0
    (cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
    seconds=$(( $(date +%s) - start ))
    if [ "$status" -eq 0 ]; then
        verdict=equivalent
    elif [ "$status" -eq 1 ]; then
        verdict="not equivalent"
        failed=1
    else
        verdict="no answer"
        failed=1
    fi
    # register pairs from the report: paired, held as the complement, left unpaired
    pairs=$(python3 -c "
import json, sys
try:
    registers = json.load(open('$work/report.json'))['registers']
    print(registers['paired'], registers['turned_count'], sum(registers['unpaired']), sep='\t')
except (OSError, KeyError, ValueError):
    print('-', '-', '-', sep='\t')
")
    printf '%s\t%s\t%s\t%s\t%s\n' "$name" "$verdict" "$status" "$seconds" "$pairs" >> "$results"
    echo "unit equivalence: $name: $verdict (exit $status, $seconds s), log in $work"
done

cat "$results"
exit $failed
