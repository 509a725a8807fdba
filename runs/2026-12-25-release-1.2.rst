Release 1.2: area and power recovery, six and eight slices signed off from one commit
=====================================================================================

Commit 8917bc4 was cloned into an empty folder with an empty build folder, and
``make -j2 signoff SIGNOFF_FLAGS="--record -j 6" FLAT_JOBS=1`` started at 15:08 on 2026-12-25. It rebuilt
all four levels from synthesis to GDS, both configurations side by side, ran the whole sign-off of each
slice and then of each top (the slice's run as the top's levels), and then the project's own checks of
each configuration (``make scan-shift``, ``make -j 1 flat-timing``, ``make targets``). The release runs
(``signoff run ... --release -j 4``, each level with its own --out, as ``make release`` runs them) began
while the own checks ran, and then came the shift mode's typical corner of flat timing (by its file
name, ``make build/sbc*_top/flat/shift.typical.summary``), ``make handoff`` for both configurations,
``make report-figures`` and ``make hold-cells top-hold-cells``. runs/2026-12-25-release-1.2.txt holds
excerpts of the logs.

Two earlier clean runs were stopped. The first, of commit 3355cae, gave SIGNOFF PASS at both slices and
at the six-slice top, and FAIL at the eight-slice top on its static drop: 2.15% on VDD, over the top's
2.0%, in the middle of slice 1's north edge gap (hold21519 at 325.6, 289.4 um). Commit 5b82e47 put a
second M6 pair in each edge gap of the eight-slice top (implementation plan, section Area and power
recovery, Top power grid); its run was stopped once the trunk trim of commit 8917bc4 was ready, which
brings the eight-slice clock reference within 10 ps of release 1.1's.

The final DEFs of this build are byte for byte those of the development build that the plan quotes
(sha256 of 6_final.def: sbc_slice 11b8a2c5, sbc8_slice 6695785b, sbc_top a515cf97, sbc8_top ef5fdf0c),
so the flow repeats exactly at its thread counts; the pictures and further DRC draws come from that
build.

Verdicts
--------

========================== ================================ ================================ ==============
level                      ``make signoff`` (--record)      release run (--release)          finished
========================== ================================ ================================ ==============
sbc_slice                  SIGNOFF PASS, 29 passed          SIGNOFF PASS, 30 passed          15:38 / 16:26
sbc8_slice                 SIGNOFF PASS, 29 passed          SIGNOFF PASS, 30 passed          15:39 / 17:09
sbc_top                    SIGNOFF PASS, 30 passed          SIGNOFF PASS, 31 passed          16:46 / 18:10
sbc8_top                   SIGNOFF PASS, 30 passed          SIGNOFF PASS, 31 passed          17:02 / 18:39
========================== ================================ ================================ ==============

Sign-off's figures: ``setup_slack_ns`` 0.012167, 0.00796, 0.0592 and 0.054526, ``hold_slack_ns``
0.001965, 0.001428, 0.010019 and 0.007232, ``power_mw`` 40.115, 40.176, 253.245 and 338.210 (slices, then
tops). The slice's release run ran a second time, 18:08 to 18:53, with the same verdict after an accidental
second start of the level had emptied its folder; the first run's log is kept.

The project's own checks:

=============================== ======================================= =======================================
check                           six slices                              eight slices
=============================== ======================================= =======================================
scan shift                      PASS, 50 chains (slice 8)               PASS, 66 chains (slice 8)
flat timing, func, SS           setup +12.2 ps, hold +19.0 ps           setup +7.9 ps, hold +21.1 ps
flat timing, func, TT           setup +197.3 ps, hold +10.6 ps          setup +170.1 ps, hold +10.3 ps
flat timing, func, FF           setup +236.1 ps, hold +2.0 ps           setup +225.1 ps, hold +1.4 ps
flat timing, shift, SS          setup +5,464.2 ps, hold +34.5 ps        setup +5,518.1 ps, hold +25.8 ps
flat timing, shift, TT          setup +5,606.2 ps, hold +18.6 ps        setup +5,645.9 ps, hold +15.6 ps
flat timing, shift, FF          setup +5,687.2 ps, hold +11.5 ps        setup +5,714.7 ps, hold +7.6 ps
targets                         14 of 14                                12 of 14: FAIL the top's registers and
                                                                        the port registers at SS (below)
