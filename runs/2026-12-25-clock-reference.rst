Clock reference held to release 1.1's, and the credit stations' routed trim
===========================================================================

Release 1.1's layouts were rebuilt from an empty build folder at commit f7c6c90 (``make CONFIG=6
top-final`` and ``make CONFIG=8 top-final``). The final DEFs came out byte for byte those of the release
(sha256 of 6_final.def: sbc_top d502add8, sbc8_top 51625a03), so the release's flat timing and ``make
targets`` figures stand for the "before" columns below. The flow of this record was then run the same
way on both configurations, followed by the functional cases of flat timing at the three corners
(``make build/sbc*_top/flat/func.{slow,typical,fast}.summary``) and ``make targets``; the last commit's
layouts were built in build folders of their own (see Results). The slices did not change, and no
sign-off run was made.

The station of column 1
-----------------------

On the six-slice layouts of release 1.1, ``make targets`` failed one row: the north store credit station
of column 1 (``g_credit[1].u_n_st_credit``) was clocked at 625.4 ps at the slow corner against the
reference of 655.9 ps. Its routed trim had put it 14.1 ps before the slices' register arrival. The
station's clock was followed through the trim stage at the slow corner, against the slices' arrival in
the flow:

=============================================================== ==========
station's clock against the slices' register arrival (SS)       ps
=============================================================== ==========
trim's prediction, the sum of one cell of each kind timed        -14.1
the chosen chain (three HB1, one BUFx4) built and timed          -23.5
after the stage's own routing and extraction (5_3_clock)         -29.5
final layout, flow                                               -29.2
final layout, flat timing (reference 655.9 ps)                   -25.7
=============================================================== ==========

Two faults add up here. The trim timed one delay cell, one small delay cell and one buffer in a trial
chain (HB4, HB1, BUFx4) and took each further cell of a kind to add the same delay. A cell's delay
hangs on the slew it is given and on its load, and the HB1 was timed behind the HB4, whose slow output
edge the chosen chain's first HB1 never sees. The chain came out 9.4 ps shorter than its sum. Over
all 30 stations the built chains stood up to 14 ps from their sums (``g_credit[2].u_s_ld_credit``:
+1.1 ps predicted, +14.0 ps built).

The other 6.1 ps came with the stage's routing. The station hangs behind its group's feed
(``clock_registers_1_north_credit``), a single net of 340 um from the chain's end in the spine, 128 um
of M7 over slice 1 and 208 um of M6 along the north edge gap, to the leaf buffers of its two stations.
Its wires were the same before and after the stage, but its extracted capacitance fell from 44.0 to
40.3 fF (ground 31.2 to 27.6 fF), and the leaf buffer's input came 6.9 ps earlier (511.3 against
504.4 ps). The same stage had stitched the top's scan chains again after the trim: the link buffers'
M4 wires under the feed were taken out, and a new link (``g_credit[0].u_n_ld_credit`` to
``g_credit[5].u_s_ld_merge_credit``) ran 208 um of M6 beside it. The trim had timed the feed on the
extraction from before these links were routed.

The ``CLOCK_ROUTED_SHIFT`` figures were read as well. The credit groups take their column's figure
(0, -35 and -26 ps), where their stations moved by -8 to -24 ps from the clock tree stage's estimate
to the routed wires. The figure did not bind: every credit group's chain stands at its least length
of one buffer. This is also why the station had only 107.5 ps at the slow corner and 32.0 ps at the
fast one to make up, where the plan sets the stations 150 ps early. No chain of cells that grow at
most twice from the fast corner to the slow one makes up 3.4 times as much, so the best trim leaves
such a station some 15 to 20 ps early at the slow corner and as late at the fast one.

Fix
---

* The stations' trim builds and times the eight chains that the sum ranks best and keeps the best of
  them as timed. A chain's nets have no extracted wires until they are routed, so each cell is also
  given the wire delay that the station's routed chain showed against the same cells without wires.
