# sbc_top clock trim on the routed database, read on extracted wires at every corner, once the
# chains' stage has made the trunk's and the groups' removals and routed the scan links beside the
# stations' clock wires: the slices' leaf buffers, the groups' chain buffers, the credit stations
set timing_corners {slow typical fast}
source flow/sbc_top/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_3_chains.odb $build/5_3_chains.rcx.spef

eco_begin
trim_slice_leaves $reports/5_3_clock_leaves.rpt

# The groups and stations follow the slices, within the reference's band.
set clock_target [follow_slices [dict map {corner target} $clock_target {
    expr {[slices_register_mean $corner] + [dict get $::env(CLOCK_FINAL_SHIFT) $corner]}
}]]
puts "clock trim: groups and stations trimmed to $clock_target"
trim_group_chains $reports/5_3_clock_groups.rpt swap
trim_credit_clocks $reports/5_3_clock_trim.rpt reference
eco_end 5_3_clock
