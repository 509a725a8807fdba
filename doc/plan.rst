Kalyke-SBC implementation plan
==============================

Kalyke-SBC is the sparse block compressor of one GPU L2 port. Stores from the load-return crossbar are
compressed sector by sector before they reach the L2 slices, and load returns are expanded on their way
back. The block has six or eight identical slices, one per L2 slice port, each moving one 256-bit beat per
cycle in each direction (32 B/cycle, 256 GB/s per direction at 1.0 GHz). A small top level decodes in-band
configuration packets, keeps the sixteen compression windows and carries the credit, configuration and
reset stations. The GPU carries twelve instances of the block. Release 1.0 has six slices. The
eight-slice configuration is built beside it from the same RTL and scripts (section Eight-slice
configuration).

This document is the specification of the implementation: its units, pipelines, floorplan, clocking, power
and budgets. What is seen at the pins is in the Kalyke-SBC interface document, and the staging of partial
writes in its own section (Partial-write staging). The target ASAP7 corner for setup is SS, 0.63 V, 100 C,
and FF for hold.

Data flow
---------

A store arrives on the north edge (``n_st_*``), waits in the slice's 8-entry store-in FIFO only when the
slice cannot take it, and is then compressed: its window gives the element format, every element is tested
for zero, the class is chosen, and a byte-lane gather network compacts the kept values. The beat leaves on
the south edge (``s_st_*``) with the class, format and length in its header.

A load return arrives on the south edge (``s_ld_*``) already marked with its class and format, passes a
32-lane byte scatter crossbar driven by the packed indices, and leaves dense on the north edge
(``n_ld_*``).

Partial stores cannot go straight to the L2, because the store-out link has no byte enables. They are
staged in the slice, the current sector is fetched with a merge read, and the merged sector goes out as a
merged write. The merge return shares the scatter crossbar with load returns, and the merged write shares
classify and gather with new stores. The merge always wins, so the staging table always drains.

Slice pipeline
--------------

Each slice port is registered at the slice edge, with nothing but a buffer between pin and flop, so no
slice path crosses the boundary. Latency counts register stages from the input pin sample to the
neighbour's sample of the output.

===== ================================================== ==========================================
cycle store path                                         load path
===== ================================================== ==========================================
1     store-in port register (FIFO bypassed when empty)  load-in port register
2     window match, element zero flags                   header decode, mask or index unpack
3     class choice, keep mask, prefix counts             source index per lane
4     gather, first half of the stages                   scatter crossbar
5     gather, second half, metadata packing              load-out port register
6     store-out port register
===== ================================================== ==========================================

Stores therefore take 6 cycles and loads 5, against the bound of 9, in every slice alike. The top adds no
station on a data bus, so near and far slices have the same cycle count. The far-row wire gets the time
that the port budgets leave (see Budgets).

Nothing stalls inside the pipeline. A beat leaves its FIFO or buffer only when the credit that it needs at
the far end is already taken and its shared stage is free in that cycle. This removes the hold-and-wait
that a load without load-out credit would otherwise create at the scatter input.

==================== =========================================================================
unit                  job
==================== =========================================================================
``sbc_link_rx``       port register, FIFO with bypass, credit return (store in; load in with the
                      load FIFO and the merge-return buffer)
``sbc_link_tx``       credit counter and output port register (store out, load out)
``sbc_window_table``  the slice's copy of the 16 windows, written from ``cfg_in``
``sbc_classify``      zero flags, 2:4 check, nonzero count, class choice, keep mask, prefix counts
``sbc_gather``        log-depth compaction of 32 byte lanes and metadata packing
``sbc_scatter``       index decode and the 32-lane byte scatter crossbar
``sbc_merge``         staging table, merge read issue, merge of returned and staged bytes
``sbc_store_arb``     issue choice for classify and store-out credit reservation
``sbc_slice_ctrl``    reset pipeline, credit start, configuration fence
==================== =========================================================================

Top level
---------

===================== ======================================================================
unit                   job
===================== ======================================================================
``sbc_cfg_decode``     registers slice 0's diverted configuration beat and checks it
``sbc_window_master``  broadcast root of window writes
``sbc_station``        one register stage on a credit, configuration or reset line
``sbc_reset_tree``     reset pipeline of equal depth to every slice
===================== ======================================================================

Every credit line passes exactly one top station, so every slice sees the same credit round trip of six
cycles (neighbour's output register, slice port register, slice credit register, top station, neighbour's
credit register, its counter). The 8-entry FIFOs cover that round trip with two cycles to spare for the
neighbour's own logic.

A window write passes the decode register, the root station and one column station, then the slice's own
``cfg_in`` port register and its table, so all slices apply it in the same cycle, K = 6 cycles after slice
0 sampled the beat.

Size and slice count
--------------------

The first synthesis of the whole slice (runs, First synthesis of the slice and the slice count) gave about
54,000 cells, of which 16,040 are registers, against the 27,000 cells that the plan had estimated. Most of
the flops are named by the plan: the two 8-entry FIFOs (8 x 337 and 8 x 297 bits), the merge-return buffer
(4 x 297), the window copy (16 x 73), the staging tags, states and formats, and the pipeline registers. The
gates above the estimate are the two 128-entry tag lookups and the scatter crossbar.

``SLICES`` is chosen to come nearest the 228,000 cells of the requirements. Eight slices would give about
445,000 cells and six about 336,000 (with the top's 12,000), so release 1.0 has six slices: slices 0 to 2
in the north row and 3 to 5 in the south row, with column c holding slices c and c+3. Throughput scales at
32 B/cycle per slice, 192 B/cycle in each direction for six slices. The L2 port was planned for eight slice
ports, and only eight slices give it 256 B/cycle in each direction, so the block also has an eight-slice
configuration, described after the floorplan.

Floorplan
---------

In the six-slice configuration the die holds two rows of three slices. A 24 um top-logic strip at the west
end holds the decoder, the window master, the reset tree, the clock root and the scan ports, beside slice
0, whose store channel brings the configuration. A spine between the rows carries the broadcast and the
far-row credit stations. The channels between columns carry only clock, reset, configuration and scan
wiring with their buffers. Edge gaps of about 4 um hold the near-row credit stations and the port buffers,
each buffer under its die pin.

The plan allowed 12 um for the spine and the channels. As built they are 6.75 um and 8.66 um, because
the top's M8 straps must lie over the slices' M6 straps in both rows (slice height plus spine a multiple
of 5.4 um) and the slice pitch must be a whole number of M5 tracks close to a multiple of the 10.24 um
power-via columns (255.984 um). Both fit the spine's stations and repeaters with room to spare.

The outline must be about 3:1 to match the neighbours' pitch. With slice width w and height h,

   die width = 24 + 3w + 2 x 12 + 6,   die height = 2h + 12 + 2 x 4,

and a ratio of 3 gives w = 2h + 2. At 46% starting utilization (cells, taps and SRAMs over the core) the
slice's placed netlist needs about 29,650 um2, so the slice core is about 244 x 121 um and the die about
787 x 262 um. The exact figures come from the floorplan scripts, which derive them from the synthesized
area, and are listed in the README with the run that made them.

Inside a slice the store path runs north to south in the west part and the load path south to north beside
it. The two 64x256 SRAMs (33.25 x 46.8 um each) stand stacked against the east edge, 93.6 um in all, with
their pins on their west side facing the load and merge logic. The 256x64 SRAM (16.72 x 42.0 um) stands
against the west edge in the north half, mirrored so that its pins face east towards the store-in lookup.
The SRAMs obstruct M1 to M4 only, so M5 and M6 route over them.

Pins
^^^^

A slice has 636 signal pins on its north edge (store in and load out) and 605 on its south edge (store out
and load in). They are on M5, in the western part of the edge, clear of the SRAM column. North-edge pins
sit on even M7 tracks and south-edge pins on odd ones (M7 pitch 64 nm), so that in the spine the
north-bound wires of a south-row slice and the south-bound wires of the north-row slice above it never
share a track. M7 columns at a regular pitch are kept free of pins for the power vias. The west edge holds
clock, reset, scan and configuration pins on M4 and M6.

About 630 bits of each slice reach the die edge beyond the other row. They run at the top on M7, which is
vertical and free over the slices, without buffers. A near-row slice's die pin is on M5 straight above its
slice pin, and a far-row slice's pin at the same x is on M7. Over a 244 um slice M7 offers about 3,800
tracks, so the crossing takes about 17% of them.

The six-slice top has 3,816 signal pins on the north edge (6 x 636) and 3,630 on the south edge (6 x 605).
The pin order of both edges is generated from the slice's pin placement and handed to the neighbours.

Eight-slice configuration
-------------------------

The eight-slice configuration puts eight slices in two rows of four, so that one instance serves all eight
slice ports of the L2 at 256 B/cycle in each direction. It is built from the same RTL and the same scripts
as the six-slice configuration of release 1.0, which stays as released and can still be built from the
same checkout.

``rtl/sbc_top.sv`` instantiates the slices in a generate loop for any even ``SLICES``. Column c holds
slices c and c + ``SLICES``/2 on that column's own reset, broadcast and credit stations, and the top's own
two scan chains take scan ports 8 x ``SLICES`` and 8 x ``SLICES`` + 1. The default of ``SLICES`` is the
define ``SBC_SLICES``, which the top level's design description sets (design.json for six slices,
designs/sbc8_top.json for eight), and the testbench reads the same define and overrides no parameter. This
is the one RTL change after the freeze. At six slices the new RTL synthesizes to a netlist that is
byte-identical to release 1.0's and proven equivalent to it (runs, Six-slice top: synthesized netlist
against release 1.0's), so the layouts and sign-off of release 1.0 stay valid.

