Integration notes
=================

Kalyke-SBC is the sparse block compressor of one GPU L2 port. It sits between the load-return crossbar
on its north edge and the L2 slices on its south edge, with identical slices in two rows and a top level
that decodes configuration packets and carries the credit, configuration and reset stations. Everything
runs on one clock, ``clk``, at 1.0 GHz. These notes give the crossbar team, the L2 team and the chip what
they must match at the block's boundary. The pins, headers and protocol are specified in the interface
specification, and sizes, floorplan and budgets are derived in the implementation plan.

The block is built in two configurations from the same design: six slices in two rows of three, and
eight slices in two rows of four. The sections up to the hand-off give the six-slice configuration and
its figures. What they say of the links, credits, configuration, reset and port budgets holds for both.
The section Eight-slice configuration gives what differs at eight slices, and the section Changes in
release 1.2 what moved from release 1.1.

Release 1.4 (commit 1e1eae0) keeps release 1.3's ports, outlines, die-pin positions, bumps and the
neighbours' clock. It drops a merge return with no pending entry as the return arrives, hands off shift
constraints that keep every register's clock, and is laid out again; the section Changes in release
1.4 gives what moved. Release 1.3 (commit 3bbf9e6) added spare cells at every level; the sections
Changes in release 1.3 and Spare cells give what moved then and how the spares are used. The other figures of these notes are release
1.2's (commit 8917bc4). Figures marked "figures run" come from
``make report-figures`` on its layouts (build/checks-sbc_top/figures/ and build/checks-sbc8_top/figures/),
which reads those layouts, the flat timing of ``make flat-timing`` on them and the report and bench logs
of the top's sign-off run. Sign-off figures come from the whole sign-off runs of that release (run record
"Release 1.2: area and power recovery, six and eight slices signed off from one commit"). Release 1.1's
figures are given where the neighbours need them.

Clock
-----

``clk`` enters on the west edge at mid height (M4, y = 130.62 um). The block's port budgets count from
the mean clock arrival at its registers, not from the ``clk`` pin, so the neighbours' registers on the
links must be clocked at that arrival too, measured from the same clock source at each corner. The top's
1,677 registers are balanced to the slices' internal registers at every corner, so one reference serves
the whole block.

========= ======================= ========================= ===================== ==================
corner    reference from ``clk``  top's registers, range    slices' registers     release 1.1's
                                                                                  reference
========= ======================= ========================= ===================== ==================
slow      654.0 ps                641.0 to 663.8 ps         646.6 ps mean         655.9 ps
typical   500.2 ps                496.4 to 515.6 ps         496.9 ps mean         499.9 ps
fast      411.8 ps                406.6 to 430.3 ps         413.4 ps mean         410.5 ps
========= ======================= ========================= ===================== ==================

The reference is sign-off's figure at each corner, the mean arrival at the top level's own registers.
Flat timing reads the same mean at every corner, and the ranges and the slices' mean are its figures
(figures run). Sign-off's port skew over the block's port registers is 18.4 ps (limit 50), and the
block's 7,380 port registers lie from 634.7 to 665.4 ps at the slow corner, 486.4 to 515.0 ps typical and
402.2 to 430.7 ps fast, within the project's own 30 ps window around the reference.

The window is how far a neighbour's link registers may sit from the reference before one of the block's
die-pin paths fails, with the neighbour keeping to its own share of the cycle and 0 ps outside the block
for hold. A later clock at the neighbour launches into the block later and captures from it later, so it
costs input setup and output hold, and an earlier one costs input hold and output setup. The window is
counted from sign-off's reference, from the slacks of flat timing (figures run).

========= =================== =================== ==========================================
corner    north edge window   south edge window   bound by
========= =================== =================== ==========================================
slow      -33.5 to +107.2 ps  -36.5 to +60.1 ps   early: input hold; late: input setup
typical   -22.3 to +78.8 ps   -25.9 to +84.1 ps   early: input hold; late: output hold
fast      -10.1 to +62.0 ps   -12.3 to +65.2 ps   early: input hold into the slices' port
                                                  registers; late: output hold
========= =================== =================== ==========================================

A negative figure is an earlier clock at the neighbour. At the fast corner a neighbour clocked more than
10.1 ps before the reference breaks hold at the die pins, so the chip's clock tree must not put the
neighbours' link registers early at that corner. Sign-off itself, with the slice as its timing model,
gives +10.0 ps of hold over the whole top at the fast corner, and flat timing +10.1 ps at the die pins
(``n_st_hdr[99]`` into slice 2). The die-pin input hold is repaired at the top since release 1.2 (the
slice counts 13 ps from outside on its data inputs), which widened the early side from release 1.1's
4.7 ps.

