# Slice clock tree: register tree from the west-edge clock pin, SRAM clocks hung on it, scan
# chains along the tree, then timing repair against the propagated clock and legal placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib checks.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

open_stage 3_place

# The tree builder would give the SRAMs a macro tree of their own, clocked far from the
# registers. Each SRAM's clock gate is taken off the clock before the tree and hung on it
# after, and drives only its SRAM's clock pin.
set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set sram_gates {}
set sram_clocks {}
foreach sram $srams {
    set gate [[[[$sram findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "[$sram getName]: clock pin driven by [$gate getName], not by a clock gate"
    }
    lappend sram_gates $gate
    lappend sram_clocks $sram [[$sram findITerm clk] getNet]
    [$gate findITerm CLK] disconnect
    [$sram findITerm clk] disconnect
    $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate]

    # The gate stands just outside the SRAM's edge at its clock pin, so that the gated clock
    # has no long wire. The enable carries the distance instead.
    lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
    set box [$sram getBBox]
    set step [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set gate_x [expr {[$box xMin] - $step - [[$gate getMaster] getWidth]}]
    } else {
        set gate_x [expr {[$box xMax] + $step}]
    }
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_leaf_sinks -apply_ndr root_only
foreach {sram net} $sram_clocks {
    [$sram findITerm clk] connect $net
}

# Leaves of the free tree: buffers reached from the clock pin through buffers alone that
# drive registers. A gated leaf would stop the SRAM clock with its gate.
set clock_net [[$block findBTerm clk] getNet]
set free_leaves {}
set frontier [list $clock_net]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            lappend next $out
            foreach load [$out getITerms] {
                if {[[[$load getInst] getMaster] isSequential]} {
                    lappend free_leaves $inst
                    break
                }
            }
        }
    }
    set frontier $next
}

# Each SRAM's clock gate gets a buffer of its own beside it, driven from the net that feeds the
# nearest free leaf, so that it sits at the leaves' level. sram_clock_levels_up moves the
# driver that many levels towards the root, each about one buffer earlier.
set micron [$block getDbUnitsPerMicron]
set leaf_master [[lindex $free_leaves 0] getMaster]
foreach gate $sram_gates {
    set pin [$gate findITerm CLK]
    lassign [$pin getAvgXY] found x y
    set nearest ""
    foreach leaf $free_leaves {
        lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    set source [[$nearest findITerm A] getNet]
    for {set level 0} {$level < $sram_clock_levels_up} {incr level} {
        set driver [[$source getFirstOutput] getInst]
        set source [[$driver findITerm A] getNet]
    }
    set net [odb::dbNet_create $block [$block makeNewNetName clknet_sram]]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $leaf_master [$block makeNewInstName clkbuf_sram]]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock: [$gate getName] hung on [$source getName] through [$buffer getName], %.1f um from the nearest free leaf" \
              [expr {double($nearest_distance) / $micron}]]
}
detailed_placement

# Port budgets now count from the registers' mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Scan chains again, now along the tree, so that few links cross between clock branches. This
# stage's chain file replaces the one of the placement.
puts "clock: scan links by placement: [scan_link_summary SDFH* fast]"
set lengths [scan_restitch_chains $scan_chains scan_in scan_out SDFH* fast [file join $build 4_cts.scan_chains.tsv]]
puts "clock: scan chain lengths $lengths"
estimate_parasitics -placement
puts "clock: scan links along the tree: [scan_link_summary SDFH* fast]"

report_stage_timing 4_cts_tree
report_clock_tree 4_cts_tree

# SRAM sides at the tree, before repair
set sram_cells [get_cells -hierarchical *u_ram]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
puts "clock: SRAM inputs setup [path_slack max -to $sram_inputs] ps, hold [path_slack min -to $sram_inputs] ps;\
    SRAM reads setup [path_slack max -from $sram_cells] ps, hold [path_slack min -from $sram_cells] ps"
foreach sram $sram_cells {
    with_output_to_variable arrival { report_arrival -scene slow -digits 1 [get_pins [get_full_name $sram]/clk] }
    puts "clock: [get_full_name $sram] clock arrival at slow [lindex [split $arrival \n] 0]"
}

# Repair against the tree, slow and fast corners loaded. Hold waits for the extracted wires (see
# the ECO).
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
check_placement -verbose -report_file_name [file join $reports 4_cts.placement.rpt]
global_connect

# reports
estimate_parasitics -placement
report_stage_timing 4_cts
report_clock_tree 4_cts
report_check_types -violators > [file join $reports 4_cts.electrical.rpt]
report_design_area
report_cell_usage > [file join $reports 4_cts.cells.rpt]

check_constraints [file join $reports 4_cts.check_setup.rpt]
check_supplies {VDD VSS} [file join $reports 4_cts.supplies.rpt]

save_stage 4_cts
