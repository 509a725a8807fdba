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
