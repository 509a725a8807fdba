# Slice floorplan: core from the netlist's area, SRAMs, pins, taps, power grid and scan flops

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog [file join $build 1_synth.v]
link_design sbc_slice
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]

# SRAMs by their cell
set data_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                    [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? $inst : [continue]} }]]
set meta_srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]} }]
set sram_insts [concat $data_srams $meta_srams]
puts "floorplan: [llength $data_srams] data SRAMs, [llength $meta_srams] metadata SRAMs"

# Cell area as it will stand after the scan swap
set twins [dict create {*}$scan_twins]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        continue
    }
    if {[dict exists $twins [$master getName]]} {
        set master [$db findMaster [dict get $twins [$master getName]]]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# SRAM positions: the data SRAMs stacked at the east edge, centred in height, one grid step
# apart, since a wire into the pins at the bottom of one SRAM broke spacing to the pins at the
# top of the other where they abutted; the metadata SRAM
# at the west edge below the north edge, mirrored so that its pins face east. Heights snap to
# 2.16 um, where rows (0.27) and M4 tracks (0.048) meet, so the SRAM pins sit on M4 tracks.
proc place_srams {} {
    global core_box data_srams meta_srams site_width micron
    lassign $core_box left bottom right top
    set grid 2.16
    foreach inst [concat $data_srams $meta_srams] {
        $inst setPlacementStatus PLACED
    }
    set stack [expr {$grid * ([llength $data_srams] - 1)}]
    foreach inst $data_srams {
        set stack [expr {$stack + double([[$inst getMaster] getHeight]) / $micron}]
    }
    set y [snap_down [expr {($bottom + $top - $stack) / 2}] $grid]
    foreach inst $data_srams {
        set master [$inst getMaster]
        set x [snap_down [expr {$right - double([$master getWidth]) / $micron}] $site_width]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
        set y [expr {$y + double([$master getHeight]) / $micron + $grid}]
    }
    foreach inst $meta_srams {
        set master [$inst getMaster]
        set y [snap_down [expr {$top - 5.4 - double([$master getHeight]) / $micron}] $grid]
        place_macro -macro_name [$inst getName] -location [list [snap_up $left $site_width] $y] -orientation MY
    }
    foreach inst [concat $data_srams $meta_srams] {
        $inst setPlacementStatus FIRM
    }
}

# Slice outline: width = slope x height + offset, from the die's ratio and its fixed widths. The
# slice count and the ratio are the configuration's (flow/configurations.mk).
set slices $::env(SLICES)
set die_ratio $::env(SLICE_DIE_RATIO)
set columns [expr {$slices / 2}]
set slope [expr {2 * $die_ratio / $columns}]
set offset [expr {($die_ratio * ($spine + 2 * $edge_gap) - $top_strip - ($columns - 1) * $column_channel - $die_margin_x) / $columns}]
puts [format "floorplan: %d slices in %d columns, die ratio %.2f, slice width = %.2f x height + %.2f um" $slices $columns $die_ratio $slope $offset]

# Core at the starting utilization. The taps are counted from a first try and the core is
# sized again with them. A configuration that keeps an earlier release's outline (SLICE_OUTLINE,
# width and height in um) places the core in it once, and the starting utilization must then stay
# within half a point of the plan's.
set kept_outline [expr {[info exists ::env(SLICE_OUTLINE)] ? $::env(SLICE_OUTLINE) : ""}]
set tap_density 0.0
for {set attempt 0} {$attempt < 3} {incr attempt} {
    if {[llength $kept_outline] == 2} {
        set core_width [expr {[lindex $kept_outline 0] - 2 * $core_margin}]
        set core_height [expr {[lindex $kept_outline 1] - 2 * $core_margin}]
    } else {
        set core_area [expr {($cell_area + $macro_area) / ($core_utilization - $tap_density)}]

        # (slope h + offset - 2 margin)(h - 2 margin) = core area, for the outline height h
        set a $slope
        set b [expr {$offset - 2 * $core_margin - 2 * $slope * $core_margin}]
        set c [expr {-2 * $core_margin * ($offset - 2 * $core_margin) - $core_area}]
        set outline_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
        set core_height [snap_up [expr {$outline_height - 2 * $core_margin}] $row_height]
        set core_width [snap_up [expr {$core_area / $core_height}] $site_width]
    }
    set core_box [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
    set die_box [list 0 0 [expr {2 * $core_margin + $core_width}] [expr {2 * $core_margin + $core_height}]]
    initialize_floorplan -die_area $die_box -core_area $core_box -site asap7sc7p5t
    source $platform/openRoad/make_tracks.tcl
    place_srams
    tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
        -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]
    set tap_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_cell} {
            set tap_area [expr {$tap_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $micron / $micron}]
        }
    }
    set utilization [expr {($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]
    puts [format "floorplan: core %.3f x %.3f um, cells %.1f, macros %.1f, taps %.1f um2, utilization %.2f%%" \
              $core_width $core_height $cell_area $macro_area $tap_area [expr {100 * $utilization}]]
    if {[llength $kept_outline] == 2} {
        if {abs($utilization - $core_utilization) > 0.005} {
            error [format "floorplan: the kept outline %s gives a starting utilization of %.2f%%" $kept_outline [expr {100 * $utilization}]]
        }
        break
    }
    if {abs($utilization - $core_utilization) < 0.003} break
    set tap_density [expr {$tap_area / ($core_width * $core_height)}]
    tapcell_ripup
}
set_layers

# pins, in the western part clear of the SRAM column
set pin_east [expr {[lindex $core_box 2] - 35.0}]
foreach inst $data_srams {
    set pin_east [expr {min($pin_east, double([[$inst getBBox] xMin]) / $micron - 2.0)}]
}
set plan [pin_plan [expr {[lindex $core_box 0] + 1.0}] $pin_east]
write_pin_order $plan [file join $build sbc_slice.pins.csv]
place_pin_plan $plan

source [file join [file dirname [info script]] pdn.tcl]

# scan flops
set swapped [scan_swap_flops $twins scan_en]
puts "floorplan: $swapped flops swapped for scan flops"
global_connect

report_design_area
save_stage 2_floorplan
