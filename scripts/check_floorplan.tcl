# Floorplan and scan targets of the slice, held against its settings and its databases.
# CHECK_STAGE is floorplan (starting utilization) or place (the rest, on the placed slice).
# CHECK_FAULT names a fault to put into the database in memory first, to see the check fail:
# utilization, macro_orientation, halo, pin_side, pin_track, chain, tied_enable, spare_cluster,
# routing_layer.

source [file join [file dirname [info script]] .. flow sbc_slice setup.tcl]
source [file join [file dirname [info script]] .. flow sbc_slice pins.tcl]
source [file join [file dirname [info script]] spare_checks.tcl]

set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
set stage $::env(CHECK_STAGE)
set results {}
set failures 0

proc result {name ok detail} {
    global results failures
    lappend results [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc box_area {box} { expr {[microns [$box dx]] * [microns [$box dy]]} }

proc finish {} {
    global results failures reports stage fault
    set suffix [expr {$fault eq "" ? "" : ".$fault"}]
    set channel [open [file join $reports check_floorplan.$stage$suffix.rpt] w]
    foreach line $results {
        puts $channel $line
        puts $line
    }
    close $channel
    if {$failures} {
        error "floorplan check: $failures of [llength $results] checks failed"
    }
    puts "floorplan check: [llength $results] checks passed"
}

# Starting utilization, on the floorplan database
if {$stage eq "floorplan"} {
    read_db [file join $build 2_floorplan.odb]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set used [expr {$used + [box_area [$inst getBBox]]}]
    }
    if {$fault eq "utilization"} { set used [expr {$used * 1.1}] }
    set utilization [expr {$used / [box_area $core]}]
    result utilization [expr {abs($utilization - 0.46) <= 0.005 && $core_utilization == 0.46}] \
        [format "%.2f%% of a %.1f x %.1f um core (target 46%%)" [expr {100 * $utilization}] [microns [$core dx]] [microns [$core dy]]]
    finish
    exit 0
}

# The rest on the placed database
read_db [file join $build 3_place.odb]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

# macros
set data_srams {}
set meta_srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 { lappend data_srams $inst }
        fakeram_256x64 { lappend meta_srams $inst }
    }
}
if {$fault eq "macro_orientation"} {
    [lindex $meta_srams 0] setPlacementStatus PLACED
    [lindex $meta_srams 0] setOrient R0
}
set ok [expr {[llength $data_srams] == 2}]
set stack {}
foreach inst $data_srams {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0" || [microns [expr {[$core xMax] - [$box xMax]}]] > 0.1} { set ok 0 }
    lappend stack [list [$box yMin] [$box yMax]]
}
set stack [lsort -integer -index 0 $stack]
if {[llength $stack] == 2} {
    set gap [microns [expr {[lindex $stack 1 0] - [lindex $stack 0 1]}]]
    if {$gap < 0 || $gap > 2.16 + 1e-6} { set ok 0 }
}
result data_srams $ok "[llength $data_srams] fakeram7_64x256, R0, stacked against the east edge at most 2.16 um apart"
set ok [expr {[llength $meta_srams] == 1}]
foreach inst $meta_srams {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "MY" || [$box xMin] != [$core xMin] || [$box yMin] < ([$core yMin] + [$core yMax]) / 2} { set ok 0 }
}
result metadata_sram $ok "[llength $meta_srams] fakeram_256x64, MY, against the west edge in the north half"

# Keep-outs: no cell within the halo of an SRAM
set halo_x [expr {round([lindex $macro_halo 0] * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round([lindex $macro_halo 1] * [$block getDbUnitsPerMicron])}]
if {$fault eq "halo"} {
    set box [[lindex $data_srams 0] getBBox]
    set victim [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [continue] : $inst} }] 0]
    $victim setLocation [expr {[$box xMin] - $halo_x / 2}] [$box yMin]
}
set intruders 0
foreach sram [concat $data_srams $meta_srams] {
    set box [$sram getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} { incr intruders }
    }
}
result keep_outs [expr {$intruders == 0}] "$intruders cells within [lindex $macro_halo 0] x [lindex $macro_halo 1] um of an SRAM"

