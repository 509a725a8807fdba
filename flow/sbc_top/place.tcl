# sbc_top placement: port buffers and stations held to their strips, then global placement
source flow/sbc_top/setup.tcl
source flow/sbc_top/scan.tcl
source flow/lib/spares.tcl
load_stage $build/2_floorplan.odb

# Scan flops for the top's own registers. The registers that the RTL puts at both ends of each
# slice chain's west-edge wire are stages of the slice chains already, so they stay plain flops.
set scan_twins {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_stage_registers {slice_scan_in* scan_out*}
puts "place: [top_scan_swap $scan_twins scan_en $scan_stage_registers] flops swapped for scan flops"

set block [ord::get_db_block]
set slices [slice_instances]
set columns [expr {[llength $slices] / 2}]
set die [$block getDieArea]
set north_row_bottom [[lindex $slices 0] getBBox]
set south_row_top [[lindex $slices $columns] getBBox]

# Strips: the west strip, and east of it the edge gaps and the spine between the rows
proc strip {name x0 y0 x1 y1} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    return $region
}
set strip_end [lindex [[lindex $slices 0] getLocation] 0]
set strips [dict create \
    west [strip west_strip [$die xMin] [$die yMin] $strip_end [$die yMax]] \
    north [strip north_gap $strip_end [$north_row_bottom yMax] [$die xMax] [$die yMax]] \
    south [strip south_gap $strip_end [$die yMin] [$die xMax] [$south_row_top yMin]] \
    spine [strip spine $strip_end [$south_row_top yMax] [$die xMax] [$north_row_bottom yMin]]]
proc hold_in {strip inst} {
    set region [dict get $::strips $strip]
    $region addInst $inst
}

# A buffer on every port, in the edge gap beside its die pin. Far-row wires then cross the near
# row on M7 from that buffer with no buffer of their own.
# The buffers and their wires to the slice pins are held as they are: repair would move a port
# buffer out of its gap, and no cell can stand over a slice.
buffer_ports -buffer_cell $port_buffer_cell
set port_buffers {}
foreach bterm [$block getBTerms] {
    set edge [string map {n_ north s_ south} [string range [$bterm getName] 0 1]]
    if {$edge ni {north south}} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $port_buffer_cell} continue
        set_dont_touch [get_cells [$inst getName]]
        lappend port_buffers [list $inst $edge [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        # A credit port's net to its station stays free, so that hold repair can lengthen it.
        foreach buffer_pin [$inst getITerms] {
            set net [$buffer_pin getNet]
            if {[$buffer_pin getSigType] ne "SIGNAL" || $net eq "NULL"} continue
            set to_station 0
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && ![[[$other getInst] getMaster] isBlock]} {
                    set to_station 1
                }
            }
            if {!$to_station} {
                set_dont_touch [get_nets [$net getName]]
            }
        }
    }
}

# Each credit line passes one station: a near-row slice's in the edge gap at its own edge, a far
# row slice's in the spine, next to the slice pin. The station's register and the gates on both
# sides of it are found by tracing from the slice pin to the port buffer.
proc station_cells {slice pin} {
    set iterm [$slice findITerm $pin]
    set forward [$iterm isOutputSignal]
    set nets [list [$iterm getNet]]
    set found {}
    set registers 0
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $slice || $cell in $found || [[$cell getMaster] getName] eq $::port_buffer_cell} continue
                if {$forward != [$other isInputSignal]} continue
                lappend found $cell
                if {[[$cell getMaster] isSequential]} {
                    incr registers
                }
                foreach cell_pin [$cell getITerms] {
                    set net [$cell_pin getNet]
                    if {[$cell_pin isOutputSignal] != $forward || $net eq "NULL" || [$cell_pin isClocked]} continue
                    # The reset of a station fans out to many; the station itself never does.
                    if {[llength [$net getITerms]] <= 4} {
                        lappend next $net
                    }
                }
            }
        }
        set nets $next
    }
    if {$registers != 1} {
        error "place: [$slice getName]/$pin passes $registers registers on its way to the port"
    }
    return $found
}

# The placer would draw the stations towards the reset root in the west strip, whose net is long
# and late, so each station is placed by script in a row beside its slice pin and fixed there.
# Stations of one slice edge take every other row from the slice outwards.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set occupied [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
proc place_beside {cell x y} {
    global occupied
    set width [[$cell getMaster] getWidth]
    set site [[$cell getMaster] getSite]
    set x [expr {($x / [$site getWidth]) * [$site getWidth]}]
    set spans [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right
        if {$x < $right && $x + $width > $left} {
            set x [expr {$right}]
        }
    }
    $cell setOrient [dict get $::row_orient $y]
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    return [expr {$x + $width}]
}

