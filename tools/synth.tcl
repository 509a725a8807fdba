# Slice synthesis with gatesyn. Inputs come from the environment set by tools/tools.mk.
set top $::env(SYNTH_TOP)
set output $::env(SYNTH_OUTPUT)

set_thread_count $::env(SYNTH_THREADS)

# libraries, standard cells first since the first sets the time unit
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL, so that the sign-off check on the RTL pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# The clock gates of the RTL stay as written, also those that are always enabled.
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $::env(SYNTH_STAGES)

report_results
report_results > $::env(SYNTH_REPORTS)/synth_results.rpt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_cells.rpt
report_estimate > $::env(SYNTH_REPORTS)/synth_estimate.rpt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_paths.rpt
write_netlist $output
