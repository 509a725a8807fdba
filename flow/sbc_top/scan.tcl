# Scan of the top's own registers by database edits: flop swap, two chains by location, enable tree

# Replace each flop whose name matches none of $keep by its scan twin under the same name, with
# its enable on the scan enable net. The twin has more pins, so the instance is made anew.
proc top_scan_swap {twins enable_port keep} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        if {![dict exists $twins [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set kept 0
        foreach pattern $keep {
            if {[string match $pattern $name]} {
                set kept 1
            }
        }
        if {!$kept} {
            lappend flops $inst
        }
    }
    foreach inst $flops {
        set twin [[ord::get_db] findMaster [dict get $twins [[$inst getMaster] getName]]]
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
    }
    return [llength $flops]
}

proc top_scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc top_scan_buffer {master name input output x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master [$block makeNewInstName $name]]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Two chains of equal length, the first through the south half of the flops and the second
# through the north half. Each runs east along the outer part of its half and back west along the
# inner part, so that it starts and ends near the west edge, where the scan ports are.
# SDFH has only QN, so every stage inverts; the chain file gives the parity of each flop.
proc top_scan_stitch {flop_pattern first_chain chains file} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match $flop_pattern [[$inst getMaster] getName]]} {
            lappend flops [list $inst {*}[top_scan_centre $inst]]
        }
    }
    set total [llength $flops]
    set flops [lsort -integer -index 2 $flops]
    set channel [open $file w]
    puts $channel "chain\tposition\tparity\tinstance\tcell"
    set lengths {}
    set start 0
    for {set index 0} {$index < $chains} {incr index} {
        set chain [expr {$first_chain + $index}]
        set end [expr {($index + 1) * $total / $chains}]
        set band [lrange $flops $start $end-1]
        set start $end
        set half [expr {[llength $band] / 2}]
        # The outer part of the band goes east, the inner part comes back.
        if {$index == 0} {
            set outward [lrange $band 0 $half-1]
            set inward [lrange $band $half end]
        } else {
            set outward [lrange $band $half end]
            set inward [lrange $band 0 $half-1]
        }
        set order [concat [lsort -integer -index 1 $outward] [lsort -integer -decreasing -index 1 $inward]]

        # The chain starts behind the port's buffer, where the port has one.
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set port_loads [$previous getITerms]
        if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
            set buffer_output [[[lindex $port_loads 0] getInst] findITerm Y]
            if {[$buffer_output getNet] eq "NULL"} {
                $buffer_output connect [odb::dbNet_create $block [$block makeNewNetName scan_chain$chain]]
            }
            set previous [$buffer_output getNet]
        }
        set position 0
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$block makeNewNetName scan_chain$chain]]
                $output connect $previous
            }
            puts $channel "$chain\t$position\t[expr {$position % 2}]\t[$inst getName]\t[[$inst getMaster] getName]"
            incr position
        }

        # The RTL drives the top's scan outputs low, through buffers. The buffer at the port now
        # takes the chain's last flop, and the cells that drove it before are removed.
        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set driver [$port_net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "scan stitch: scan_out\[$chain\] is not driven by a buffer"
        }
        set input [[$driver getInst] findITerm A]
        set unused [$input getNet]
        $input connect $previous
        while {$unused ne "NULL" && [$unused getBTermCount] == 0 && [llength [$unused getITerms]] == 1} {
            set cell [[lindex [$unused getITerms] 0] getInst]
            set next "NULL"
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set next [$iterm getNet]
                }
            }
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $unused
            set unused $next
        }
        puts $channel "# chain $chain length $position scan_out_parity [expr {$position % 2}]"
        lappend lengths $position
    }
    close $channel
    return $lengths
}

# Buffer tree for the scan enable. The loads are cut into compact groups of at most $fanout
# at the median of the longer side, each group behind its own buffer, level by level up to the
# port's buffer. Case analysis holds the net constant, so timing repair would leave it as it is.
proc top_scan_split {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [top_scan_split [lrange $sorted 0 $half-1] $size] [top_scan_split [lrange $sorted $half end] $size]
}

