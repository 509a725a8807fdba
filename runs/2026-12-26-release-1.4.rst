Release 1.4: unmatched merge returns dropped on arrival, shift constraints that keep every clock
================================================================================================

Two faults of release 1.3 are mended here, and the block is laid out again from synthesis on.

A merge return with no pending entry was dropped only at the head of the merge-return buffer. The
bench's ``strayhang`` run holds an L2 slice's merge reads at its buffer head until a merge credit is
free, fills that buffer with three merge reads and a merged write, and then spends the one merge credit
that comes back on a return for a sector with no entry (first round) or a second return for the sector
just accepted (second round). On release 1.3's RTL the run failed at six and at eight slices, "not
drained after 1500 cycles", with the unmatched return waiting behind three returns that each wait for
a store-out credit (``signoff run ... --only bench``, 16 items, 15 passed, at both slice counts). With
the lookup moved to the load-in port register, the run passes at both, with the other twelve runs
(16 of 16 items). The bench now has thirteen runs, where the sign-off command's design check allows
twelve, and that item stands in signoff/pending as a tool row.

The shift constraints held ``scan_en`` at 1. Read on the eight-slice slice's final netlist with that
case value, the shift constraints time 1,100 of its 16,151 registers (the ungated ones) and report
nothing missing; with the value on the scan flops' SE pins, all 16,151. ``make handoff`` now runs
that count on both levels' files and its test on a copy held on ``scan_en``.

No metal-only change was tried: the repair needs a new transition and an entry decode at every one of
the 128 staging entries and a 35-flop queue, some 640 gates against a slice's 400 spare gates and 80
spare flops (implementation plan, section Unmatched merge returns and shift constraints). The slice
outlines of release 1.3 are kept, so the abstracts, die pins and bumps are release 1.3's byte for byte.

Closure
-------

The first layouts of the repaired RTL, with the outline still derived from the synthesized area,
grew the six-slice slice by 0.49 um and the eight-slice one by a row, which moved every die pin; the
outline was then kept. On the kept outline the sign-off of the eight-slice slice missed one setup end
by 1.5 ps, from the store-in head's full flag to the clock gate of the head register (slow corner), and
the six-slice slice met it by 0.7 ps. Both slices' timing models then gave a minimum period over
1000 ps (1001.9 and 1000.006 ps), which failed both tops' ``min_period`` item. At the eight-slice top
the scan output ``scan_out[65]`` was left without a buffer, and in the second round the window
broadcast into column 0's station missed hold by 18.2 ps at the fast corner.

================================================ ============================ ============================
change                                           six slices                   eight slices
================================================ ============================ ============================
head register behind four gates                  flow -10.5 ps on the gates,  flow +5.0 ps
                                                 the flag on a late leaf
flag one tree level earlier (slice ECO)          moved 31.1 ps; flow +0.0 ps, stays (input 18.3 ps after
                                                 sign-off +6.5 ps             the move); sign-off +11.6 ps
slice model minimum period, slow corner          993.5 ps                     988.4 ps
scan restitch keeps the port's own buffer        no change                    scan_out[65] buffered
hold round on the ECO's wires (5_5_hold)         no miss (+5.9 ps), unchanged 5 delay cells, +9.6 ps
================================================ ============================ ============================

Runs
----

Commit 6197fff was cloned into an empty folder with an empty build folder, and
``make -j2 signoff SIGNOFF_FLAGS="--record -j 4" FLAT_JOBS=1`` started at 14:08 on 2026-12-26. It rebuilt
all four levels from synthesis to GDS, both configurations side by side, ran the whole sign-off of each
slice and then of each top, and then the project's own checks. To save time, flat timing cases were
also run by their file names while the tops' sign-off ran (the six-slice ones with ``make CONFIG=6 -j 2
flat-timing``, and the eight-slice slow corner and the shift mode's fast corner); one eight-slice case
that both ran (functional, typical) ran twice. One such call at eight slices, made after 1e1eae0 had
changed the top's make file, began to rebuild the top from its floorplan and was stopped within the
placement stage; its floorplan came out as before (the die-pin order equal to the committed one), and the
later eight-slice calls held the top's stage stamps as built (``make -o``). runs/2026-12-26-release-1.4.txt
holds excerpts of the logs.

``make handoff`` at six slices first ended with an error in shift-registers-test: under the recipes'
errexit the timer's failing run, which the test expects, ended the recipe before its status was taken
(the check itself had read 1,094 of 16,145 registers on the copy held on ``scan_en``). Commit 1e1eae0
mends that recipe, the flat-timing test's and the flat case's. ``make CONFIG=6 handoff`` at 1e1eae0 then
rebuilt the six-slice top from its floorplan, since the make file is a stage input, with the final DEF
byte for byte the same (sha256 74c01aac), and ended without an error (16:24 to 16:45).

Sha256 of 6_final.def: sbc_slice 5184bf41, sbc8_slice 6326ac08, sbc_top 74c01aac, sbc8_top a4e1cbb9,
the same as on the development build, where the closure steps above were judged.

Verdicts
--------

========================== ============================================= ==========
level                      sign-off (--record)                           finished
========================== ============================================= ==========
sbc_slice                  SIGNOFF OPEN, 28 passed; open: design         14:42
sbc8_slice                 SIGNOFF OPEN, 28 passed; open: design         14:44
sbc_top                    SIGNOFF OPEN, 28 passed; open: design, levels 15:45
sbc8_top                   SIGNOFF OPEN, 28 passed; open: design, levels 16:07
========================== ============================================= ==========

The one open item of each level is the design check's ``bench/runs``, "13 runs (at most 12)", which
signoff/pending lists as a limit of the command; at the tops the levels check is open because the
slices' runs are. Not applicable by the command's own verdict: frozen, antenna, faults and record (the runs
wrote runs/signoff.csv with --record), and levels at the slices.
No release run was made, since the release bars allow nothing open.