Everything else that differs between the configurations is kept in flow/configurations.mk, and
``CONFIG=6`` (the default) or ``CONFIG=8`` on the make command line chooses one. ``make signoff``,
``make release`` and the landing check run both. The scripts, checks and testbench take the slice and
column counts from the level (its design description or its netlist), never from a literal six or from
the text of the RTL.

=========================== ================================= =================================
item                        six slices (release 1.0)          eight slices
=========================== ================================= =================================
levels                      ``sbc_slice``, ``sbc_top``        ``sbc8_slice``, ``sbc8_top``
top module                  ``sbc_top`` with                  ``sbc_top`` with
                            ``SBC_SLICES=6``                  ``SBC_SLICES=8``
slice numbering             north 0 to 2, south 3 to 5,       north 0 to 3, south 4 to 7,
                            column c holds c and c+3          column c holds c and c+4
slice outline               247.32 x 122.85 um                216.216 x 140.4 um
die                         787.752 x 261.36 um, 3.01:1       920.484 x 296.46 um, 3.10:1
signal pins                 3,816 north, 3,630 south          5,088 north, 4,840 south
scan chains at the die      50, the top's own on 48 and 49    66, the top's own on 64 and 65
configuration               slice 0's store channel, K = 6    the same slice and K, equal
                                                              cycles to all eight slices
slice floorplan ratio       3.0                               3.1
bump rows a rail            6                                 7
power columns in a slice    from M7 track 0                   from M7 track 80 (5.12 um)
=========================== ================================= =================================

The eight-slice sizes in this section are what the floorplan scripts report on the development build of
the eight-slice levels, ahead of release 1.1, and the release run reports them again. They follow from the
slice's synthesized area and from the grids below, so they change only if one of those changes. The
six-slice sizes are those of release 1.0.

Slice outline
^^^^^^^^^^^^^

The slice floorplan sets the outline from the die that the slices must make. With C columns, a die ratio
r, and the allowances of the first plan (a 24 um strip, 12 um channels and spine, 4 um edge gaps and
6 um of margin), the slice width w and height h must meet

   w = (2r / C) h + (r (12 + 2 x 4) - 24 - 12 (C - 1) - 6) / C,

which is w = 2h + 2 um for six slices at r = 3.0 and w = 1.55h - 1.0 um for eight at r = 3.1. The core
then holds the slice's cells (9,794.8 um2), its SRAMs (3,814.4 um2) and its taps at 46% starting
utilization, 1.08 um inside the outline. For eight slices the floorplan script reports a core of
214.056 x 138.24 um with 82.6 um2 of taps, 46.27% utilization, in an outline of 216.216 x 140.4 um
(30,357 um2). Release 1.0's slice has a core of 245.16 x 120.69 um at 46.26% in 247.32 x 122.85 um
(30,383 um2).

The ratio setting is 3.1 and not 3.0 because of the slice pitch (next section). At 3.0 the slice would be
about 213.2 um wide, and 22 power columns would then leave a channel just over 12 um, while 21 would leave
less than 2 um. The die's own ratio is set afterwards by the top's floorplan, from the grids.

The released slice is 2.0:1 and would give a die of about 4:1 in four columns, so the eight-slice slice is
laid out again at its own outline, as a level of its own. Its netlist function is the same. Its pins, SRAM
placement, power grid, clock tree and chains are derived again by the same scripts. The two 64x256 SRAMs
still stack against the east edge (93.6 um of the 140.4 um height), and the 636 north and 605 south pins
lie west of them, where the SRAM column starts 181.9 um from the west edge.

Top outline
^^^^^^^^^^^

The top's floorplan script places the slices on three grids, as in release 1.0:

* The slice pitch across (w + c, c being the channel) is a whole number of 10.24 um power-via columns, so
  that every slice sees the columns at the same place. The script takes the most columns that leave a
  channel of at most 12 um, and cuts the pitch to a whole number of M5 tracks (0.048 um), on which the
  slices' north and south pins stand.
* Each slice row stands on a multiple of 0.192 um, because the slices' west pins lie on M4 tracks
  (0.048 um) and M6 tracks (0.064 um).
* The top's M8 straps lie over the slices' M6 straps, which repeat every 5.4 um.

At w = 216.216 um the first grid gives 22 columns (225.28 um), cut to a pitch of 225.264 um, and a channel
of 9.048 um. The columns therefore drift 0.016 um a column against the slices, 0.048 um at column 3, well
inside the 0.24 um of room on either side of a column. The die pin order allows for the drift by judging a
near-row M5 pin against the M5 part of a column. Release 1.0's slice, 247.32 um wide, has 25 columns, a
pitch of 255.984 um and 8.664 um channels.

In release 1.0 one set of M6 and M8 straps spans both rows. The row pitch h + s (s being the spine) must
then be a multiple of 5.4 um for the straps and of 0.192 um for the pins, which is a multiple of 43.2 um.
At h = 122.85 um that gives 129.6 um and a spine of 6.75 um. At h = 140.4 um the nearest multiples are
129.6 and 172.8 um, a spine of -10.8 or 32.4 um, so no spine from 6 to 12 um can hold one strap pitch over
both rows. A row pitch that kept the straps and not the pin grid (151.2 um, for example) would put every M6
west pin of the north row half a track off.

