# sbc_top: libraries and settings that every stage reads
set build $::env(TOP_BUILD)
set reports $build/reports
set platform $::env(PLATFORM_DIR)
file mkdir $reports
set_thread_count $::env(TOP_THREADS)

# layout views
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(TOP_SLICE_LEF)

# timing views: slow for setup, fast for hold, the slices by their own views. The clock trims and
# the routed stages' reports also read the typical corner (timing_corners set before this file).
if {![info exists timing_corners]} {
    set timing_corners {slow fast}
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach lib $::env(TOP_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}

# Cells the top never uses. Port buffers are most of the top's cells, so the top stays in LVT to
# keep SLVT under a quarter of its cells, and buys speed by size instead.
# Repair strings the two smallest buffers 25 um apart along the long wires at 50 ps each, so it
# gets the larger ones only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* BUFx2_* BUFx3_*}

# Top signals stop at M7 and M8 and M9 carry power only. The clock keeps off M2 and M3.
set signal_layers M2-M7
set clock_layers M4-M7

# The slices leave M7 tracks 0 to 15 of every 160 free of edge pins, so columns 1.024 um wide
# every 10.24 um are open for power through M7. Their centres are given in slice coordinates.
# The top's M5, M7 and M9 straps stand in them, one net a column, and the slice pitch is a
# multiple of the column pitch.
set power_column_pitch 10.24
set power_column_offset [expr {0.496 + 0.064 * $::env(POWER_COLUMN_SHIFT)}]
set power_column_half_width 0.48

# The narrowest spine, in um, where each row's straps take their own offset: the spine that
# carries the six-slice configuration's stations.
set min_spine 6.75

# cells of the top's own logic
set port_buffer_cell BUFx4_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L

# Clock, in ps. The trunk and the register tree's estimates take M5, since the platform's clock
# wire value lies far above it. The skew bound leaves room within the 30 ps that the top's
# registers may stray from the slices' register arrival.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers BUFx12f_ASAP7_75t_L
# Delay chains: buffer and pitch (um). The west strip's chains and the trunk's own are built as
# the trunk is, of BUFx12f at about the trunk's spacing, so that they scale between the corners as
# the trunk and the slices do. A BUFx12f's own delay grows 1.73 times from the fast corner to the slow one and
# its wire's not at all, against 1.57 for the slices' registers. At 40 um the strip's gated
# group still scaled 1.60 times and came 7.8 ps early at the fast corner once level at the slow
# one. At 60 um the wire is a larger share of each stage. Chains of BUFx4 put the strip 70 ps
# after the slices at the slow corner when level with them at the fast one. The columns' chains
# are short and stay in the crowded spine, where long segments turned back at its ends and lost
# the delay's order.
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_pitch 40
set clock_west_delay_buffer BUFx12f_ASAP7_75t_L
set clock_west_delay_pitch 60
set clock_max_skew 15
set clock_max_slew 50
# Routed and extracted, each group's registers came this much later (ps, slow corner) than the
# global route's estimate put them. A group is found by its name, else by its column. The figures
# are the configuration's (flow/configurations.mk), as is the clock reference that the trunk is
# set to, by corner.
set clock_routed_shift $::env(CLOCK_ROUTED_SHIFT)
set clock_reference $::env(CLOCK_REFERENCE)
# The trims aim at the middle of the band that make targets allows the layout's reference, from
# 10 ps before the configuration's figure to CLOCK_LATE_LIMIT after it, at each corner.
set clock_late_limit $::env(CLOCK_LATE_LIMIT)
set clock_target [dict map {corner figure} $clock_reference { format %.2f [expr {$figure + ([dict get $clock_late_limit $corner] - 10.0) / 2}] }]
set narrowest [tcl::mathfunc::min {*}[dict values $clock_late_limit]]
set clock_band_weight [dict map {corner late} $clock_late_limit { expr {($narrowest + 10.0) / ($late + 10.0)} }]
# The credit stations, which register die pins, are set this much (ps) before the slices, and a
# trim then gives each of them the delay cells that bring it to the slices' register arrival at
# every corner. A delay cell takes twice as long at the slow corner as at the fast one, and the
# stations need some 190 ps of them to scale as the registers around the mean do.
set clock_credit_lead 150
set clock_trim_delay HB4xp67_ASAP7_75t_L
set clock_trim_buffer BUFx4_ASAP7_75t_L
# A station needs delay that grows some 2.5 times from the fast corner to the slow one, and the
# cells grow at most 2 times, so the trim splits the rest between the corners. With HB4 and BUFx4
# alone their steps left a station 24 ps off at the fast corner where 10 would do, so the trim
# also has the smallest delay cell.
set clock_trim_fine HB1xp67_ASAP7_75t_L
# The other groups are set this much (ps) before the slices, and their chains' buffers then get
# other sizes from this list, or leave the chain, until they meet the clock reference on the
# extracted wires. The west strip's chains of BUFx12f can only be made later there, by more at the
# slow corner than at the fast one, so they are set further ahead: a stage, about 27 ps at the
# slow corner, and the 20 ps by which the estimate strayed from round to round. The gated group
# set on the slices came out 1.2 ps before the reference at the slow corner and 9.3 ps after it
# at the fast one, where no weaker buffer could help.
set clock_group_lead 20
set clock_west_lead 45
set clock_trim_sizes {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}

# Spare clusters: grid pitch, how far west of the strip's end the strip's clusters stand (east of
# its clock chains), and how far from a channel a spine cluster moves (um)
set spare_pitch 30.0
set spare_strip_inset 4.0
set spare_margin 2.5

# Repair buffers long wires every 25 um unless told otherwise, which cost the 500 um scan wires
# 800 ps. A repeater every 150 um of M4 to M7 keeps their slew under 60 ps.
set max_wire_length 150

# Setup repair margin in ps, and the kit's delay cells for hold, which the bar on *xp* cells takes out
set setup_margin 10
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Hold is repaired once, by the ECO on the routed and extracted wires, and only at the ends under
# this margin (ps). By default repair also pads ends that meet the margin narrowly, which took
# 6,218 cells at release 1.1's ECO where the ends under it took 2,018, and left the die-pin inputs
# a median of 42 ps of hold. The nets that the repair routes again move hold by up to 2 ps at the
# die pins, and by up to 7.3 ps on a scan link between two credit stations, whose clocks the new
# wires moved, so the margin is 10 ps. The ECO also puts a repeater on a far-row wire whose slew
# comes this near the 320 ps limit, or whose die pin has less setup slack than this (ps).
set eco_hold_margin 10
set eco_repeater_slew 300
set eco_repeater_slack 30
set far_row_buffer BUFx12f_ASAP7_75t_L

# Detailed routing starts only above this setup WNS at global route, in ps. The global route's
# estimate puts the trunk, and so the slices, some 65 ps late and the west strip 55 ps early at
# the slow corner against the extracted wires (see the routed shifts above). The far-row outputs,
# which run from a slice to the die pin against the strip's mean, then read up to 75 ps short
# there and are met once routed. At eight slices the far-row wire is 155 um against 134, and the
# first eight-slice layout read -91 ps there and +3 ps once routed. The eight-slice layouts with
# spare cells read -120 to -155 ps on those paths, and release 1.3's (-120 ps) closed at +47 ps in
# sign-off.
set grt_wns_floor -200

# fill
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Behind the tree the port delays count from the registers' mean arrival, so the constraints are
# read once the clock is propagated.
proc read_constraints {} {
    global platform dont_use_cells clock_wire_layer
    read_sdc $::env(TOP_FUNC_SDC)
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    set_dont_use $dont_use_cells
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# the clock reference and the registers' arrivals, shared with flat timing and the target checks
source scripts/clock_reference.tcl

# A routed stage reads its extracted wires before the constraints, so that the port delays'
# reference register is the one at the mean on those wires. Read ahead of them, the choice fell
# on a credit station 22 ps after the mean at the fast corner, and hold at the die pins read
# 30 ps better than sign-off's.
proc load_stage {db {spef ""}} {
    global signal_layers clock_layers
    read_db $db
    if {$spef ne ""} {
        read_spef $spef
    }
    read_constraints
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Credit-station clock trim. The stations' own trees are mostly wire, which keeps its delay at
# every corner, while the registers around the mean sit behind cells. Each station's clock pin
# therefore gets a chain of delay cells and buffers beside it, which brings it nearest the slices'
# register arrival at every corner loaded, against 30 ps at each. A chain from an earlier trim is
# taken out first.
proc trim_chain {clock_pin source masters} {
    set block [ord::get_db_block]
    $clock_pin disconnect
    set net $source
    set insts {}
    lassign [[$clock_pin getInst] getLocation] x y
    # Names are never used twice, since an ECO keeps the cells that stood by name.
    if {![info exists ::trim_index]} {
        set ::trim_index 0
        foreach inst [$block getInsts] {
            if {[regexp {^clock_trim_(\d+)$} [$inst getName] -> index]} {
                set ::trim_index [expr {max($::trim_index, $index + 1)}]
            }
        }
    }
    foreach master $masters {
        set index [incr ::trim_index]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_trim_$index]
        set output [odb::dbNet_create $block clock_trim_net_$index]
        $output setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $output
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend insts $inst
        set net $output
    }
    $clock_pin connect $net
    return $insts
}

# Takes out the trim chain ahead of a clock pin and returns the net that fed it.
proc untrim {clock_pin} {
    set net [$clock_pin getNet]
    set cells {}
    while {[set driver [$net getFirstOutput]] ne "NULL" && [string match clock_trim_* [[$driver getInst] getName]]} {
        lappend cells [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    foreach cell $cells {
        set output [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
    }
    if {[llength $cells]} {
        $clock_pin connect $net
    }
    return $net
}

# a station's offsets from the slices' register arrival at each corner loaded
proc station_offsets {pin means} {
    dict map {corner mean} $means { expr {[clock_arrival $pin $corner] - $mean} }
}

# Each cell's delay hangs on the slew it is given and the load it drives, so the sum of one cell of
# each kind timed in place missed the built chain by up to 14 ps. The chains that this sum ranks
# best are therefore built and timed one by one, and the best of them as timed is kept. A new
# chain's nets carry no extracted wires until they are routed, so every cell is also given the
# wire delay that the station's routed chain showed against the same cells without wires. The
# stations are trimmed to the slices' register arrival on the global route's estimate, and to the
# configuration's clock reference on routed wires (target reference), since the port registers
# are held to the reference.
proc trim_credit_clocks {report {target slices}} {
    global clock_trim_delay clock_trim_fine clock_trim_buffer
    set block [ord::get_db_block]
    set means [dict create]
    foreach corner $::timing_corners {
        dict set means $corner [expr {$target eq "reference" ? [dict get $::clock_target $corner] : [slices_register_mean $corner]}]
    }
    set file [open $report w]
    puts $file "Offsets of each station from the [expr {$target eq "reference" ? "clock reference" : "slices' register arrival"}] (ps), before, as the cells' sum predicted and as timed, at the corners $::timing_corners"
    set stations [lmap inst [$block getInsts] {
        expr {[string match g_credit* [$inst getName]] && [$inst findITerm CLK] ne "NULL" ? $inst : [continue]}
    }]
    foreach inst $stations {
        set name [$inst getName]
        set clock_pin [$inst findITerm CLK]
        set pin [get_pins [string map {\\ {}} $name]/CLK]

        # the routed chain, timed on its wires and again without them
        set routed {}
        set net [$clock_pin getNet]
        while {[set driver [$net getFirstOutput]] ne "NULL" && [string match clock_trim_* [[$driver getInst] getName]]} {
            set routed [linsert $routed 0 [[[$driver getInst] getMaster] getName]]
            set net [[[$driver getInst] findITerm A] getNet]
        }
        set wire [dict map {corner mean} $means { expr {0.0} }]
        if {[llength $routed]} {
            set on_wires [station_offsets $pin $means]
            set source [untrim $clock_pin]
            trim_chain $clock_pin $source $routed
            set without [station_offsets $pin $means]
            set wire [dict map {corner offset} $on_wires { expr {($offset - [dict get $without $corner]) / [llength $routed]} }]
        }
        set source [untrim $clock_pin]
        set offsets [station_offsets $pin $means]

        # one cell of each kind, timed in place
        set cells [trim_chain $clock_pin $source [list $clock_trim_delay $clock_trim_fine $clock_trim_buffer]]
        set inputs [concat [lmap cell $cells { get_pins [$cell getName]/A }] [list $pin]]
        set steps [dict create]
        foreach corner $::timing_corners {
            set times [lmap input $inputs { clock_arrival $input $corner }]
            dict set steps $corner [lmap early [lrange $times 0 end-1] late [lrange $times 1 end] { expr {$late - $early} }]
        }
        untrim $clock_pin

        # chains ranked by the cells' sum, the best eight built and timed
        set ranked {}
        for {set delays 0} {$delays <= 4} {incr delays} {
            for {set fines 0} {$fines <= 3} {incr fines} {
                for {set buffers 1} {$buffers <= 3} {incr buffers} {
                    set count [expr {$delays + $fines + $buffers}]
                    set predicted [dict map {corner offset} $offsets {
                        lassign [dict get $steps $corner] delay_step fine_step buffer_step
                        expr {$offset + $delays * $delay_step + $fines * $fine_step + $buffers * $buffer_step + $count * [dict get $wire $corner]}
                    }]
                    lappend ranked [list [worst_offset $predicted] $delays $fines $buffers $predicted]
                }
            }
        }
        set best {}
        foreach entry [lrange [lsort -real -index 0 $ranked] 0 7] {
            lassign $entry - delays fines buffers predicted
            set masters [concat [lrepeat $delays $clock_trim_delay] [lrepeat $fines $clock_trim_fine] [lrepeat $buffers $clock_trim_buffer]]
            trim_chain $clock_pin $source $masters
            set timed [dict map {corner offset} [station_offsets $pin $means] {
                expr {$offset + [llength $masters] * [dict get $wire $corner]}
            }]
            untrim $clock_pin
            if {$best eq {} || [worst_offset $timed] < [lindex $best 0]} {
                set best [list [worst_offset $timed] $delays $fines $buffers $predicted $timed $masters]
            }
        }
        lassign $best - delays fines buffers predicted timed masters
        trim_chain $clock_pin $source $masters
        puts $file [format "%-44s %d + %d delay cells, %d buffers; before %s; predicted %s; timed %s" $name $delays $fines $buffers \
                        [join [lmap {corner offset} $offsets { format "%s %+.1f" $corner $offset }] ", "] \
                        [join [lmap {corner offset} $predicted { format "%s %+.1f" $corner $offset }] ", "] \
                        [join [lmap {corner offset} $timed { format "%s %+.1f" $corner $offset }] ", "]]
    }
    close $file
}

# The slices' register arrival at a corner, which the top's registers are trimmed to: each slice's
# clock pin and its timing model's insertion at that corner (see scripts/clock_reference.tcl), and
# the mean over the slices
proc slice_view {corner} {
    set lib [lsearch -inline $::env(TOP_[string toupper $corner]_LIBS) *sbc_slice*]
    if {$lib eq ""} {
        error "clock: no slice timing view at the $corner corner"
    }
    return $lib
}

proc slice_register_arrival {slice corner} {
    lindex [block_register_arrival [get_pins [$slice getName]/clk] $corner [slice_view $corner]] 0
}

proc slices_register_mean {corner} {
    set arrivals [lmap slice [slice_instances] { slice_register_arrival $slice $corner }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# register clock pins below a clock net, through buffers and clock gates
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
                    lappend sinks [get_pins [string map {\\ {}} [$inst getName]]/CLK]
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $sinks
}

# mean clock arrival of the pins at each loaded corner
proc mean_arrivals {pins} {
    set means [dict create]
    foreach corner $::timing_corners {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [clock_arrival $pin $corner]}]
        }
        dict set means $corner [expr {$sum / [llength $pins]}]
    }
    return $means
}

# The groups and stations follow the slices, within the band that the reference may take less 2 ps
# at its early end and the configuration's CLOCK_LATE_MARGIN at its late end, so that the port
# registers of both levels stand around one reference. The trunk can only bring the slices down to
# its chain without a buffer, and the eight-slice slice with spares stood 9 to 17 ps after the
# middle of the band there.
proc follow_slices {slice_means} {
    dict map {corner figure} $::clock_reference {
        set low [expr {$figure - 8.0}]
        set high [expr {$figure + [dict get $::clock_late_limit $corner] - $::env(CLOCK_LATE_MARGIN)}]
        format %.2f [expr {min(max([dict get $slice_means $corner], $low), $high)}]
    }
}

# The worst offset over the corners, each weighed by how narrow the reference's band is there
# against the narrowest corner's: at eight slices the fast corner's band is 14.3 ps wide and the
# slow one's 30 ps, so a picosecond at the fast corner counts twice.
proc worst_offset {offsets} {
    tcl::mathfunc::max {*}[lmap {corner offset} $offsets { expr {abs($offset) * [dict get $::clock_band_weight $corner]} }]
}

# A chain buffer taken out: its loads go to the net that fed it.
proc bypass_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# A chain buffer taken out saves its own delay and its wires on both sides, less the new wire from
# the driver before it to its load, taken at the old wires' delay per micron. Its wires go with it,
# so the change cannot be timed. Judged by its own delay alone, the six-slice trunk's last buffer,
# 59 um from its load, came out 15 ps earlier than predicted at the slow corner.
# Behind the clock port, whose arrival the timer gives ahead of its driving cell, the buffer's own
# delay is taken: at eight slices that landed within 1 ps, and the wires' share read 13 ps too much.
proc removal_gain {inst corner} {
    set name [string map {\\ {}} [$inst getName]]
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} {
        return [expr {[clock_arrival [get_pins $name/Y] $corner] - [clock_arrival [get_pins $name/A] $corner]}]
    }
    set from [get_pins [string map {\\ {}} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    lassign [$driver getAvgXY] - from_x from_y
    set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set load [lindex $loads 0]
    set to [get_pins [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"]]
    lassign [$load getAvgXY] - to_x to_y
    lassign [[$inst findITerm A] getAvgXY] - in_x in_y
    lassign [[$inst findITerm Y] getAvgXY] - out_x out_y
    set wires [expr {[clock_arrival [get_pins $name/A] $corner] - [clock_arrival $from $corner] \
                     + [clock_arrival $to $corner] - [clock_arrival [get_pins $name/Y] $corner]}]
    set old_length [expr {abs($in_x - $from_x) + abs($in_y - $from_y) + abs($to_x - $out_x) + abs($to_y - $out_y)}]
    set new_length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    expr {[clock_arrival $to $corner] - [clock_arrival $from $corner] - $wires * $new_length / max($old_length, 1)}
}

# Group chain trim, in two steps on extracted wires. The chains are set in whole buffers on the
# global route's estimate, which strays by some 25 ps from round to round. A weaker buffer in place
# of a BUFx12f adds 1.8 to 2.8 times as much at the slow corner as at the fast one, against 1.6 for
# the reference, so a group that is level at the slow corner and late at the fast one needs a stage
# taken out and weaker buffers after it. A buffer taken out cannot be timed, since its wires go with
# it, and the nets that it touches have no extracted wires until they are routed again.
# In the first step (remove), each of the three buffers before the last is judged taken out by
# removal_gain, and every swap of the last four for another size of no larger footprint is timed
# alone at a sample of the group's registers; with the swaps taken as adding up, the removal (or
# none) after which the swaps end nearest the target is made, and only it. In the second step
# (swap), on the wires routed and extracted after it, the last four buffers are swapped one move at a
# time, each move timed, taking the move that most reduces the group's worst offset from the target
# over the corners, until none gains half a picosecond. Swaps taken as adding up missed by up to
# 35 ps on a spine group. A BUFx3 in place of a BUFx4 is faster, since it loads the stage before it
# less.
proc group_chain {net} {
    set chain {}
    set stage $net
    while {[set driver [$stage getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set inst [$driver getInst]
        lappend chain [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getWidth]]
        set stage [[$inst findITerm A] getNet]
        if {[llength [$stage getITerms]] > 2} break
    }
    lrange $chain 0 3
}

proc timed_swaps {chain sample} {
    set block [ord::get_db_block]
    set base [mean_arrivals $sample]
    set swaps {}
    foreach link $chain position [lsearch -all $chain *] {
        lassign $link name width
        set original [[[$block findInst $name] getMaster] getName]
        foreach size $::clock_trim_sizes {
            set master [[ord::get_db] findMaster $size]
            if {$master eq "NULL" || [$master getWidth] > $width || $size eq $original} continue
            replace_cell [get_cells $name] $size
            lappend swaps [list $position $size [dict map {corner mean} [mean_arrivals $sample] { expr {$mean - [dict get $base $corner]} }]]
        }
        replace_cell [get_cells $name] $original
    }
    return $swaps
}

proc trim_group_chains {report mode} {
    global timing_corners clock_target
    set block [ord::get_db_block]
    set targets [dict create]
    foreach corner $timing_corners {
        dict set targets $corner [expr {[dict get $clock_target $corner] - [dict get $::env(CLOCK_GROUP_FINAL_SHIFT) $corner]}]
    }
    set file [open $report w]
    puts $file "Offsets of each group's mean register arrival from the trim's target $targets (ps), at the corners $timing_corners"
    # A buffer taken out destroys its net, so the groups' nets are listed by name first.
    set group_nets {}
    foreach net [$block getNets] {
        if {[regexp {^clock_registers_(.*)$} [$net getName] -> group] && ![string match *_credit $group]} {
            lappend group_nets [$net getName] $group
        }
    }
    foreach {net_name group} $group_nets {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        set sinks [clock_sinks $net]
        if {![llength $sinks]} continue
        set offsets [dict map {corner mean} [mean_arrivals $sinks] { expr {$mean - [dict get $targets $corner]} }]
        puts $file [format "%-10s %4d registers, before %s" $group [llength $sinks] [join [lmap {corner offset} $offsets { format "%s %+.1f" $corner $offset }] ", "]]
        set chain [group_chain $net]

        # A weaker last buffer slows the tree below it too, so each swap is timed at a sample of
        # the group's registers.
        set step [expr {max(1, [llength $sinks] / 40)}]
        set sample {}
        for {set index 0} {$index < [llength $sinks]} {incr index $step} {
            lappend sample [lindex $sinks $index]
        }

        if {$mode eq "remove"} {
            set swaps [timed_swaps $chain $sample]
            set plans [list [list {} $offsets]]
            for {set position 1} {$position < [llength $chain]} {incr position} {
                set inst [$block findInst [lindex $chain $position 0]]
                lappend plans [list $position [dict map {corner offset} $offsets { expr {$offset - [removal_gain $inst $corner]} }]]
            }
            set best {}
            foreach plan $plans {
                lassign $plan removed estimate
                set frozen [expr {$removed eq "" ? {} : [list $removed [expr {$removed + 1}]]}]
                set taken {}
                while 1 {
                    set pick {}
                    set pick_worst [expr {[worst_offset $estimate] - 0.5}]
                    foreach swap $swaps {
                        lassign $swap position size change
                        if {$position in $frozen || $position in $taken} continue
                        set next [dict map {corner offset} $estimate { expr {$offset + [dict get $change $corner]} }]
                        if {[worst_offset $next] < $pick_worst} {
                            set pick [list $position $next]
                            set pick_worst [worst_offset $next]
                        }
                    }
                    if {$pick eq {}} break
                    lassign $pick position estimate
                    lappend taken $position
                }
                puts $file [format "  %-22s swaps would end at %s" [expr {$removed eq "" ? "none taken out" : "[expr {$removed + 1}]. from the end out"}] \
                                [join [lmap {corner offset} $estimate { format "%s %+.1f" $corner $offset }] ", "]]
                if {$best eq {} || [worst_offset $estimate] < [lindex $best 0]} {
                    set best [list [worst_offset $estimate] $removed]
                }
            }
            lassign $best - removed
            if {$removed ne ""} {
                bypass_buffer [$block findInst [lindex $chain $removed 0]]
                puts $file [format "  %d. from the end taken out" [expr {$removed + 1}]]
            }
            continue
        }

        set moves 0
        set estimate $offsets
        while {$moves < 8} {
            set swaps [timed_swaps $chain $sample]
            set pick {}
            set pick_worst [expr {[worst_offset $estimate] - 0.5}]
            foreach swap $swaps {
                lassign $swap position size change
                set next [dict map {corner offset} $estimate { expr {$offset + [dict get $change $corner]} }]
                if {[worst_offset $next] < $pick_worst} {
                    set pick [list $position $size $change $next]
                    set pick_worst [worst_offset $next]
                }
            }
            if {$pick eq {}} break
            lassign $pick position size change estimate
            replace_cell [get_cells [lindex $chain $position 0]] $size
            incr moves
            puts $file [format "  %d. from the end to %-22s %s; predicted %s" [expr {$position + 1}] $size \
                            [join [lmap {corner delay} $change { format "%s %+.1f" $corner $delay }] ", "] \
                            [join [lmap {corner offset} $estimate { format "%s %+.1f" $corner $offset }] ", "]]
        }
    }
    close $file
}

# Each slice's leaf buffer beside its clock pin is swapped for the size of no larger footprint that
# brings the slice's registers nearest the trim's target over the corners, each size timed. The
# trunk's move was made on the wires before.
proc trim_slice_leaves {report} {
    global clock_trim_sizes clock_target
    set block [ord::get_db_block]
    set shift $::env(CLOCK_FINAL_SHIFT)
    set file [open $report w]
    puts $file "Offsets of each slice's registers from the trim's target $clock_target (ps), with the final shift $shift"
    foreach slice [slice_instances] {
        set leaf [[[[$slice findITerm clk] getNet] getFirstOutput] getInst]
        set name [string map {\\ {}} [$leaf getName]]
        set original [[$leaf getMaster] getName]
        set width [[$leaf getMaster] getWidth]
        set best {}
        foreach size [concat [list $original] $clock_trim_sizes] {
            set master [[ord::get_db] findMaster $size]
            if {$master eq "NULL" || [$master getWidth] > $width} continue
            replace_cell [get_cells $name] $size
            set offsets [dict map {corner target} $clock_target {
                expr {[slice_register_arrival $slice $corner] - $target + [dict get $shift $corner]}
            }]
            if {$best eq {} || [worst_offset $offsets] < [lindex $best 0] - 0.5} {
                set best [list [worst_offset $offsets] $size $offsets]
            }
        }
        lassign $best - size offsets
        replace_cell [get_cells $name] $size
        puts $file [format "%-10s leaf %-16s %-22s %s" [$slice getName] $name $size \
                        [join [lmap {corner offset} $offsets { format "%s %+.1f" $corner $offset }] ", "]]
    }
    close $file
}

# An ECO on the routed database. Cells that stand keep their places, so the legalizer moves only
# new and resized ones, and the wires of every net whose pins changed or moved are taken up and
# routed again.
proc eco_net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] \
            [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]
    }]
}

proc eco_begin {} {
    set block [ord::get_db_block]
    set ::eco_standing [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set ::eco_standing [$inst getName] [[$inst getMaster] getName]
        }
    }
    set ::eco_pins [dict create]
    foreach net [$block getNets] {
        dict set ::eco_pins [$net getName] [eco_net_pins $net]
    }
    global_route -start_incremental
}

# A cell that repair sized up stays free to move, since locked in place it can overlap a locked
# neighbour.
proc eco_set_standing {status} {
    set block [ord::get_db_block]
    dict for {name master} $::eco_standing {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus $status
        }
    }
}

proc eco_end {stage} {
    set block [ord::get_db_block]
    eco_set_standing LOCKED
    detailed_placement
    eco_set_standing PLACED
    check_placement -verbose
    global_connect
    set touched 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $::eco_pins $name] && [dict get $::eco_pins $name] eq [eco_net_pins $net]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    puts "eco: $touched nets to route again"
    global_route -end_incremental -congestion_report_file $::reports/${stage}_congestion.rpt
    route_in_detail $stage
    save_stage $stage
}

