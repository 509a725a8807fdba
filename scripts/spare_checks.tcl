# Spare clusters and the scan-enable tree, as the floorplan checks of both levels and the spare
# list read them from a layout database

source [file join [file dirname [info script]] hold_classes.tcl]

# cells of a cluster by role
set spare_logic_roles {
    nand2_0 NAND2x1_ASAP7_75t_L  nand2_1 NAND2x1_ASAP7_75t_L
    nor2_0  NOR2x1_ASAP7_75t_L   nor2_1  NOR2x1_ASAP7_75t_L
    inv_0   INVx1_ASAP7_75t_L    inv_1   INVx1_ASAP7_75t_L
    aoi22   AOI22x1_ASAP7_75t_L  oai22   OAI22x1_ASAP7_75t_L
    xor2    XOR2x1_ASAP7_75t_L   buf     BUFx2_ASAP7_75t_L
}
set spare_tie_roles {tiehi TIEHIx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L}
set spare_flop_roles {flop_0 SDFHx1_ASAP7_75t_L flop_1 SDFHx1_ASAP7_75t_L}

proc spare_tie {inst} {
    string match TIE* [[$inst getMaster] getName]
}

# Cells named spare<NNN>_<role>, as a dict of cluster number, role and instance. The repair puts
# a tie cell of its own behind some tied pins and names it after the pin's cell with a number, so
# such a cell is kept apart as the cluster's role "added_ties", a list. Any other cell named as a
# spare is returned in the second list.
proc spare_clusters {block} {
    global spare_logic_roles spare_tie_roles spare_flop_roles
    set roles [dict keys [concat $spare_logic_roles $spare_tie_roles $spare_flop_roles]]
    set clusters [dict create]
    set strays {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare* $name]} continue
        if {[regexp {^spare([0-9]{3})_(.+)$} $name - index role] && $role in $roles} {
            dict set clusters $index $role $inst
        } elseif {[regexp {^spare([0-9]{3})_(.+)_[0-9]+$} $name - index role] && $role in $roles && [spare_tie $inst]} {
            dict update clusters $index cluster {
                dict lappend cluster added_ties $inst
            }
        } else {
            lappend strays $name
        }
    }
    list $clusters $strays
}

# Faults of one cluster: a role missing or of another master, a cell that is not fixed, a logic
# input or flop D that no tie cell drives, a logic output that drives anything, a tie cell off its
# spare<NNN>_high or spare<NNN>_low net
proc spare_cluster_faults {index cluster with_flops} {
    global spare_logic_roles spare_tie_roles spare_flop_roles
    set expected [concat $spare_logic_roles $spare_tie_roles]
    if {$with_flops} {
        lappend expected {*}$spare_flop_roles
    }
    set faults {}
    dict for {role master} $expected {
        if {![dict exists $cluster $role]} {
            lappend faults "spare$index has no $role"
        } elseif {[[[dict get $cluster $role] getMaster] getName] ne $master} {
            lappend faults "spare${index}_$role is [[[dict get $cluster $role] getMaster] getName], not $master"
        }
    }
    if {!$with_flops} {
        foreach role [dict keys $spare_flop_roles] {
            if {[dict exists $cluster $role]} {
                lappend faults "spare${index}_$role stands in a region that takes no spare flops"
            }
        }
    }
    dict for {role inst} $cluster {
        if {$role eq "added_ties"} continue
        if {![$inst isFixed]} {
            lappend faults "spare${index}_$role is [$inst getPlacementStatus], not fixed"
        }
        if {$role in {tiehi tielo}} {
            set net [[signal_pin $inst OUTPUT] getNet]
            set wanted spare${index}_[expr {$role eq "tiehi" ? "high" : "low"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend faults "spare${index}_$role drives [expr {$net eq "NULL" ? "nothing" : [$net getName]}], not $wanted"
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            # A flop's clock, scan input, scan enable and output are live.
            if {[string match flop_* $role] && $pin ne "D"} continue
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
                    lappend faults "spare${index}_$role/$pin drives [$net getName]"
                }
                continue
            }
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || ![spare_tie [$driver getInst]]} {
                lappend faults "spare${index}_$role/$pin is not tied"
            }
        }
    }
    return $faults
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Centre of a cluster: the middle of the box around its own cells, the added ties left out
proc spare_cluster_centre {cluster} {
    set xs {}
    set ys {}
    dict for {role inst} $cluster {
        if {$role eq "added_ties"} continue
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# Cells that a spare cluster must be near: all but hardened blocks, SRAMs, taps, fill, decap and
# the spares themselves
proc spare_served {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![physical_only $master] && ![string match spare* [$inst getName]]}
}

# Distance per axis, max(|dx|, |dy|), from each cell's centre to the nearest cluster centre.
# Returns the largest distance (dbu), the cell that has it, the count of cells beyond $limit
# (dbu) and, for each centre, the count of cells that have it nearest.
proc spare_reach {cells centres limit} {
    if {![llength $centres]} {
        error "spare reach: no cluster to measure [llength $cells] cells against"
    }
    set worst -1
    set worst_cell ""
    set beyond 0
    set owned [lrepeat [llength $centres] 0]
    foreach inst $cells {
        lassign [spare_centre $inst] x y
        set nearest ""
        set index 0
        foreach centre $centres {
            set distance [expr {max(abs($x - [lindex $centre 0]), abs($y - [lindex $centre 1]))}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set owner $index
            }
            incr index
        }
        lset owned $owner [expr {[lindex $owned $owner] + 1}]
        if {$nearest > $limit} {
            incr beyond
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell $inst
        }
    }
    list $worst $worst_cell $beyond $owned
}

# Scan-enable tree: from the port's net through buffers, delay cells and inverters, the SE pins
# that it reaches, each with the count of inverters on its way. Returns the pins as a dict of
# instance name and inversions, and the count of repeaters in the tree.
proc enable_tree {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "enable tree: no net on port $port"
    }
    set nets [list [list [$bterm getNet] 0]]
    set reached [dict create]
    set repeaters 0
    while {[llength $nets]} {
        set next {}
        foreach item $nets {
            lassign $item net inversions
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SE"} {
                    dict set reached [$inst getName] $inversions
                } elseif {[repeater $inst]} {
                    incr repeaters
                    set output [[signal_pin $inst OUTPUT] getNet]
                    set inverting [string match *INV* [[$inst getMaster] getName]]
                    if {$output ne "NULL"} {
                        lappend next [list $output [expr {$inversions + $inverting}]]
                    }
                }
            }
        }
        set nets $next
    }
    list $reached $repeaters
}