Where no shared pitch gives a spine of 6 um or more, the script gives each row's straps their own offset.
The south row's M6 and M8 straps run at the slices' 5.4 um pitch from the south edge to the middle of the
spine, set on the south slices' straps, and the north row's run from there to the north edge, set on the
north slices' straps, at least one strap spacing clear of the south set. Only the pin grid then binds the
rows. The spine is the narrowest of at least 6.75 um (release 1.0's spine, which holds the stations and
repeaters) on the 0.192 um grid:

   h + s = 767 x 0.192 = 147.264 um,   s = 6.864 um.

The south row stands at 4.416 um, which is the 0.27 um core margin and a 4.05 um edge gap (15 placement
rows) rounded up to the pin grid, and the north row at 151.68 um. The die then measures

   width = 24.192 + 3 x 225.264 + 216.216 + 4.014 + 0.27 = 920.484 um,

with the 24 um strip on the 0.384 um track grid and the 4 um east gap grown to whole sites, and its
height of 296.46 um is the north row's top at 292.08 um, a 4.05 um edge gap and the core margin, rounded up
to whole rows. The floorplan script reports a die of 920.484 x 296.46 um (3.10:1, 272,886 um2), with
channels of 9.048 um, a spine of 6.864 um, edge gaps of 4.05 um and the rows' straps on their own offsets.
The die area is held to at most 278,000 um2 by the eight-slice top's sign-off. The six-slice top keeps its
shared straps and its outline, since its spine of 6.75 um meets both grids.

The far-row wire is about 151 um of M7 at eight slices (the other row's 140.4 um, the spine and an edge
gap), against 134 um at six, which is still some 20 ps against the 100 ps that the slice budgets leave it.
Over a 216 um slice the far-row crossing is estimated at about 21% of the free M7 tracks.

Clock, configuration and scan
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At four columns the trunk becomes an H-tree, so that every tap stays equal in buffers and wire. The trunk
runs from the clock root at the west edge along the spine to a centre midway between the taps of columns
1 and 2 (about 358 um from the west edge). From the centre a branch of four buffers runs one slice pitch
along the spine to the middle of each half, which lies between the taps of that half's two columns. From
each middle two more buffers run half a pitch to each of its two taps. Every tap is therefore six buffers
and one and a half slice pitches (about 338 um) of wire from the centre. At three columns the centre is
column 1's tap, and each tap is four buffers and one pitch from it, column 1's through a hairpin. The
taps, the leaf buffers beside the slices' clock pins and the top's register groups are as at six slices,
and column 3's groups are trimmed to the slices' register arrival like the others.

A window write still passes the root station and one column station to every slice, so all eight apply it
in the same cycle and K stays 6. The broadcast and reset stations of every column hang on the spine's
repeaters, ahead of placement's buffering. In development builds a buffer that placement had left behind
drove column 0's broadcast stations from the far east end of the spine (a slack of -1,347 ps at global
route), and the reset of column 3, 700 um from the west strip, missed setup by 7.8 ps in sign-off where
repair had buffered it.

Every slice keeps its 8 chains, and the top's own two chains take scan ports 64 and 65, so the die has 66
chains. The top's own flops are stitched as at six slices.

Power
^^^^^

The eight slices draw about 8 x 50 mW. The bumps keep the rules of section Power on the larger die, and
the number of rows a rail is the configuration's, chosen from the top's drop. In a development run of the
top's drop check, with the slices at their measured 49.4 mW, six rows a rail (49.4 um apart) dropped 2.02%
on VDD and 2.21% on VSS, over the top's 2.0%. Seven rows stand 42.35 um apart (296.46 / 7), near the
six-slice die's 43.56 um, and with the 40.96 um bump pitch across, a rail has 22 columns of seven rows,
154 bumps.

The drop analysis feeds each slice at its centre, on each of its M6 straps. Release 1.0's slice has its
centre 0.3 um from a power column. The eight-slice slice, 216.2 um wide, had its centre 5.2 um from the
nearest column, and with seven bump rows the top still dropped 1.99% on VDD and 2.14% on VSS in a
development run, 15 mV at the slices of columns 0 and 2 against 2 to 5 mV in the spine beside them. The
eight-slice configuration therefore starts the power columns 80 M7 tracks (5.12 um, half a column pitch)
into each slice, which puts a column within 0.1 um of the slice's centre. The slice's pin plan leaves M7
tracks 80 to 95 of every 160 free of pins, its floorplan check expects the gaps there, and the top's grid
stands on them. The west strip's four pairs of M5 straps move west in whole 5.12 um steps until they fit
the strip. The six-slice configuration keeps the columns at track 0. The top's drop with the shifted
columns has not been measured yet.

The drop limits stay 1.0% in the slice and 2.0% in the top, and the sign-off of the eight-slice levels
holds the same targets as that of the six-slice ones, but for the die-area goal. Release 1.1, the first
release that carries the eight-slice configuration, needs one clean-checkout run from one commit that
gives SIGNOFF PASS at all four levels.

Clocking
--------

