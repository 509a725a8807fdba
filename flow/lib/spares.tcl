# Spare cells for fixes in the metal layers: clusters of tied gates, scan flops and tie cells,
# placed on a grid after the first global placement and fixed there

# cells of a cluster, by role, and the tie that holds each role's inputs
set spare_gates {
    nand2_0 NAND2x1_ASAP7_75t_L  nand2_1 NAND2x1_ASAP7_75t_L
    nor2_0  NOR2x1_ASAP7_75t_L   nor2_1  NOR2x1_ASAP7_75t_L
    inv_0   INVx1_ASAP7_75t_L    inv_1   INVx1_ASAP7_75t_L
    aoi22   AOI22x1_ASAP7_75t_L  oai22   OAI22x1_ASAP7_75t_L
    xor2    XOR2x1_ASAP7_75t_L   buf     BUFx2_ASAP7_75t_L
}
set spare_flops {flop_0 SDFHx1_ASAP7_75t_L flop_1 SDFHx1_ASAP7_75t_L}
set spare_ties {tiehi TIEHIx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L}
set spare_tied_high {nor2_0 nor2_1 oai22}

# Grid points over a box (dbu), about $pitch apart, each at the centre of its share of the box
proc spare_grid {box pitch} {
    lassign $box x0 y0 x1 y1
    set columns [expr {max(1, round(double($x1 - $x0) / $pitch))}]
    set rows [expr {max(1, round(double($y1 - $y0) / $pitch))}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}] \
                                [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / $rows)}]]
        }
    }
    return $points
}

# A point inside a kept-out box goes to the nearest of its edges that lies inside the area, less
# $margin; a point that finds none, or lands within half a pitch of another, is dropped.
proc spare_clear_points {points area keepouts margin pitch} {
    lassign $area ax0 ay0 ax1 ay1
    set kept {}
    foreach point $points {
        lassign $point x y
        for {set pass 0} {$pass < 4} {incr pass} {
            set inside ""
            foreach box $keepouts {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
                    set inside $box
                    break
                }
            }
            if {$inside eq ""} break
            lassign $inside x0 y0 x1 y1
            set moves {}
            foreach {nx ny} [list [expr {$x0 - $margin}] $y [expr {$x1 + $margin}] $y $x [expr {$y0 - $margin}] $x [expr {$y1 + $margin}]] {
                if {$nx >= $ax0 && $nx <= $ax1 && $ny >= $ay0 && $ny <= $ay1} {
                    lappend moves [list [expr {abs($nx - $x) + abs($ny - $y)}] $nx $ny]
                }
            }
            if {![llength $moves]} {
                set x ""
                break
            }
            lassign [lindex [lsort -real -index 0 $moves] 0] - x y
        }
        if {$x eq "" || $inside ne ""} continue
        set near 0
        foreach other $kept {
            if {abs([lindex $other 0] - $x) < $pitch / 2 && abs([lindex $other 1] - $y) < $pitch / 2} {
                set near 1
            }
        }
        if {!$near} {
            lappend kept [list $x $y]
        }
    }
    return $kept
}

# Points added, inside the area, until every place of the sampled box outside the kept-out boxes
# lies within $limit on each axis of a point, looked at every $step. A point pushed out of a box can leave a corner beside it
# farther than that: the six-slice slice's metadata SRAM left cells south of it 23 um from the
# nearest cluster.
proc spare_cover {points area sample keepouts margin pitch limit step} {
    lassign $sample ax0 ay0 ax1 ay1
    lassign $area px0 py0 px1 py1
    while 1 {
        set worst ""
        for {set y $ay0} {$y <= $ay1} {incr y $step} {
            for {set x $ax0} {$x <= $ax1} {incr x $step} {
                set blocked 0
                foreach box $keepouts {
                    lassign $box x0 y0 x1 y1
                    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                        set blocked 1
                        break
                    }
                }
                if {$blocked} continue
                set nearest ""
                foreach point $points {
                    set distance [expr {max(abs([lindex $point 0] - $x), abs([lindex $point 1] - $y))}]
                    if {$nearest eq "" || $distance < $nearest} {
                        set nearest $distance
                    }
                }
                if {$nearest > $limit && ($worst eq "" || $nearest > [lindex $worst 0])} {
                    set worst [list $nearest $x $y]
                }
            }
        }
        if {$worst eq ""} break
        lassign $worst - x y
        set added [spare_clear_points [list [list [expr {min(max($x, $px0), $px1)}] [expr {min(max($y, $py0), $py1)}]]] \
                       $area $keepouts $margin 0]
        if {![llength $added]} {
            error "spares: no place for a cluster near ([expr {[lindex $worst 1] / 1000.0}], [expr {[lindex $worst 2] / 1000.0}]) um"
        }
        lappend points {*}$added
    }
    return $points
}

# Free spans of the rows: rows by their bottom, and the spans that fixed cells take in each
proc spare_rows {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
    }
    set ::spare_taken [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return [lsort -integer -index 0 $rows]
}

