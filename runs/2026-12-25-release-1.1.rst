Release 1.1: six and eight slices signed off from one commit
=============================================================

Commit da79e40 was cloned into an empty folder with an empty build folder, and
``make -j2 signoff SIGNOFF_FLAGS="--record -j 6" FLAT_JOBS=1`` started at 23:23 on 2026-12-24. It rebuilt
all four levels from synthesis to GDS, both configurations side by side, ran the whole sign-off of each
slice and then of each top (the slice's run as the top's levels), and then the project's own checks of
each configuration (``make scan-shift``, ``make -j 1 flat-timing``, ``make targets``). The release runs
(``make release-6`` and ``make release-8`` with ``RELEASE_FLAGS="-j 6"``, each level with its own --out)
followed on the same build, and then ``make handoff`` for both configurations, ``make report-figures``
and ``make hold-cells top-hold-cells``. runs/2026-12-25-release-1.1.txt holds excerpts of the logs.

The final DEFs and parasitics of this build are byte for byte those of the build of the run record
"Eight-slice configuration: all four levels signed off" (sha256 of 6_final.def: sbc_slice 516dc3a9,
sbc8_slice b83889cb, sbc_top d502add8, sbc8_top 51625a03), so the flow repeats exactly at its thread
counts. Only the GDS headers' dates differ.

Verdicts
--------

========================== ================================ ================================ ==============
level                      ``make signoff`` (--record)      ``make release``                 finished
========================== ================================ ================================ ==============
sbc_slice                  SIGNOFF PASS, 29 passed          SIGNOFF PASS, 30 passed          23:48 / 01:17
sbc8_slice                 SIGNOFF PASS, 29 passed          SIGNOFF PASS, 30 passed          23:52 / 02:48
sbc_top                    SIGNOFF PASS, 30 passed          SIGNOFF PASS, 31 passed          00:35 / 02:03
sbc8_top                   SIGNOFF PASS, 30 passed          SIGNOFF PASS, 31 passed          00:52 / 03:59
========================== ================================ ================================ ==============

The project's own checks:

=============================== ======================================= =======================================
check                           six slices                              eight slices
=============================== ======================================= =======================================
scan shift                      PASS, 50 chains (slice 8)               PASS, 66 chains (slice 8)
flat timing, func, SS           setup +18.0 ps, hold +32.7 ps           setup +4.6 ps, hold +21.5 ps
flat timing, func, TT           setup +150.8 ps, hold +17.8 ps          setup +135.4 ps, hold +11.8 ps
flat timing, func, FF           setup +226.9 ps, hold +4.7 ps           setup +210.7 ps, hold +3.8 ps
flat timing, shift, SS          setup +5,304.2 ps, hold +32.7 ps        setup +5,408.1 ps, hold +21.1 ps
flat timing, shift, FF          setup +5,626.1 ps, hold +10.4 ps        setup +5,685.9 ps, hold +3.8 ps
targets                         13 of 14: FAIL port registers near      14 of 14
                                the reference at SS (worst -30.5 ps
                                against 30)
abstract pins and their test    pass (7,551 pins); the moved pin fails  pass (10,065 pins); the moved pin fails
model against flat              9 of 288 beyond 5 ps (largest 7.2)      12 of 384 beyond 5 ps (largest 7.4)
=============================== ======================================= =======================================

``make signoff`` therefore ended with an error: the six-slice configuration stopped at its targets,
and the eight-slice one completed. The six-slice miss is one register, the north store credit station
of column 1 (``g_credit[1].u_n_st_credit``), clocked at 625.4 ps at the slow corner where the reference
is 655.9 ps. The routed trim had predicted it 14.1 ps before the slices' arrival, and it came out
25.7 ps before them, so it keeps the requirement (every top register within 30 ps of the slices) and
misses the project's own 30 ps window around the reference by 0.5 ps. Its paths meet: flat timing gives
+18.0 ps of setup at the die pins at SS, and sign-off's port skew is 30.4 ps against 50. The layout was
not changed for it, and it stays in signoff/pending.