Flat timing counts its port delays from the top's own register nearest sign-off's reference, found at
each corner, and from release 1.3 moves them onto the neighbours' clock, release 1.2's reference
(``CLOCK_REFERENCE``), so that a move of the layout's reference shows in the die-pin slacks; the
register keeps its early and late arrivals, as the neighbours' registers have. Release 1.0's figures run came before that definition: its flat timing counted from a
register 3.2 ps before sign-off's reference at the fast corner and read the die-pin hold there as
+1.2 ps, the figure that the release notes give for 1.0 (Releases, section 1.0); on sign-off's reference
the same paths kept 4.4 ps.

Port budgets
------------

Every link signal is registered at the slice edge, with nothing but buffers between the die pin and the
slice's port register. The die pins leave the following part of the cycle outside the block, counted
from the reference above, for both setup and hold (0 ps outside for hold).

=========================== ===================== ===================== ===============================
ports                       outside the block     outside the slice     what lies between
=========================== ===================== ===================== ===============================
north (``n_*``), in and out  500 ps                600 ps                port buffer and die-pin wire
south (``s_*``), in and out  400 ps                500 ps                port buffer and die-pin wire
``rst_n``, ``scan_*``        500 ps                500 ps                the top's stations
=========================== ===================== ===================== ===============================

The 100 ps between the block's budget and the slice's is the top's share, which covers the port buffer
and, for a far-row slice, the M7 wire across the other row. The slice budgets are part of the slice's
sign-off configuration, so that the slice is signed off against them alone. In scan shift every port has
4.0 ns of the 10 ns cycle outside the block.

Die pin order
-------------