# The cell goes into the row piece that holds $x at height $y, at the first free place from $x
# eastwards. Returns the x after it, or "" where the piece has no room.
proc spare_put {inst rows x y} {
    set master [$inst getMaster]
    set width [$master getWidth]
    foreach row $rows {
        lassign $row row_y row_x0 row_x1 orient site_width
        if {$row_y != $y || $x < $row_x0 || $x >= $row_x1} continue
        set x [expr {$row_x0 + (($x - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
        set spans [expr {[dict exists $::spare_taken $y] ? [dict get $::spare_taken $y] : {}}]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span left right
            if {$x < $right && $x + $width > $left} {
                set x [expr {$row_x0 + (($right - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
            }
        }
        if {$x + $width > $row_x1} {
            return ""
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend ::spare_taken $y [list $x [expr {$x + $width}]]
        return [expr {$x + $width}]
    }
    return ""
}

# One cluster at the point, in the two rows nearest it: the flops and ties in the lower row and
# the gates in the upper one. Logic inputs and the flops' D are tied, outputs stay open, and a
# flop takes its clock from $clock and its scan enable from $enable (SI comes with the stitch).
proc spare_cluster {index point rows clock enable with_flops region} {
    global spare_gates spare_flops spare_ties spare_tied_high
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign $point x y
    set bottoms [lsort -integer -unique [lmap row $rows { lindex $row 0 }]]
    set heights [lmap bottom $bottoms { expr {abs($bottom - $y)} }]
    set first [lsearch -exact $heights [tcl::mathfunc::min {*}$heights]]
    set first [expr {min($first, [llength $bottoms] - 2)}]
    set prefix [format spare%03d $index]

    set ties [dict create]
    foreach {role master} $spare_ties {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
        set net [odb::dbNet_create $block ${prefix}_[expr {$role eq "tiehi" ? "high" : "low"}]]
        [$inst findITerm [expr {$role eq "tiehi" ? "H" : "L"}]] connect $net
        dict set ties $role [list $inst $net]
    }
    set lower [lmap {role inst_net} $ties { lindex $inst_net 0 }]
    if {$with_flops} {
        foreach {role master} $spare_flops {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
            [$inst findITerm D] connect [lindex [dict get $ties tielo] 1]
            [$inst findITerm CLK] connect $clock
            [$inst findITerm SE] connect $enable
            lappend lower $inst
        }
    }
    set upper {}
    foreach {role master} $spare_gates {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
        set tie [expr {$role in $spare_tied_high ? "tiehi" : "tielo"}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [lindex [dict get $ties $tie] 1]
            }
        }
        lappend upper $inst
    }

    # Repair would give every tied input a tie cell of its own, and could take out the gates, whose
    # outputs are open. The gates, the ties and the tie nets are left alone; the flops stay open to
    # the scan stitch and the clock tree.
    foreach inst $upper {
        $inst setDoNotTouch 1
    }
    foreach {role inst_net} $ties {
        lassign $inst_net inst net
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
    }

    foreach cells [list $lower $upper] offset {0 1} {
        set row_y [lindex $bottoms [expr {$first + $offset}]]
        set width 0
        foreach inst $cells {
            incr width [[$inst getMaster] getWidth]
        }
        set next [expr {$x - $width / 2}]
        foreach inst $cells {
            set next [spare_put $inst $rows $next $row_y]
            if {$next eq ""} {
                error "spares: no room for [$inst getName] near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
            }
            if {$region ne ""} {
                $region addInst $inst
            }
        }
    }
    return [expr {[llength $lower] + [llength $upper]}]
}

# Clusters at the points, numbered from $first. Returns the cells placed.
proc spare_insert {points first clock enable with_flops {region ""}} {
    set rows [spare_rows]
    set cells 0
    foreach point $points {
        incr cells [spare_cluster $first $point $rows $clock $enable $with_flops $region]
        incr first
    }
    return $cells
}

# A slice's cluster places: the grid over the core less the west band, moved out of the SRAMs'
# halos, and the fill. The settings are the slice's (setup.tcl).
proc spare_slice_points {} {
    global spare_pitch spare_west_band spare_margin spare_reach macro_halo
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set area [list [expr {[$core xMin] + round($spare_west_band * $micron)}] [$core yMin] [$core xMax] [$core yMax]]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set halo_x [expr {round([lindex $macro_halo 0] * $micron)}]
        set halo_y [expr {round([lindex $macro_halo 1] * $micron)}]
        lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
    set pitch [expr {round($spare_pitch * $micron)}]
    set margin [expr {round($spare_margin * $micron)}]
    set points [spare_clear_points [spare_grid $area $pitch] $area $keepouts $margin $pitch]
    spare_cover $points $area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $keepouts $margin $pitch \
        [expr {round($spare_reach * $micron)}] [expr {round(2.0 * $micron)}]
}