abstract pins and their test    pass (7,551 pins); the moved pin fails  pass (10,065 pins); the moved pin fails
model against flat              12 of 288 beyond 5 ps (largest 6.1)     38 of 384 beyond 5 ps (largest 10.5)
=============================== ======================================= =======================================

``make signoff`` therefore ended with an error (exit 2 at 18:22): the eight-slice configuration stopped at
its targets, and the six-slice one completed. The shift mode's typical corner is not among the cases of
``make flat-timing`` at this commit and ran by its file name on the same build; its flat timing, like the
other shift cases, times only the registers that no clock gate drives (6,303 of 97,917 at six slices and
8,402 of 130,118 at eight).

The two eight-slice misses are both at the slow corner: the top's registers range over 699.2 to 730.7 ps
against the slices' mean of 700.3 ps (the latest 30.4 ps after it, limit 30), and the 9,840 port registers
over 681.9 to 725.4 ps against the reference of 717.4 ps (the earliest 35.5 ps before it, window 30). The
routed trunk trim took the trunk's last buffer out, which brings the reference within 10 ps of release
1.1's, and leaves the slices 11.4 ps early; the top's groups, trimmed to the slices on the routed wires,
ended 17.1 ps after them in the final layout. Sign-off's port skew over the same registers, the slices
taken by their timing models, is 14.7 ps (limit 50), and every die-pin path meets in flat timing. The
layout was not changed for it, and it stays in signoff/pending.

Figures against release 1.1
---------------------------

================================= ================== ================== ================== ==================
figure                            sbc_slice          sbc8_slice         sbc_top            sbc8_top
================================= ================== ================== ================== ==================
setup WNS, SS, func (ps)          +12.2 (1.1 +31.9)  +8.0 (+43.7)       +59.2 (+18.0)      +54.5 (+4.6)
hold WNS, FF (ps)                 +2.0 (+10.4)       +1.4 (+9.8)        +10.0 (+8.2)       +7.2 (+5.2)
port register skew (ps)           24.5 (16.1)        21.3 (13.1)        18.4 (30.4)        14.7 (22.1)
clock reference SS (ps)           280.9 (274.0)      250.7 (236.7)      654.0 (655.9)      717.4 (711.7)
clock reference TT (ps)           211.4 (204.1)      186.0 (176.1)      500.2 (499.9)      548.3 (546.6)
clock reference FF (ps)           172.8 (165.5)      150.7 (142.8)      411.8 (410.5)      451.8 (452.1)
static drop (%)                   0.45 (0.45)        0.50 (0.54)        1.74 / 1.56        1.72 / 1.56
                                                                        (1.51 / 1.59)      (1.72 / 1.81)
power on the workload (mW)        40.1 (49.7)        40.2 (49.4)        253.2 (310.1)      338.2 (411.6)
die area (um2)                    28,709 (30,383)    28,680 (30,357)    196,715 (205,887)  258,108 (272,886)
synthesized cells                 43,557 (54,101)    43,557 (54,101)    2,875 (2,867)      3,094 (3,097)
placed cells                      52,315 (65,690)    52,084 (66,877)    18,011 (20,396)    24,288 (25,735)
cell area (um2)                   10,066 (10,915)    10,085 (11,060)    2,290 (2,415)      2,923 (2,989)
hold cells (scan links)           1,060 (4)          975 (4)            3,881 (50)         6,314 (66)
                                  (1.1: 3,205 (81))  (3,722 (79))       (5,893 (99))       (7,631 (178))
================================= ================== ================== ================== ==================

The figures are sign-off's (setup, hold, skew, clock reference, drop, power, area, cells) and
``make hold-cells top-hold-cells`` (hold cells). The tops' drop is VDD / VSS, and each top's power is the
block's: its own cells and each slice at its own run's power.

