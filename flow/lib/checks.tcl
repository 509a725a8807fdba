# Stage checks that stop the flow: constraints, macros and supplies

# Every endpoint is constrained, and the clock and port delays are complete.
proc check_constraints {file} {
    check_setup -verbose > $file
    set channel [open $file]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        error "constraints: check_setup reports faults, see $file"
    }
}

# Every block instance is placed and fixed, inside the core, on the manufacturing grid, in
# its planned orientation, and clear of the others.
proc check_macros {orientations file} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[dict exists $orientations [$master getName]] && [$inst getOrient] ne [dict get $orientations [$master getName]]} {
            lappend faults "$name is [$inst getOrient], not [dict get $orientations [$master getName]]"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set channel [open $file w]
    puts $channel "[expr {[llength $boxes] / 2}] macros"
    foreach fault $faults {
        puts $channel $fault
    }
    close $channel
    if {[llength $faults]} {
        error "macros: [llength $faults] faults, see $file"
    }
}

# Every supply pin is on its net, and each supply net is one connected grid.
proc check_supplies {nets file} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set channel [open $file w]
    puts $channel "[llength $open] supply pins without a net"
    foreach pin [lrange $open 0 99] {
        puts $channel $pin
    }
    close $channel
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins without a net, see $file"
    }
    foreach net $nets {
        check_power_grid -net $net -error_file [file rootname $file].$net.rpt
    }
}

# Setup WNS at global route above the floor (ps), or the flow stops here. Overflow stops the
# global router itself, which runs without -allow_congestion.
proc check_global_route {wns floor} {
    puts [format "global route: no overflow, setup WNS %.1f ps" $wns]
    if {$wns < $floor} {
        error [format "global route: setup WNS %.1f ps is under %.1f ps" $wns $floor]
    }
}
