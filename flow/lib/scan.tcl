# Scan insertion by database edits: flop swap, chain stitching by location, enable tree

# Replace each flop by its scan twin under the same name, and put its enable on the scan
# enable net. The twin has more pins, so the instance is made anew. Returns the count.
proc scan_swap_flops {twins enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        if {[dict exists $twins [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    foreach inst $flops {
        set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
        if {$twin eq "NULL"} { error "scan swap: no twin for [[$inst getMaster] getName]" }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [scan_is_signal $iterm]} {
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

proc scan_is_signal {iterm} {
    expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}
}

proc scan_location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split a list of {object x y} into groups of at most $size, cutting at the median of the
# longer side each time, so that the groups are compact and of equal count.
proc scan_bisect {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    concat [scan_bisect [lrange $sorted 0 $half-1] $size] [scan_bisect [lrange $sorted $half end] $size]
}

proc scan_new_net {block name} {
    set net [odb::dbNet_create $block [$block makeNewNetName $name]]
    return $net
}

proc scan_new_buffer {block master name net_in net_out x y} {
    set inst [odb::dbInst_create $block $master [$block makeNewInstName $name]]
    foreach mterm [$master getMTerms] {
        switch [$mterm getIoType] {
            INPUT { [$inst findITerm [$mterm getName]] connect $net_in }
            OUTPUT { [$inst findITerm [$mterm getName]] connect $net_out }
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Buffer tree for a net with many loads (the scan enable). The loads are split into compact
# groups of at most $fanout, each behind its own buffer, level by level, and the port gets a
# buffer of its own. Case analysis holds the net constant, so repair would leave it alone.
proc scan_buffer_tree {port buffer fanout} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set root [[$block findBTerm $port] getNet]
    set level 0
    while 1 {
        set loads {}
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [scan_location [$iterm getInst]] x y
                lappend loads [list $iterm $x $y]
            }
        }
        set last [expr {[llength $loads] <= $fanout}]
        set groups [expr {$last ? [list $loads] : [scan_bisect $loads $fanout]}]
        foreach group $groups {
            set net [scan_new_net $block ${port}_tree$level]
            set sx 0
            set sy 0
            foreach load $group {
                lassign $load iterm x y
                $iterm disconnect
                $iterm connect $net
                incr sx $x
                incr sy $y
            }
            set count [llength $group]
            scan_new_buffer $block $master ${port}_buffer$level $root $net [expr {$sx / $count}] [expr {$sy / $count}]
        }
        incr level
        if {$last} break
    }
    return $level
}

# Stitch the scan flops into $count chains of equal length by location. The flops are cut into
# bands by height, and each chain runs east along the lower half of its band and back west along
# the upper half, so that it starts and ends near the west edge, where the scan ports are.
# SDFH has only QN, so every stage inverts: the parity in the chain file is the number of
# inversions between scan_in and the flop's stored value, and scan_out sees the chain's length.
proc scan_stitch_chains {count scan_in scan_out flop_pattern buffer file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match $flop_pattern [[$inst getMaster] getName]]} {
            lappend flops [list $inst {*}[scan_location $inst]]
        }
    }
    set total [llength $flops]
    if {$total < $count} { error "scan stitch: $total flops for $count chains" }
    set flops [lsort -integer -index 2 $flops]
    set channel [open $file w]
    puts $channel "chain\tposition\tparity\tinstance\tcell"
    set lengths {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count}]
        set band [lrange $flops $start $end-1]
        set start $end
        set half [expr {[llength $band] / 2}]
        set order [concat [lsort -integer -index 1 [lrange $band 0 $half-1]] \
                       [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

        set previous [[$block findBTerm "$scan_in\[$chain\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [scan_new_net $block "${scan_in}_$chain"]
            [$block findBTerm "$scan_in\[$chain\]"] connect $previous
        }
        set position 0
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [scan_new_net $block scan_chain$chain]
                $output connect $previous
            }
            puts $channel "$chain\t$position\t[expr {$position % 2}]\t[$inst getName]\t[[$inst getMaster] getName]"
            incr position
        }

        # The RTL ties scan_out low. A buffer on the port now takes the last flop in place of
        # the tie, or a new one is put in where the tie drove the port itself.
        set port_net [[$block findBTerm "$scan_out\[$chain\]"] getNet]
        set driver [$port_net getFirstOutput]
        set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        if {$driver_inst ne "NULL" && [string match BUF* [[$driver_inst getMaster] getName]]} {
            foreach iterm [$driver_inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $previous }
            }
        } else {
            if {$driver ne "NULL"} { $driver disconnect }
            lassign [scan_location [lindex $order end 0]] x y
            scan_new_buffer $block [$db findMaster $buffer] scan_out_buffer $previous $port_net $x $y
        }
        puts $channel "# chain $chain length $position scan_out_parity [expr {$position % 2}]"
        lappend lengths $position
    }
    close $channel

    # ties left without loads
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[scan_is_signal $iterm] && $net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { incr loads }
        }
        if {!$loads} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [scan_is_signal $iterm]} { $iterm disconnect; if {[$net getITermCount] + [$net getBTermCount] == 0} { odb::dbNet_destroy $net } }
            }
            odb::dbInst_destroy $inst
        }
    }
    return $lengths
}
