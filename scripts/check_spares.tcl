# Spare clusters of the top by region, and the scan enable of its scan flops. SPARES_DB is a
# placed or final database of the top. CHECK_FAULT names a fault to put into it in memory first,
# to see the check fail: spare_cluster (the cluster nearest the most cells removed) or
# tied_enable (a spare flop's SE on its cluster's low tie).

source [file join [file dirname [info script]] spare_checks.tcl]

read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
set results {}
set failures 0
proc result {name ok detail} {
    lappend ::results [format "%-4s %-15s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}
proc um {value} { format %.1f [expr {$value / $::micron}] }

lassign [top_regions $block] boxes channels
if {$boxes eq ""} {
    error "spare check: $::env(SPARES_DB) holds no slice"
}

# standard cells of the strip and of the spine
set served {strip {} spine {}}
foreach inst [$block getInsts] {
    if {![spare_served $inst]} continue
    set area [area_of {*}[spare_centre $inst] $boxes $channels]
    if {$area ne "other"} {
        dict lappend served $area $inst
    }
}

lassign [spare_clusters $block] clusters strays
set spare_reach 20.0
set reach_dbu [expr {round($spare_reach * $micron)}]
if {$fault eq "spare_cluster" && [dict size $clusters]} {
    set centres [lmap index [dict keys $clusters] { spare_cluster_centre [dict get $clusters $index] }]
    set owned [lindex [spare_reach [concat {*}[dict values $served]] $centres $reach_dbu] 3]
    set clusters [remove_cluster $block $clusters [spare_busiest $clusters $owned]]
}
if {$fault eq "tied_enable"} {
    tie_one_enable $block $clusters SDFH*
}

# Clusters: full ones in the strip, ones without flops along the spine, each complete, fixed and
# tied, and no spare cell in an edge gap or a channel
set faults [lmap name $strays { string cat "$name is no cell of a cluster" }]
set counts {strip 0 spine 0}
set cells 0
set added 0
dict for {index cluster} $clusters {
    lassign [spare_cluster_centre $cluster] x y
    set area [area_of $x $y $boxes $channels]
    if {$area eq "other"} {
        lappend faults "spare$index at ([um $x], [um $y]) um is in neither the west strip nor the spine"
        continue
    }
    dict incr counts $area
    lappend faults {*}[spare_cluster_faults $index $cluster [expr {$area eq "strip"}]]
    dict for {role inst} $cluster {
        foreach cell [expr {$role eq "added_ties" ? $inst : [list $inst]}] {
            if {$role eq "added_ties"} { incr added } else { incr cells }
            set box [$cell getBBox]
            foreach gap {north_gap south_gap} {
                lassign [dict get $boxes $gap] x0 y0 x1 y1
                if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    lappend faults "[$cell getName] in the $gap"
                }
            }
            if {[in_channel [$box xMin] [$box xMax] $channels]} {
                lappend faults "[$cell getName] in a channel"
            }
        }
    }
}
result spare_clusters [expr {[dict size $clusters] && ![llength $faults]}] \
    "[dict get $counts strip] full clusters in the west strip, [dict get $counts spine] without flops along the spine, $cells cells and $added tie cells added behind their inputs by repair[expr {[llength $faults] ? "; [join [lrange $faults 0 4] {, }]" : ""}]"

# Coverage by region: every standard cell of the strip and of the spine (outside the channels)
# within spare_reach um of a cluster on each axis, taken as max(|dx|, |dy|) from the cell's centre to the
# nearest cluster's centre
set centres [lmap index [dict keys $clusters] { spare_cluster_centre [dict get $clusters $index] }]
set reach_ok [llength $centres]
set texts {}
foreach area {strip spine} {
    set cells_here [dict get $served $area]
    if {![llength $cells_here]} {
        lappend texts "no standard cell in the $area"
        set reach_ok 0
        continue
    }
    if {![llength $centres]} {
        lappend texts "[llength $cells_here] cells in the $area and no cluster"
        continue
    }
    lassign [spare_reach $cells_here $centres $reach_dbu] worst worst_cell beyond
    if {$beyond} {
        set reach_ok 0
    }
    lappend texts "$area [llength $cells_here] cells, largest distance [um $worst] um ([$worst_cell getName]), $beyond beyond [format %.0f $spare_reach] um"
}
result spare_reach $reach_ok [join $texts {; }]

# Every scan flop's SE on the scan-enable tree, spare flops too
lassign [enable_faults $block scan_en SDFH*] enabled enable_repeaters enable_faults
result scan_enable [expr {$enabled && ![llength $enable_faults]}] \
    "[expr {$enabled - [llength $enable_faults]}] of $enabled scan flops with SE on the tree from scan_en ($enable_repeaters repeaters)[expr {[llength $enable_faults] ? "; [join [lrange $enable_faults 0 4] {, }]" : ""}]"

foreach line $results {
    puts $line
}
if {$failures} {
    puts "spare check: FAIL, $failures of [llength $results] checks in $::env(SPARES_DB)"
    exit 1
}
puts "spare check: PASS, [llength $results] checks in $::env(SPARES_DB)"