The pin order of both edges is doc/die_pin_order.csv, generated in the top's floorplan from the slice
abstract, whose hash its first lines give. A row gives the edge, the position along it, the die port bit,
its layer, x in micrometres, and the slice and slice pin that it serves. At six slices the north edge has
3,816 pins and the south edge 3,630, half of each on M5 for the near-row slices and half on M7 for the
far-row slices. A far-row slice's pin sits beside the near-row pin of the same slice column at nearly the
same x. Columns of M7 at the power-via pitch hold no pins, which shows as regular gaps in the pin order.
The west edge holds ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` on M4 around mid height.

Links and credits
-----------------

Every link is a credit-based valid link, and a beat is sent only against a credit pulse of its class.
The counts are per slice (interface specification, section Credits and links).

========================= =========================== ============ =============================
link                      credit line                 credits      given by
========================= =========================== ============ =============================
store in                  ``n_st_credit`` (out)       8            the block (store-in FIFO)
load in, load returns     ``s_ld_credit`` (out)       8            the block (load FIFO)
load in, merge returns    ``s_ld_merge_credit`` (out) 4            the block (merge-return buffer)
store out                 ``s_st_credit`` (in)        2 to 31      the L2 slice
load out                  ``n_ld_credit`` (in)        1 to 31      the crossbar
========================= =========================== ============ =============================

The L2 slice must give at least two store-out credits. The block keeps the last credit for merged
writes, so with one credit new stores would never leave. A new store takes its credit as it leaves the
store-in FIFO. With an L2 slice that registers each credit at the edge after it samples the beat, a
credit taken at the FIFO head can be taken again ten cycles later, so one store per cycle needs 11
store-out credits, ten in flight and the one kept for merged writes. With 10 credits a slice sends 0.9
stores per cycle, short of 32 B/cycle. A load takes its load-out credit as it leaves the load FIFO, and
with a crossbar that also registers each credit at the edge after it samples the beat, the credit can be
taken again nine cycles later. One load per cycle then needs 9 load-out credits, and 8 give 8/9 of the
rate. The testbench's crossbar returns a credit in the cycle in which it samples the beat, which saves a
cycle, so its sustained workload, with 16 store-out credits and 8 load-out credits per slice, measured
32.0 B/cycle per slice in each direction (top sign-off, bench).

Merge returns (``s_ld_hdr[39]`` = 1) are sent only against ``s_ld_merge_credit`` and load returns only
against ``s_ld_credit``. The L2 slice answers every merge read (store-out opcode 01) with exactly one
merge return, and may return the store-out credit of a merge read as soon as it takes the beat. It
returns a compressed sector with the class and format that its store-out header gave, because the block
expands it without a window lookup. The slice-select bits of the sector address are bits [4:2].

Every credit line passes exactly one station in the top, so every slice sees a round trip of six cycles,
and the 8-entry FIFOs leave the neighbour two cycles of its own logic (implementation plan, section Top
level).

Read-modify-write at the L2 slice
---------------------------------

A merge read starts a read-modify-write of its sector. The L2 slice must hold every later load of that
sector, and of no other, until the merged write (store-out opcode 10) of the sector has arrived, so that a
load never returns the bytes from before a staged store (interface specification, section Partial
writes). Stores and merge reads of one slice leave store out in the order in which they arrived, and
there is no order between slices. A slice can have up to 128 merge reads open at once, one for each
staging entry, whatever the number of store-out credits.

Configuration
-------------

Configuration packets arrive on slice 0's store channel as store-in beats with opcode 11
(``n_st_hdr[1:0]``). The slice diverts such a beat to the top, returns its store-in credit and sends
nothing on store out. The data bits give the window index, enable, format, keep flag, base and limit
(interface specification, section Configuration, which also gives the edges). Every slice applies the
window write K = 6 cycles after the beat reaches the head of slice 0's store-in FIFO, so a beat behind
waiting stores takes effect later, and slice 0 holds its next store until the write is in force. The
crossbar sends a keep write (bit 7 = 1) only for a window that has had a whole write since reset.
Configuration beats on another slice change no window but hold that slice's store path in the same way.

Reset
-----

``rst_n`` is synchronous, active low, and resets the whole L2 port, the neighbours' link logic included.
It must be held low for at least 8 consecutive edges. Let E0 be the first edge at which it is sampled
high. It passes two stations in the top and two in each slice, so the whole block leaves reset at edge
E0+4.

The block's credit outputs stay low until the neighbour can sample the first credit at edge E0+9 (R = 8).
It then returns one pulse per cycle for each free entry: 8 on ``n_st_credit`` and ``s_ld_credit`` (edges
E0+9 to E0+16) and 4 on ``s_ld_merge_credit`` (E0+9 to E0+12). The neighbours must send no credit that
the block would sample at or before E0+8, and must ignore the block's credits until then. A reset
discards every beat in flight, every staged partial write and every credit held, on both sides.

Scan
----

The six-slice block has 50 scan chains on ``scan_in[49:0]`` and ``scan_out[49:0]``, shifted with
``scan_en`` = 1 at 100 MHz. ``scan_en`` also drives the test enable of every clock gate, so gated
registers shift too, and it is 0 in functional mode. Each chain inverts, because the scan flops have only
an inverted output. The parity and the member list of every chain are in the flow's chain files,
4_cts.scan_chains.tsv in the slice's build folder (the chains as stitched again at the clock tree stage)
and sbc_top.scan_chains.tsv in the top's.

================ ======================= ============ ========================================
chains           ports                   length       contents
================ ======================= ============ ========================================
48, 8 per slice  ``[8*i +: 8]``, slice i  2,007        a slice chain of 2,005 and two scan-port
                                                       registers beside the die's scan pins
2, the top's     ``[49:48]``              790 and 791  the top's own registers
================ ======================= ============ ========================================

The scan-port registers are plain flops, one after each ``scan_in`` pin of a slice chain and one before
each ``scan_out`` pin, because the far columns' scan pins are too far from the west edge for one cycle.
They shift in both modes. One pattern takes 2,007 shift cycles, 20.07 us at 100 MHz (figures run). During
shift the tester holds the data ports, which are timed with 4.0 ns of the cycle outside the block.

Power
-----

The block has one supply pair, VDD and VSS, fed from bumps onto the top's M9 straps. The power sources
of the top's sign-off configuration (signoff/sbc_top.power.toml) are the feed points under the bumps and
are the bump map that the chip must repeat.

=================== ===========================================================================
item                VDD and VSS
=================== ===========================================================================
bumps               16 um pads over the two 2 um M9 straps of a power column, 108 a rail (18
                    columns of 6 rows), every pad inside the block's outline
pitch               40.96 um by 43.38 um for each rail, VSS 10.24 um east and 21.69 um north of
                    VDD; first VDD bump at (29.808, 10.845) um, first VSS bump at (40.048,
                    32.535) um
static drop budget  3% in all, 1.0% in the slice and 2.0% in the top, with 5 mW for each SRAM
static drop         slice 0.45%, top 1.74% (VDD) and 1.56% (VSS), 2.19% in all (release 1.1:
                    top 1.51% and 1.59%)
power               40.1 mW per slice on the workload, with the stated 5 mW for each SRAM, and
                    253.2 mW for the block (release 1.1: 49.7 and 310.1 mW)
=================== ===========================================================================

Power is sign-off's figure on the testbench's sustained workload, and the drop is from sign-off's static
analysis with these bumps as sources. A change of the bump map needs a new drop analysis of the top.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the repository into build/handoff/. The top's
views come from flow/sbc_top/views.tcl and the slice's from flow/sbc_slice/views.tcl, each timing model
in a session with only its own corner's libraries loaded, from the functional SDC with no driving cell
on ``clk``. The target also copies the static drop maps, the power of each instance on the workload and
the run's report from the top's sign-off run, which ``TOP_SIGNOFF_RUN`` names (build/signoff-top by
default). It fails if any of them is missing or if that run was made on another final DEF.

===================================== ===============================================================
view                                  contents
===================================== ===============================================================
sbc_top.gds, sbc_slice.gds            layout of the top with its slices, and of one slice
sbc_top.lef                           top abstract: edge pins on M5 and M7, west pins on M4,
                                      obstructions on M1 to M7 over the whole die, VDD and VSS as
                                      power pins on their M8 and M9 straps
sbc_slice.lef                         slice abstract: pins on M4 to M6, obstructions on M1 to M6
sbc_top_{slow,typical,fast}.lib       timing model of the top in functional mode, one per corner
sbc_slice_{slow,typical,fast}.lib     timing model of the slice, one per corner
sbc_top.v, sbc_slice.v                final netlists, scan chains included
sbc_top.spef, sbc_slice.spef          parasitics as sign-off extracts them (ASAP7 has one RC set)
{sbc_top,sbc_slice}.{func,shift}.sdc  constraints by mode (ps, fF)
shift_registers.rpt                   registers that each shift constraint file times on the final
                                      netlists (see below)
sbc_top.bumps.toml                    bump map and feed points of VDD and VSS
signoff/                              static drop maps of VDD and VSS, power of each instance on
                                      the workload, and the sign-off report of the top
die_pin_order.csv                     pin order of both edges
sbc_slice.port_budgets.csv            the slice's port budgets by mode, edge and port group
flat_timing/                          flat timing reports of both modes at the three corners
model_against_flat.rpt                the top's models against flat timing (see below)
===================================== ===============================================================

The text views of moderate size are kept in views/: both abstracts (1.19 MB and 0.23 MB), the slice's
timing models (3.8 to 4.0 MB each), the pin order (0.39 MB) and the port budgets. ``make committed-views``
copies them there from build/handoff/, and the sign-off of each level fails when a committed view
differs from the rebuilt one. The top's timing models (19 to 20 MB each) are left out for their size.

The shift constraints hold the scan flops' SE pins at 1 and leave ``scan_en`` free, with the tester's
port delay. Held on ``scan_en`` itself, the value would close every clock gate's test enable in an
OpenSTA-based timer, which then passes no clock through the gate and drops the checks of every
register behind it without an error. The gates' enables and test enables are timed as the timer sees
them. ``make handoff`` reads ``sbc_slice.shift.sdc`` on the slice's final netlist and
``sbc_top.shift.sdc`` on the top's and the slice's together, as the chip would, and fails unless every
register and SRAM clock pin has a rising clock; shift_registers.rpt gives the counts and the files'
checksums. Its test moves the case value back onto ``scan_en`` and expects the check to fail.

``make check-abstract-pins`` checks that every pin shape of the top's abstract lies on its net's pin,
or on its supply strap, in the final DEF, by name, layer and box. Its test moves one pin of a copy by a
track and expects the check to fail.

``make model-against-flat`` times 72 die pins (two data bits and the credit of each link of every
slice) against neighbour registers clocked at the reference insertion, once through the
top's models and once through the flat netlists with their parasitics, and a third time through the
top's netlist with the slices' models, which splits each difference between the two levels' models. On
the layout that signed off before release 1.0 (run record "Top sign-off: extraction, clock trims and
the M9 width rule"), with neighbours at 655.5 ps (slow) and 409.2 ps (fast), 276 of the 288 setup and hold
slacks agree within 5 ps. Every input agrees within 2.0 ps, and the top's own model stays within 1.8 ps
everywhere. The 12 that differ are the setup slacks of the far-row data outputs at the slow corner,
where the models read 5.2 to 6.3 ps less slack than flat timing, 3.7 to 4.7 ps of it from the slice's
model. The likely cause is the M7 wire across the other row (about 22 fF) that the slice's output
drives there: the slice's model takes it as a lumped load, while flat timing sees the wire's resistance
shield part of it. The models are therefore pessimistic for setup on those outputs, and at most 3.2 ps
optimistic for hold on any output. The report lists every sample with the split between the two levels'
models. On the layouts of release 1.0 (``make handoff`` on the release build, neighbours still at 655.5 and
409.2 ps), 279 of the 288 agree within 5 ps, and the 9 that differ are again the slow corner's setup of
far-row data outputs, the largest by 7.2 ps on the pessimistic side. The harness now clocks the
neighbours at flat timing's reference of each corner. On the layouts of release 1.1 (655.9 and
410.5 ps) the count is the same, 279 of 288 within 5 ps and 9 far-row output setups at the slow corner
beyond it, the largest 7.2 ps on the pessimistic side; every hold slack agrees within 3.1 ps. On the
layouts of release 1.2 (654.0 and 411.8 ps), 276 of the 288 agree within 5 ps. The 12 that differ are
all setup at the slow corner and all pessimistic: six far-row data outputs (5.1 to 6.1 ps) and, new in
1.2, the north input ``n_st_data`` bit 200 of slices 0 to 2 (6.0 and 6.1 ps, 5.8 of it from the slice's
model). On the same inputs the model reads up to 5.0 ps more hold slack than flat timing at the slow
corner (4.4 to 5.0 ps); every other hold slack agrees within 3.6 ps (build/handoff/model_against_flat.rpt; listed in
signoff/pending).

What the hand-off does not cover
--------------------------------

The SRAMs have a typical view only. Their timing is derated by 10% at the slow and fast corners, and
every SRAM path, the power and the drop rest on that view and the stated 5 mW each, so they are
estimates.

The DRC of the sign-off command draws a sample of windows. With further draws it covered at least 155
of the slice's 312 windows and 627 of the top's 2,052 on release 1.2's layouts (run record of release
1.2), and the others were not checked.

Release 1.0's flat timing ran at the slow and fast corners only; release 1.1's runs the functional mode
at all three, and release 1.2's both modes. The neighbours' clock window at the fast corner leaves
10.1 ps on the early side of the reference (section Clock), and no run has placed the chip's clock tree
against it.

The design review's rows 12 to 15 are closed or measured (Design review). The top's registers meet the
slices' arrival within a few ps at every corner, the credit stations and die pins are timed with the
static drop and keep +5.3 ps of hold at the fast corner, and the bumps lie on one grid inside the
outline.

Eight-slice configuration
-------------------------

The eight-slice configuration (levels ``sbc8_slice`` and ``sbc8_top``, built with ``CONFIG=8``) has eight
slices in two rows of four. Slices 0 to 3 form the north row and 4 to 7 the south row, and column c holds
slices c and c+4. Its links, credits, read-modify-write, configuration (on slice 0's store channel,
K = 6), reset (R = 8, out of reset at E0+4), port budgets and supply pair are those given above. The slice
and die outlines are derived in the implementation plan (section Eight-slice configuration). This section
gives what the neighbours and the chip must take differently.

The figures of this section come from the layouts, sign-off runs and figures run of release 1.2 (run
record "Release 1.2: area and power recovery, six and eight slices signed off from one commit").

Outline and pin order
^^^^^^^^^^^^^^^^^^^^^

==================== ==========================================================================
item                 eight slices
==================== ==========================================================================
die                  880.254 x 293.22 um
north edge           5,088 signal pins (8 x 636)
south edge           4,840 signal pins (8 x 605)
west edge            ``clk``, ``rst_n``, ``scan_en``, ``scan_in[65:0]`` and ``scan_out[65:0]`` on M4
                     around the middle of the spine
==================== ==========================================================================

The pin order of both edges is generated in the eight-slice top's floorplan, from that configuration's
slice abstract, in the same form as the six-slice one. ``make handoff CONFIG=8`` writes it to
build/handoff8/die_pin_order.csv, and views/sbc8 keeps a copy. Half the pins of each edge are on M5 for
the near-row slices (0 to 3 on the north edge, 4 to 7 on the south edge) and half on M7 for the far-row
slices. The power columns, which show as regular gaps in the order, start 1.024 um (16 M7 tracks) into
each slice at eight slices and 5.12 um (80 tracks) at six, which puts a column on each slice's centre, so
the gaps fall at other places in a slice's span in the two orders.

Clock
^^^^^

The reference is defined as at six slices: the mean arrival at the top's own registers as sign-off takes
it, from the same clock source at each corner, and flat timing counts from the register nearest it. The
trunk is an H-tree to four column taps, and its insertion differs from the six-slice one, so the
neighbours' link registers must be clocked at these figures and not at the six-slice ones.

======= ============================== ================================ =================================
corner  reference from ``clk``         top's registers, range           slices' registers, mean
======= ============================== ================================ =================================
slow    717.4 ps (1.1: 711.7 ps)       699.2 to 730.7 ps                700.3 ps
typical 548.3 ps (1.1: 546.6 ps)       527.3 to 562.1 ps                535.2 ps
fast    451.8 ps (1.1: 452.1 ps)       433.1 to 465.3 ps                443.3 ps
======= ============================== ================================ =================================

The reference is sign-off's figure, and flat timing reads the same mean; the ranges and the slices' mean
are flat timing's (figures run). Sign-off's port skew is 14.7 ps (limit 50). In flat timing the block's
9,840 port registers lie from 681.9 to 725.4 ps at the slow corner, 519.4 to 556.9 ps typical and 428.6
to 463.2 ps fast; at the slow corner the earliest slice port registers stand 35.5 ps before the
reference and the latest top register 30.4 ps after the slices' mean, beyond the project's own 30 ps
windows (``make targets``, 12 of 14; signoff/pending). The window of the neighbours' link registers is
defined as at six slices and counted from this reference:

========= =================== =================== ==========================================
corner    north edge window   south edge window   bound by
========= =================== =================== ==========================================
slow      -25.0 to +62.3 ps   -27.8 to +111.1 ps  early: input hold; late: input setup into
                                                  the far-row slices
typical   -18.8 to +82.9 ps   -21.8 to +88.3 ps   early: input hold; late: output hold
fast      -9.3 to +61.3 ps    -13.4 to +66.8 ps   early: input hold into the slices' port
                                                  registers; late: output hold
========= =================== =================== ==========================================

A neighbour on the north edge may be clocked at most 9.3 ps before the reference at the fast corner
(``n_st_data[1065]`` into slice 4) and 62.3 ps after it at the slow corner. Release 1.1's window was
-3.8 to +4.6 ps at its narrowest; since release 1.2 the top repairs the die-pin input hold, and the
credit stations' setup no longer binds.

Power and bumps
^^^^^^^^^^^^^^^

The bumps follow the rules of the six-slice map on the larger die, with seven rows a rail where the
six-slice die has six, because six rows dropped more than the top's 2.0% (implementation plan, section
Eight-slice configuration). Each edge gap of the eight-slice top carries a second supply pair on M6 beside
the slices (implementation plan, section Area and power recovery, Top power grid). The power sources of
the eight-slice top's sign-off configuration (signoff/sbc8_top.power.toml) are the feed points under the
bumps and are the bump map that the chip must repeat.

=================== ===========================================================================
item                VDD and VSS
=================== ===========================================================================
bumps               16 um pads over the two 2 um M9 straps of a power column,
                    147 a rail (21 columns of 7 rows), every pad inside the block's outline
pitch               40.96 um by 41.889 um for each rail, VSS 10.24 um east and
                    half a row north of VDD
first bumps         centred at (25.712, 10.472) um for VDD and (35.952, 31.416) um for VSS
static drop budget  3% in all, 1.0% in the slice and 2.0% in the top, with 5 mW for each SRAM
static drop         slice 0.50%, top 1.72% (VDD) and 1.56% (VSS) (release 1.1: 0.54%, 1.72% and
                    1.81%)
power               40.2 mW per slice on the workload, with the stated 5 mW for each SRAM, and
                    338.2 mW for the block (release 1.1: 49.4 and 411.6 mW)
=================== ===========================================================================

As at six slices, power is sign-off's figure on the testbench's sustained workload, and the drop is from
sign-off's static analysis with these bumps as sources.

Scan
^^^^

The eight-slice block has 66 scan chains on ``scan_in[65:0]`` and ``scan_out[65:0]``, shifted as at six
slices. The chain files are 4_cts.scan_chains.tsv in build/sbc8_slice and sbc_top.scan_chains.tsv in
build/sbc8_top.

=============== ======================= ========================================= ====================================
chains          ports                   length                                    contents
=============== ======================= ========================================= ====================================
64, 8 per slice ``[8*i +: 8]``, slice i 2,007                                     a slice chain and two scan-port
                                                                                  registers beside the die's scan pins
2, the top's    ``[65:64]``             835 and 835                               the top's own registers
=============== ======================= ========================================= ====================================

One pattern takes 2,007 shift cycles, 20.07 us at 100 MHz. The scan shift simulation (``make scan-shift
CONFIG=8``) passes through all 66 chains.

Hand-off views
^^^^^^^^^^^^^^

``make handoff CONFIG=8`` builds the views of the eight-slice levels into build/handoff8. They have the
same names and contents as the six-slice views above (sbc_top.gds, sbc_slice.lef and so on), so the
folder tells which configuration a view belongs to. The bump map is signoff/sbc8_top.power.toml, and the
drop maps, the power of each instance and the sign-off report come from the eight-slice top's sign-off
run (``TOP_SIGNOFF_RUN``, build/signoff-sbc8_top by default), which must be of the same final DEF.

``make committed-views CONFIG=8`` copies the text views of moderate size (both abstracts, the slice's
timing models, the pin order and the port budgets) into views/sbc8, and the sign-off of each eight-slice
level fails when a committed view differs from the rebuilt one. The top's timing models stay in
build/handoff8 for their size.

``make model-against-flat CONFIG=8`` times 96 die pins (two data bits and the credit of each link of every
slice) through the top's models and flat, as at six slices, with the neighbours clocked at the reference
(flat timing's reference of each corner). On the layouts of release 1.1, 372 of the 384 setup and hold
slacks agreed within 5 ps, the 12 others far-row output setups at the slow corner (up to 7.4 ps,
pessimistic). On the layouts of release 1.2, 346 agree within 5 ps. The 38 that differ are all on data
outputs and come mostly from the slice's model: 33 setups where the models read less slack than flat
timing (the north near-row output ``n_ld_data`` bit 200 of slices 0 to 3 by 10.4 to 10.5 ps at the slow
corner and 7.3 ps at the fast one, far-row outputs by 5.0 to 8.3 ps, south near-row outputs by 5.0 to
5.9 ps), and 5 holds at the slow corner where they read 5.1 to 7.1 ps more slack than flat timing, on
the same north outputs, whose flat hold slack is 100.9 ps or more. At the fast corner every hold slack
agrees within 4.8 ps, and every input within 5 ps (build/handoff8/model_against_flat.rpt; listed in
signoff/pending).

What the eight-slice hand-off does not cover
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The SRAMs have a typical view only, as at six slices, so every SRAM path, the power and the drop are
estimates. The DRC of the sign-off command draws a sample of windows; with further draws it covered at
least 147 of the slice's 294 windows and 812 of the top's 2,670 (run record of release 1.2), and the
others were not checked. No run has placed the chip's clock tree against the neighbours' window above,
which at eight slices leaves 9.3 ps on the early side at the fast corner.

Changes in release 1.2
----------------------

Release 1.2 keeps the ports, the pin order of each edge on each layer, the port budgets, the links and
credits, the scan chains and the clock reference of release 1.1, and takes cells and power out of both
configurations. The recovered slice is smaller, so the slice pitch and the die shrink, and every die
pin moves along its edge. Within each layer the pins keep their order; since the near-row pins (M5) and
the far-row pins (M7) move by different amounts, the merged order of an edge interleaves them anew. The
generated pin orders (doc/die_pin_order.csv, doc/sbc8_die_pin_order.csv, views/die_pin_order.csv and
views/sbc8/die_pin_order.csv) give every pin's position.

=================== =============================== ===============================
item                six slices, 1.1 -> 1.2          eight slices, 1.1 -> 1.2
=================== =============================== ===============================
die                 787.752 x 261.36 ->             920.484 x 296.46 ->
                    755.784 x 260.28 um             880.254 x 293.22 um
slice outline       247.32 x 122.85 ->              216.216 x 140.4 ->
                    235.764 x 121.77 um             206.658 x 138.78 um
slice pitch         255.984 -> 245.76 um            225.264 -> 215.04 um
                    (25 -> 24 power columns)        (22 -> 21 power columns)
power columns       from the slice's west edge ->   5.12 -> 1.024 um into each slice
                    5.12 um into each slice
bumps a rail        114 (19 x 6) -> 108 (18 x 6)    154 (22 x 7) -> 147 (21 x 7)
clock reference,    655.9 / 499.9 / 410.5 ->        711.7 / 546.6 / 452.1 ->
SS / TT / FF        654.0 / 500.2 / 411.8 ps        717.4 / 548.3 / 451.8 ps
power on the        310.1 -> 253.2 mW               411.6 -> 338.2 mW
workload
=================== =============================== ===============================

The clock reference is sign-off's figure at each corner and stays within 10 ps of release 1.1's, so
neighbours clocked at release 1.1's figures stay where they were; the windows above are counted from
release 1.2's reference, and a neighbour at release 1.1's reference sits the difference away from it
(eight slices: 5.7 ps before it at the slow corner, 1.7 ps typical, 0.3 ps after it fast).

Changes in release 1.3
----------------------

Release 1.3 keeps release 1.2's ports, pin order and positions, outlines, slice pitch, bumps and
port budgets. The neighbours stay clocked at release 1.2's reference (eight slices 717.4, 548.3 and
451.8 ps; six slices 654.0, 500.2 and 411.8 ps at the slow, typical and fast corners). The layout's
reference may lie up to 10 ps before that figure and after it only by the neighbours' early window
less 5 ps, and flat timing counts the die-pin port delays from that figure, so the windows below are
the room that a neighbour's link registers have around it (figures run of release 1.3, flat timing
of ``make flat-timing``).

====================== ======================================== ========================================
corner                 eight slices                             six slices
====================== ======================================== ========================================
reference, SS / TT /   713.5 / 547.2 / 452.6 ps (-3.9, -1.1,    664.9 / 502.7 / 410.1 ps (+10.9, +2.5,
FF (sign-off)          +0.8 from release 1.2's)                 -1.7 from release 1.2's)
window, slow           north -39.8 to +80.9 ps,                 north -29.3 to +46.8 ps,
                       south -44.1 to +73.6 ps                  south -27.6 to +115.6 ps
window, typical        north -25.3 to +81.7 ps,                 north -23.9 to +80.3 ps,
                       south -27.8 to +84.8 ps                  south -24.7 to +79.0 ps
window, fast           north -11.1 to +64.4 ps,                 north -14.4 to +59.9 ps,
                       south -12.5 to +68.9 ps                  south -12.9 to +59.0 ps
port registers, slow   690.6 to 720.0 ps                        634.9 to 668.8 ps
====================== ======================================== ========================================

A negative figure is an earlier clock at the neighbour. At eight slices a north neighbour may now be
clocked 11.1 ps before release 1.2's reference at the fast corner (release 1.2: 9.3 ps), and at six
slices 14.4 ps (10.1 ps). Sign-off's port skew is 22.9 ps at eight slices and 30.0 ps at six (limit 50),
and every top register lies within 30 ps of the slices' mean at every corner (``make targets``, 14 of 14
at both slice counts). The top's timing models are written from both levels' netlists and extracted
wires and agree with flat timing within 2.0 ps on every sampled slack at six slices; each hold of the
model reads at most 0.40 ps above flat timing (slow corner, ``n_st_data[712]``).

Changes in release 1.4
----------------------

The ports, pin order and positions, outlines, slice pitch, bumps, port budgets and the neighbours'
clock are release 1.3's, and the abstracts are the same files. Two things change at the boundary.

* A merge return with no pending entry, which only an L2 slice that breaks its contract of one return
  per merge read can send, is dropped in the cycle after it is sampled, whatever waits in the
  merge-return buffer, and its merge credit is returned at once (interface specification, section
  Order where requests meet). So is a second return for a sector whose first return is buffered or
  merging.
* The shift constraints of both levels hold the scan flops' SE pins at 1 and leave ``scan_en`` free
  (section Hand-off views).

The layout is new, in the same outlines, so its base layers differ from release 1.3's and its spares
stand in the same clusters. The layout's clock reference at eight slices is 719.1, 550.2 and 453.9 ps (release 1.3:
713.5, 547.2 and 452.6 ps), and at six slices 655.5, 496.8 and 406.1 ps (664.9, 502.7 and 410.1 ps), at
the slow, typical and fast corners, within the band of section Changes in release 1.3. The slices' port
registers lie within 30 ps of it at every corner (``make targets``: 696.7 to 726.8 ps at eight
slices, 629.1 to 665.7 ps at six at the slow corner).

Spare cells
-----------

From release 1.3 every level carries spare cells in its base layers, so that a later change of
function can be made in the metal and via layers alone. A cluster holds two NAND2, two NOR2, two
inverters, an AOI22, an OAI22, an XOR2, a buffer and two scan flip-flops (SDFHx1), all of the smallest
drive and the design's LVT library, with a tie-high and a tie-low cell. The clusters along the top's
spine have no flip-flops.

=============== ===================================== =====================================
level           eight slices                          six slices
=============== ===================================== =====================================
slice           40 clusters, 560 cells                35 clusters, 490 cells
top, west strip 10 clusters                           9 clusters
top, spine      28 clusters without flip-flops        24 clusters without flip-flops
=============== ===================================== =====================================

Every standard cell of a slice, and of the top's west strip and spine, has a cluster within 20 um on
each axis. The top's edge gaps and channels have none, because a fix there is a resize or a buffer.
The hand-off lists the spares of each level (``LEVEL.spares.tsv``, written by ``make spare-lists`` from
the final layout): cluster, region, centre, and each cell's role, instance, master, origin and tie net.
Cells are named ``spare<NNN>_<role>``, and the ties drive ``spare<NNN>_high`` and ``spare<NNN>_low``.
The NOR2 and OAI22 inputs are tied high, every other gate input and the flops' D low, and every output
is open. The gates, ties and tie nets are marked do-not-touch in the databases.

A fix takes spares into use as follows, with every cell left where it stands.

#. Find the cells that the change needs in the cluster nearest the logic it changes, from the cluster
   centres in the spare list, and take a further cluster where one is not enough.
#. Disconnect each input that the change uses from its tie net and connect it to its new driver.
   Inputs that stay unused stay tied.
#. Connect the cell's output, which is open in the base, to its loads.
#. For a spare flip-flop, reconnect D only. Its clock comes from a branch with no clock gate above it,
   so an enable is built in logic in front of D and the clock needs no change. Its SI and QN are
   already in a scan chain and its SE on the scan-enable tree, so the flop stays scanned and the
   chains keep their lengths. A functional load of QN joins the net that feeds the next flop's SI.
#. Route the changed nets in the metal and via layers, clear the do-not-touch mark of the tie nets
   that lose loads, and run the change's own sign-off configuration with the base layers frozen.

The spare flops of a slice sit on its ungated tree, and those of the top in the west strip's ungated
group, which is trimmed to the reference, so a flop taken into use keeps the clock windows of the base.