There is one clock, ``clk``, at 1.0 GHz in functional mode and 100 MHz in scan shift. It enters at the west
edge in the spine. A scripted trunk of large buffers runs along the spine to one tap per column, where the
spine meets the column channel, balanced by construction; each tap drives a buffer beside the clock pin of
its north and its south slice (on their west edges at mid height). The clock reference that the neighbours
are clocked at is part of the interface: at each corner it stays within 10 ps of release 1.1's figure
(eight slices 711.7, 546.6 and 452.1 ps at the slow, typical and fast corners, six slices 655.9, 499.9
and 410.5 ps), which the configuration states once. A chain of BUFx12f at the clock port, ahead of the
trunk, brings the slices' internal register arrival to that figure, so that a slice tree of another depth
is made up in the trunk. The top's own registers are clocked at the same figure, so that the top's port
budgets and the flat timing agree. At six
slices they are in thirteen groups (the west strip's gated and free registers, each column's spine
stations, and the credit stations of each column's spine and edge gaps), each with its own small tree
behind a chain of delay buffers that sets its arrival.

The chains are set in whole buffers on the global route's estimate, and trimmed on the routed and extracted
wires. A group's arrival must meet the slices' at every corner, so each part of a chain is judged by how its
delay grows from the fast corner to the slow one. The slices' registers sit 417, 502 and 655 ps behind the
clock port at the fast, typical and slow corners, a growth of 1.57 times. The flow's chain report splits
each group into its chain's cells, its chain's wires and the tree below. On the signed layout the west
strip's gated group had 437 ps of BUFx12f cells at the slow corner, which grew 1.75 times, 60 ps of wire,
which did not grow, and a tree of clock gates and buffers that grew 1.63 times, 1.61 times in all. A
weaker buffer swapped in for a BUFx12f grows 1.8 to 2.8 times and a delay cell about 2 times, so no trim
move but wire makes up for a group that grows faster than the slices. The west strip's chains are
therefore built as the trunk is, of BUFx12f at about the trunk's spacing (60 um in place of 40), which
raises the gated chain's wire to 82 ps. The lever is small, since the tree below the chain still grows
1.65 times, and the gated group, with the weaker buffers that the trim puts in, again grows 1.61 times.

The trunk's chain is set first, in whole stages (about 27 ps at the slow corner), from the slices' arrival on
the estimate with the trunk's routed shift, so that the slices come early by less than one stage; on the
routed wires its buffers get other sizes until the slices are nearest the reference over the three
corners. The groups' chains are set 20 ps early, and the west strip's 45 ps, since their chains of BUFx12f
can only be made later on the routed wires and the estimate strays by some 20 ps from round to round. The
trim then takes one move at a time, a buffer of another size of no larger footprint or a chain buffer taken
out, and keeps the move that most reduces the group's worst offset from the reference over the slow,
typical and fast corners. In a column's chain of BUFx4, a BUFx3 is faster,
since it loads the stage before it less, so the trim can also make a group earlier (about 6 ps at the slow
corner and 4 ps at the fast one a buffer). The credit stations' trees are mostly wire, so a credit station
behind its tree alone came 87 ps early at the slow corner and 82 ps late at the fast one. Their groups are
set 150 ps early, and each station's clock pin gets a short chain of delay cells (HB4) and buffers beside
it, whose length brings the station nearest the reference over the three corners. Each edge gap's group
drives its stations' leaf buffers through a buffer among them in the gap, since one net of up to 340 um
from the spine, some 70 ps of wire that grows not at all between the corners, left a station too little
delay to make up at the slow corner for its trim to meet every corner. The chains that the sum
of their cells' delays ranks best are built and timed in place, since a cell's delay hangs on the slew it
is given and its load, and the stations are trimmed in a stage of their own after the top's scan chains
are stitched again and routed: the new scan links run beside the stations' long clock wires in the edge
gaps, and routed after the trim they had moved a station's clock by 7 ps.

The trim splits what is left of each group's different growth between the corners. In the flow's final
clock report of release 1.0 the top's mean register arrival ends 2.8 ps before the slices' at the slow
corner, 1.5 ps after at the typical one and 1.4 ps after at the fast one. The credit stations need delay
that grows some 2.5 times, more than any cell, so their trim has the smallest delay cell (HB1) as well,
and the latest top register ends 23.3 ps after the slices at the fast
corner. The credit stations' delay cells sit near the die's worst drop. Their timing with that drop is
given under Power.

Inside a slice the tree serves the registers within 30 ps of its mean. Port delays count from the mean
clock arrival at the registers, as sign-off does, so the insertion delay of the tree does not eat into the
port budgets. The integration notes give the insertion delay that the neighbours' registers must match.

Reset and scan
--------------

``rst_n`` is synchronous. It passes two register stages in the top (an input register and a column
station) and two in each slice, so the whole block leaves reset at the same edge. Scan uses SDFH flops,
swapped in after the floorplan and stitched by placement after the first global placement: 8 balanced
chains per slice and 2 in the top, 50 in all at six slices and 66 at eight. The chains invert, because SDFH has only an inverted output.
The top's two chains are stitched again once its clock tree is built, and again on the routed wires after
the trunk's and the groups' chains are trimmed, ahead of the credit stations' trim. Its flops are taken branch by branch, a branch being the cell that drives their clock
pins, from the latest branch to the earliest at the fast corner, and by nearest neighbour within a
branch, and the order is cut into two chains of equal length. A link between branches then runs from a
later clock to an earlier one, so clock skew adds to shift hold rather than taking from it. Each chain
begins and ends with its nearest branch in the west strip, because its first and last links are timed
against the scan ports' delays in functional mode as well, and a chain that began at a credit station
700 um away missed setup there by 183 ps. On the final layout 61 of the 152 links between branches still
run from an earlier flop to a later one, by 9.2 ps at most at the fast corner, since a branch's own flops
spread by a few picoseconds and the routing after the stitch moves them. The order costs wire: the links
come to 16.6 mm, against 11.2 mm in the placement's order, and repair buffers the long ones. The register
stages of the slices' chains stay beside their die ports at the west edge.
``scan_en`` has its own buffer tree and also drives the test enable of every clock gate. Scan flops have no
asynchronous reset, which is one reason the reset is synchronous.

In the slice the chains are stitched a second time once the clock tree is built, before timing repair.
A scan link from one clock branch to another sees the derates of every tree buffer that the two branches
do not share, and at the fast corner that is about as large as the link's hold margin, so chains stitched
by location alone needed hold cells wherever they crossed between branches. The second stitch walks the
tree depth first from the clock pin, taking first at each node the child whose flops are clocked later
at the fast corner, keeps the flops of one branch together in a short walk by location, and cuts the walk
into 8 chains of equal length between the same ports. Cells that served only the old links are removed,
and the scan shift simulation reads the chain file of this stage. Most links that still leave a branch
go to a sibling under the same buffer. In the slice flow of commit ba260aa, links between branches fell
from 11,855 to 687 of the 16,040, and hold cells on scan links in the final slice from 12,951 to 81
(``make hold-cells``).

The clock gating and the chains of both levels as built are below (``make report-figures`` on the layouts
of release 1.0). A register counts as gated when its clock pin reaches a clock gate through the
tree's buffers. The top's 50 chains are the die's, 48 of them a slice chain with one scan-port register
at each end, and its own two chains hold 790 and 791 flops.

===== ========= ============== =========== ====== ============= ==================== ===========
level registers behind a gate  clock gates chains longest chain one pattern, 100 MHz on no chain
===== ========= ============== =========== ====== ============= ==================== ===========
slice 16,040    15,051 (93.8%) 176         8      2,005         20.05 us             none
top   1,677     1,308 (78.0%)  18          50     2,007         20.07 us             96
===== ========= ============== =========== ====== ============= ==================== ===========

The slice's ungated registers load in every cycle or keep their enable in a multiplexer: the port
registers of store in (325) and load in (296), the 256 staging-entry states, and the links' counters,
pointers and valid bits. The top's are its stations, which load in every cycle (231 configuration
broadcast bits, the credit and reset stations), and the 96 scan-port registers. Those 96 are plain flops
and belong to no chain of their own, because they are the first and last stage of the slice chains at
the die and shift in both modes. Every flop of a slice is on a chain, and the three SRAMs are not
scanned.

Power
-----

Slices use M1 and M2 rails, M5 and M6 straps, and an M4 to M5 grid over each SRAM, with supply pins on the
M6 straps. The top puts M8 straps over the slices' M6 straps, joined by stacked vias through M7 in the
reserved columns, and M9 straps above (two 2 um straps a column, the widest that the M9 rules allow). The
3% static drop is shared as 1.0% in the slice and 2.0% in the top, since the drops of the two levels add,
with 5 mW for each SRAM.

The bumps follow three rules. A bump stands over an M9 column of its own rail, and its 16 um pad covers both
straps of that column. Every pad lies inside the die, so a bump's centre is at least 8 um from each edge.
Both rails have the same pitch and the same number of rows. The power columns alternate between the rails
every 10.24 um, so a rail's columns repeat every 20.48 um, and its bumps take every second one, 40.96 um
apart. Across the six-slice die of 787.75 um that gives 19 columns a rail, with VSS one column east of VDD. VDD's next
column to the west, at 4.21 um, would put its pad 3.8 um past the west edge. The rows divide the 261.36 um
height into six, 43.56 um each, with VSS half a row north of VDD. The first VDD row stands a quarter row from
the south edge and the last VSS row a quarter row from the north edge, so the two rails' rows alternate every
21.78 um from edge to edge.

==== ======= ======================= ==== ======================= =====
rail columns x, first and last (um)  rows y, first and last (um)  bumps
==== ======= ======================= ==== ======================= =====
VDD  19      24.69, 761.97           6    10.89, 228.69           114
VSS  19      34.93, 772.21           6    32.67, 250.47           114
==== ======= ======================= ==== ======================= =====

Each bump feeds its two M9 straps at four points 4 um apart, and the power sources of sign-off repeat these
feed points (``make top-power-sources`` writes them from the floorplan). The bumps lie over the existing M9
columns, so the map changes no wire of the layout.