# Detailed routing, called again from its own wires while markers are left, up to three times
# A call that leaves markers is followed by one that routes the nets of the markers again from
# their global route: another call on the same wires left an M6 short at a slice's west pins.
proc route_in_detail {stage} {
    set block [ord::get_db_block]
    set report $::reports/${stage}_drc.rpt
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
        set channel [open $report]
        set text [read $channel]
        close $channel
        set markers [regexp -all -line {^violation type} $text]
        puts "route: call $call of detailed routing leaves $markers markers"
        if {$markers == 0} break
        set nets [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]
        global_route -start_incremental
        foreach name $nets {
            set net [$block findNet [string range $name 4 end]]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        puts "route: [llength $nets] nets of the markers routed again"
    }
}

# Global route. The slices' own wiring takes M1 to M6 under them, which their abstract blocks.
# Over the slices the top has only M7, so the router sees the crossing as it is.
proc route_globally {args} {
    set_global_routing_layer_adjustment M2-M6 0.25
    set_global_routing_layer_adjustment M7 0.10
    global_route {*}$args
}

# The slice's insertion behind its clock pin at a slew, from its timing model
proc slice_insertion {corner slew} {
    model_insertion [slice_view $corner] $slew
}

# Clock insertion of both levels at every corner: each slice's clock pin and its registers through
# its timing model, and the top's own registers, whose mean is the reference of the port budgets as
# sign-off takes it. Returns {corner {top_mean slice_mean}}.
proc report_clock_levels {stage} {
    set file [open $::reports/${stage}_clock_levels.rpt w]
    set top_pins [reference_registers]
    set means {}
    foreach corner $::timing_corners {
        puts $file "corner $corner"
        set slice_sum 0.0
        foreach slice [slice_instances] {
            lassign [block_register_arrival [get_pins [$slice getName]/clk] $corner [slice_view $corner]] internal at_pin slew insertion
            set slice_sum [expr {$slice_sum + $internal}]
            puts $file [format "  %-10s clock pin %7.1f ps (slew %5.1f), insertion %6.1f, registers %7.1f" \
                            [$slice getName] $at_pin $slew $insertion $internal]
        }
        set slice_mean [expr {$slice_sum / [llength [slice_instances]]}]
        lassign [arrival_spread $top_pins $corner] top_mean low high
        lassign [reference_register $top_pins $corner] reference offset
        puts $file [format "  slices' registers mean %7.1f ps, through their timing models" $slice_mean]
        puts $file [format "  top's %d registers min %7.1f, mean %7.1f, max %7.1f ps, skew %5.1f ps, mean minus slices' %+6.1f ps" \
                        [llength $top_pins] $low $top_mean $high [expr {$high - $low}] [expr {$top_mean - $slice_mean}]]
        puts $file [format "  top's registers from the slices' mean: %+6.1f to %+6.1f ps" [expr {$low - $slice_mean}] [expr {$high - $slice_mean}]]
        puts $file [format "  reference %7.1f ps, the top's registers' mean; reference register %s, %.1f ps from it" \
                        $top_mean [get_full_name $reference] $offset]
        foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getNets]] {
            if {![regexp {^clock_registers_(.*)$} [$net getName] -> group]} continue
            set sinks [clock_sinks $net]
            if {![llength $sinks]} continue
            set sum 0.0
            foreach pin $sinks {
                set sum [expr {$sum + [clock_arrival $pin $corner]}]
            }
            set mean [expr {$sum / [llength $sinks]}]
            puts $file [format "  group %-16s %4d registers, mean %7.1f ps, %+6.1f from the configuration's reference, %+6.1f from the slices'" \
                            $group [llength $sinks] $mean [expr {$mean - [dict get $::clock_reference $corner]}] [expr {$mean - $slice_mean}]]
        }
        dict set means $corner [list $top_mean $slice_mean]
    }
    close $file
    return $means
}