Figures
-------

================================= ================== ================== ================== ==================
figure                            sbc_slice          sbc8_slice         sbc_top            sbc8_top
================================= ================== ================== ================== ==================
setup WNS, SS, func (ps)          +31.9              +43.7              +18.0              +4.6
hold WNS, FF (ps)                 +10.4              +9.8               +8.2               +5.2
port register skew (ps)           16.1               13.1               30.4               22.1
clock reference SS / TT / FF (ps) 274.0/204.1/165.5  236.7/176.1/142.8  655.9/499.9/410.5  711.7/546.6/452.1
static drop (%)                   0.45               0.54               1.51 / 1.59        1.72 / 1.81
power on the workload (mW)        49.7               49.4               310.1              411.6
die area (um2)                    30,383             30,357             205,887            272,886
synthesized cells                 54,101             54,101             2,867              3,097
placed cells                      65,690             66,877             20,396             25,735
hold cells (scan links)           3,205 (81)         3,722 (79)         5,893 (99)         7,631 (178)
================================= ================== ================== ================== ==================

The figures are sign-off's (setup, hold, skew, clock reference, drop, power, area, cells) and
``make hold-cells top-hold-cells`` (hold cells). The tops' drop is VDD / VSS. The block as placed is
6 x 65,690 + 20,396 = 414,536 cells at six slices and 8 x 66,877 + 25,735 = 560,751 at eight, against
the requirements' estimate of about 228,000; synthesized, 327,473 and 435,905.

Clock reference and the neighbours' window
------------------------------------------

Flat timing now counts its port delays from the register nearest sign-off's reference, and reads the
same reference as sign-off at every corner in both configurations (``make report-figures``,
build/checks-sbc*_top/figures/clock_reference.txt). The window is how far the neighbours' link
registers may sit from the reference before a die-pin path fails, from the flat slacks.

======== ============================== ===================== ============================ =====================
corner   six slices: reference, window  north / south         eight slices: reference      north / south
======== ============================== ===================== ============================ =====================
slow     655.9 ps                       -35.4 to +18.0 /      711.7 ps                     -32.1 to +4.6 /
                                        -37.9 to +18.2 ps                                  -21.5 to +7.6 ps
typical  499.9 ps                       -18.4 to +80.5 /      546.6 ps                     -15.4 to +91.5 /
                                        -17.8 to +81.1 ps                                  -11.8 to +92.8 ps
fast     410.5 ps                       -4.7 to +62.8 /       452.1 ps                     -4.4 to +68.2 /
                                        -4.9 to +62.4 ps                                   -3.8 to +68.5 ps
======== ============================== ===================== ============================ =====================

The early bound at the fast corner is input hold into the slices' port registers (eight slices:
``s_ld_hdr[301]`` into slice 7, +3.8 ps). The late bound at the slow corner is input setup into the
credit stations. At eight slices the top's registers range over 696.1 to 725.3 ps (SS), 531.7 to
560.6 ps (TT) and 436.5 to 474.2 ps (FF), against the slices' mean of 712.1, 543.1 and 449.5 ps.

Stated risks, eight slices
--------------------------

From ``make report-figures CONFIG=8``. Each south-row slice crosses the north row with 634 bits, and each
north-row slice the south row with 601 or 602, on 19.5 to 21.8% of the free M7 tracks over a slice; the spine's
columns use 37.2 to 40.6% of theirs. The far-row stage keeps +58.2 ps of setup at SS (slice 6, input)
and +24.4 ps of hold at FF (slice 0, input). Every slice has a store latency of 6 and a load latency of
5 cycles. Worst flat paths at SS (setup) and FF (hold): across the slice boundary +46.4 / +3.8 ps, from
the SRAM read +65.6 / +171.1 ps, into the SRAMs +64.8 / +13.6 ps, through the scatter +109.5 / +11.4 ps.