Eight slices against the recovery's targets: the block as placed holds 8 x 52,084 + 24,288 = 440,960
cells against at most 476,600 (release 1.1: 560,751, -21.4%), and draws 338.2 mW on the workload against
at most 370 mW (release 1.1: 411.6 mW, -17.8%). Six slices: 6 x 52,315 + 18,011 = 331,901 cells (release
1.1: 414,536, -19.9%) and 253.2 mW (310.1 mW, -18.3%).

Before and after by class
-------------------------

scripts/breakdown.tcl and scripts/breakdown.py, which ``make breakdown`` runs, on the final databases
(of the development build, whose DEFs equal this build's) with each level's whole sign-off run of this
release as its power, against the same on release 1.1's layouts (rebuilt from commit f7c6c90, DEFs equal
to release 1.1's) with their power runs (run record "Release 1.1 baseline"), put side by side by
``scripts/breakdown_compare.py``. Cells count every instance but fill (taps and ties included), area
is in um2, and power is sign-off's instance power on the workload, each SRAM with its stated 5 mW.
Release 1.1's tops come from power runs alone, which count the slices at nothing, so the tops compare
on the row without the hardened blocks.

sbc_slice:

================= ========= ========= ====== ======== ======== ====== ====== ======
class             cells 1.1 cells 1.2 change area 1.1 area 1.2 mW 1.1 mW 1.2 change
================= ========= ========= ====== ======== ======== ====== ====== ======
register             16,040    16,040  +0.0%   5859.6   5865.5  11.74  12.18  +3.7%
clock_gate              176       179  +1.7%     48.8     49.7  0.106  0.106  +0.4%
logic                25,394    20,429 -19.6%   3200.6   2726.7  3.628  3.256 -10.3%
inverter             10,085     5,240 -48.0%    455.0    241.1  1.718  0.628 -63.5%
port_buffer           1,380     1,377  -0.2%     98.5    101.7  1.019  1.110  +8.9%
repair_buffer         2,555     2,033 -20.4%    227.6    191.7  1.464  1.157 -20.9%
repair_inverter       2,899     2,201 -24.1%    214.1    178.3  0.572  0.364 -36.4%
repair_remap          2,887     2,203 -23.7%    327.4    240.8  0.367  0.218 -40.5%
tap_tie               2,767     2,559  -7.5%     82.2     76.2  0.000  0.000  -1.9%
hold_scan_link           81         4 -95.1%      4.8      0.3  0.001  0.000 -90.2%
hold_port_input       1,107       411 -62.9%     88.1     33.2  0.128  0.036 -71.9%
hold_sram_input         174        96 -44.8%     12.7      6.1  0.118  0.102 -12.9%
hold_other            1,843       549 -70.2%    109.0     35.2  0.213  0.061 -71.5%
clock_tree              969     1,453 +49.9%    264.5    391.6  5.121  5.514  +7.7%
scan_buffer               1         1  +0.0%      0.1      0.1  0.000  0.000  +0.0%
macro                     3         3  +0.0%   3814.4   3814.4  23.46  15.39 -34.4%
hold, all classes     3,205     1,060 -66.9%    214.5     74.8  0.460  0.199 -56.7%
all                  68,361    54,778 -19.9%  14807.1  13952.7  49.65  40.11 -19.2%
================= ========= ========= ====== ======== ======== ====== ====== ======

sbc8_slice:

================= ========= ========= ====== ======== ======== ====== ====== ======
class             cells 1.1 cells 1.2 change area 1.1 area 1.2 mW 1.1 mW 1.2 change
================= ========= ========= ====== ======== ======== ====== ====== ======
register             16,040    16,040  +0.0%   5867.6   5869.0  11.90  12.24  +2.9%
clock_gate              176       179  +1.7%     48.8     49.7  0.101  0.114 +13.0%
logic                25,784    20,516 -20.4%   3264.5   2742.8  3.686  3.187 -13.5%
inverter             10,125     5,280 -47.9%    460.6    244.8  1.820  0.652 -64.2%
port_buffer           1,409     1,370  -2.8%     98.9    101.3  1.009  1.163 +15.2%
repair_buffer         3,028     2,224 -26.6%    304.5    230.1  1.460  1.075 -26.4%
repair_inverter       3,279     2,050 -37.5%    264.6    175.5  0.497  0.338 -32.0%
repair_remap          2,519     1,995 -20.8%    293.6    232.0  0.243  0.194 -20.3%
tap_tie               2,931     2,713  -7.4%     87.0     80.7  0.000  0.000  -1.9%
hold_scan_link           79         4 -94.9%      4.8      0.3  0.002  0.000 -84.4%
hold_port_input       1,340       195 -85.4%    104.9     16.0  0.148  0.015 -90.1%
hold_sram_input         603       387 -35.8%     46.3     28.9  0.421  0.340 -19.1%
hold_other            1,700       389 -77.1%    103.0     23.7  0.190  0.041 -78.5%
clock_tree              695     1,355 +95.0%    192.4    365.9  4.473  5.430 +21.4%
scan_buffer               1         1  +0.0%      0.1      0.1  0.000  0.000  +0.0%
macro                     3         3  +0.0%   3814.4   3814.4  23.46  15.39 -34.4%
hold, all classes     3,722       975 -73.8%    259.0     68.8  0.761  0.396 -48.0%
all                  69,712    54,701 -21.5%  14956.0  13975.2  49.41  40.18 -18.7%
================= ========= ========= ====== ======== ======== ====== ====== ======

sbc_top:

======================= ========= ========= ======= ======== ======== ====== ====== ========
class                   cells 1.1 cells 1.2 change  area 1.1 area 1.2 mW 1.1 mW 1.2 change  
======================= ========= ========= ======= ======== ======== ====== ====== ========
register                    1,677     1,677   +0.0%    604.3    604.3  0.465  0.465    +0.0%
clock_gate                     18        18   +0.0%     12.6     12.6  0.012  0.012    -3.5%
logic                         645       641   -0.6%     94.6     93.6  0.001  0.001    -5.6%
inverter                      526       538   +2.3%     25.9     27.0  0.001  0.001    +9.3%
port_buffer                 7,543     7,543   +0.0%    769.4    769.9  9.025  9.310    +3.2%
repair_buffer               3,051     2,595  -14.9%    326.5    282.7  0.017  0.016    -6.6%
tap_tie                     8,296     8,272   -0.3%    242.2    241.5  0.000  0.000         
hold_scan_link                 99        50  -49.5%      6.3      3.4  0.000  0.000   -38.4%
hold_port_input             4,413     3,077  -30.3%    301.7    259.3  0.505  0.467    -7.5%
hold_block_input              240         0 -100.0%     16.0      0.0  0.000  0.000  -100.0%
hold_other                  1,141       754  -33.9%     92.7     55.9  0.002  0.060 +3568.7%
clock_tree                    344       371   +7.8%     66.8     68.8  2.099  2.149    +2.4%
scan_buffer                   134       135   +0.7%     13.8     13.8  0.000  0.000    +0.0%
flow_repeater                 565       612   +8.3%     84.8     99.0  0.028  0.075  +167.6%
block                           6         6   +0.0% 182299.6 172253.9  0.000 240.69      new
hold, all classes           5,893     3,881  -34.1%    416.6    318.6  0.507  0.527    +4.0%
all                        28,698    26,289   -8.4% 184957.2 174785.7  12.15 253.24 +1983.6%
all but hardened blocks    28,692    26,283   -8.4%   2657.6   2531.8  12.15  12.55    +3.3%
======================= ========= ========= ======= ======== ======== ====== ====== ========

sbc8_top:

======================= ========= ========= ======= ======== ======== ====== ====== ========
class                   cells 1.1 cells 1.2 change  area 1.1 area 1.2 mW 1.1 mW 1.2 change  
======================= ========= ========= ======= ======== ======== ====== ====== ========
register                    1,798     1,798   +0.0%    646.0    646.0  0.616  0.616    -0.0%
clock_gate                     18        18   +0.0%     12.6     12.2  0.012  0.011    -3.2%
logic                         630       624   -1.0%     92.8     92.0  0.001  0.001    -1.4%
inverter                      650       653   +0.5%     32.3     31.3  0.001  0.001    -9.8%
port_buffer                10,057    10,057   +0.0%   1026.1   1026.6  11.85  12.38    +4.5%
repair_buffer               3,306     3,256   -1.5%    348.1    339.9  0.032  0.081  +152.1%
tap_tie                    11,568    11,420   -1.3%    337.8    333.5  0.000  0.000         
hold_scan_link                178        66  -62.9%     12.2      4.6  0.000  0.000   -57.4%
hold_port_input             4,399     4,700   +6.8%    299.9    387.7  0.615  0.786   +27.7%
hold_block_input              433         0 -100.0%     30.1      0.0  0.000  0.000  -100.0%
hold_other                  2,621     1,548  -40.9%    205.7    126.0  0.145  0.152    +4.8%
clock_tree                    436       461   +5.7%     83.0     87.5  2.660  2.677    +0.6%
scan_buffer                   134       135   +0.7%     13.7     13.8  0.000  0.000    +0.7%
flow_repeater               1,075       972   -9.6%    186.5    155.5  0.443  0.098   -77.8%
block                           8         8   +0.0% 242853.8 229440.0  0.000 321.41      new
hold, all classes           7,631     6,314  -17.3%    547.9    518.3  0.761  0.938   +23.3%
all                        37,311    35,716   -4.3% 246180.6 232696.5  16.37 338.21 +1965.7%
all but hardened blocks    37,303    35,708   -4.3%   3326.8   3256.6  16.37  16.80    +2.6%
======================= ========= ========= ======= ======== ======== ====== ====== ========

The slices lost a fifth of their cells and power: inverters -48% (the register polarity), logic -20%
(the tag lookup and the scatter crossbar), repair -21 to -37%, and the SRAMs' power -34% (the gated
clocks). Their clock tree grew from 695 to 1,355 cells at eight slices, since the leaf clusters of at
most 24 registers and the SRAM gates add buffers, and draws 0.96 mW more. Hold cells fell by 67% and
74% in the slices; at the top the die-pin input hold cells are the top's since hold is repaired once
(6,314 in all at eight slices against 7,631), and the block's hold cells fell from 37,407 to 14,114 at
eight slices (8 x 975 + 6,314). The tops' own power rose by 3% (port buffers and die-pin hold cells
driving the same pins at a higher rate per um of a smaller die)._SLICE_POWER=build/signoff-slice`` and so on), against the breakdown of release 1.1's

