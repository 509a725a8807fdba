Top through global placement and global routing
===============================================

The top (RTL at commit a192dec, ``SLICES`` = 6) was synthesized with the slices as black boxes and
taken through floorplan, die pins, power grid, global placement with repair, legal placement and
global routing, with the flow of commit 96821e4 on 4 threads (``make top-grt``). The slices are
the slice flow's own views: its abstract (247.32 x 122.85 um) and its slow and fast timing models,
which count from the slice's internal register arrival. Clocks are ideal. The whole top flow takes
about 17 s.

Floorplan
---------

The sizes are derived from the slice abstract. The channel is the widest up to 12 um that keeps the
slice pitch a multiple of the 10.24 um power columns, and the spine the widest up to 12 um that keeps
both rows' M6 straps on one 5.4 um pitch, so that the M8 straps lie over them in both rows.

=============================== ===========================
item                            figure
=============================== ===========================
die                             787.806 x 261.09 um
ratio                           3.02
west strip                      24.192 um
channels                        8.68 um
spine                           6.75 um
edge gaps                       4.05 um inside a 0.27 um core margin
die pins, north / south / west  3,816 / 3,630 / 103
top cells after placement       11,405 (7,446 port buffers), 1,464 um2, LVT only
taps and end caps               8,299
=============================== ===========================

Synthesis gave 2,696 cells, 1,581 of them registers. The power grid is whole on both nets
(``check_power_grid``), and the bump feed points (836 on M9) are written to the build folder in the
form of the sign-off power sources.

Placement intent
----------------

Three runs decided how the top's cells are held. The first two used an abstract written from the
slice floorplan and views that spend exactly the slice's port budgets (build folder only), the third
the slice's own views.

* With only the port buffers held to the edge gaps, the window master's 1,247 registers spread
  along the spine towards the three column stations. Global routing then overflowed on 22,407 gcell
  edges, mostly M2, M4 and M6 in the spine, and the decoder's paths missed by 1.5 ns. Holding all the
  top's own logic in the west strip brought the overflow to 56.
* Timing-driven placement drew the credit stations and their port buffers towards the reset root in
  the west strip (the stations reset from ``top_rst_n``). A port buffer for ``n_st_credit[5]`` stood
  at x = 24 um with its die pin at x = 538 um and drove 86 fF. Each station is now placed by script
  in a row beside its slice pin and fixed there.

=========================== ================= =====================
slack at global route (ps)  stations free     stations beside pins
=========================== ================= =====================
north inputs                +174.6            +174.5
north outputs               -20.8             +107.6
south inputs                +84.1             +297.1
south outputs               +12.4             +143.1
top's own registers         -469.3            -437.1
scan inputs                 -382.9            -448.6
scan outputs                -512.4            -649.1
overflow (gcell edges)      31                15
=========================== ================= =====================

Every north and south port path meets its budget at placement (+106.5, +53.3, +223.0 and +110.9 ps)
and at global routing. Over the slices M7 carries the far-row crossing at 18.7% use with no
overflow. The 15 overflowing edges lie where the spine meets the west strip.

Early sign-off on the placed DEF (``make early-top``) gave SIGNOFF PARTIAL with lock, placement
(taps, 11,406 of 11,406 cells), exceptions, constrained and sdc passed, 19,098 endpoints timed.

Open
----

* Scan ports in functional mode miss by up to 649 ps: ``scan_out[41]`` leaves slice 5 at 233 ps and
  must cross 500 um of die to the west edge by 470 ps. The specification's limits give the top 500 ps
  on these ports and the slice 500 ps, which leaves nothing for the wire. A pipeline register per
  chain at the top, beside each slice, would take it.
* The broadcast root in the west strip reaches the column 2 station (512 um) in 1,384 ps. Its repair
  buffers were moved up to 380 um by legalizing, and the legal placement is not repaired again.
* Hold is not repaired (worst -6.8 ps with ideal clocks).

Not run: clock tree, detailed routing, DRC, IR drop, and timing in the shift mode.
