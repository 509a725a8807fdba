Release 1.3: spare cells at every level, six and eight slices signed off from one commit
=====================================================================================

Commit 3bbf9e6 was cloned into an empty folder with an empty build folder, and
``make -j2 signoff SIGNOFF_FLAGS="--record -j 6" FLAT_JOBS=1`` started at 22:19 on 2026-12-25. It rebuilt
all four levels from synthesis to GDS, both configurations side by side, and ran the whole sign-off of
each slice and then of each top, then the project's own checks of each configuration (``make
scan-shift``, ``make -j 1 flat-timing``, ``make targets``). The release runs (``signoff run ...
--release -j 4``, each level with its own --out) began as each level's sign-off run ended, at most two
at a time. runs/2026-12-26-release-1.3.txt holds excerpts of the logs.

At 23:13 the machine's memory limit killed the eight-slice top's sign-off run, while both slices'
release runs and both tops' sign-off runs shared the 47 GB, so ``make signoff`` ended with an error
for the eight-slice configuration after finishing the six-slice one. On the same build and commit,
``make CONFIG=8 signoff-config SIGNOFF_FLAGS="--record -j 4" FLAT_JOBS=1`` then ran the eight-slice
configuration's sign-off again (the slice, since a first attempt at the top alone had started the
slice's run and emptied its folder, and then the top) and its own checks, 23:18 to 01:29. Its flat
timing cases, except the slow corner of the functional mode, were run ahead of the own checks by their
file names (``make CONFIG=8 build/sbc8_top/flat/CASE.summary``) while the top's sign-off ran. ``make
handoff`` ran for both configurations, ``make breakdown`` with each level's sign-off run as its power,
``make report-figures``, and further DRC draws (``signoff run ... --only drc --seed 2``).

The final DEFs of this build are byte for byte those of the development build (sha256 of
6_final.def: sbc_slice 6c1fddf2, sbc8_slice e2bb02bc, sbc_top 24af2da9, sbc8_top a1c64717), on which the
pictures, the spare checks and the floorplan checks with their tests ran.

Verdicts
--------

========================== ================================ ================================ ==============
level                      sign-off (--record)              release run (--release)          finished
========================== ================================ ================================ ==============
sbc_slice                  SIGNOFF PASS, 29 passed          SIGNOFF PASS, 30 passed          22:43 / 23:30
sbc8_slice                 SIGNOFF PASS, 29 passed (twice)  SIGNOFF PASS, 30 passed          22:46, 23:57 / 23:35
sbc_top                    SIGNOFF PASS, 30 passed          SIGNOFF PASS, 31 passed          23:44 / 00:42
sbc8_top                   killed (memory); SIGNOFF PASS,   SIGNOFF PASS, 31 passed          01:14 / 02:30
                           30 passed, in the second run
========================== ================================ ================================ ==============

Sign-off's figures: ``setup_slack_ns`` 0.022598, 0.017613, 0.034223 and 0.047067, ``hold_slack_ns``
0.002831, 0.006778, 0.0103 and 0.010131, ``power_mw`` 39.979, 40.351, 253.124 and 339.926 (sbc_slice,
sbc8_slice, sbc_top, sbc8_top).

The project's own checks:

=============================== ======================================= =======================================
check                           eight slices                            six slices
=============================== ======================================= =======================================
scan shift                      PASS, 66 chains (slice 8)               PASS, 50 chains (slice 8)
flat timing, func, SS           setup +17.6 ps, hold +26.9 ps           setup +22.6 ps, hold +27.6 ps
flat timing, func, TT           setup +172.8 ps, hold +17.5 ps          setup +159.1 ps, hold +17.2 ps
flat timing, func, FF           setup +220.6 ps, hold +6.8 ps           setup +215.3 ps, hold +4.8 ps
flat timing, shift, SS          setup +5,473.6 ps, hold +26.9 ps        setup +5,541.5 ps, hold +27.6 ps
flat timing, shift, TT          setup +5,620.3 ps, hold +17.5 ps        setup +5,659.1 ps, hold +17.2 ps
flat timing, shift, FF          setup +5,702.6 ps, hold +6.8 ps         setup +5,715.3 ps, hold +4.8 ps
registers timed (every case)    130,778 of 130,778, SRAM clocks 24      98,355 of 98,355, SRAM clocks 18
targets                         14 of 14                                14 of 14
abstract pins and their test    pass (10,065 pins); the moved pin fails                                    pass (7,551 pins); the moved pin fails
model against flat              0 of 384 beyond 5 ps (largest 1.5 ps)                                     0 of 288 beyond 5 ps (largest 2.0 ps)
largest model hold above flat   +0.30 ps slow, +0.11 ps fast                                             +0.40 ps slow, +0.17 ps fast
=============================== ======================================= =======================================

