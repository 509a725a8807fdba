# The slices' west-edge pins on the top's M4 and M6 tracks, in every slice of both rows.
# TOP_PINS_DEF is a stage's DEF of the top, read with TOP_PINS_LEFS (the kit's LEFs and the
# slice's abstract). SLICES, where set, is the slice count that the DEF must hold.
foreach lef $::env(TOP_PINS_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_PINS_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pin_layers {M4 M6}
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "fault: $text"
}
proc um {value} { format %.3f [ord::dbu_to_microns $value] }

# track grids of the top, in die coordinates
foreach name $pin_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
        error "$name is not a horizontal routing layer of the technology"
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL" || [$grid getNumGridPatternsY] == 0} {
        error "the DEF has no $name tracks across the die"
    }
    set patterns {}
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
        lassign [$grid getGridPatternY $index] origin count step
        lappend patterns [list $origin $count $step]
        puts "$name tracks: y from [um $origin] um every [um $step] um, $count tracks"
    }
    dict set tracks $name $patterns
}

# A centre line is on a track where it falls on one of the layer's patterns. Coordinates are
# doubled, since a pin of odd width has its centre half a unit off the database grid.
proc track_offset {patterns twice_y} {
    set nearest {}
    foreach pattern $patterns {
        lassign $pattern origin count step
        set index [expr {round(($twice_y - 2 * $origin) / (2.0 * $step))}]
        set index [expr {min(max($index, 0), $count - 1)}]
        set offset [expr {$twice_y - 2 * ($origin + $index * $step)}]
        if {$nearest eq "" || abs($offset) < abs($nearest)} {
            set nearest $offset
        }
    }
    expr {$nearest / 2.0}
}

# slice instances and the master's pins on its west edge
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slices [list [$inst getName] $inst]
    }
}
set slices [lmap entry [lsort -dictionary -index 0 $slices] { lindex $entry 1 }]
if {![llength $slices]} {
    error "the DEF places no slice"
}
set masters [lsort -unique [lmap inst $slices { [$inst getMaster] getName }]]
if {[llength $masters] != 1} {
    error "the slices have more than one master: $masters"
}
if {[info exists ::env(SLICES)] && [llength $slices] != $::env(SLICES)} {
    fault "the DEF holds [llength $slices] slices, the configuration $::env(SLICES)"
}
set master [[lindex $slices 0] getMaster]
set west_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$box xMin] != 0} continue
            lappend west_pins [list [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set counts [dict create]
foreach pin $west_pins {
    dict incr counts [lindex $pin 1]
}
puts "[$master getName]: [llength $west_pins] pin shapes on the west edge, [join [lmap name [lsort [dict keys $counts]] { list [dict get $counts $name] on $name }] {, }]"
foreach name [dict keys $counts] {
    if {$name ni $pin_layers} {
        fault "[$master getName] has [dict get $counts $name] west-edge pin shapes on $name, not on [join $pin_layers { or }]"
    }
}
foreach name $pin_layers {
    if {![dict exists $counts $name]} {
        fault "[$master getName] has no west-edge pin on $name"
    }
}

# A master shape in the instance's placement, by its orientation and origin
proc placed_box {inst box} {
    lassign [$inst getOrigin] x y
    lassign $box x0 y0 x1 y1
    set corners {}
    foreach {px py} [list $x0 $y0 $x1 $y1] {
        switch [$inst getOrient] {
            R0    { lappend corners $px $py }
            R90   { lappend corners [expr {-$py}] $px }
            R180  { lappend corners [expr {-$px}] [expr {-$py}] }
            R270  { lappend corners $py [expr {-$px}] }
            MY    { lappend corners [expr {-$px}] $py }
            MX    { lappend corners $px [expr {-$py}] }
            MXR90 { lappend corners $py $px }
            MYR90 { lappend corners [expr {-$py}] [expr {-$px}] }
        }
    }
    lassign $corners ax ay bx by
    list [expr {$x + min($ax, $bx)}] [expr {$y + min($ay, $by)}] [expr {$x + max($ax, $bx)}] [expr {$y + max($ay, $by)}]
}

# every pin of every slice, by row
set rows [dict create]
set checked 0
set off_track 0
foreach inst $slices {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        fault "$name is not placed"
        continue
    }
    # A turned slice would carry its M4 and M6 pins across their tracks.
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fault "$name stands [$inst getOrient], across the direction of its pin layers"
        continue
    }
    set row [lindex [$inst getLocation] 1]
    dict lappend rows $row $name
    set misses 0
    foreach pin $west_pins {
        lassign $pin pin_name layer
        lassign [placed_box $inst [lrange $pin 2 5]] x0 y0 x1 y1
        set offset [track_offset [dict get $tracks $layer] [expr {$y0 + $y1}]]
        incr checked
        if {$offset != 0} {
            incr misses
            puts [format "off track: %s/%s %s at y %.4f um, %+.4f um from the nearest track" \
                      $name $pin_name $layer [expr {($y0 + $y1) / 2.0 / [$block getDbUnitsPerMicron]}] \
                      [expr {$offset / [$block getDbUnitsPerMicron]}]]
        }
    }
    dict set instance_misses $name $misses
    incr off_track $misses
}

foreach row [lsort -integer [dict keys $rows]] {
    set names [dict get $rows $row]
    set misses [tcl::mathop::+ 0 {*}[lmap name $names { dict get $instance_misses $name }]]
    puts "row at y [um $row] um: [join $names { }], [expr {[llength $names] * [llength $west_pins]}] pin shapes, $misses off track"
}
if {[dict size $rows] != 2} {
    fault "the slices stand in [dict size $rows] rows, not two"
}
if {$off_track} {
    fault "$off_track of $checked west-edge pin shapes off their tracks"
}

if {[llength $faults]} {
    puts "top pin check: FAIL in $::env(TOP_PINS_DEF), faults above"
    exit 1
}
puts "top pin check: PASS, $checked west-edge pin shapes of [llength $slices] slices in two rows on their M4 and M6 tracks"