proc top_scan_enable_tree {port buffer fanout} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set root [[$block findBTerm $port] getNet]
    set port_loads [$root getITerms]
    if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
        set root [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
    }

    # Buffers that placement put on the net are taken out first, so the tree is built once.
    set collapsed 1
    while {$collapsed} {
        set collapsed 0
        foreach iterm [$root getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            foreach load [$output getITerms] {
                if {[$load isInputSignal]} {
                    $load connect $root
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            set collapsed 1
        }
    }

    set buffers {}
    set level 0
    while 1 {
        set loads {}
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal]} {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    lassign [$iterm getAvgXY] found x y
                } else {
                    lassign [top_scan_centre $inst] x y
                }
                lappend loads [list $iterm $x $y]
            }
        }
        set last [expr {[llength $loads] <= $fanout}]
        foreach group [expr {$last ? [list $loads] : [top_scan_split $loads $fanout]}] {
            set net [odb::dbNet_create $block [$block makeNewNetName ${port}_tree$level]]
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load iterm x y
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $group]
            lappend buffers [top_scan_buffer $master ${port}_buffer$level $root $net \
                                 [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
        incr level
        if {$last} break
    }
    return $buffers
}

# Buffers and hold delay cells that serve only the scan link into a flop's SI pin, from the pin
# back towards the flop before it. Repair put them on the links of the chains before.
proc top_scan_link_buffers {si} {
    set buffers {}
    set net [$si getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2 && [$net getBTermCount] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {!([string match BUF* $master] || [string match HB* $master]) || [$inst isFixed]} break
        lappend buffers $inst
        set net [[$inst findITerm A] getNet]
    }
    return $buffers
}