set credit_pins {n_st_credit {north 0} n_ld_credit {north 1} s_st_credit {south 0} s_ld_credit {south 1} s_ld_merge_credit {south 2}}
set stations 0
foreach inst $slices {
    regexp {(\d+)$} [$inst getName] -> index
    set row [expr {$index < $columns ? "north" : "south"}]
    set slice_box [$inst getBBox]
    dict for {pin place} $credit_pins {
        lassign $place edge order
        set pin_box [[$inst findITerm $pin] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        # every other whole row from the slice outwards, clear of the slice's halo
        set core_y [[$block getCoreArea] yMin]
        if {$edge eq "north"} {
            set first [expr {$core_y + (([$slice_box yMax] + $row_height - $core_y + $row_height - 1) / $row_height) * $row_height}]
            set y [expr {$first + 2 * $order * $row_height}]
        } else {
            set first [expr {$core_y + (([$slice_box yMin] - 2 * $row_height - $core_y) / $row_height) * $row_height}]
            set y [expr {$first - 2 * $order * $row_height}]
        }
        foreach cell [station_cells $inst $pin] {
            set x [place_beside $cell $x $y]
        }
        incr stations
    }
}
puts "place: $stations credit stations placed beside their slice pins"

# Port buffers are placed by script under their die pins, taking the gap's rows in turn along
# the edge, and fixed there. Global placement left a few dozen of them up to 80 um from their
# pins, since nothing but the two fixed pins holds them.
set core [$block getCoreArea]
set gap_rows {north {} south {}}
foreach row [$block getRows] {
    set box [$row getBBox]
    # rows cut by the slices' halo are left out
    if {[$box xMax] - [$box xMin] < [$core dx] / 2} continue
    if {[$box yMin] >= [$north_row_bottom yMax] && [$box yMax] <= [$core yMax]} {
        dict lappend gap_rows north [$box yMin]
    } elseif {[$box yMax] <= [$south_row_top yMin] && [$box yMin] >= [$core yMin]} {
        dict lappend gap_rows south [$box yMin]
    }
}
set buffer_width [[[ord::get_db] findMaster $port_buffer_cell] getWidth]
foreach edge {north south} {
    set rows [lsort -integer -unique [dict get $gap_rows $edge]]
    set turn 0
    foreach entry [lsort -integer -index 2 [lsearch -all -inline -index 1 $port_buffers $edge]] {
        lassign $entry inst edge x
        place_beside $inst [expr {$x - $buffer_width / 2}] [lindex $rows [expr {$turn % [llength $rows]}]]
        incr turn
    }
    puts "place: $turn port buffers placed under their pins in the $edge gap's [llength $rows] rows"
}

# The scan stages of the slice chains stand at the west edge, each in the row of its die port,
# so that the port paths are short and the whole cycle is left for the wire to the slice.
set core_x [[$block getCoreArea] xMin]
set core_y [[$block getCoreArea] yMin]
set scan_stages 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(slice_scan_in|scan_out)\\?\[(\d+)\\?\]} $name -> kind bit]} continue
    set port [expr {$kind eq "scan_out" ? "scan_out\[$bit\]" : "scan_in\[$bit\]"}]
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set y [expr {$core_y + round(double([$pin_box yMin] - $core_y) / $row_height) * $row_height}]
    place_beside $inst $core_x $y
    incr scan_stages
}
puts "place: $scan_stages scan stages of the slice chains placed beside their die ports"

# The broadcast and column reset stations of columns 1 and up go into the spine, where the placer
# pulls each to its column. Those of column 0 stay in the west strip, which its slices' west
# edges face: in the spine they stood in its mouth, and their wires to both slices took the
# tracks through which every other spine wire enters.
# Synthesis keeps only the registers' names, so a station is found by its register and taken with
# the gates that the register drives.
set spine_registers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isSequential] && [regexp {^(u_reset_tree\.)?g_column\\?\[(\d+)\\?\]} $name -> tree column]} {
        set strip [expr {$column == 0 ? "west" : "spine"}]
        hold_in $strip $inst
        incr spine_registers
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                set cell [$load getInst]
                if {[$load isInputSignal] && [$cell getRegion] eq "NULL" && [[$cell getMaster] getType] eq "CORE"} {
                    hold_in $strip $cell
                }
            }
        }
    }
}
puts "place: $spine_registers broadcast and reset station registers held to their strips"

# All other logic (decoder, window master, reset root and the gates of the stations' inputs)
# stands in the west strip beside slice 0, whose store channel brings the configuration.
# Left free, the window master's registers spread along the spine towards the column stations
# and crowd it.
set west_cells 0
foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
    hold_in west $inst
    incr west_cells
}
puts "place: $west_cells cells of the top's own logic held to the west strip"

global_placement -timing_driven -density 0.6

