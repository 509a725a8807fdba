# Top synthesis with gatesyn, the slices kept as black boxes timed by their Liberty views.
# Same settings as the slice (tools/synth.tcl); inputs come from the environment set in flow/sbc_top/top.mk.
set top $::env(SYNTH_TOP)
set output $::env(SYNTH_OUTPUT)

set_thread_count $::env(SYNTH_THREADS)

# standard cells first, since the first sets the time unit, then the slice views
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach block $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $block
}
# the level's defines from its design description, such as the slice count
foreach define $::env(SYNTH_DEFINES) {
    read_rtl -define $define
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $::env(SYNTH_STAGES)

report_results
report_results > $::env(SYNTH_REPORTS)/synth_results.rpt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_cells.rpt
report_estimate > $::env(SYNTH_REPORTS)/synth_estimate.rpt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_paths.rpt
write_netlist $output