The slices draw 298 of the block's 310 mW, and their current sets most of the drop. The columns of slices 2
and 5 are centred on a VDD column that carries no bump, 20.48 um from the nearest VDD bumps, and 10.24 um
from the nearest VSS bumps, and the south edge gap below slice 5 is where both rails drop most. In release
1.0 the top's drop check, with each slice at its measured 49.7 mW, gives 1.36% on VDD and 1.49% on VSS
against the top's 2.0%.

Sign-off times the layout with a flat 5% derate, so we also time the top with its static drop
(``make ir-timing``, with ``IR_RUN`` naming the folder of a sign-off run of the power grid check). Each
cell's delay is raised by its drop, the fall of VDD plus the rise of VSS at its place in the maps, times
the delay's sensitivity to the supply. That sensitivity was simulated with ngspice on the kit's
schematic cell netlists, each cell driving four copies of itself (``make supply-sensitivity``). It is
1.23 percent of delay per percent of supply for HB4, 1.09 for BUFx4, 1.13 for BUFx12f and 1.14 for a
flop at the slow corner, and 0.79, 0.51, 0.62 and 0.71 at the fast one. Cells that were not simulated
take the figure of their nearest kind, and a slice takes the large buffer's at its point of the map. On
release 1.0 the drop reaches 2.1% at the credit stations and 2.2% at their trim cells (2.7% at the
worst instance), and every path still meets (worst slack in ps, without and with the drop):

======================== ============== ============== ============== ============
paths                    setup, slow    hold, slow     setup, fast    hold, fast
======================== ============== ============== ============== ============
into the credit stations +10.7, +5.0    +45.6, +46.5   +212.7, +213.1 +16.6, +16.9
from the credit stations +148.1, +143.2 +45.6, +46.5   +282.7, +281.2 +16.6, +16.9
die pins to registers    +10.7, +5.0    +22.8, +16.4   +212.7, +213.1 +7.5, +5.3
registers to die pins    +102.5, +86.8  +132.4, +138.3 +255.4, +251.1 +65.4, +66.0
all paths                +10.7, +5.0    +22.8, +16.4   +212.7, +213.1 +7.5, +5.3
======================== ============== ============== ============== ============

The worst setup is a credit input whose path to its station holds hold delay cells, which slow with the
drop more than the station's clock does. The port delays keep counting from the register at the mean
arrival, which the drop moves 1.7 ps later at the slow corner and 0.5 ps at the fast one. A neighbour
whose clock does not move with our drop would take that much off the die-pin hold. The maps stop at the
slices' supply pins, and ``IR_SLICE_DROP_PCT`` adds a drop inside the slices. Not timed are the dynamic
drop and the shift mode. The maps come from a typical supply and power, and their drop is applied as
the same fraction at every corner.

Budgets
-------

============================ =======================================================================
item                         figure
============================ =======================================================================
clock                        1.0 ns; setup uncertainty 30 ps, hold 10 ps; 5% OCV; SS 0.63 V 100 C
                             for setup, FF for hold; 10% on the SRAMs, which have a typical view only
top port delays              north 500 ps, south 400 ps, in and out
slice port budgets           north 600 ps, south 500 ps, in and out; 100 ps left for the far-row wire;
                             for hold, 13 ps outside on the inputs that die pins feed (the die-pin
                             buffer and wire), 0 ps on the others
configuration, reset         500 ps at the slice's west edge, from the top's stations
layers                       slice M1 to M6; top signals to M7; M8 and M9 for power
Vt                           LVT for flops and clock buffers; SLVT at most 25% of cells at each level
utilization                  46% starting in the slice
channels                     12 um between partitions
static drop                  1.0% slice, 2.0% top
============================ =======================================================================

The far-row wire is about 121 + 12 um of M7, some 15 ps with its load, so the 100 ps between the top's
and the slice's budgets leaves room for the port buffer at the die pin as well.

Stated risks, measured
----------------------

The specification states three risks of this partitioning. Each is answered here from the layouts of
release 1.0 (commit 0ebddef) by ``make report-figures``, which reads those layouts, the flat timing of
``make flat-timing`` on them (slow corner for setup, fast corner for hold) and the bench logs of the
top's sign-off.

Far-row crossing. A slice's wires to the far die edge run on M7 over the slice of the other row in its
column, without buffers. The table counts the nets whose M7 wires span that whole slice, and the M7
tracks that they take over it against the tracks left free by the power-via columns. The nets are the
slice's far-edge data bits and, where they run over the slice, the wires between a spine credit station
and its die pin and one station clock net.

========= ========== ===== ========================= ===================== ======================
slice     runs over  nets  M7 tracks, used of free   setup, in / out (SS)  hold, in / out (FF)
========= ========== ===== ========================= ===================== ======================
u_slice0  u_slice3   602   630 of 3,565 (17.7%)      +187.8 / +143.7 ps    +23.7 / +98.6 ps
u_slice1  u_slice4   603   618 of 3,564 (17.3%)      +185.8 / +150.2 ps    +24.6 / +96.4 ps
u_slice2  u_slice5   603   617 of 3,564 (17.3%)      +182.3 / +151.7 ps    +29.5 / +93.1 ps
u_slice3  u_slice0   634   669 of 3,565 (18.8%)      +73.5 / +107.8 ps     +26.2 / +98.8 ps
u_slice4  u_slice1   634   659 of 3,564 (18.5%)      +74.4 / +107.8 ps     +21.7 / +100.7 ps
u_slice5  u_slice2   634   643 of 3,564 (18.0%)      +71.9 / +106.9 ps     +27.2 / +96.4 ps
========= ========== ===== ========================= ===================== ======================

The slack columns are the worst paths between the far die edge and the slice, inwards and outwards. In
the spine both rows' crossings meet, and M7 is 37.7%, 36.7% and 32.7% used over columns 0 to 2 (4,085
of 11,355 free tracks over the die), against the 17% over a slice that the plan estimated for one row.

Equal latency. The sustained workload of the top's testbench measures every slice separately, and all six
take 6 cycles for a store and 5 for a load, with a spread of 0. The far-row stage is the slice's port
register cycle, and its worst slack is +71.9 ps (setup, into u_slice5) and +21.7 ps (hold, into
u_slice4), so the crossing fits in the cycle that the port budgets leave it.

Scatter fed from an SRAM read. In this slice the scatter crossbar is fed from the load-in FIFO and the
merge-return buffer, not from an SRAM. The scatter's output register and the staging SRAMs' read data
meet in the merge's byte multiplexer, which builds a merged sector straight into classify's second-stage
registers, so that is where the two paths share a cycle. The worst flat paths of each kind are:

=============================== ================ ================ ========================================
paths                           setup (SS)       hold (FF)        worst path
=============================== ================ ================ ========================================
across a slice boundary, in     +51.3 ps         +1.2 ps          a scan-port register into the scatter
                                                                  (setup), a north die pin into a
                                                                  store-in port register (hold)
across a slice boundary, out    +106.9 ps        +47.0 ps         load-out register to a north die pin
                                                                  (setup), into a scan-port register
                                                                  (hold)
from an SRAM read               +62.2 ps         +171.7 ps        metadata SRAM into classify (setup),
                                                                  into its own write data (hold)
into an SRAM                    +65.8 ps         +13.8 ps         store-in FIFO head to a data SRAM's
                                                                  enable (setup), staged data to a data
                                                                  SRAM's write data (hold)
from the scatter's registers    +125.3 ps        +11.3 ps         lane keep to source index (setup), a
                                                                  scan link (hold)
scatter output into classify    +239.6 ps        +20.0 ps         through the merge's byte multiplexer
SRAM read into classify         +62.2 ps         +210.5 ps        through the merge's byte multiplexer
=============================== ================ ================ ========================================

