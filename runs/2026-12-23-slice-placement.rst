Slice through global placement
==============================

The whole slice (RTL at commit a192dec) was taken through synthesis, floorplan, scan swap, a first
global placement, chain stitching, the timing-driven global placement, repair at the slow corner and
legal placement, with the flow of commit 90b7838 on 6 threads. The run was repeated from a fresh clone
(``make ci-slice``), with the same results.

Synthesis gave 54,104 cells (16,040 registers, all kept) and 12,348 um2 with the three SRAMs, in LVT
only. The floorplan sizes the core from that area after the scan swap (9,795 um2 of cells, 3,814 um2
of SRAMs, 78 um2 of taps) at 46%, and takes the outline from the top's die: with six slices in three
columns and a 3:1 die, the slice width is twice its height plus 2 um. That gives a core of
245.2 x 120.7 um and an outline of 247.3 x 122.9 um, at 46.26% starting utilization.

Outline
-------

A first floorplan used a 3:2 core (210.7 x 140.7 um) for the same area. Both place and meet setup, so
the outline is set by the die. The SRAM stack (93.6 um) still fits the lower core with 13 um of rows
above and below it.

=========================== ================= =================
figure                      core 3:2          core from the die
=========================== ================= =================
core (um)                   210.7 x 140.7     245.2 x 120.7
starting utilization        46.19%            46.26%
setup WNS, placed (ps)      +43.4             +46.8
setup TNS (ps)              0                 0
hold WNS, ideal clock (ps)  -2.3              -3.2
cells after repair          63,852            63,999
cell and SRAM area (um2)    14,373            14,382
=========================== ================= =================

Timing
------

Slack is at the slow corner with both corners loaded, 5% derates (10% on the SRAMs), 30 ps of setup
uncertainty and ideal clocks. Before repair the worst setup slack was -72.1 ps (TNS -3,277 ps over 173
endpoints), on the store head's decision into the metadata SRAM's write enable, where the SRAM's 50 ps
setup carries the 10% derate. Repair (buffering, sizing and restructuring of 1,335 cells, +1.6% area)
closed it. The worst path after repair (+46.8 ps) runs from the load-in queue's head flag
(``u_load_rx.g_class[1].head_full``) through the issue choice and the scatter's index decode into
``u_scatter.s2_keep[20]``: 28 cells of logic in one cycle, with little wire, so it is a logic-depth
path of the load path's second stage. The next ones are the same path to other keep bits and the
classify stage into ``u_classify.out_shift``.

Hold is not repaired before the clock tree. The small misses (-3.2 ps) and the pulse-width report on
the clock pins (the unbuffered clock net, 375 ps low pulse) are the ideal clock's, and go with the tree.

Checks
------

* Constraints: no unconstrained endpoint and no constraint that names nothing (the stage's log check);
  macros fixed, inside the core, on grid, R0 and MY as planned; every supply pin connected and both
  grids whole.
* Floorplan and scan check: 7 of 7 pass (utilization, both SRAM kinds, keep-outs, 636 north, 605 south
  and 194 west pins, 8 chains of 2,005 flops each, routing layers M2 to M6). It was also run once with
  each fault that it knows put into the database in memory (utilization, macro orientation, a cell in a
  halo, a pin on the wrong side, a pin off its track parity, a broken chain, M7 in the settings), and
  failed each time on the check concerned.
* Early sign-off on the placed DEF: SIGNOFF PARTIAL with lock, placement (taps), exceptions,
  constrained and sdc passed in both modes.
* Equivalence of the placed netlist with the RTL (scan chains in, ``scan_en`` held at 0, scan outputs
  removed): equivalent, with the three SRAMs compared at their pins.

Run times on 6 threads: synthesis 8 s, floorplan 1 s, placement with repair 15 s, floorplan check 1 s,
views 4 s, equivalence 18 s, early sign-off 100 s.

Not run here: clock tree, hold repair, routing, extraction, IR drop and the shift mode's timing in the
flow. The SRAM timing rests on their typical-only models, so the slack figures are estimates. The M5
edge pins stand on M7 tracks, which miss the M5 track grid by up to 24 nm, and their access by the
router is not yet seen.