# Cells that repair or scan added join the strip they stand in. Every free site of the strips
# lies in some strip, so the legalizer would carry a cell of no strip far away, as it did with
# the broadcast's repair buffers. Cells in the channels between columns stay free, since the
# channels' rows belong to no strip.
proc hold_new_cells {} {
    set block [ord::get_db_block]
    set strips {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend strips [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set slice_boxes [lmap slice [slice_instances] { $slice getBBox }]
    set held 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        # A cell that repair put over a slice joins the nearest strip, since the legalizer would
        # otherwise take it to the nearest channel: buffers at a slice's west pins went 220 um east.
        set over_slice 0
        foreach slice_box $slice_boxes {
            if {$x >= [$slice_box xMin] && $x < [$slice_box xMax] && $y >= [$slice_box yMin] && $y < [$slice_box yMax]} {
                set over_slice 1
            }
        }
        set nearest {}
        foreach strip $strips {
            lassign $strip region x0 y0 x1 y1
            set dx [expr {$x < $x0 ? $x0 - $x : ($x >= $x1 ? $x - $x1 + 1 : 0)}]
            set dy [expr {$y < $y0 ? $y0 - $y : ($y >= $y1 ? $y - $y1 + 1 : 0)}]
            set distance [expr {$dx + $dy}]
            if {$nearest eq {} || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $region]
            }
        }
        if {$over_slice || [lindex $nearest 0] == 0} {
            [lindex $nearest 1] addInst $inst
            incr held
        }
    }
    return $held
}