# Spare clusters. Full ones stand in the west strip, east of its clock chains, with their flops on
# the clock port's net, so that they join the strip's ungated group. The spine gets clusters
# without flops over each column's slices, clear of the channels. The edge gaps get none.
set micron [$block getDbUnitsPerMicron]
set spare_pitch_dbu [expr {round($spare_pitch * $micron)}]
set strip_x [expr {$strip_end - round($spare_strip_inset * $micron)}]
set strip_points [lmap point [spare_grid [list $strip_x [$core yMin] $strip_x [$core yMax]] $spare_pitch_dbu] {
    list $strip_x [lindex $point 1]
}]
set spine_box [lindex [[dict get $strips spine] getBoundaries] 0]
set spine_y [expr {([$spine_box yMin] + [$spine_box yMax]) / 2}]
set spine_area [list $strip_end $spine_y [[[lindex $slices end] getBBox] xMax] $spine_y]
set channels {}
for {set column 0} {$column < $columns - 1} {incr column} {
    lappend channels [list [[[lindex $slices $column] getBBox] xMax] [$core yMin] [[[lindex $slices [expr {$column + 1}]] getBBox] xMin] [$core yMax]]
}
set margin [expr {round($spare_margin * $micron)}]
set spine_points [spare_clear_points [spare_grid $spine_area $spare_pitch_dbu] $spine_area $channels $margin $spare_pitch_dbu]
set clock_net [[$block findBTerm clk] getNet]
set spare_cells [spare_insert $strip_points 0 $clock_net [[$block findBTerm scan_en] getNet] 1 [dict get $strips west]]
incr spare_cells [spare_insert $spine_points [llength $strip_points] $clock_net "" 0 [dict get $strips spine]]
puts "place: [llength $strip_points] spare clusters in the west strip, [llength $spine_points] along the spine, $spare_cells cells"

# Broadcast and reset repeaters. Each net into the spine stations runs east along the spine through a
# repeater every $repeater_pitch um, placed by script, and each station takes the repeater just
# west of it. Left to repair, the 520 um to column 2 became some twenty small buffers and 800 ps.
set repeater_pitch 60.0
set dbu [$block getDefUnits]
set repeater_cell BUFx6f_ASAP7_75t_L
set spine_box [lindex [[dict get $strips spine] getBoundaries] 0]
set spine_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$spine_box yMin] && [$box yMax] <= [$spine_box yMax] && [$box xMax] - [$box xMin] > [$core dx] / 2} {
        lappend spine_rows [$box yMin]
    }
}
# Global placement buffers some of these nets already. Each station is taken back to the net
# ahead of such buffers, and buffers left without loads go.
set broadcast_nets {}
foreach inst [$block getInsts] {
    if {![regexp {^(u_reset_tree\.)?g_column\\?\[\d+\\?\]} [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set pin [$inst findITerm D]
    set net [$pin getNet]
    while {[$net getFirstOutput] ne "NULL" && [string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    $pin connect $net
    if {$net ni $broadcast_nets} {
        lappend broadcast_nets $net
    }
}
proc remove_idle_buffers {} {
    set block [ord::get_db_block]
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [$output getBTermCount] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                set removed 1
            }
        }
    }
}
remove_idle_buffers
set repeaters 0
set turn 0
set segments {}
foreach net $broadcast_nets {
    set stations {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lindex [[$iterm getInst] getLocation] 0] > $strip_end} {
            lappend stations [list $iterm [lindex [$iterm getAvgXY] 1]]
        }
    }
    set stations [lsort -integer -index 1 $stations]
    set far [lindex $stations end 1]
    set source $net
    set x [expr {$strip_end + round($repeater_pitch * $dbu / 2)}]
    set next_station 0
    while {$x < $far} {
        # stations west of this repeater hang on the net before it
        while {$next_station < [llength $stations] && [lindex $stations $next_station 1] < $x} {
            set iterm [lindex $stations $next_station 0]
            $iterm connect $source
            incr next_station
        }
        set output [odb::dbNet_create $block [$block makeNewNetName broadcast]]
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $repeater_cell] [$block makeNewInstName broadcast_repeater]]
        [$repeater findITerm A] connect $source
        [$repeater findITerm Y] connect $output
        $repeater setLocation $x [lindex $spine_rows [expr {$turn % [llength $spine_rows]}]]
        $repeater setPlacementStatus PLACED
        hold_in spine $repeater
        set_dont_touch [get_cells [$repeater getName]]
        lappend segments $output
        incr turn
        incr repeaters
        set source $output
        set x [expr {$x + round($repeater_pitch * $dbu)}]
    }
    foreach station [lrange $stations $next_station end] {
        [lindex $station 0] connect $source
    }
}
foreach segment $segments {
    set_dont_touch [get_nets [$segment getName]]
}
puts "place: [llength $broadcast_nets] broadcast nets through $repeaters repeaters along the spine"

# scan chains of the top's own registers by location, and the scan enable's tree
# the top's chains on the scan ports after the slices' eight each
set top_chain [expr {8 * [llength $slices]}]
set lengths [top_scan_stitch SDFH* $top_chain 2 $build/sbc_top.scan_chains.tsv]
puts "place: top chains $top_chain and [expr {$top_chain + 1}] of [join $lengths { and }] flops"
set enable_buffers [top_scan_enable_tree scan_en $port_buffer_cell 24]
puts "place: scan enable tree of [llength $enable_buffers] buffers"

# Electrical and timing repair, legal places, and repair again on the legal places. New cells join
# their strips before each legalization.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -skip_pin_swap
puts "place: [hold_new_cells] new cells held to their strips"
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -skip_pin_swap
puts "place: [hold_new_cells] new cells held to their strips"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_design_area
report_stage_timing 3_place

write_db $build/3_place.odb
write_def $build/3_place.def
