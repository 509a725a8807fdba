# Hold cells of one layout database by class, with its placed cells and their area. Reads HOLD_DB
# (a database) or HOLD_DEF with HOLD_LEFS, and writes name and value lines to HOLD_OUT.

# The timing repair names each cell that it adds for hold hold<N>, and nothing else in the flow
# takes that name. A database without such cells stops the script, since a count of zero there
# means a wrong stage or a changed naming, not a layout without hold repair.
set hold_pattern {^hold[0-9]+$}

source [file join [file dirname [info script]] hold_classes.tcl]

# database
if {[info exists ::env(HOLD_DB)]} {
    set source $::env(HOLD_DB)
    read_db $source
} else {
    set source $::env(HOLD_DEF)
    foreach lef $::env(HOLD_LEFS) {
        read_lef $lef
    }
    read_def $source
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# placed cells and their area
set cells 0
set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} { error "hold cells: $unplaced cells of $source are not placed" }

# hold cells by class
set classes {scan_link port_input sram_input block_input other}
foreach class $classes {
    dict set counts $class 0
    dict set areas $class 0.0
}
set hold_area 0.0
foreach inst [$block getInsts] {
    if {![regexp $hold_pattern [$inst getName]]} continue
    if {![repeater $inst]} { error "hold cells: [$inst getName] ([[$inst getMaster] getName]) is not a repeater" }
    set class [hold_class $inst]
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + $cell_area}]
    set hold_area [expr {$hold_area + $cell_area}]
}
set holds [tcl::mathop::+ {*}[dict values $counts]]
if {!$holds} { error "hold cells: no instance of $source is named as the repair names its hold cells" }

# figures
set out [open $::env(HOLD_OUT) w]
puts $out "source\t$source"
puts $out "placed_cells\t$cells"
puts $out "cell_area_um2\t[format %.2f $area]"
puts $out "hold_cells\t$holds"
puts $out "hold_area_um2\t[format %.2f $hold_area]"
foreach class $classes {
    puts $out "hold_${class}\t[dict get $counts $class]"
    puts $out "hold_${class}_area_um2\t[format %.2f [dict get $areas $class]]"
}
close $out
puts "hold cells of $source: $holds of $cells placed cells ([format %.1f [expr {100.0 * $holds / $cells}]]%)"
foreach class $classes {
    puts [format "  %-12s %6d cells %8.2f um2" $class [dict get $counts $class] [dict get $areas $class]]
}