* The trim has a stage of its own (``5_3_clock``, ``flow/sbc_top/clock_trim.tcl``), on the wires of a
  new stage ``5_3_chains`` (``flow/sbc_top/clock_chains.tcl``), which trims the trunk and the groups'
  chains and stitches the top's scan chains again, and whose routes are extracted before the stations
  are trimmed.
* Each edge gap's credit group drives its stations' leaf buffers through a buffer among them in the
  gap (commit 7699fc9). For the station of column 1 at six slices, the feed's 73 ps of wire at the
  slow corner became 27 ps of wire to the new buffer, the buffer's 38 ps and 11 ps of wire to the leaf
  buffer. The buffer's delay grows with the cells', so the station's need grows less between the
  corners: 126.1 ps at the slow corner against 52.0 ps at the fast one (2.4 times), where it had been
  121.2 against 36.0 ps (3.4 times).

Before the edge-gap buffer, the stations stood within 5.6 ps of their timed chains after the trim
stage and within 6.6 ps in the final layout, at both slice counts (15.4 ps before the fix). What is
left comes from the later stages' routing beside the same feeds: the repair stage moved the station of
column 1 by +5.6 ps at the slow corner at six slices. With the buffer, the final layouts stood within
4.8 ps (six slices) and 5.8 ps (eight) of the timed chains, and the stations' spread around the
reference in the flow's final report narrowed:

=================================== ==================== ==================== ====================
stations from the reference (flow)  release 1.1          trim fixed           with the gap buffer
=================================== ==================== ==================== ====================
six slices, slow                    -30.5 to +14.6       -18.5 to +1.8        -16.0 to +7.6
six slices, fast                    +8.8 to +27.1        +2.9 to +24.8        +0.7 to +16.7
eight slices, slow                  -15.6 to +13.6       -26.7 to +7.7        -9.2 to +8.2
eight slices, fast                  -3.2 to +22.0        -4.8 to +20.9        -6.7 to +13.8
=================================== ==================== ==================== ====================

The clock reference
-------------------

The reference is part of the interface, and a shorter slice tree must be made up in the trunk. Each
configuration states its reference once, as release 1.1's figures (``CLOCK_REFERENCE`` in
``flow/configurations.mk``), and the flow builds to it:

* At the clock tree stage, a chain of BUFx12f at the clock port, ahead of the trunk, is set in whole
  stages so that the slices' register arrival on the estimate, with the trunk's routed shift (-68 ps
  at six slices and -96 ps at eight, from release 1.1's layouts), comes early of the reference by less
  than one stage (26 to 27 ps). On release 1.1's slices that is one buffer at both slice counts, the
  length that the release had.
* On the routed wires, the chain's buffers get other sizes until the slices are nearest the reference
  over the three corners, and the groups' chains and the stations are then trimmed to the reference
  itself, since the top's registers make the reference. The west strip's chains of BUFx12f can only
  be made later there, so they are set 45 ps early (the other groups 20 ps).

``make targets`` holds the reference to the configuration's figure within 10 ps at each corner, in the
rows that also hold the port registers within 30 ps of it. ``make targets-test`` moves every clock
arrival of one corner in a copy of flat timing's reports so that the reference stands 10.5 ps or
9.5 ps from the figure, on either side, and expects the row to fail at 10.5 ps and to give the
unmoved verdict at 9.5 ps.

Results
-------

The "this record" columns are the layouts of commit 7699fc9, built in build folders of their own
(``make CONFIG=6 TOP_B=build/try6 top-final`` and ``CONFIG=8 TOP_B=build/try8``), with flat timing and
``make targets`` on them. Flat timing of the eight-slice typical and fast cases ran on two threads.

=============================================== ===================== ===================== ===================== =====================
figure                                          six, release 1.1      six, this record      eight, release 1.1    eight, this record
=============================================== ===================== ===================== ===================== =====================
clock reference SS / TT / FF (ps)               655.9 / 499.9 / 410.5 654.8 / 499.2 / 409.9 711.7 / 546.6 / 452.1 711.7 / 547.5 / 453.3
port registers from it, worst SS / TT / FF (ps) -30.5 / +17.1 / +27.1 -22.1 / -13.5 / +17.3 -15.6 / -16.2 / +22.1 +27.5 / +20.5 / +20.0
top's registers from the slices' mean, SS (ps)  -25.7 to +19.4        -10.7 to +12.8        -16.0 to +13.2        -20.5 to +7.0
``g_credit[1].u_n_st_credit`` at SS (ps, flow)  625.4                 649.6                 696.4                 712.5
flat setup WNS at SS, hold WNS at FF (ps)       +18.0, +4.7           +21.4, +3.9           +4.6, +3.8            -2.3, +4.0
``make targets``                                13 of 14              13 of 14, IR not run  14 of 14              13 of 14, IR not run
=============================================== ===================== ===================== ===================== =====================

The station's arrival is the flow's final report's, which read 625.4 ps on release 1.1's six-slice
layout as flat timing did.

The eight-slice layout misses setup by 2.3 ps at the slow corner from ``n_ld_credit[2]`` into its
credit station ``g_credit[2].u_n_ld_credit``. The station's clock is not the cause: it stands 11.6 ps
before the slices' mean in the flow's final report, 4 ps later than in release 1.1's layout. The
path carries five hold delay cells (four HB3 and one HB4, 315 ps at the slow corner) from the repair
of the die pins' hold, while the station now stands 2.6 ps after the slices at the fast corner
against 14.4 ps in release 1.1's layout. Hold at the fast corner passes in flat timing with +4.0 ps. The miss is listed in the pending list.

On commit 7130306 (no edge-gap buffer) the six-slice layout gave the references 658.2, 499.8 and
409.4 ps, port registers -29.7, -17.5 and +26.0 ps from them, flat setup +14.9 ps at SS and hold
+5.1 ps at FF, and ``make targets`` 13 of 14 with the IR row not run. The eight-slice layout of that
commit missed setup by 5.3 ps on the same kind of path (``n_ld_credit[1]``, five hold cells).

``make targets-test`` on the six-slice flat reports of commit 7130306 (the test moves copies, so any
layout's reports serve)::

    reference +10.5 ps from 655.9 at slow: clock reference and port registers, SS  reference 666.4 ps, +10.5 from 655.9 (FAIL); 636.7 to 674.3 ps over 7380 registers (worst -29.7)  reference within 10 ps of 655.9, registers within 30 ps of the reference  FAIL
    reference -10.5 ps from 655.9 at slow: clock reference and port registers, SS  reference 645.4 ps, -10.5 from 655.9 (FAIL); 615.7 to 653.3 ps over 7380 registers (worst -29.7)  reference within 10 ps of 655.9, registers within 30 ps of the reference  FAIL
    reference +9.5 ps from 655.9 at slow: clock reference and port registers, SS  reference 665.4 ps, +9.5 from 655.9 (PASS); 635.7 to 673.3 ps over 7380 registers (worst -29.7)  reference within 10 ps of 655.9, registers within 30 ps of the reference  PASS
    reference -9.5 ps from 655.9 at slow: clock reference and port registers, SS  reference 646.4 ps, -9.5 from 655.9 (PASS); 616.7 to 654.3 ps over 7380 registers (worst -29.7)  reference within 10 ps of 655.9, registers within 30 ps of the reference  PASS
    reference +10.5 ps from 499.9 at typical: clock reference and port registers, TT  reference 510.4 ps, +10.5 from 499.9 (FAIL); 492.9 to 522.6 ps over 7380 registers (worst -17.5)  reference within 10 ps of 499.9, registers within 30 ps of the reference  FAIL
    reference -9.5 ps from 499.9 at typical: clock reference and port registers, TT  reference 490.4 ps, -9.5 from 499.9 (PASS); 472.9 to 502.6 ps over 7380 registers (worst -17.5)  reference within 10 ps of 499.9, registers within 30 ps of the reference  PASS
    reference -10.5 ps from 410.5 at fast: clock reference and port registers, FF  reference 400.0 ps, -10.5 from 410.5 (FAIL); 391.4 to 426.0 ps over 7380 registers (worst +26.0)  reference within 10 ps of 410.5, registers within 30 ps of the reference  FAIL
    reference +9.5 ps from 410.5 at fast: clock reference and port registers, FF  reference 420.0 ps, +9.5 from 410.5 (PASS); 411.4 to 446.0 ps over 7380 registers (worst +26.0)  reference within 10 ps of 410.5, registers within 30 ps of the reference  PASS
    the reference check fails on a reference beyond 10 ps of the configuration's figure, as it should

What did not work
-----------------

* Taking a chain buffer out together with a weaker one swapped in, judged by their changes added, was
  to leave the west strip's gated group 2.1 ps early at the slow corner, and the top's registers came
  out 17 ps late: a buffer taken out is judged by its own delay, and the buffer before it then drives
  both wires. The trim keeps single moves, and the west strip's chains are set further ahead instead.
* Balancing the trunk's columns by weaker buffers in each column's own branch took the worst slice
  from 9.6 to 8.1 ps on the trim's timing, and column 2's slices came out 7 ps late of the reference
  once the swapped branch was routed again, 14 ps after column 0's. It is not in the flow.
* Keeping the clock nets that reach no register on M6 and M7 (``set_routing_layers -clock M6-M7``,
  eight slices, build folder of its own) brought the slices' clock pins within 9 ps of each other, but
  the estimate of the clock tree stage, with its routed shifts measured on M4 to M7, then put three
  stages in the trunk's chain, and the slices came 88 ps late of the reference on the routed wires.
  It is not in the flow; the routed shifts must be measured again with it.
* Trimming the groups to the slices with the trunk at the reference left the six-slice reference
  9.2 ps after the figure at the fast corner in the flow's report, since the slices' registers grow
  1.57 times from the fast corner to the slow one and release 1.1's reference 1.60 times.

Open points
-----------

* The trunk's branches are balanced by construction and not by their routes. The router takes each
  segment of about 64 um on M4 or on M6, and one on M4 is some 5 ps slower at the slow corner. On this
  record's first six-slice layout, one segment of column 0's branch went from M4 to M6 against release
  1.1's, and the centre's net reached column 1's branch 6 ps after column 0's, so column 0's slices
  came 8 to 10 ps before the others. The eight-slice layout with the edge-gap buffer has about three
  segments on M4 in the west half of the H-tree and none in the east half, and its four west slices
  are clocked 20 ps after the four east ones at the slow corner. The next step is to keep the clock
  nets that reach no register (trunk, chains and feeds) on M6 and M7, with the estimate's clock layer
  and the routed shifts of ``CLOCK_ROUTED_SHIFT`` measured again on them (see above).
* The credit groups' feeds still run up to 130 um from the spine to the edge gap before their new
  buffer, and the repair stage after the trim moves a station by up to 6 ps.
* The stations of column 1's north edge at six slices still need 2.4 times as much delay at the slow
  corner as at the fast one, more than a delay cell grows, and end some 15 ps either side of the
  reference.
* A slice tree 15 ps shorter was tried only with the slice's timing models cut by 15, 11 and 9.4 ps at
  the slow, typical and fast corners (``SLICE_VIEWS`` set to the cut copies, six slices, build folder of
  its own, no flat timing). The clock tree stage kept the trunk's chain at one buffer (the slices
  -10.8 ps from the reference on the estimate), the routed trim put a BUFx4 in it, and the flow's final
  report read the slices at -7.6, -3.7 and +0.5 ps and the reference at +1.8, -4.4 and -8.4 ps from the
  figures. One buffer's sizes reach some 11 ps at the slow corner, less than a stage (27 ps), so the
  chain at the clock tree stage should leave the slices early by less than that reach.
* The static IR row of ``make targets`` was not run, since it takes the figures of whole sign-off runs.
* The flow's eight-slice final report reads setup -19.9 ps (release 1.1's layout read -26.9 ps there and
  +4.6 ps in flat timing); flat timing is the measure.