The paths inside a slice have the same slack in every slice. The worst setup path of the whole flat run
(+10.0 ps) and its worst hold (+1.2 ps) are die-pin paths, which the port budgets bound. Inside a slice
the least hold margins are a scan link in the scatter (+11.3 ps) and the write data of a data SRAM
(+13.8 ps). The SRAM figures rest on the SRAMs' typical-only view and are estimates.

At eight slices the same figures come from the layouts of release 1.1 (commit da79e40,
``make report-figures CONFIG=8``):

========= ========== ===== ========================= ===================== ======================
slice     runs over  nets  M7 tracks, used of free   setup, in / out (SS)  hold, in / out (FF)
========= ========== ===== ========================= ===================== ======================
u_slice0  u_slice4   602   618 of 3,127 (19.8%)      +184.1 / +143.8 ps    +24.4 / +101.8 ps
u_slice1  u_slice5   601   618 of 3,126 (19.8%)      +179.5 / +148.5 ps    +27.9 / +97.9 ps
u_slice2  u_slice6   602   629 of 3,126 (20.1%)      +176.5 / +151.9 ps    +30.1 / +94.7 ps
u_slice3  u_slice7   602   610 of 3,127 (19.5%)      +180.2 / +155.7 ps    +28.1 / +96.5 ps
u_slice4  u_slice0   634   672 of 3,127 (21.5%)      +66.2 / +77.3 ps      +26.5 / +112.1 ps
u_slice5  u_slice1   634   683 of 3,126 (21.8%)      +65.4 / +93.6 ps      +27.8 / +112.2 ps
u_slice6  u_slice2   634   681 of 3,126 (21.8%)      +58.2 / +101.6 ps     +34.2 / +106.7 ps
u_slice7  u_slice3   634   674 of 3,127 (21.6%)      +59.2 / +107.8 ps     +34.6 / +103.8 ps
========= ========== ===== ========================= ===================== ======================

The narrower slice leaves fewer free M7 tracks over it (3,127 against 3,565), and the crossing takes
19.5 to 21.8% of them, against the 21% estimated for a 216 um slice. The spine's columns 0 to 3 use
40.6%, 40.1%, 39.9% and 37.2% of their free M7 tracks (5,185 of 13,305 over the die). All eight slices
take 6 cycles for a store and 5 for a load. The far-row stage keeps +58.2 ps of setup (into u_slice6)
and +24.4 ps of hold (into u_slice0). Inside a slice the worst paths are those of the six-slice table
within a few ps: from an SRAM read +65.6 ps (setup) and +171.1 ps (hold), into an SRAM +64.8 and
+13.6 ps, from the scatter's registers +109.5 and +11.4 ps, scatter output into classify +260.9 and
+20.5 ps. Across a slice boundary the worst are +46.4 ps of setup (a north die pin into a store-in port
register of u_slice0) and +3.8 ps of hold (``s_ld_hdr[301]`` into a load-in port register of u_slice7),
both die-pin paths that the port budgets bound.

RTL freeze
----------

The RTL is frozen at commit 3e5b1b1, after the first whole sign-off runs of both levels had been
prepared: the slice's RTL has not changed since commit a192dec, and 3e5b1b1 added the top's scan
stages at the west edge and took the reset off the credit stations, both for the top's timing. From
the freeze on, a change to rtl/ needs a reason from a report, a review or a failing test, given in
its commit message and in a run record.

The clock plan changed in one point during layout: the SRAM clock pins are clocked with the
registers and not about 80 ps early. With the tree built, the SRAMs' input paths (the store-in
head's decision to the SRAM enables, address and data) had +32.5 ps at the leaves' level and would
miss by about 9 ps with the SRAMs 40 ps early, while the read side had +37.4 ps. The run record of
the slice's clock tree gives the paths.

Area and power recovery (release 1.2)
-------------------------------------

Release 1.1 met every target, but the eight-slice block as placed held 560,751 cells and drew
411.6 mW on the workload. Release 1.2 takes at least 15% of the cells (to 476,600) and 10% of the
power (to 370 mW) out of the eight-slice block without changing its function, ports, depths,
latency, SRAMs or die-pin budgets, and builds the six-slice configuration from the same RTL and
scripts. The run record "Release 1.1 baseline" breaks the four layouts of release 1.1 down by unit
and class with sign-off's power of every instance. Two findings set the order of the work. Half of a
slice's 49.4 mW is its SRAMs, and 8.07 mW of that is the SRAMs' clock pins, which the Liberty
charges on every edge whether the SRAM is enabled or not, while the workload never enables them.
And one inverter survives synthesis on half of the registers, because the kit's flip-flop has an
inverted output only and synthesis keeps every register at the RTL's polarity.

Recovery items
^^^^^^^^^^^^^^

Each item was judged at synthesis or at the placed and routed slice before it went into the flow.
The estimates are those of the baseline record; the results are from the runs named.

==== ============================== ========================== ==========================================
rank item                           estimate (eight slices)    result
==== ============================== ========================== ==========================================
1    SRAM clock gated by the        +24 gates, -64.6 mW        slice 49.405 -> 42.216 mW with this change
     SRAM's own enable                                         alone (sign-off's power run); the SRAMs'
                                                               Liberty power 8.46 -> 0.39 mW
2    register polarity: stored      -64,768 cells, -8.6 mW     slice synthesized 54,104 -> 50,921 cells,
     inverted where the inverted                               INVx1 9,975 -> 7,733 (run record "Slice
     output feeds the next stage                               cells: register polarity")
3    store-in head's tag lookup:    -64,700 cells, -2.9 mW     50,921 -> 46,077; the return lookup keeps
     the two ways of the set read                              a comparator an entry, since the same form
     out and compared                                          there missed setup by 55 ps
4    scatter crossbar: lane L       -25,000 cells, -7.4 mW     46,077 -> 43,283
     selects among bytes 0 to L
5    FIFO read multiplexers         -19,700 cells, -3.9 mW     not recoded: an AND-OR over seven entries
                                                               is already close to the smallest form
6    hold fixed once                -10,720 cells, -1.2 mW     on release 1.1's RTL: slice hold cells
                                                               3,722 -> 846, top 7,631 -> 6,002 (run
                                                               record "Hold repaired once")
==== ============================== ========================== ==========================================

The SRAM gate sits in each SRAM wrapper (``sbc_sram_64x256``, ``sbc_sram_256x64``), enabled by the
SRAM's own enable, with its test enable on ``scan_en`` like the other gates. An SRAM with its enable
low does nothing at an edge, so the gated clock changes no function. The slice's clock stage places
each SRAM's gate beside its clock pin, sizes it to ICGx5 (the macro's 25 fF clock pin gave an ICGx2
a 160 ps slew) and hangs it on the tree one level up, since the gate adds a stage.

Hold is now repaired once at each level, on the routed and extracted wires, and only at the ends
under the margin. The slice counts 13 ps from outside on the data inputs that die pins feed (the top
always puts a die-pin buffer and wire in front of them, at least 13.6 ps at the fast corner), and the
top checks every die-pin-to-slice-pin path against it. The run record gives the paths that showed
the causes.

Outlines
^^^^^^^^