# Scan flops whose SE the tree does not reach, or reaches inverted, each with the net on its SE
proc enable_faults {block port flop_pattern} {
    lassign [enable_tree $block $port] reached repeaters
    set flops 0
    set faults {}
    foreach inst [$block getInsts] {
        if {![string match $flop_pattern [[$inst getMaster] getName]]} continue
        incr flops
        set name [$inst getName]
        if {![dict exists $reached $name]} {
            set net [[$inst findITerm SE] getNet]
            lappend faults "$name/SE on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        } elseif {[dict get $reached $name] % 2} {
            lappend faults "$name/SE inverted"
        }
    }
    list $flops $repeaters $faults
}

# The cluster that the most cells have nearest, for the fault that removes one
proc spare_busiest {clusters owned} {
    set most -1
    foreach index [dict keys $clusters] count $owned {
        if {$count > $most} {
            set most $count
            set busiest $index
        }
    }
    return $busiest
}

# Fault: a scan flop's SE on a tie net. The first spare flop takes its cluster's low tie, or
# without spares the first scan flop takes the net of the first tie-low cell.
proc tie_one_enable {block clusters flop_pattern} {
    dict for {index cluster} $clusters {
        if {[dict exists $cluster flop_0] && [dict exists $cluster tielo]} {
            set victim [dict get $cluster flop_0]
            set net [[signal_pin [dict get $cluster tielo] OUTPUT] getNet]
            break
        }
    }
    if {![info exists victim]} {
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![info exists victim] && [string match $flop_pattern $master]} {
                set victim $inst
            }
            if {![info exists net] && [string match TIELO* $master]} {
                set net [[signal_pin $inst OUTPUT] getNet]
            }
        }
    }
    if {![info exists victim] || ![info exists net] || $net eq "NULL"} {
        error "fault tied_enable: no scan flop or no tie net to tie it to"
    }
    # The flow marks the spares' tie nets do-not-touch.
    $net setDoNotTouch 0
    [$victim findITerm SE] connect $net
    puts "fault: [$victim getName]/SE tied to [$net getName]"
}

# Fault: one cluster removed, with its tie nets
proc remove_cluster {block clusters index} {
    set nets {}
    dict for {role inst} [dict get $clusters $index] {
        foreach cell [expr {$role eq "added_ties" ? $inst : [list $inst]}] {
            foreach iterm [$cell getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                    lappend nets [$iterm getNet]
                    [$iterm getNet] setDoNotTouch 0
                }
            }
            $cell setDoNotTouch 0
            odb::dbInst_destroy $cell
        }
    }
    foreach net [lsort -unique $nets] {
        if {[$net getITermCount] + [$net getBTermCount] == 0} {
            odb::dbNet_destroy $net
        }
    }
    puts "fault: cluster spare$index removed"
    dict remove $clusters $index
}

# Regions of the top as its placement draws them from the slices: the west strip up to the first
# column, the edge gaps beyond each row, the spine between the rows, and the channels between
# columns. The database keeps its regions only until the clock tree stage, so they are drawn again
# here. Returns the boxes by region name and the channels as x ranges, or nothing for a level
# without slices.
proc top_regions {block} {
    set die [$block getDieArea]
    set columns {}
    set rows {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
            set box [$inst getBBox]
            dict set columns [$box xMin] [$box xMax]
            dict set rows [$box yMin] [$box yMax]
        }
    }
    if {![dict size $columns]} {
        return {}
    }
    if {[dict size $columns] < 2 || [dict size $rows] != 2} {
        error "top regions: the slices stand in [dict size $columns] columns and [dict size $rows] rows"
    }
    set edges [lsort -integer [dict keys $columns]]
    set strip_end [lindex $edges 0]
    lassign [lsort -integer [dict keys $rows]] south_bottom north_bottom
    set south_top [dict get $rows $south_bottom]
    set north_top [dict get $rows $north_bottom]
    set boxes [dict create \
        west_strip [list [$die xMin] [$die yMin] $strip_end [$die yMax]] \
        north_gap [list $strip_end $north_top [$die xMax] [$die yMax]] \
        south_gap [list $strip_end [$die yMin] [$die xMax] $south_bottom] \
        spine [list $strip_end $south_top [$die xMax] $north_bottom]]
    set channels {}
    foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
        lappend channels [list [dict get $columns $west] $east]
    }
    list $boxes $channels
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

proc in_channel {x0 x1 channels} {
    foreach channel $channels {
        if {$x0 < [lindex $channel 1] && $x1 > [lindex $channel 0]} {
            return 1
        }
    }
    return 0
}

# Where a point of the top lies: the west strip, the spine outside the channels, or elsewhere
proc area_of {x y boxes channels} {
    if {[inside $x $y [dict get $boxes west_strip]]} {
        return strip
    }
    if {[inside $x $y [dict get $boxes spine]] && ![in_channel $x $x $channels]} {
        return spine
    }
    return other
}
