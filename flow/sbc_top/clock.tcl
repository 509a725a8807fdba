# sbc_top clock: a trunk from the west edge along the spine to one tap per column, where the
# spine meets the column's channel; each tap drives the clock pins of its two slices.
#
# Built in this order once the slices' views carry their insertion delay:
#   1. a buffer at each tap and a balanced trunk to them from the clock port, placed by script
#      in the spine, with the slices' clock pins moved onto the tap nets
#   2. clock_tree_synthesis -clk_nets on the tap nets only, so the trunk is left as placed
#   3. the top's own registers (stations, decoder, window master) on a branch that arrives with
#      the slices' internal registers, within 30 ps, since the port budgets count from that mean
#   4. the functional constraints sourced again after the tree, then hold repair at the fast corner
# This stage so far finds the taps and the sinks of each, and writes the plan of the tree.
source flow/sbc_top/setup.tcl
load_stage $build/3_place.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set slices [slice_instances]
set columns [expr {[llength $slices] / 2}]
set north_box [[lindex $slices 0] getBBox]
set south_box [[lindex $slices $columns] getBBox]
set spine_middle [expr {([$south_box yMax] + [$north_box yMin]) / 2}]
set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]

set plan [open $reports/4_clock_plan.rpt w]
puts $plan "clock port at ([format %.3f [expr {double([$port_box xMin]) / $dbu}]], [format %.3f [expr {double([$port_box yMin]) / $dbu}]]) um, spine middle at [format %.3f [expr {double($spine_middle) / $dbu}]] um"
for {set column 0} {$column < $columns} {incr column} {
    set north [lindex $slices $column]
    set south [lindex $slices [expr {$column + $columns}]]
    set tap_x [lindex [$north getLocation] 0]
    set sinks {}
    foreach slice [list $north $south] {
        set pin [[$slice findITerm clk] getBBox]
        lappend sinks "[$slice getName]/clk ([format %.3f [expr {double([$pin xMin]) / $dbu}]], [format %.3f [expr {double([$pin yMin]) / $dbu}]])"
    }
    puts $plan "tap $column at ([format %.3f [expr {double($tap_x) / $dbu}]], [format %.3f [expr {double($spine_middle) / $dbu}]]) um: [join $sinks {, }]"
}
set registers [llength [all_registers -edge_triggered]]
puts $plan "top registers on the register branch: $registers"
close $plan