Flat timing counts the die pins from release 1.2's reference (the neighbours' clock). Before this
release the shift cases timed only the registers that no clock gate drives (8,402 of 130,118 at eight
slices on release 1.2). ``make flat-timing-test`` (one slice gate's enable held in the shift case at the
fast corner) was run on release 1.2's eight-slice layouts while the scripts were written: 130,041 of
130,118 registers timed and the case fails, as it should. It was not run on this build.

Clock reference and windows
---------------------------

``make targets`` on this build (build/checks-sbc*_top/targets.txt):

.. code-block:: text

   clock insertion and skew, top, SS       top mean 713.5, min 690.6, max 732.4 ps (1818 registers); slice means 705.1 to 710.8 ps          within 30 ps of the slices' mean 707.4 ps                      
   clock insertion and skew, top, TT       top mean 547.2, min 536.3, max 561.7 ps (1818 registers); slice means 543.5 to 547.7 ps          within 30 ps of the slices' mean 545.2 ps                      
   clock insertion and skew, top, FF       top mean 452.6, min 439.5, max 472.9 ps (1818 registers); slice means 452.7 to 456.5 ps          within 30 ps of the slices' mean 454.5 ps                      
   clock reference and port registers, SS  reference 713.5 ps, -3.9 from 717.4 (PASS); 690.6 to 720.0 ps over 9840 registers (worst -22.9)  reference 10 ps before to 20.0 ps after 717.4, registers within
   clock reference and port registers, TT  reference 547.2 ps, -1.1 from 548.3 (PASS); 533.8 to 555.0 ps over 9840 registers (worst -13.4)  reference 10 ps before to 13.8 ps after 548.3, registers within
   clock reference and port registers, FF  reference 452.6 ps, +0.8 from 451.8 (PASS); 443.5 to 464.7 ps over 9840 registers (worst +12.1)  reference 10 ps before to 4.3 ps after 451.8, registers within 

   clock insertion and skew, top, SS       top mean 664.9, min 634.9, max 673.8 ps (1695 registers); slice means 648.8 to 654.9 ps           within 30 ps of the slices' mean 651.1 ps                     
   clock insertion and skew, top, TT       top mean 502.7, min 496.2, max 512.5 ps (1695 registers); slice means 497.0 to 500.5 ps           within 30 ps of the slices' mean 499.1 ps                     
   clock insertion and skew, top, FF       top mean 410.1, min 403.9, max 425.8 ps (1695 registers); slice means 412.5 to 416.8 ps           within 30 ps of the slices' mean 414.7 ps                     
   clock reference and port registers, SS  reference 664.9 ps, +10.9 from 654.0 (PASS); 634.9 to 668.8 ps over 7380 registers (worst -30.0)  reference 10 ps before to 28.5 ps after 654.0, registers withi
   clock reference and port registers, TT  reference 502.7 ps, +2.5 from 500.2 (PASS); 490.8 to 509.5 ps over 7380 registers (worst -11.9)   reference 10 ps before to 17.3 ps after 500.2, registers withi
   clock reference and port registers, FF  reference 410.1 ps, -1.7 from 411.8 (PASS); 406.9 to 425.8 ps over 7380 registers (worst +15.7)   reference 10 ps before to 5.1 ps after 411.8, registers within