# The chains again, once the clock tree is built. Flops are taken branch by branch, a branch being
# the cell that drives their clock pins, from the latest branch to the earliest at the fast
# corner, and within a branch by nearest neighbour. A link between branches then always goes from
# a later clock to an earlier one, which gives shift hold the difference. The order is cut in
# two chains of equal length, and the links of the chains before, with their repair buffers and
# delay cells, are taken out first. It runs after the tree on the global route's estimate, so
# that repair sees chains near their last order, and again after the clock trims on the routed
# wires, since the trims move the branches by up to 20 ps and put 70 of 152 links between
# branches the wrong way round.
proc top_scan_restitch {flop_pattern first_chain chains file corner strip_end} {
    set block [ord::get_db_block]
    set flops [lmap inst [$block getInsts] { expr {[string match $flop_pattern [[$inst getMaster] getName]] ? $inst : [continue]} }]
    set branches [dict create]
    set removed 0
    foreach inst $flops {
        set si [$inst findITerm SI]
        foreach buffer [top_scan_link_buffers $si] {
            set output [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr removed
        }
        $si disconnect
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        set branch [[$driver getInst] getName]
        set arrival [clock_arrival [get_pins [string map {\\ {}} [$inst getName]]/CLK] $corner]
        dict lappend branches $branch [list $inst {*}[top_scan_centre $inst] $arrival $branch]
    }

    # latest branch first
    set ranked {}
    dict for {branch flops} $branches {
        set mean [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 3 }]] / [llength $flops]}]
        lappend ranked [list $mean $flops]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]

    # nearest neighbour inside each branch, from the scan input port
    set box [[$block findBTerm "scan_in\[$first_chain\]"] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set order {}
    foreach entry $ranked {
        set left [lindex $entry 1]
        while {[llength $left]} {
            set nearest 0
            set distance {}
            foreach flop $left index [lsearch -all $left *] {
                set length [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
                if {$distance eq {} || $length < $distance} {
                    set nearest $index
                    set distance $length
                }
            }
            set flop [lindex $left $nearest]
            set left [lreplace $left $nearest $nearest]
            lappend order $flop
            lassign $flop inst x y
        }
    }

    set total [llength $order]
    set channel [open $file w]
    puts $channel "chain\tposition\tparity\tinstance\tcell"
    set lengths {}
    set wire 0
    set start 0
    for {set index 0} {$index < $chains} {incr index} {
        set chain [expr {$first_chain + $index}]
        set end [expr {($index + 1) * $total / $chains}]
        set members [lrange $order $start $end-1]
        set start $end

        # A chain begins and ends in the west strip, by its scan ports, since the first and the last
        # link are timed against the ports' delays in functional mode too. Where the latest or the
        # earliest branch of a chain stands outside the strip, the nearest branch in the strip order
        # takes its place at that end. A link from it to a later branch outside is long, and keeps
        # its hold margin in its wire.
        set flags [lmap flop $members { expr {[lindex $flop 1] < $strip_end} }]
        set first [lsearch -exact $flags 1]
        if {$first > 0} {
            set branch [lindex $members $first 4]
            set moved [lmap flop $members { expr {[lindex $flop 4] eq $branch ? $flop : [continue]} }]
            set members [concat $moved [lmap flop $members { expr {[lindex $flop 4] eq $branch ? [continue] : $flop} }]]
        }
        set flags [lmap flop $members { expr {[lindex $flop 1] < $strip_end} }]
        set last [expr {[llength $flags] - 1 - [lsearch -exact [lreverse $flags] 1]}]
        if {$last < [llength $members] - 1} {
            set branch [lindex $members $last 4]
            set moved [lmap flop $members { expr {[lindex $flop 4] eq $branch ? $flop : [continue]} }]
            set members [concat [lmap flop $members { expr {[lindex $flop 4] eq $branch ? [continue] : $flop} }] $moved]
        }

        # The chain starts behind the port's buffer.
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set port_loads [lmap iterm [$previous getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
            set buffer [[lindex $port_loads 0] getInst]
            set previous [[$buffer findITerm Y] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$block makeNewNetName scan_chain$chain]]
                [$buffer findITerm Y] connect $previous
            }
            lassign [top_scan_centre $buffer] x y
        }
        set position 0
        foreach flop $members {
            lassign $flop inst flop_x flop_y
            [$inst findITerm SI] connect $previous
            set wire [expr {$wire + abs($flop_x - $x) + abs($flop_y - $y)}]
            lassign [list $flop_x $flop_y] x y
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$block makeNewNetName scan_chain$chain]]
                $output connect $previous
            }
            puts $channel "$chain\t$position\t[expr {$position % 2}]\t[$inst getName]\t[[$inst getMaster] getName]"
            incr position
        }

        # the buffer at the scan output port, and the repair buffers that fed it before. Hold cells
        # that repair put between the buffer and the port stay until the ECO takes them out, so the
        # port keeps its own buffer.
        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set driver [$port_net getFirstOutput]
        while {$driver ne "NULL" && [regexp {^hold[0-9]+$} [[$driver getInst] getName]]} {
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "scan restitch: scan_out\[$chain\] is not driven by a buffer"
        }
        set input [[$driver getInst] findITerm A]
        foreach buffer [top_scan_link_buffers $input] {
            set output [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr removed
        }
        $input disconnect
        $input connect $previous
        lassign [top_scan_centre [$driver getInst]] port_x port_y
        set wire [expr {$wire + abs($port_x - $x) + abs($port_y - $y)}]
        puts $channel "# chain $chain length $position scan_out_parity [expr {$position % 2}]"
        lappend lengths $position
    }
    close $channel

    # Nets that served only the old links are left with a driver alone.
    foreach net [$block getNets] {
        if {[string match scan_chain* [$net getName]] && [llength [$net getITerms]] == 1 && [$net getBTermCount] == 0} {
            [lindex [$net getITerms] 0] disconnect
            odb::dbNet_destroy $net
        }
    }
    return [list $lengths [dict size $branches] $removed [expr {$wire / [$block getDefUnits]}]]
}