Clock reference and the neighbours' window
------------------------------------------

The reference is sign-off's mean arrival at the top's registers, and flat timing reads the same figure
at every corner (``make report-figures``, build/checks-sbc*_top/figures/clock_reference.txt). The window
is how far the neighbours' link registers may sit from the reference before a die-pin path fails, from
the flat slacks.

======== ============================== ===================== ============================ =====================
corner   six slices: reference, window  north / south         eight slices: reference      north / south
======== ============================== ===================== ============================ =====================
slow     654.0 ps (1.1: 655.9)          -33.5 to +107.2 /     717.4 ps (1.1: 711.7)        -25.0 to +62.3 /
                                        -36.5 to +60.1 ps                                  -27.8 to +111.1 ps
typical  500.2 ps (1.1: 499.9)          -22.3 to +78.8 /      548.3 ps (1.1: 546.6)        -18.8 to +82.9 /
                                        -25.9 to +84.1 ps                                  -21.8 to +88.3 ps
fast     411.8 ps (1.1: 410.5)          -10.1 to +62.0 /      451.8 ps (1.1: 452.1)        -9.3 to +61.3 /
                                        -12.3 to +65.2 ps                                  -13.4 to +66.8 ps
======== ============================== ===================== ============================ =====================

The early bound is input hold into the slices' port registers at every corner (eight slices at the fast
corner: ``n_st_data[1065]`` into slice 4, +9.3 ps). It widened from release 1.1's 3.8 to 4.7 ps, since the
top now repairs the die-pin input hold on the routed wires. A neighbour still clocked at release 1.1's
reference sits within 5.7 ps of release 1.2's, inside every window.

