# Slice placement: a first global placement, scan chains by location, then a timing-driven
# global placement, repair at the slow corner and legal placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib checks.tcl]
source [file join [file dirname [info script]] .. lib spares.tcl]

open_stage 2_floorplan
set placement_density 0.60

# first placement, for the chain order
global_placement -skip_io -density $placement_density

# Spare clusters on a grid over the standard-cell area, clear of the SRAMs' halos and of the
# pin-access band along the west edge. Their flops hang on the clock pin's net, above every clock
# gate, and join the chains below like every register.
set block [ord::get_db_block]
set points [spare_slice_points]
set spare_count [spare_insert $points 0 [[$block findBTerm clk] getNet] [[$block findBTerm scan_en] getNet] 1]
puts "place: [llength $points] spare clusters of $spare_count cells"

# scan chains and the enable tree
set lengths [scan_stitch_chains $scan_chains scan_in scan_out SDFH* $scan_buffer [file join $build sbc_slice.scan_chains.tsv]]
puts "place: scan chain lengths $lengths"
set levels [scan_buffer_tree scan_en $scan_buffer 24]
puts "place: scan enable tree of $levels levels"

# port buffers, then the placement that counts
buffer_ports -inputs -outputs

global_placement -timing_driven -density $placement_density

# repair at the slow corner, with both corners loaded
estimate_parasitics -placement
repair_design
# Repair takes out no buffer here: with the spares it took out the buffer of a six-slice port, and
# sign-off wants one at every port. Held to their nets instead, the port buffers stayed where the
# placement left them, and the far-row pins' lumped wire doubled (22.9 fF) and broke the slew limit
# at the top.
repair_timing -setup -repair_tns 100 -skip_buffer_removal

# Repair left the six-slice slice's n_st_hdr[12] on its register's D with no buffer, taken into a
# cone it rebuilt, and sign-off wants one at every port, so such an edge input gets one here.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![regexp {^[ns]_} [$bterm getName]]} continue
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $loads] || ([llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} continue
    set buffered [odb::dbNet_create $block [$block makeNewNetName port_buffered]]
    set buffer [odb::dbInst_create $block $port_buffer [$block makeNewInstName port_buffer]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "place: [$bterm getName] buffered by [$buffer getName]"
}
detailed_placement
check_placement -verbose -report_file_name [file join $reports 3_place.placement.rpt]

global_connect

# reports
estimate_parasitics -placement
report_stage_timing 3_place
report_check_types -violators > [file join $reports 3_place.electrical.rpt]
report_design_area
report_cell_usage > [file join $reports 3_place.cells.rpt]

# checks that stop the flow
check_constraints [file join $reports 3_place.check_setup.rpt]
check_macros {fakeram7_64x256 R0 fakeram_256x64 MY} [file join $reports 3_place.macros.rpt]
check_supplies {VDD VSS} [file join $reports 3_place.supplies.rpt]

save_stage 3_place