# Pins: sides, layers, M7 track parity, M5 tracks, reserved columns, clear of the SRAM column
set m7_pitch [[$tech findLayer M7] getPitch]
set m7_offset_dbu [expr {round($m7_offset * [$block getDbUnitsPerMicron])}]
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] m5_offset_dbu m5_count m5_pitch
set sram_west [$core xMax]
foreach inst $data_srams { set sram_west [expr {min($sram_west, [[$inst getBBox] xMin])}] }
if {$fault eq "pin_side"} {
    set bpin [lindex [[$block findBTerm n_st_valid] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin [$tech findLayer M5] 1000 0 1024 384
}
if {$fault eq "pin_track"} {
    set bpin [lindex [[$block findBTerm s_st_valid] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {[$box xMin] + $m7_pitch}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin [$tech findLayer M5] $x 0 [expr {$x + 24}] 384
}
set counts {north 0 south 0 west 0}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        n_* { set edge north; set layers {M5} }
        s_* { set edge south; set layers {M5} }
        default { set edge west; set layers {M4 M6} }
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { lappend misplaced "$name has [llength $bpins] pins"; continue }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
    if {$side ne $edge || $layer ni $layers} { lappend misplaced "$name on $side $layer"; continue }
    if {$edge ne "west"} {
        set track [expr {round(($x - $m7_offset_dbu) / double($m7_pitch))}]
        set parity [expr {$edge eq "north" ? 0 : 1}]
        if {abs($x - $m7_offset_dbu - $track * $m7_pitch) > $m5_pitch / 2 || $track % 2 != $parity} { lappend misplaced "$name off its M7 track parity"; continue }
        if {($x - $m5_offset_dbu) % $m5_pitch} { lappend misplaced "$name off the M5 tracks"; continue }
        if {($track - $m7_reserved_first) % $m7_pitch_tracks < $m7_reserved_tracks} { lappend misplaced "$name in a reserved M7 column"; continue }
        if {[$box xMax] > $sram_west} { lappend misplaced "$name over the SRAM column"; continue }
    }
    dict incr counts $edge
}
result pins [expr {![llength $misplaced]}] "north [dict get $counts north], south [dict get $counts south], west [dict get $counts west][expr {[llength $misplaced] ? "; [join [lrange $misplaced 0 4] {, }]" : ""}]"

# Scan chains, traced from each scan_in to its scan_out through the buffers and inverters that
# repair put in. Each link from one flop to the next must keep its value, so its inverters pair up.
proc next_loads {net inversions} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        # Repair may use the clock inverters and the delay cells on these nets too.
        set inverter [expr {[string match INV* $cell] || [string match CKINV* $cell]}]
        if {$inverter || [string match BUF* $cell] || [string match HB* $cell]} {
            set out [$inst findITerm Y]
            set step $inverter
            if {[$out getNet] ne "NULL"} { lappend found {*}[next_loads [$out getNet] [expr {$inversions + $step}]] }
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list $inst $inversions]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} { lappend found [list [$bterm getName] $inversions] }
    }
    return $found
}
if {$fault eq "chain"} {
    set victim [lindex [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }] 100]
    [$victim findITerm SI] disconnect
}
set lengths {}
set chained 0
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set loads [next_loads $net 0]
        set flops [lmap load $loads { expr {[string match "scan_out*" [lindex $load 0]] ? [continue] : $load} }]
        set ports [lmap load $loads { expr {[string match "scan_out*" [lindex $load 0]] ? $load : [continue]} }]
        if {[llength $ports]} { set end [lindex $ports 0 0]; break }
        if {[llength $flops] != 1} { lappend chain_faults "chain $chain breaks after $length flops"; break }
        if {[lindex $flops 0 1] % 2} { lappend chain_faults "chain $chain inverts after $length flops" }
        incr length
        set net [[[lindex $flops 0 0] findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at '$end'" }
    lappend lengths $length
    incr chained $length
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result scan_chains [expr {$scan_chains == 8 && ![llength $chain_faults] && $chained == $flops && $spread <= 1}] \
    "lengths $lengths, $chained of $flops scan flops[expr {[llength $chain_faults] ? "; [join $chain_faults {, }]" : ""}]"

# Every scan flop's SE on the scan-enable tree, spare flops too
lassign [spare_clusters $block] clusters strays
if {$fault eq "tied_enable"} { tie_one_enable $block $clusters SDFH* }
lassign [enable_faults $block scan_en SDFH*] enabled enable_repeaters enable_faults
result scan_enable [expr {$enabled == $flops && ![llength $enable_faults]}] \
    "[expr {$enabled - [llength $enable_faults]}] of $enabled scan flops with SE on the tree from scan_en ($enable_repeaters repeaters)[expr {[llength $enable_faults] ? "; [join [lrange $enable_faults 0 4] {, }]" : ""}]"

# Spare clusters: each complete, fixed and tied, and a cluster within check_reach um of every
# standard cell on each axis, taken as max(|dx|, |dy|) from the cell's centre to the nearest
# cluster's centre. Standard cells here are all but the SRAMs, taps, fill, decap and the spares.
set check_reach 20.0
set reach_dbu [expr {round($check_reach * [$block getDbUnitsPerMicron])}]
set served [lmap inst [$block getInsts] { expr {[spare_served $inst] ? $inst : [continue]} }]
if {$fault eq "spare_cluster" && [dict size $clusters]} {
    set centres [lmap index [dict keys $clusters] { spare_cluster_centre [dict get $clusters $index] }]
    set owned [lindex [spare_reach $served $centres $reach_dbu] 3]
    set clusters [remove_cluster $block $clusters [spare_busiest $clusters $owned]]
}
set spare_faults [lmap name $strays { string cat "$name is no cell of a cluster" }]
set spare_cells 0
set added_ties 0
dict for {index cluster} $clusters {
    lappend spare_faults {*}[spare_cluster_faults $index $cluster 1]
    incr spare_cells [expr {[dict size $cluster] - [dict exists $cluster added_ties]}]
    if {[dict exists $cluster added_ties]} { incr added_ties [llength [dict get $cluster added_ties]] }
}
set centres [lmap index [dict keys $clusters] { spare_cluster_centre [dict get $clusters $index] }]
if {[llength $centres]} {
    lassign [spare_reach $served $centres $reach_dbu] worst worst_cell beyond
    set reach_text [format "largest distance %.1f um (%s), %d cells beyond %.0f um" [microns $worst] [$worst_cell getName] $beyond $check_reach]
} else {
    set beyond [llength $served]
    set reach_text "no cluster"
}
# Every place that the flow's rule gives a cluster holds one, its centre within 4 um.
source [file join [file dirname [info script]] .. flow lib spares.tcl]
set planned [spare_slice_points]
set missing 0
foreach point $planned {
    set found 0
    foreach centre $centres {
        set near [expr {4 * [$block getDbUnitsPerMicron]}]
        if {abs([lindex $centre 0] - [lindex $point 0]) <= $near && abs([lindex $centre 1] - [lindex $point 1]) <= $near} {
            set found 1
        }
    }
    if {!$found} {
        incr missing
        lappend spare_faults [format "no cluster at (%.1f, %.1f) um" [microns [lindex $point 0]] [microns [lindex $point 1]]]
    }
}
set reach_text "[expr {[llength $planned] - $missing}] of [llength $planned] planned places held, $reach_text"
result spare_clusters [expr {[dict size $clusters] && ![llength $spare_faults] && !$beyond}] \
    "[dict size $clusters] clusters of $spare_cells cells, $added_ties tie cells added behind their inputs by repair; [llength $served] standard cells (all but SRAMs, taps, fill, decap and spares), $reach_text[expr {[llength $spare_faults] ? "; [join [lrange $spare_faults 0 4] {, }]" : ""}]"

# Routing layers: the settings and every pin and supply shape within M1 to M6
if {$fault eq "routing_layer"} { set max_routing_layer M7 }
set top_level [[$tech findLayer M6] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName] }
        }
    }
}
set layers_ok [expr {$max_routing_layer eq "M6" && [[$tech findLayer $min_routing_layer] getRoutingLevel] >= 1 &&
                     [$block getMaxRoutingLayer] <= $top_level && ![llength $high]}]
result routing_layers $layers_ok "flow $min_routing_layer to $max_routing_layer, database up to level [$block getMaxRoutingLayer], [llength [lsort -unique $high]] objects above M6"

finish