DRC beyond the drawn windows
----------------------------

Sign-off's DRC draws a fifth of the windows. Further draws ran with ``make drc-seed LEVEL=... SEED=N``
(``--only drc --seed N``) on the development build, whose final DEFs and GDS layouts equal this build's:
seeds 2 to 4 on the slices and seed 2 on the tops. Every draw passed: no marker beyond the rules that
stock blocks break. ``scripts/drc_coverage.py`` counted the windows over sign-off's own draw of this
build and the further draws (a clip is placed on the window grid by the median of its layers' centres,
so two neighbouring windows can count as one, and the shares are lower bounds):

=========== ================================== ============================== ===================
level       draws                              windows covered                new windows a draw
=========== ================================== ============================== ===================
sbc_slice   sign-off's, seeds 2 to 4           at least 155 of 312 (50%)      63, 42, 32, 18
sbc8_slice  sign-off's, seeds 2 to 4           at least 147 of 294 (50%)      58, 42, 32, 15
sbc_top     sign-off's, seed 2                 at least 627 of 2,052 (31%)    410, 217
sbc8_top    sign-off's, seed 2                 at least 812 of 2,670 (30%)    527, 285
=========== ================================== ============================== ===================

Distinct markers over all draws, by rule: sbc8_slice V5.M6.AUX.2 26,715, V4.M5.AUX.2 19,106, M1.S.2 12,149,
LIG.S.4-5 11,602, V2.M3.AUX.2 9,419, M4.S.5 6,070, M5.S.5 1,844, LIG.LISD.S.7 244, V0.S.1 229, M4.S.3 66,
M4.S.4 50, GATE.ACTIVE.S.4 5; sbc8_top V7.M8.AUX.2 177,180, V5.M6.AUX.2 91,714, V4.M5.AUX.2 90,263,
V2.M3.AUX.2 41,395, M1.S.2 33,902, LIG.S.4-5 32,794, M4.S.5 14,372, M5.S.5 5,308, V6.M7.AUX.2 900,
LIG.LISD.S.7 790, V0.S.1 540, GATE.S.1 484, M4.S.3 179, V1.S.4 128, M4.S.4 125, GATE.ACTIVE.S.4 13;
sbc_top as sbc8_top without V6.M7.AUX.2. V6.M7.AUX.2 did not appear in release 1.1's draws; it is among
the rules that stock blocks break, and its markers were not traced to their shapes (the eight-slice top's
new edge-gap straps carry M6 to M7 vias that the grid tool narrowed to 0.322 by 0.08 um).

What was not run or stays open
------------------------------

* ``make signoff`` ended with an error at the eight-slice configuration's targets (12 of 14), as above;
  the item stays in signoff/pending.
* The top's timing models read some setups at the slow corner more than 5 ps below flat timing
  (pessimistic): at six slices 12 of 288 (largest 6.1 ps), the far-row data outputs and, new in this
  release, one north data input of the near row; at eight slices 38 of 384 at eight (largest 10.5 ps, and five output holds at the slow corner up to 7.1 ps optimistic where flat timing reads 100.9 ps or more). Listed in signoff/pending.
* The slices' hold at the fast corner is thin: sign-off +2.0 ps (six slices) and +1.4 ps (eight), flat
  timing the same, against about 10 ps in release 1.1; it meets.
* One mutant survives at the slices and the eight-slice top (a header bit that is always 0, run record
  "Slice cells: register polarity").
* Flat timing's shift mode times only the registers that no clock gate drives; sign-off times the shift
  mode at each level.
* The SRAMs have a typical view only, so SRAM paths, power and drop are estimates.
* DRC windows that no draw covered were not checked.
