# sbc_top repair on the routed database: setup, hold and slew read on extracted wires at both
# corners, with only the touched nets routed again
source flow/sbc_top/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_3_clock.odb $build/5_3_clock.rcx.spef
set block [ord::get_db_block]

report_stage_timing 5_4_eco_before
report_check_types -violators > $reports/5_4_eco_before_electrical.rpt

eco_begin

# The hold cells that setup repair put in before the route are taken out, and hold is repaired
# below on the routed wires alone. They went in against the global route's estimate, which puts
# the trunk and the west strip 26 to 58 ps off: once routed, hold cells put in there left the
# window broadcast into the column stations 50 to 130 ps of hold, and the slices' configuration
# inputs 80 to 110, and some credit paths missed setup through them. Repair names each hold cell
# hold<N>.
set early_hold_cells [lmap cell [get_cells -quiet hold*] { expr {[regexp {^hold[0-9]+$} [get_full_name $cell]] ? $cell : [continue]} }]
puts "eco: [llength $early_hold_cells] hold cells from before the route taken out"
if {[llength $early_hold_cells] > 0} {
    remove_buffers $early_hold_cells
}

# Far-row wires over the near row. The slice's output drives some 130 um of M7 to its port
# buffer, and those whose slew comes near the limit or whose die pin comes near missing setup
# get a repeater in the spine, beside the slice pin, since no cell can stand over a slice. The
# slice's output then sees a small load, which saved up to 70 ps on the longest wires.
set slice_boxes [lmap slice [slice_instances] { $slice getBBox }]
set spine_bottom [tcl::mathfunc::min {*}[lmap box $slice_boxes { $box yMax }]]
set spine_top [tcl::mathfunc::max {*}[lmap box $slice_boxes { $box yMin }]]
set repeater_master [[ord::get_db] findMaster $far_row_buffer]
set repeaters 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $port_buffer_cell || ![$inst isFixed]} continue
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
    set driver [lsearch -inline -not [$net getITerms] $input]
    if {![[[$driver getInst] getMaster] isBlock]} continue
    set port [get_ports -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]]]
    if {[get_property [get_pins [$inst getName]/A] slew_max] < $eco_repeater_slew
        && [get_property $port slack_max] >= $eco_repeater_slack} continue
    lassign [$driver getAvgXY] found x y
    set y [expr {min(max($y, $spine_bottom), $spine_top - [$repeater_master getHeight])}]
    unset_dont_touch [get_nets [$net getName]]
    set wire [odb::dbNet_create $block [$block makeNewNetName far_row]]
    set repeater [odb::dbInst_create $block $repeater_master [$block makeNewInstName far_row_repeater]]
    $driver disconnect
    $driver connect $wire
    [$repeater findITerm A] connect $wire
    [$repeater findITerm Y] connect $net
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set_dont_touch [get_cells [$repeater getName]]
    incr repeaters
}
puts "eco: $repeaters far-row repeaters in the spine"

# Die-pin hold: the wires of a port buffer that misses hold are set free, so that repair can
# put a delay cell on them. The buffer itself stays where it is.
set freed 0
foreach port [get_ports -filter "direction == input || direction == output"] {
    if {[get_property $port slack_min] >= $eco_hold_margin} continue
    foreach net [get_nets -quiet -of_objects $port] {
        unset_dont_touch $net
        incr freed
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input || direction == output"] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] ne $port_buffer_cell} continue
            foreach other [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/*]] {
                unset_dont_touch $other
                incr freed
            }
        }
    }
}
puts "eco: $freed port nets set free for hold repair"

repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Far-row outputs that still miss the margin get the strongest buffer at every stage between the
# slice pin and the port buffer. These stages drive the M7 wire over the other row, which repair
# sizes for slew rather than delay.
set upsized 0
foreach port [get_ports -filter "direction == output"] {
    if {[get_property $port slack_max] >= $setup_margin} continue
    set pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ne $port_buffer_cell} continue
    while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/A]] -filter "direction == output"]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $cell ref_name]]} break
        if {[get_property $cell ref_name] ne $far_row_buffer} {
            unset_dont_touch $cell
            replace_cell $cell $far_row_buffer
            incr upsized
        }
    }
}
puts "eco: $upsized far-row buffers upsized"

# Hold is repaired here alone, and the top needs some 6,000 hold cells, more than the fifth of its
# cells that repair adds by default before it stops.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -max_buffer_percent 50
set_dont_use $hold_delay_cells

eco_end 5_4_eco