The slice's cells fell from 9,794.8 to 9,036.6 um2, so at 46% starting utilization the slice shrinks
by about 5.5%. At the eight-slice ratio of 3.1 its width would leave a channel of 5.1 um at 21 power
columns and 15.3 um at 22, so the ratio setting is derived again. At 3.0 the eight-slice slice is
206.658 x 138.78 um (28,680 um2), and 21 columns (215.04 um) leave channels of 8.382 um. The die is
then 880.254 x 293.22 um (258,108 um2, 3.00:1), with a spine of 6.756 um. At six slices the ratio
setting of 3.0 would give a slice 240.4 um wide and a channel of 5.4 um at 24 columns, and 25
columns would give a die of 3.22:1, outside the band of ``make targets``. At 2.9 the six-slice slice
is 235.764 x 121.77 um (28,709 um2), 24 columns (245.76 um) leave 9.996 um channels, and the die is
755.784 x 260.28 um (196,716 um2, 2.90:1) with a spine of 7.83 um. The power columns start 80 M7
tracks into each six-slice slice and 16 into each eight-slice one, which puts each slice's centre,
where the drop analysis feeds it, within 0.2 um of a column. Both dies keep the die pin order; the
pitch and the pins' positions move (integration notes).

Clock reference
^^^^^^^^^^^^^^^

The neighbours are clocked at the clock reference, so it is part of the interface. The configuration
gives release 1.1's figures (``CLOCK_REFERENCE``), the top's trunk chain is set from them, and
``make targets`` checks the reference within 10 ps of them at each corner as well as the port
registers' spread around it. A slice clock tree with leaf clusters of at most 24 registers has 7
levels. The tree builder's own clusters gave a tree with the clock gates' enables 31.5 ps short at
global route, and clusters of 36 gave 9 levels and a register arrival 80 ps later than release 1.1's,
more than the top's trunk can give back, since it is already at its one-stage minimum. On the
development build the six-slice reference holds within 2.0 ps at every corner, and the eight-slice one
was 14.4 ps late at the slow corner.

