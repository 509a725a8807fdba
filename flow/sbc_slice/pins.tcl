# Pin plan of the slice edges, written to the pin order file and placed on the die.
#
# North and south pins stand on M5 under M7 tracks, north under even and south under odd
# tracks, so that the top's M7 wires of the two directions never share a track. The top must
# place the slice at an x that is a multiple of two M7 pitches to keep that parity. Columns of
# M7 tracks at a regular pitch stay free of pins for the top's power vias. No M7 track lies on an
# M5 track, and the router allows M5 only on its tracks, so each pin takes the M5 track nearest
# its M7 track, at most 20 nm away.

set m7_pitch_tracks 160
set m7_reserved_tracks 16
set m7_reserved_first $::env(POWER_COLUMN_SHIFT)
set m7_offset 0.016
set edge_pin_layer M5
set west_pin_layers {M4 M6}
set west_pin_pitch 0.192
set pin_length 0.384

proc bus_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} { return [list $port] }
        if {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> bit]} {
            lappend bits [list $bit $port]
        }
    }
    if {![llength $bits]} { error "pin plan: no port $name" }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# Store-in data bytes sit next to their byte enables.
proc north_store_pins {} {
    set data [bus_bits n_st_data]
    set enables [bus_bits n_st_be]
    set pins [concat [bus_bits n_st_credit] [bus_bits n_st_valid] [bus_bits n_st_hdr]]
    for {set byte 0} {$byte < [llength $enables]} {incr byte} {
        lappend pins {*}[lrange $data [expr {8 * $byte}] [expr {8 * $byte + 7}]] [lindex $enables $byte]
    }
    return $pins
}

proc edge_groups {edge} {
    if {$edge eq "north"} {
        return [list [north_store_pins] \
                    [concat [bus_bits n_ld_data] [bus_bits n_ld_hdr] [bus_bits n_ld_valid] [bus_bits n_ld_credit]]]
    }
    list [concat [bus_bits s_st_data] [bus_bits s_st_hdr] [bus_bits s_st_valid] [bus_bits s_st_credit]] \
        [concat [bus_bits s_ld_data] [bus_bits s_ld_hdr] [bus_bits s_ld_valid] [bus_bits s_ld_credit] [bus_bits s_ld_merge_credit]]
}

# Free M7 tracks of one parity between x_low and x_high
proc edge_slots {parity x_low x_high pitch} {
    set slots {}
    set first [expr {int(ceil(($x_low - $::m7_offset) / $pitch))}]
    for {set track $first} {$::m7_offset + $track * $pitch <= $x_high} {incr track} {
        if {$track % 2 != $parity} continue
        if {($track - $::m7_reserved_first) % $::m7_pitch_tracks < $::m7_reserved_tracks} continue
        lappend slots [list $track [expr {$::m7_offset + $track * $pitch}]]
    }
    return $slots
}

# Nearest horizontal track of a layer
proc track_y {layer y} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set best ""
    foreach track [$grid getGridY] {
        set value [expr {double($track) / $micron}]
        if {$best eq "" || abs($value - $y) < abs($best - $y)} { set best $value }
    }
    return $best
}

# Nearest vertical track of a layer, from its first track pattern
proc track_x {layer x} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$grid getGridPatternX 0] origin count step
    set index [expr {round(($x * $micron - $origin) / double($step))}]
    set index [expr {max(0, min($count - 1, $index))}]
    expr {double($origin + $index * $step) / $micron}
}

# {name edge layer x y track} for every pin
proc pin_plan {x_low x_high} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set micron [$block getDbUnitsPerMicron]
    set die_top [expr {double([$die yMax]) / $micron}]
    set die_height $die_top
    set pitch [expr {double([[[ord::get_db_tech] findLayer M7] getPitch]) / $micron}]
    set plan {}

    foreach edge {north south} parity {0 1} y [list $die_top 0.0] {
        set slots [edge_slots $parity $x_low $x_high $pitch]
        lassign [edge_groups $edge] west_group east_group
        set count [expr {[llength $west_group] + [llength $east_group]}]
        if {$count > [llength $slots]} { error "pin plan: $count $edge pins for [llength $slots] tracks" }
        set split [expr {[llength $slots] * [llength $west_group] / $count}]
        foreach group [list $west_group $east_group] group_slots [list [lrange $slots 0 $split-1] [lrange $slots $split end]] {
            set used [llength $group_slots]
            set index 0
            foreach pin $group {
                set slot [lindex $group_slots [expr {$index * $used / [llength $group]}]]
                set x [track_x $::edge_pin_layer [lindex $slot 1]]
                lappend plan [list $pin $edge $::edge_pin_layer $x $y [lindex $slot 0]]
                incr index
            }
        }
    }

    # West edge: the clock at mid height, below it configuration, reset and scan. The SRAM
    # against the west edge above mid height blocks M4 there.
    set clock_y [track_y M4 [expr {$die_height / 2}]]
    lappend plan [list clk west M4 0.0 $clock_y -]
    set west [concat [bus_bits cfg_in_valid] [bus_bits cfg_in_index] [bus_bits cfg_in_window] \
                  [bus_bits cfg_out_valid] [bus_bits cfg_out_data] \
                  [bus_bits rst_n] [bus_bits scan_en] [bus_bits scan_in] [bus_bits scan_out]]
    set index 0
    foreach pin $west {
        set layer [lindex $::west_pin_layers [expr {$index % 2}]]
        set y [track_y $layer [expr {$clock_y - (2 + $index) * $::west_pin_pitch}]]
        lappend plan [list $pin west $layer 0.0 $y -]
        incr index
    }
    return $plan
}

proc write_pin_order {plan file} {
    set channel [open $file w]
    puts $channel "name,edge,layer,x_um,y_um,m7_track"
    foreach pin $plan {
        lassign $pin name edge layer x y track
        puts $channel [format "%s,%s,%s,%.3f,%.3f,%s" $name $edge $layer $x $y $track]
    }
    close $channel
}

# The pins are drawn in the database, since the pin placer would move them onto M5 tracks.
proc place_pin_plan {plan} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set micron [$block getDbUnitsPerMicron]
    foreach pin $plan {
        lassign $pin name edge layer x y
        set metal [$tech findLayer $layer]
        set half_width [expr {[$metal getWidth] / 2}]
        set length [expr {round($::pin_length * $micron)}]
        set x [expr {round($x * $micron)}]
        set y [expr {round($y * $micron)}]
        switch $edge {
            north { set box [list [expr {$x - $half_width}] [expr {$y - $length}] [expr {$x + $half_width}] $y] }
            south { set box [list [expr {$x - $half_width}] $y [expr {$x + $half_width}] [expr {$y + $length}]] }
            west { set box [list $x [expr {$y - $half_width}] [expr {$x + $length}] [expr {$y + $half_width}]] }
        }
        set bterm [$block findBTerm $name]
        foreach old [$bterm getBPins] {
            odb::dbBPin_destroy $old
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $metal {*}$box
        $bpin setPlacementStatus PLACED
    }
}
