# sbc_top clock trims on the routed database, read on extracted wires at every corner: the groups'
# chains, then the credit stations, and the top's scan chains by the trimmed branches
set timing_corners {slow typical fast}
source flow/sbc_top/setup.tcl
source flow/sbc_top/scan.tcl
set ::clock_tree_built 1
load_stage $build/5_2_route.odb $build/5_2_route.rcx.spef

eco_begin
trim_group_chains $reports/5_3_clock_chains.rpt
trim_credit_clocks $reports/5_3_clock_trim.rpt

# the top's scan chains by the trimmed clock branches
set strip_end [lindex [[lindex [slice_instances] 0] getLocation] 0]
set top_chain [expr {8 * [llength [slice_instances]]}]
lassign [top_scan_restitch SDFH* $top_chain 2 $build/sbc_top.scan_chains.tsv fast $strip_end] lengths branches removed wire
puts [format "clock trim: top chains %d and %d of %s flops restitched over %d clock branches, %d link cells taken out, %.0f um of links" \
          $top_chain [expr {$top_chain + 1}] [join $lengths { and }] $branches $removed $wire]
eco_end 5_3_clock