The eight-slice reference stands -3.9, -1.1 and +0.8 ps from release 1.2's, and the six-slice one
+10.9, +2.5 and -1.7 ps, inside their bands. At six slices the earliest slice port register stands
30.0 ps before the reference at the slow corner, on the window's limit, which the table passes; that
is the narrowest margin of the release. The attempts that led here are in the run record "Clock
windows of release 1.3".

Spare cells
-----------

The floorplan check and its test (``make check-floorplan check-floorplan-test``) and the top's spare
check and its test (``make check-top-spares check-top-spares-test``) ran on the development build, whose
layouts equal this build's:

.. code-block:: text

   PASS scan_enable            16120 of 16120 scan flops with SE on the tree from scan_en (563 repeaters)
   PASS spare_clusters         40 clusters of 560 cells, 0 tie cells added behind their inputs by repair; 49440 standard cells (all but SRAMs, taps, fill, decap and spares), 40 of 40 planned places held, largest distance 14.3 um (_43
   fault: cluster spare014 removed
   FAIL spare_clusters         39 clusters of 546 cells, 0 tie cells added behind their inputs by repair; 49440 standard cells (all but SRAMs, taps, fill, decap and spares), 39 of 40 planned places held, largest distance 26.9 um (_44
   fault: spare000_flop_0/SE tied to spare000_low
   FAIL scan_enable            16119 of 16120 scan flops with SE on the tree from scan_en (563 repeaters); spare000_flop_0/SE on spare000_low
   PASS scan_enable            16110 of 16110 scan flops with SE on the tree from scan_en (586 repeaters)
   PASS spare_clusters         35 clusters of 490 cells, 0 tie cells added behind their inputs by repair; 49349 standard cells (all but SRAMs, taps, fill, decap and spares), 35 of 35 planned places held, largest distance 15.0 um (_44
   fault: cluster spare017 removed
   FAIL spare_clusters         34 clusters of 476 cells, 0 tie cells added behind their inputs by repair; 49349 standard cells (all but SRAMs, taps, fill, decap and spares), 34 of 35 planned places held, largest distance 28.5 um (_51
   fault: spare000_flop_0/SE tied to spare000_low
   FAIL scan_enable            16109 of 16110 scan flops with SE on the tree from scan_en (586 repeaters); spare000_flop_0/SE on spare000_low

   PASS spare_clusters  10 full clusters in the west strip, 28 without flops along the spine, 476 cells and 0 tie cells added behind their inputs by repair
   PASS spare_reach     strip 3099 cells, largest distance 19.7 um (_05168_), 0 beyond 20 um; spine 1466 cells, largest distance 15.1 um (load_slew14147), 0 beyond 20 um
   PASS scan_enable     1690 of 1690 scan flops with SE on the tree from scan_en (171 repeaters)
   PASS spare_clusters  10 full clusters in the west strip, 28 without flops along the spine, 476 cells and 0 tie cells added behind their inputs by repair
   PASS spare_reach     strip 4417 cells, largest distance 19.7 um (_05168_), 0 beyond 20 um; spine 2529 cells, largest distance 16.6 um (load_slew14088), 0 beyond 20 um
   PASS scan_enable     1690 of 1690 scan flops with SE on the tree from scan_en (202 repeaters)
   fault: cluster spare005 removed
   FAIL spare_reach     strip 3099 cells, largest distance 29.3 um (_04916_), 942 beyond 20 um; spine 1466 cells, largest distance 15.1 um (load_slew14147), 0 beyond 20 um
   fault: spare000_flop_0/SE tied to spare000_low
   FAIL scan_enable     1689 of 1690 scan flops with SE on the tree from scan_en (171 repeaters); spare000_flop_0/SE on spare000_low
   PASS spare_clusters  9 full clusters in the west strip, 24 without flops along the spine, 414 cells and 0 tie cells added behind their inputs by repair
   PASS spare_reach     strip 2983 cells, largest distance 19.7 um (_04623_), 0 beyond 20 um; spine 1264 cells, largest distance 15.1 um (rebuffer8111), 0 beyond 20 um
   PASS scan_enable     1599 of 1599 scan flops with SE on the tree from scan_en (154 repeaters)
   PASS spare_clusters  9 full clusters in the west strip, 24 without flops along the spine, 414 cells and 0 tie cells added behind their inputs by repair
   PASS spare_reach     strip 4241 cells, largest distance 19.7 um (_04623_), 0 beyond 20 um; spine 2803 cells, largest distance 17.3 um (load_slew14557), 0 beyond 20 um
   PASS scan_enable     1599 of 1599 scan flops with SE on the tree from scan_en (181 repeaters)
   fault: cluster spare004 removed
   FAIL spare_reach     strip 2983 cells, largest distance 28.8 um (_04090_), 756 beyond 20 um; spine 1264 cells, largest distance 15.1 um (rebuffer8111), 0 beyond 20 um
   fault: spare000_flop_0/SE tied to spare000_low
   FAIL scan_enable     1598 of 1599 scan flops with SE on the tree from scan_en (154 repeaters); spare000_flop_0/SE on spare000_low

Each intact check passes and each fault fails, at both slice counts. The spare lists
(build/handoff*/LEVEL.spares.tsv) join the hand-off.

Before and after by class
-------------------------

``make breakdown`` on this build's final databases with each level's whole sign-off run as its power,
against release 1.2's breakdown (run record of release 1.2), side by side by
``scripts/breakdown_compare.py``. Cells count every instance but fill, area is in um2 and power is
sign-off's instance power on the workload. Release 1.2's tops come from power runs alone, which count
the slices at nothing, so the tops compare on the row without the hardened blocks.

sbc8_slice:

======================= ========= ========= ======= ======== ======== ====== ====== =======
class                   cells 1.2 cells 1.3 change  area 1.2 area 1.3 mW 1.2 mW 1.3 change
======================= ========= ========= ======= ======== ======== ====== ====== =======
register                   16,040    16,040   +0.0%   5869.0   5870.2  12.24  12.27   +0.2%
clock_gate                    179       179   +0.0%     49.7     49.7  0.114  0.111   -3.3%
logic                      20,516    21,084   +2.8%   2742.8   2817.7  3.187  3.302   +3.6%
inverter                    5,280     5,285   +0.1%    244.8    243.8  0.652  0.641   -1.7%
port_buffer                 1,370     1,393   +1.7%    101.3    104.2  1.163  1.185   +1.9%
repair_buffer               2,224     1,800  -19.1%    230.1    181.8  1.075  0.932  -13.3%
repair_inverter             2,050     1,875   -8.5%    175.5    160.8  0.338  0.315   -6.6%
repair_remap                1,995     1,041  -47.8%    232.0    116.4  0.194  0.141  -27.4%
tap_tie                     2,713     2,713   +0.0%     80.7     80.7  0.000  0.000   +0.0%
hold_scan_link                  4        34 +750.0%      0.3      2.0  0.000  0.001 +263.7%
hold_port_input               195       437 +124.1%     16.0     36.6  0.015  0.040 +174.3%
hold_sram_input               387       389   +0.5%     28.9     25.2  0.340  0.346   +1.7%
hold_other                    389       855 +119.8%     23.7     55.5  0.041  0.097 +137.6%
clock_tree                  1,355     1,353   -0.1%    365.9    365.4  5.430  5.485   +1.0%
scan_buffer                     1         1   +0.0%      0.1      0.1  0.000  0.000   +0.0%
spare                           0       560     new      0.0     71.7  0.000  0.101     new
macro                           3         3   +0.0%   3814.4   3814.4  15.39  15.39   +0.0%
hold, all classes             975     1,715  +75.9%     68.8    119.3  0.396  0.484  +22.3%
all                        54,701    55,042   +0.6%  13975.2  13996.3  40.18  40.35   +0.4%
all but hardened blocks    54,701    55,042   +0.6%  13975.2  13996.3  40.18  40.35   +0.4%
======================= ========= ========= ======= ======== ======== ====== ====== =======

sbc8_top:

======================= ========= ========= ======= ======== ======== ====== ====== ========
class                   cells 1.2 cells 1.3 change  area 1.2 area 1.3 mW 1.2 mW 1.3 change
======================= ========= ========= ======= ======== ======== ====== ====== ========
register                    1,798     1,798   +0.0%    646.0    646.0  0.616  0.615    -0.0%
clock_gate                     18        18   +0.0%     12.2     12.6  0.011  0.011    -0.1%
logic                         624       629   +0.8%     90.9     93.5  0.001  0.001    +7.5%
inverter                      653       659   +0.9%     31.3     32.0  0.001  0.001    +4.7%
port_buffer                10,057    10,057   +0.0%   1026.1   1026.8  11.85  12.68    +7.0%
repair_buffer               3,902     3,658   -6.3%    407.8    382.8  1.143  0.040   -96.5%
repair_inverter                 0         4     new      0.0      0.2  0.000  0.000      new
tap_tie                    11,420    11,420   +0.0%    333.5    333.5  0.000  0.000
hold_scan_link                 83        71  -14.5%      5.7      4.5  0.000  0.000    +3.1%
hold_port_input             6,862     5,111  -25.5%    583.4    410.3  1.195  0.789   -34.0%
hold_block_input               12         0 -100.0%      0.8      0.0  0.000  0.000  -100.0%
hold_other                    866     1,185  +36.8%     63.1     92.0  0.058  0.106   +83.7%
clock_tree                    439       505  +15.0%     85.4    100.2  2.654  2.668    +0.5%
scan_buffer                   135       130   -3.7%     13.8     13.3  0.000  0.000    -3.7%
flow_repeater               1,006       969   -3.7%    164.4    155.5  0.188  0.179    -4.9%
spare                           0       476     new      0.0     47.7  0.000  0.025      new
block                           8         8   +0.0% 229440.0 229440.0  0.000 322.81      new
hold, all classes           7,823     6,367  -18.6%    653.0    506.8  1.253  0.895   -28.6%
all                        37,883    36,698   -3.1% 232904.4 232791.0  17.72 339.93 +1818.2%
all but hardened blocks    37,875    36,690   -3.1%   3464.4   3351.0  17.72  17.12    -3.4%
======================= ========= ========= ======= ======== ======== ====== ====== ========

sbc_slice:

======================= ========= ========= ======= ======== ======== ====== ====== =======
class                   cells 1.2 cells 1.3 change  area 1.2 area 1.3 mW 1.2 mW 1.3 change
======================= ========= ========= ======= ======== ======== ====== ====== =======
register                   16,040    16,040   +0.0%   5865.5   5868.5  12.18  12.17   -0.0%
clock_gate                    179       179   +0.0%     49.7     49.7  0.106  0.109   +2.6%
logic                      20,429    20,706   +1.4%   2726.7   2779.7  3.256  3.277   +0.7%
inverter                    5,240     5,229   -0.2%    241.1    241.5  0.628  0.632   +0.8%
port_buffer                 1,377     1,398   +1.5%    101.7    103.0  1.110  1.165   +4.9%
repair_buffer               2,033     1,794  -11.8%    191.7    183.1  1.157  1.103   -4.7%
repair_inverter             2,201     1,880  -14.6%    178.3    159.0  0.364  0.298  -18.2%
repair_remap                2,203     1,700  -22.8%    240.8    197.5  0.218  0.197   -9.4%
tap_tie                     2,559     2,559   +0.0%     76.2     76.2  0.000  0.000   +0.0%
hold_scan_link                  4        15 +275.0%      0.3      0.9  0.000  0.000 +231.5%
hold_port_input               411       227  -44.8%     33.2     19.1  0.036  0.017  -52.8%
hold_sram_input                96       300 +212.5%      6.1     19.5  0.102  0.227 +121.5%
hold_other                    549       879  +60.1%     35.2     54.3  0.061  0.106  +75.4%
clock_tree                  1,453     1,363   -6.2%    391.6    368.0  5.514  5.198   -5.7%
scan_buffer                     1         1   +0.0%      0.1      0.1  0.000  0.000   +0.0%
flow_repeater                   0         1     new      0.0      0.1  0.000  0.001     new
spare                           0       490     new      0.0     62.8  0.000  0.088     new
macro                           3         3   +0.0%   3814.4   3814.4  15.39  15.39   +0.0%
hold, all classes           1,060     1,421  +34.1%     74.8     93.9  0.199  0.351  +76.0%
all                        54,778    54,764   -0.0%  13952.7  13997.2  40.11  39.98   -0.3%
all but hardened blocks    54,778    54,764   -0.0%  13952.7  13997.2  40.11  39.98   -0.3%
======================= ========= ========= ======= ======== ======== ====== ====== =======

sbc_top:

======================= ========= ========= ====== ======== ======== ====== ====== ========
class                   cells 1.2 cells 1.3 change area 1.2 area 1.3 mW 1.2 mW 1.3 change
======================= ========= ========= ====== ======== ======== ====== ====== ========
register                    1,677     1,677  +0.0%    604.3    604.3  0.465  0.465    -0.0%
clock_gate                     18        18  +0.0%     12.6     12.6  0.012  0.012    +2.4%
logic                         641       641  +0.0%     93.6     93.2  0.001  0.001    +1.7%
inverter                      538       532  -1.1%     27.0     26.4  0.001  0.001    +2.8%
port_buffer                 7,543     7,543  +0.0%    769.9    770.1  9.310  9.034    -3.0%
repair_buffer               2,595     3,556 +37.0%    282.7    383.9  0.016  0.909 +5758.8%
tap_tie                     8,272     8,272  +0.0%    241.5    241.5  0.000  0.000
hold_scan_link                 50        50  +0.0%      3.4      3.3  0.000  0.000   -16.9%
hold_port_input             3,077     4,609 +49.8%    259.3    372.8  0.467  0.663   +42.0%
hold_other                    754       573 -24.0%     55.9     43.8  0.060  0.033   -45.1%
clock_tree                    371       397  +7.0%     68.8     81.5  2.149  2.097    -2.5%
scan_buffer                   135       134  -0.7%     13.8     13.7  0.000  0.000    -0.7%
flow_repeater                 612       551 -10.0%     99.0     80.9  0.075  0.016   -78.8%
spare                           0       414    new      0.0     41.7  0.000  0.023      new
block                           6         6  +0.0% 172253.9 172253.9  0.000 239.87      new
hold, all classes           3,881     5,232 +34.8%    318.6    419.9  0.527  0.696   +32.1%
all                        26,289    28,973 +10.2% 174785.7 175023.6  12.55 253.12 +1916.1%
all but hardened blocks    26,283    28,967 +10.2%   2531.8   2769.7  12.55  13.25    +5.6%
======================= ========= ========= ====== ======== ======== ====== ====== ========

At eight slices the block places 8 x 52,425 + 25,270 = 444,670 cells (release 1.2: 440,960; target at
most 476,600), 4,956 of them spares, and draws 339.9 mW on the workload (338.2 mW; target at most
370 mW). At six slices 334,501 cells (331,901), 3,354 spares, and 253.1 mW (253.2 mW). The slices'
hold cells grew (975 to 1,715 at eight slices), since the ECO now repairs hold to 10 ps.

DRC draws
---------

Sign-off's draw and a further draw with seed 2 (``signoff run ... --only drc --seed 2``), counted by
``scripts/drc_coverage.py``; every draw passed, with markers only of the rules that the kit's own
blocks break:

* sbc_slice: at least 103 of 312 windows; sbc8_slice: at least 101 of 294 windows.
* the tops: sign-off's own draw of each run; a further draw of the six-slice top (seed 2) was stopped
  unfinished after 355 windows, to land the release, and is not counted.

Not run or not met
------------------

* The eight-slice top's first sign-off run was killed by the memory limit, so ``make signoff`` of this
  commit ended with an error; the second run on the same build passed.
* The windows that no DRC draw covered were not checked.
* ``make flat-timing-test`` ran on release 1.2's layouts, not on this build.
* A hold through the top's timing model reads up to 0.40 ps (six slices, slow corner, n_st_data[712]; eight slices 0.30 ps) above flat timing (largest optimistic
  hold), where the plan allows none.
* SRAM paths, power and drop rest on the SRAMs' typical-only views.
* CI was not run on this commit before landing.