proc slice_instances {} {
    set slices {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sbc_slice"} {
            lappend slices [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $slices] { lindex $entry 1 }]
}

# Slack by interface at the slow corner, and the worst paths of each
proc report_stage_timing {stage} {
    global reports
    group_path -name north_inputs -from [get_ports -filter "direction == input" n_*]
    group_path -name north_outputs -to [get_ports -filter "direction == output" n_*]
    group_path -name south_inputs -from [get_ports -filter "direction == input" s_*]
    group_path -name south_outputs -to [get_ports -filter "direction == output" s_*]
    group_path -name scan_inputs -from [get_ports scan_in*]
    group_path -name scan_outputs -to [get_ports scan_out*]
    report_checks -path_delay max -scenes slow -format slack_only > $reports/${stage}_groups.rpt
    report_checks -path_delay max -scenes slow -group_path_count 3 -fields {capacitance slew} > $reports/${stage}_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 3 > $reports/${stage}_hold.rpt
    set summary [open $reports/$stage.rpt w]
    puts $summary "worst setup slack [format %.1f [sta::worst_slack -max]] ps, total negative [format %.1f [sta::total_negative_slack -max]] ps"
    puts $summary "worst hold slack [format %.1f [sta::worst_slack -min]] ps"
    close $summary
}