The routed trunk trim may now take out the buffer that drives the trunk, so that the trunk's chain can
be shorter than one stage (about 21.6 ps at the slow corner), and it judges the slices' offsets with the
configuration's shift from the routed wires to the final layout (``CLOCK_FINAL_SHIFT``). Two eight-slice
builds put the slices 4.9 and 5.2 ps later at the slow corner in the final layout than their routed
trim had them (3.9 and 2.7 ps typical, 3.2 and 1.4 ps fast); the stations' trim, hold repair and the
last route come after the trunk's trim. Without the shift, the second build's routed offset of 7.1 ps
at the slow corner kept the buffer, since one stage out read 14.5 ps early, and the slices ended 12.0 ps
late, with the reference at 726.1 ps. With it, the trim takes the buffer out (predicted 9.5 ps early
at the slow corner), and the development build's reference is 717.2, 548.3 and 451.8 ps, within 10 ps
of release 1.1's at every corner. The top's registers are trimmed to the slices after the trunk, and
their mean, the reference, ends 14.4 ps after the slices' at the slow corner. The six-slice trunk keeps
a shift of 0, with which it lands within 2 ps. Release 1.2's sign-off puts the reference at 654.0, 500.2
and 411.8 ps at six slices (-1.9, +0.3 and +1.3 ps from release 1.1's) and at 717.4, 548.3 and 451.8 ps
at eight (+5.7, +1.7 and -0.3 ps). At eight slices the slices end 11.4 ps before release 1.1's
reference at the slow corner and the top's groups, trimmed to them on the routed wires, 17.1 ps after
them in the final layout, so ``make targets`` misses its 30 ps windows of the top's registers and of the
port registers there, by 0.4 and 5.5 ps (signoff/pending). A trunk step finer than one buffer stage and
the groups' own shift from the routed wires to the final layout are what remain.

Top power grid
^^^^^^^^^^^^^^

The edge gaps hold the die-pin buffers and, since hold is repaired once, the hold cells of the die-pin
inputs. Their rails reach the grid only through the M5 stubs between the die pins, which end in the
one M6 pair that the strap pattern puts in each gap, at the die's edge. On the eight-slice top of
release 1.2 the rail beside the slices, which two rows share and which lies farthest from that pair,
dropped 15.0 mV (2.15%, over the top's 2.0%) in the middle of slice 1's north gap, 3.6 mV more than the
rail above it, while the slices' own feed points stood at 4.6 to 5.5 mV. The eight-slice configuration
therefore draws a second M6 pair in each edge gap beside the slices (``TOP_GAP_STRAPS``), which feeds
every stub from both ends. In release 1.2's whole sign-off run the eight-slice top drops 1.72% on VDD
and 1.56% on VSS (release 1.1: 1.72% and 1.81%). The six-slice top, 1.74% and 1.56%, passes without the
pair and keeps its grid.

Spare cells and the clock windows (release 1.3)
-----------------------------------------------

Release 1.3 is the block's base-layer tape-out. It keeps release 1.2's RTL, outlines, slice pitch,
die-pin positions and bump pattern, and adds spare cells to the base of every level, so that a later
change of function can be made in the metal layers alone. It also closes the clock windows at eight
slices, the timing models against flat timing, and flat timing in scan shift.

Spare cells
^^^^^^^^^^^

A late fix is usually a comparison, a select or an enable in one unit, so a cluster holds the cells
that such a fix needs, all of the smallest drive that the design uses and of its LVT library.

============ ===================== ===== ==========
role         cell                  count width (um)
============ ===================== ===== ==========
nand2_0, 1   NAND2x1_ASAP7_75t_L   2     0.324
nor2_0, 1    NOR2x1_ASAP7_75t_L    2     0.324
inv_0, 1     INVx1_ASAP7_75t_L     2     0.162
aoi22        AOI22x1_ASAP7_75t_L   1     0.540
oai22        OAI22x1_ASAP7_75t_L   1     0.540
xor2         XOR2x1_ASAP7_75t_L    1     0.648
buf          BUFx2_ASAP7_75t_L     1     0.270
flop_0, 1    SDFHx1_ASAP7_75t_L    2     1.350
tiehi, tielo TIEHIx1, TIELOx1      2     0.162
============ ===================== ===== ==========

A full cluster is 6.642 um of row (1.79 um2) in two rows, the flops and ties in the lower one and the
ten gates in the upper one, about 3.6 by 0.54 um. Cells are named ``spare<NNN>_<role>`` and the ties
drive ``spare<NNN>_high`` and ``spare<NNN>_low``. The NOR2 and OAI22 inputs are tied high, all other
gate inputs and the flops' D low, and every output is open. The gates, the ties and their nets are
marked do-not-touch, because placement repair otherwise gave every tied input a tie cell of its own
(3,472 cells at eight slices) and could remove a gate whose output is open. A flop takes its clock
from the clock port's net before the tree is built, so no clock gate lies above it and a flop taken
into use can carry any enable in logic. Its SE is on ``scan_en`` before the enable buffer tree is
built and its SI and QN come from the stitch, so it shifts in its chain like every register. The
clusters are inserted after the first global placement and before scan stitching, and are fixed
from then on.

Every standard cell must have a cluster within 20 um on each axis (the larger of the two distances
from the cell's centre to the cluster's centre). A square grid of pitch p reaches p/2, so a pitch of
30 um leaves 5 um for clusters that must move out of a keep-out. In a slice the grid covers the core
less a 5 um pin-access band along the west edge, with the nearest whole number of columns and rows
at 30 um. A grid point inside an SRAM's halo moves to the nearest edge of the halo that lies in the
core, 2.5 um beyond it, and one that then lands within half a pitch of another is dropped. Clusters
are then added where any place of the core outside the halos lies more than 18 um from a cluster on
either axis, because the metadata SRAM's halo pushed the six-slice grid points beside it 5.3 um
east and left the cells south of the SRAM 23 um from a cluster.

=============================== ========================== ==========================
figure                          eight slices               six slices
=============================== ========================== ==========================
core (um)                       204.498 x 136.62           233.604 x 119.61
grid, pitch (um)                7 x 5, 28.5 x 27.3         8 x 4, 28.6 x 29.9
clusters after the halos        32                         30
clusters after the 18 um fill   40                         35
spare cells                     560                        490
=============================== ========================== ==========================

At the top, full clusters stand only in the west strip, in a column 4 um west of the strip's east
end (east of its clock chains), at the pitch over the core's height. Their flops take the clock
port's net, so they join the strip's ungated group, which is trimmed to the reference. The spine
gets clusters without flops (twelve cells) along its length at the pitch, moved out of the channels
where a point falls within 2.5 um of one. The edge gaps, which hold the die-pin buffers and their
hold cells, and the channels, which hold repeaters and clock buffers, get none: a fix there is a
resize or a buffer, which needs no spare, and flops there would join the clock windows. The top's
coverage rule is therefore by region, every cell of the strip and of the spine within 20 um on each
axis of a cluster.

=============================== ========================== ==========================
figure                          eight slices               six slices
=============================== ========================== ==========================
strip clusters (full)           10                         9
spine clusters (no flops)       28                         24
spare cells                     476                        414
=============================== ========================== ==========================

At eight slices the spares are 8 x 560 + 476 = 4,956 cells, against the cell target of 476,600 with
release 1.2's 440,960. The floorplan check (slice) and the spare check (top) count the clusters and
give the largest distance by region, and the chain checks require every scan flop's SE on the enable
tree. The breakdown counts the spares as a class of their own.

Clock windows
^^^^^^^^^^^^^

The neighbours are clocked at release 1.2's reference. A later reference makes them early and eats
the die-pin input hold, so the layout's reference may lie up to 10 ps before 1.2's figure at each
corner, but after it only by the neighbours' early window less 5 ps: 20.0, 13.8 and 4.3 ps at the
slow, typical and fast corners at eight slices, and 28.5, 17.3 and 5.1 ps at six
(``CLOCK_LATE_LIMIT``). The trunk aims the slices at the middle of that band. The top's groups and
stations then follow the slices, within the band less 2 ps at its early end and
``CLOCK_LATE_MARGIN`` (6 ps at eight slices, 3 ps at six) at its late end, so that the port registers
of both levels stand around one reference, and each corner's offset is weighed by how narrow its
band is, so that a picosecond at the fast corner counts about twice one at the slow corner. The
spares changed both slices' clock trees, and the eight-slice slice's now ends later than the trunk
can make up with its last buffer out, so the slices stand some 10 ps after the reference at the slow
corner.

The trunk moves the slices in whole stages of 20 to 36 ps at the slow corner, and the taps reach the
columns up to 12 ps apart. Each slice's clock pin is driven by a leaf buffer of its own, so the
routed trim now has two kinds of move. On the routed wires of ``5_3_chains`` the trunk's chain takes
one move (a buffer swapped for another size of no larger footprint, or taken out), chosen with the
leaves' swaps as they would follow it, and the groups' chains take their removals. A removal is
judged with its wires (its own delay and both wires, less the new wire at the old wires' delay per
micron), since they go with it. On the wires routed and extracted after that (``5_3_clock``), each
slice's leaf buffer and each group's last four chain buffers are swapped one timed move at a time.
The groups' swapped buffers are routed again after their trim, which put them 3.7, 2.7 and 2.5 ps
later (eight slices) and 6.4, 5.3 and 4.9 ps later (six) in the final layout than their trim had
them, and the trim allows for that shift (``CLOCK_GROUP_FINAL_SHIFT``). The run record "Clock
windows of release 1.3" gives the five attempts and their figures.

Unmatched merge returns and shift constraints (release 1.4)
-----------------------------------------------------------

Release 1.4 mends two faults of release 1.3. A merge return with no pending entry was dropped only at
the head of the merge-return buffer. Behind returns that wait for a store-out credit it kept its buffer
entry and its merge credit, so an L2 slice that keeps a merge read at its buffer head until a merge
credit is free could hang the port. The shift-mode constraints held ``scan_en`` at 1, and an
OpenSTA-based timer then passes no clock through the kit's clock gates, so chip integration would have
timed only the ungated registers in shift.

Merge returns
^^^^^^^^^^^^^

A merge return is now looked up against the 128 staging tags in the load-in port register, in the cycle
after it is sampled, before it can enter the buffer. A return that finds a pending entry sets that entry
to a fourth state, returned (code 11), and enters the buffer, while its entry number goes into a
four-entry queue beside the buffer. Any other return is dropped there and its merge credit is owed at
once, whatever waits in the buffer; a second return for a sector finds its entry returned, merging or
free and is dropped the same way. A returned entry is still pending to the store-in head, so stores go
into it as before. The buffer head needs no lookup, since every buffered return has its entry, and it is
accepted as soon as a store-out credit is held. The lookup moves rather than grows, and the queue adds
35 flops to a slice.

The change does not fit the spare cells. Each of the 128 entries needs a new transition and a decode of
the queued entry number in its state logic, some 640 gates spread over the whole tag table, against the
400 spare gates and 80 spare flops of an eight-slice slice. Release 1.4 is therefore a new layout from
synthesis on. It keeps release 1.3's slice outlines (``SLICE_OUTLINE``), so the slice pins, the dies,
the die pins and the bumps stay where they are. In the kept outline the repaired netlist starts at
46.46% utilization at six slices and 46.48% at eight, and the floorplan fails beyond half a point from
46%.

Closure
^^^^^^^

The store-in head decides in one cycle, through the head's two-way lookup, whether its beat leaves, and
that decision also enables the clock gate of the 325-bit head register. Under one gate for the whole
register the tree put the gate's clock about 150 ps ahead of the registers', and the repaired
eight-slice slice missed that gating check by 1.5 ps in sign-off. The head register now has four gates
of a quarter each, whose shallower trees put the gates' clocks later.

The same lookup starts at the head's full flag. Where the tree hangs the flag on a leaf well after the
registers' mean, the slice ECO takes its clock from the net that feeds the leaf, one buffer earlier, as
long as the flag's own input keeps 20 ps and its clock stays within 10 ps of the mean
(``skew_margin``). On the six-slice slice that moved it 31.1 ps earlier, with 54.8 ps on its input,
and the paths that had missed by 16.7 ps on the routed wires met. At eight slices the flag stays.

At the top, the scan restitch now finds a scan output's own buffer behind the hold cells that repair
put at the port, since the ECO takes those cells out again; at eight slices it had kept a hold cell as
the port's buffer and removed the real one. A hold round after the ECO (``5_5_hold``) repairs, on the
ECO's own extracted wires, the ends that its routing left short: at eight slices the window broadcast
into column 0's station, whose early hold cell the ECO had taken out, missed by 18.2 ps at the fast
corner until the round gave it a delay cell. The eight-slice far-row outputs read 138 ps short at
global route (155 ps on a layout whose outline was still derived), against 120 ps in release 1.3, so
the global route's floor for detailed routing is -200 ps.

Shift constraints
^^^^^^^^^^^^^^^^^

The shift-mode constraints of both levels hold the scan flops' SE pins at 1 and leave ``scan_en``
free, with the tester's port delay. Every register then keeps its clock in an OpenSTA-based timer,
and the clock gates' test enables and enables are timed as the timer sees them, from that delay and at
the shift period. ``make handoff`` reads each handed-off shift constraint file on the final netlists,
the slice's alone and the top's together with the slice's, and fails unless every register and SRAM
clock pin has a rising clock. Held on ``scan_en`` instead, the slice's file leaves 1,100 of its
16,151 registers timed.