What changed since the last signed-off layouts
----------------------------------------------

Nothing that a layout depends on. Flat timing runs on four threads and reads the risk paths only at
the corner that binds them (setup at slow, hold at fast): its first functional case at eight slices had
not finished in 34 minutes on one thread, and now a functional case takes 8 to 22 minutes. Its slacks
were the same at one and four threads on the eight-slice layout (setup and hold WNS at SS compared).
The model-against-flat harness clocks the neighbours' registers at flat timing's reference of each
corner, where it took release 1.0's figures for both configurations.

DRC beyond the drawn windows
----------------------------

Sign-off's DRC draws a fifth of the windows. Further draws ran on the eight-slice layouts with
``make drc-seed LEVEL=... SEED=N`` (``--only drc --seed N``), on a build whose final DEFs equal this
build's (the clean build of commit 7efec82 in the run record "Eight-slice configuration: all four
levels signed off"; the GDS differ only in their dates).
Every draw passed: no marker beyond the rules that stock blocks break. ``scripts/drc_coverage.py``
counted the windows (a clip is placed on the window grid by the median of its layers' centres, so two
neighbouring windows can count as one, and the shares are lower bounds):

=========== ================================== ============================== ===================
level       draws                              windows covered                new windows a draw
=========== ================================== ============================== ===================
sbc8_slice  sign-off's, seeds 2 to 7           at least 200 of 330 (61%)      66, 47, 33, 17, 14,
                                                                              15, 8
sbc8_top    sign-off's, seeds 2 and 3          at least 1,083 of 2,790 (39%)  556, 291, 236
=========== ================================== ============================== ===================

A draw of seed 4 on the top was stopped unfinished to leave the cores to the release runs. Distinct
markers over all draws, by rule: slice V5.M6.AUX.2 38,025, V4.M5.AUX.2 25,200, M1.S.2 14,687,
LIG.S.4-5 14,138, V2.M3.AUX.2 12,327, M4.S.5 7,878, M5.S.5 2,180, LIG.LISD.S.7 346, V0.S.1 259, M4.S.3 97,
M4.S.4 67, GATE.ACTIVE.S.4 4; top V7.M8.AUX.2 239,372, V5.M6.AUX.2 137,858, V4.M5.AUX.2 124,938,
V2.M3.AUX.2 57,655, M1.S.2 44,904, LIG.S.4-5 43,758, M4.S.5 22,405, M5.S.5 6,966, LIG.LISD.S.7 896,
V0.S.1 647, M4.S.3 286, M4.S.4 188, V1.S.4 128, GATE.S.1 99, GATE.ACTIVE.S.4 13. The six-slice top of this
release was checked on sign-off's own draw of 427 of its 2,133 windows only; its slice is release 1.0's
layout, on which seven draws covered at least 187 of 325 windows.

What was not run or stays open
------------------------------

* ``make signoff`` ended with an error at the six-slice configuration's targets (13 of 14), as above;
  the item stays in signoff/pending.
* The top's timing models read far-row output setup at the slow corner up to 7.2 ps (six slices) and
  7.4 ps (eight slices) below flat timing, beyond the 5 ps that the harness allows; pessimistic, and
  listed in signoff/pending.
* Flat timing's shift mode times only the registers that no clock gate drives (6,303 of 97,917 at six
  slices and 8,402 of 130,118 at eight, as its clock reports state), since its timer passes no rising
  clock through a gate whose test enable is held open. Sign-off times the shift mode at each level.
* The layout tool's own timer was tried on the eight-slice flat case at the typical corner and ran it in
  18 s, but it took the port delays' reference register about 37 ps later than its own clock report and
  read a hold miss that the sign-off timer does not; flat timing stays in the sign-off timer.
* The SRAMs have a typical view only, so SRAM paths, power and drop are estimates.
* DRC windows that no draw covered were not checked.