Sign-off's figures: ``setup_slack_ns`` 0.006537, 0.011637, 0.022982 and 0.013207, ``hold_slack_ns``
0.004508, 0.006273, 0.010158 and 0.010187, ``power_mw`` 40.344, 40.813, 254.711 and 343.606,
``placed_cells`` 52,960, 53,429, 18,091 and 24,744, ``ir_drop_pct`` 0.47, 0.39, 1.61 and 1.65 (sbc_slice,
sbc8_slice, sbc_top, sbc8_top). Mutants: 29 of 30 and 20 of 20 at both slices, 30 of 30 and 20 of 20 at
the six-slice top, 28 of 30 and 20 of 20 at the eight-slice top. The two survivors there change no
output, as read from the RTL (not proved by a tool, which judged the design too large): bit 11 of a lane
after the gather's distance-8 stage (``after_eight``, slice 3) is read by no later stage, which takes
bit 12 and the byte, and store-out header bit 47 (``out_payload_n[303]``, slice 6) is the constant 0
that the interface gives it, held inverted, so stuck at 1 it stays 0.

The project's own checks:

=============================== ======================================= =======================================
check                           eight slices                            six slices
=============================== ======================================= =======================================
scan shift                      PASS, 66 chains (slice 8)               PASS, 50 chains (slice 8)
flat timing, func, SS           setup +11.6 ps, hold +21.4 ps           setup +6.5 ps, hold +28.8 ps
flat timing, func, TT           setup +190.0 ps, hold +16.6 ps          setup +186.7 ps, hold +17.4 ps
flat timing, func, FF           setup +244.2 ps, hold +5.7 ps           setup +244.5 ps, hold +4.5 ps
flat timing, shift, SS          setup +3,812.7 ps, hold +21.4 ps        setup +4,216.5 ps, hold +28.8 ps
flat timing, shift, TT          setup +4,383.4 ps, hold +16.6 ps        setup +4,696.7 ps, hold +17.4 ps
flat timing, shift, FF          setup +4,712.0 ps, hold +5.7 ps         setup +4,971.6 ps, hold +4.5 ps
registers timed (every case)    131,058 of 131,058, SRAM clocks 24      98,565 of 98,565, SRAM clocks 18
shift constraints (hand-off)    slice 16,155 of 16,155, top 131,058 of  slice 16,145 of 16,145, top 98,565 of
                                131,058; the copy on scan_en 1,104 of   98,565; the copy on scan_en 1,094 of
                                16,155 and fails, as it should          16,145 and fails, as it should
targets                         14 of 14                                14 of 14
abstract pins and their test    pass; the moved pin fails               pass; the moved pin fails
model against flat              0 of 384 beyond 5 ps (largest 1.6 ps)   0 of 288 beyond 5 ps (largest 1.4 ps)
largest model hold above flat   +0.28 ps slow, +0.14 ps fast            +0.30 ps slow, +0.17 ps fast
=============================== ======================================= =======================================

``make targets`` at six slices: reference 655.5, 496.8 and 406.1 ps (+1.5, -3.4 and -5.7 from 654.0,
500.2 and 411.8 ps), port registers 629.1 to 665.7 ps at the slow corner (worst -26.4 ps), 481.8 to
509.6 ps typical, 399.4 to 424.6 ps fast (worst +18.5 ps), slice starting utilization 46.46%, drop
0.47 + 1.61 = 2.08%. At eight slices: reference 719.1, 550.2 and 453.9 ps (+1.7, +1.9 and +2.1 from 717.4, 548.3 and
451.8 ps), port registers 696.7 to 726.8 ps at the slow corner (worst -22.4 ps), 533.7 to 563.7 ps
typical, 443.0 to 473.1 ps fast (worst +19.2 ps), slice starting utilization 46.48%, drop
0.39 + 1.65 = 2.03%.

``make CONFIG=6 flat-timing-test`` at 1e1eae0 on this build: with one slice gate's enable held, the
shift case at the fast corner times 98,488 of 98,565 registers and fails, as it should (17:28).

Before and after
----------------

=============================== ============================== ============================== ============================== ==============================
figure                          eight slices, 1.3              eight slices, 1.4              six slices, 1.3                six slices, 1.4
=============================== ============================== ============================== ============================== ==============================
bench ``strayhang``             fails                          passes                         fails                          passes
cells placed                    444,670                        452,176                        334,501                        335,851
slice cells placed              52,425                         53,429                         52,301                         52,960
top cells placed                25,270                         24,744                         20,695                         18,091
slice setup / hold              +17.6 / +6.8 ps                +11.6 / +6.3 ps                +22.6 / +2.8 ps                +6.5 / +4.5 ps
top setup / hold                +47.1 / +10.1 ps               +13.2 / +10.2 ps               +34.2 / +10.3 ps               +23.0 / +10.2 ps
power                           339.9 mW                       343.6 mW                       253.1 mW                       254.7 mW
drop, slice / top               0.48 / 1.63%                   0.39 / 1.65%                   0.44 / 1.82%                   0.47 / 1.61%
clock reference SS              713.5 ps                       719.1 ps                       664.9 ps                       655.5 ps
=============================== ============================== ============================== ============================== ==============================

Not run or unchecked
--------------------

* No release run (the release bars allow nothing open), no ``make breakdown``, no ``make report-figures``
  (the neighbours' windows of the integration notes are release 1.3's), and no further DRC draws: the
  DRC windows that sign-off's own draws did not cover (slices 59 of 294 and 63 of 312, tops 534 of
  2,670 and 411 of 2,052 drawn) are unchecked.
* The SRAM figures rest on typical-only views.
