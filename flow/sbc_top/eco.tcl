# sbc_top repair on the routed database: setup, hold and slew read on extracted wires at both
# corners, with only the touched nets routed again
source flow/sbc_top/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_2_route.odb
set block [ord::get_db_block]

read_spef $build/5_2_route.spef
report_stage_timing 5_3_eco_before
report_check_types -violators > $reports/5_3_eco_before_electrical.rpt

# Cells that stand keep their places, so the legalizer moves only new and resized ones.
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend standing [$inst getName]
    }
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]
    }]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

global_route -start_incremental

# Hold delay cells on paths that now miss setup are taken out. They went in against the global
# route's estimate, on which the credit stations' clock came later than it does on routed wires.
set late_delay_cells {}
foreach cell [get_cells -quiet -filter "ref_name =~ HB*"] {
    if {[get_property [get_pins [get_full_name $cell]/Y] slack_max] < 0} {
        lappend late_delay_cells $cell
    }
}
puts "eco: [llength $late_delay_cells] hold delay cells on paths that miss setup"
if {[llength $late_delay_cells] > 0} {
    remove_buffers $late_delay_cells
}

# Far-row wires over the near row. The slice's output drives some 130 um of M7 to its port
# buffer, and the few of these whose slew comes near the limit get a repeater in the spine,
# beside the slice pin, since no cell can stand over a slice.
set slice_boxes [lmap slice [slice_instances] { $slice getBBox }]
set spine_bottom [tcl::mathfunc::min {*}[lmap box $slice_boxes { $box yMax }]]
set spine_top [tcl::mathfunc::max {*}[lmap box $slice_boxes { $box yMin }]]
set repeater_master [[ord::get_db] findMaster $port_buffer_cell]
set repeaters 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $port_buffer_cell || ![$inst isFixed]} continue
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
    set driver [lsearch -inline -not [$net getITerms] $input]
    if {![[[$driver getInst] getMaster] isBlock]} continue
    if {[get_property [get_pins [$inst getName]/A] slew_max] < $eco_repeater_slew} continue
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
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_delay_cells

proc set_standing {status} {
    foreach name $::standing {
        set inst [$::block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
}
set_standing LOCKED
detailed_placement
set_standing PLACED
check_placement -verbose
global_connect

# The wires of every net whose pins changed or moved are taken up and routed again.
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
save_stage 5_3_eco

# reports on extracted wires
read_extracted 5_3_eco
report_clock_levels 5_3_eco
report_design_area
report_stage_timing 5_3_eco
report_check_types -violators > $reports/5_3_eco_electrical.rpt
