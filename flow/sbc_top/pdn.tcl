# Power grid: the slices' M6 straps, wide M8 straps over them, stacked vias of both nets through M7
# in the columns that the slices leave free, M9 straps to the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# slice straps as the slice's abstract gives them: the lowest of each net
proc lowest_strap {master net} {
    set lowest {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ne $net} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M6" && ($lowest eq {} || [$box yMin] < [lindex $lowest 0])} {
                    set lowest [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    return $lowest
}
set vdd_strap [lowest_strap $slice_master VDD]
set vss_strap [lowest_strap $slice_master VSS]
if {[lindex $vdd_strap 0] < [lindex $vss_strap 0]} {
    lassign [list POWER $vdd_strap $vss_strap] strap_first first_strap second_strap
} else {
    lassign [list GROUND $vss_strap $vdd_strap] strap_first first_strap second_strap
}
set strap_width [to_um [expr {[lindex $first_strap 1] - [lindex $first_strap 0]}]]
set strap_spacing [to_um [expr {[lindex $second_strap 0] - [lindex $first_strap 1]}]]
set strap_pitch [to_um $slice_strap_pitch]
set strap_offset [to_um [expr {($south_y - $core_margin + [lindex $first_strap 0]) % $slice_strap_pitch}]]
set north_strap_offset [to_um [expr {($north_y - $core_margin + [lindex $first_strap 0]) % $slice_strap_pitch}]]

# Straps of the slices' pitch on M6 and M8. Where the rows' straps lie on one pitch, one set of
# straps spans the die. Otherwise the south row's pitch runs from the south edge to the middle of
# the spine and the north row's from there to the north edge, at least one spacing apart.
proc row_stripes {layer width spacing offset north_offset starts_with} {
    global strap_pitch row_straps south_y slice_height spine core_margin die_height
    if {$row_straps eq "shared"} {
        add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $strap_pitch -offset $offset \
            -starts_with $starts_with
        return
    }
    set set_height [expr {2 * $width + $spacing}]
    set split [to_um [expr {$south_y + $slice_height + $spine / 2 - $core_margin}]]
    set core_top [to_um [expr {$die_height - 2 * $core_margin}]]
    set south_sets [expr {int(floor(($split - $offset - $set_height) / $strap_pitch)) + 1}]
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $strap_pitch -offset $offset \
        -starts_with $starts_with -number_of_straps $south_sets
    set south_end [expr {$offset + ($south_sets - 1) * $strap_pitch + $set_height}]
    set start [expr {$north_offset + ceil(($south_end + $spacing - $north_offset) / $strap_pitch) * $strap_pitch}]
    set north_sets [expr {int(floor(($core_top - $start - $set_height) / $strap_pitch)) + 1}]
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $strap_pitch -offset $start \
        -starts_with $starts_with -number_of_straps $north_sets
}

# power columns, VDD and VSS in turn, centred where the slices leave M7 free
set column_centre [expr {[to_um $west_strip] + $power_column_offset}]
set core_column_centre [expr {$column_centre - [to_um $core_margin]}]
set pair_pitch [expr {2 * $power_column_pitch}]
proc column_offset {centre width pitch} {
    expr {fmod($centre - $width / 2.0 + 100 * $pitch, $pitch)}
}
proc column_stripe {layer width} {
    global core_column_centre pair_pitch power_column_pitch
    add_pdn_stripe -grid top -layer $layer -width $width -spacing [expr {$power_column_pitch - $width}] \
        -pitch $pair_pitch -offset [column_offset $core_column_centre $width $pair_pitch]
}

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9

# cell rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5, M7 and M9 in the power columns, M6 and M8 on the slices' strap rows
column_stripe M5 0.12
# The west strip lies between two power columns, and its rails ran 20 um to the next M5 strap of
# their net (a drop of 3.8% on a rail near its east end). It gets a strap of each net every 5.12 um, set
# 1.28 um beside its columns' straps, as far east as the strip holds all four pairs.
set strip_offset [column_offset [expr {$core_column_centre + $power_column_pitch / 8}] 0.12 $pair_pitch]
while {$strip_offset + 1.75 * $power_column_pitch + 0.12 > [to_um [expr {$west_strip - $core_margin}]]} {
    set strip_offset [expr {$strip_offset - $power_column_pitch / 2}]
}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing [expr {$power_column_pitch / 4 - 0.12}] \
    -pitch [expr {$power_column_pitch / 2}] -offset $strip_offset -starts_with GROUND -number_of_straps 4
row_stripes M6 $strap_width $strap_spacing $strap_offset $north_strap_offset $strap_first
# Edge-gap straps. The edge gaps hold the die-pin buffers and the die-pin inputs' hold cells, and
# their rails reach the grid only through the M5 stubs between the pins, which end in the one M6
# pair that the strap pattern puts in each gap, at the die's edge. In the eight-slice top of
# release 1.2 the rail beside the slices, which two rows share and which lies farthest from that
# pair, dropped 15.0 mV (2.15%) in the middle of a slice's north gap, 3.6 mV more than the rail
# above it, while the slices' own feed points stood at 5.5 mV. A second pair beside the slices'
# edge, on the stubs' other end, feeds every stub from both ends. TOP_GAP_STRAPS in
# flow/configurations.mk turns the pairs on.
if {$::env(TOP_GAP_STRAPS)} {
    set gap_strap_width 0.288
    set gap_strap_spacing 0.096
    set gap_strap_pair [expr {2 * $gap_strap_width + $gap_strap_spacing}]
    # clear of the slices' edge by 0.47 um, inside the stubs of both nets
    set gap_strap_clearance 0.47
    set north_gap_strap [expr {[to_um [expr {$north_y + $slice_height - $core_margin}]] + $gap_strap_clearance}]
    set south_gap_strap [expr {[to_um [expr {$south_y - $core_margin}]] - $gap_strap_clearance - $gap_strap_pair}]
    foreach offset [list $north_gap_strap $south_gap_strap] starts_with {GROUND POWER} {
        add_pdn_stripe -grid top -layer M6 -width $gap_strap_width -spacing $gap_strap_spacing \
            -pitch [expr {2 * $gap_strap_pair}] -offset $offset -starts_with $starts_with -number_of_straps 1
    }
}
# The drop analysis puts a slice's whole current on each of its M6 straps at the slice's centre,
# 0.5 um from a column of one net and 10.8 um from the nearest of the other, and that strap alone
# dropped 4.5%. So every column carries an M7 strap of each net, and the M8 straps, which carry no
# signals, are wide enough to feed the other net's stack from the M9 of its own net. Long M8 wires
# need 1 um of spacing.
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch $power_column_pitch \
    -offset [column_offset $core_column_centre 0.672 $power_column_pitch]
set wide_strap_width 1.7
set wide_strap_spacing [expr {$strap_pitch / 2 - $wide_strap_width}]
proc wide_strap_offset {offset} {
    global strap_width strap_spacing wide_strap_width wide_strap_spacing strap_pitch
    set pair_centre [expr {$offset + $strap_width + $strap_spacing / 2}]
    expr {fmod($pair_centre - $wide_strap_width - $wide_strap_spacing / 2 + $strap_pitch, $strap_pitch)}
}
row_stripes M8 $wide_strap_width $wide_strap_spacing [wide_strap_offset $strap_offset] [wide_strap_offset $north_strap_offset] \
    $strap_first
# Each column carries two M9 straps of its net, 2 um wide (the widest M9 allowed), on either
# side of the column's centre line. The offset of add_pdn_stripe places a strap's centre line.
# pdngen left out a second strap that stood 3.2 um or less from one already drawn.
set bump_strap_shifts {-2.12 2.12}
foreach shift $bump_strap_shifts {
    add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing [expr {$power_column_pitch - 2.0}] -pitch $pair_pitch \
        -offset [expr {fmod($core_column_centre + $shift + 100 * $pair_pitch, $pair_pitch)}]
}

# The kit's default via arrays above M6 break the cut spacing, so the cuts get a pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slice supply pins on M6 to the columns' M7
define_pdn_grid -name slices -macro -cells sbc_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.08

pdngen

# Bumps: each rail on a grid of four power columns by the die height over the configuration's row
# count (flow/configurations.mk), which is chosen from the drop.
# VSS stands one column east and half a row north of VDD, and the first VDD row a quarter row
# from the south edge, so the last VSS row is a quarter row from the north edge. Every 16 um pad
# lies inside the die. A pad covers both M9 straps of its rail's column, each fed at four points.
set bump_pitch_x [expr {4 * $power_column_pitch}]
set bump_rows $::env(TOP_BUMP_ROWS)
set bump_pitch_y [expr {[to_um $die_height] / $bump_rows}]
set pad_half 8.0
set sources {VDD {} VSS {}}
foreach net {VDD VSS} shift_x [list 0 $power_column_pitch] shift_y [list 0 [expr {$bump_pitch_y / 2}]] {
    set first_x [expr {fmod($column_centre + $shift_x, $bump_pitch_x)}]
    if {$first_x < $pad_half} {
        set first_x [expr {$first_x + $bump_pitch_x}]
    }
    for {set x $first_x} {$x + $pad_half <= [to_um $die_width]} {set x [expr {$x + $bump_pitch_x}]} {
        for {set row 0} {$row < $bump_rows} {incr row} {
            set y [expr {$bump_pitch_y / 4 + $shift_y + $row * $bump_pitch_y}]
            foreach shift $bump_strap_shifts {
                foreach step {-6 -2 2 6} {
                    dict lappend sources $net [format {["M9", %.3f, %.3f]} [expr {$x + $shift}] [expr {$y + $step}]]
                }
            }
        }
    }
}
set sources_file [open $build/power_sources.toml w]
puts $sources_file "# Generated by flow/sbc_top/pdn.tcl in the top's floorplan; copied here by make top-power-sources. Do not edit."
puts $sources_file "# M9 feed points under the bumps, in um"
puts $sources_file "\[power\]"
foreach net {VDD VSS} {
    puts $sources_file "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $sources_file
