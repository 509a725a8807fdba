Releases
========

1.5
---

Commit e1a819f. It is release 1.4's design, unchanged in RTL, constraints, flow and layout, under the
specification's current testbench. That bench ends its ``unexpected`` run, whose L2 slices have store
buffers of two to eight entries, with the case of a merge return with no pending entry behind returns
that wait for a store-out credit, in three rounds, the third a return for the sector whose own return
waits next in the merge-return buffer; and it sends that run's second return for a merged sector only
once no store of the sector is still coalescing. The bench has twelve runs. From a clean checkout of
the commit with an empty build folder, ``make -j2 signoff`` rebuilt all four levels to GDS, each final
DEF byte for byte release 1.4's, and gave SIGNOFF PASS at sbc_slice, sbc8_slice and sbc_top; the
machine's memory limit ended its eight-slice top run, and ``make CONFIG=8 signoff-config`` on the same
build gave SIGNOFF PASS at sbc8_slice and sbc8_top. The release runs gave SIGNOFF PASS at sbc_slice,
sbc8_slice and sbc_top; the eight-slice top's was stopped unfinished. The run record is
runs/2026-12-26-release-1.5.rst.

Every figure is release 1.4's, as the layouts are (table of 1.4 below): cells 452,176 and 335,851,
power 343.6 and 254.7 mW, slice setup +11.6 and +6.5 ps, top setup +13.2 and +23.0 ps (eight and six
slices), targets 14 of 14 at each. Coverage is 100%; mutants 96.7% at both slices, 100% at the
six-slice top and 93.3% at the eight-slice top.

Known limits:

* The design is signed off by the requirements' rule only once one whole ``make signoff`` run passes at
  every level: here the eight-slice top passed in a second make of its configuration on the same build
  (signoff/pending).
* The slices' sign-off mutant run leaves one survivor: bit 5 of packed byte 2 into lane 31 of the
  scatter crossbar stuck at 0, which the bench does not reach (lane 31 takes packed byte 2 only when
  exactly two lower lanes are kept). The scatter unit testbench (``make unit-tests``) catches it at seed
  1 and not at seed 2 (run record).
* The slices' setup margin is thinner than in 1.3 (+11.6 and +6.5 ps against +17.6 and +22.6 ps),
  on the store-in head's issue choice, and the eight-slice top's (+13.2 against +47.1 ps) on the
  far-row outputs.
* A hold through the top's timing models reads up to 0.30 ps (six slices) and 0.28 ps (eight) above
  flat timing at the slow corner, where none may (signoff/pending). Every sampled slack agrees within
  1.6 ps.
* The units that changed in release 1.4, the link receivers and the staging unit, differ from their
  release 1.1 form in function, so ``make unit-equivalence`` ends with an error on those three (their
  ports differ); the other four units prove equal.
* The SRAMs have a typical timing view only; SRAM paths, power and drop are estimates.
* The windows that no DRC draw covered were not checked (run record).

1.4
---

Commit 6197fff. It mends two faults of release 1.3 and changes nothing else that the block does. A
merge return with no pending entry is now dropped as it arrives, whatever waits in the merge-return
buffer, with its merge credit returned at once (interface specification, section Order where requests
meet), and the shift-mode constraints that the hand-off carries hold the scan flops' SE pins at 1 in
place of ``scan_en``, so that every register keeps its clock in an OpenSTA-based timer (implementation
plan, section Unmatched merge returns and shift constraints). The repair needs more cells than the
spares hold, so the block is laid out again from synthesis on, in release 1.3's outlines, with its
pins, die pins, bumps and neighbours' clock kept. From a clean checkout of the commit with an empty
build folder, ``make -j2 signoff`` rebuilt all four levels to GDS and gave SIGNOFF OPEN at each: every
check passed but the design check's count of bench runs, thirteen where it allows twelve, since the
unmatched-return case then had a run of its own, and at the tops the levels check, which an open slice
leaves open. No release run was made. The run record is runs/2026-12-26-release-1.4.rst. Release 1.5
signs off the same design and layouts.

======================================= ============================== ==============================
figure                                  eight slices                   six slices
======================================= ============================== ==============================
bench run ``strayhang``, 1.3 -> 1.4     fails -> passes                fails -> passes
cells, placed                           8 x 53,429 + 24,744 = 452,176  6 x 52,960 + 18,091 = 335,851
                                        (1.3: 444,670; target 476,600) (1.3: 334,501)
slice setup / hold                      +11.6 ps (SS) / +6.3 ps (FF)   +6.5 ps / +4.5 ps
top setup / hold (slice as its model)   +13.2 ps / +10.2 ps            +23.0 ps / +10.2 ps
flat timing, func                       +11.6 ps setup (SS),           +6.5 ps setup (SS),
                                        +5.7 ps hold (FF)              +4.5 ps hold (FF)
flat timing, shift, registers timed     131,058 of 131,058             98,565 of 98,565
shift constraints, registers timed      slice 16,155, top 131,058      slice 16,145, top 98,565
static drop                             slice 0.39%, top 1.65%         slice 0.47%, top 1.61%
power on the workload                   40.8 mW a slice, 343.6 mW      40.3 mW a slice, 254.7 mW
                                        (1.3: 339.9; target 370)       (1.3: 253.1)
clock reference SS / TT / FF            719.1 / 550.2 / 453.9 ps       655.5 / 496.8 / 406.1 ps
``make targets``                        14 of 14                       14 of 14
======================================= ============================== ==============================

Known limits:

* No level is signed off: the four verdicts are SIGNOFF OPEN on the bench-run count alone (see
  above).
* The slices' setup margin is thinner than in 1.3 (+11.6 and +6.5 ps against +17.6 and +22.6 ps),
  on the store-in head's issue choice, and the eight-slice top's (+13.2 against +47.1 ps) on the
  far-row outputs.
* A hold through the top's timing models reads up to 0.30 ps (six slices) and 0.28 ps (eight) above
  flat timing at the slow corner, where none may (signoff/pending). Every sampled slack agrees within
  1.6 ps.
* The units that changed, the link receivers and the staging unit, differ from their release 1.1 form
  in function, so ``make unit-equivalence`` ends with an error on those three (their ports differ);
  the other four units prove equal.
* Release 1.3's base layers and its spare cells are not reused; this layout has its own spares, in the
  same clusters.
* The SRAMs have a typical timing view only; SRAM paths, power and drop are estimates.
* The windows that no DRC draw covered were not checked (run record).

1.3
---

Commit 3bbf9e6, the block's base-layer tape-out. It keeps release 1.2's RTL, function, ports, outlines,
slice pitch, die-pin positions and bumps, and adds spare cells to the base of every level, so that a
later change of function can be made in the metal layers alone (integration notes, section Spare
cells). The neighbours stay clocked at release 1.2's reference; the eight-slice clock windows now pass,
the top's timing models are written from both levels' netlists and wires, and flat timing in scan
shift times every register (implementation plan, section Spare cells and the clock windows). From a
clean checkout of the commit with an empty build folder, ``make -j2 signoff`` rebuilt all four levels
to GDS and gave SIGNOFF PASS at both slices and at the six-slice top; its eight-slice top run was killed
by the machine's memory limit, and the eight-slice configuration's sign-off and own checks were run
again on the same build, with SIGNOFF PASS at both levels. The release runs gave SIGNOFF PASS at all
four levels. The run record is runs/2026-12-26-release-1.3.rst.

======================================= ============================== ==============================
figure                                  eight slices                   six slices
======================================= ============================== ==============================
cells, placed                           8 x 52,425 + 25,270 = 444,670  6 x 52,301 + 20,695 = 334,501
                                        (1.2: 440,960; target 476,600) (1.2: 331,901)
spare cells                             8 x 560 + 476 = 4,956          6 x 490 + 414 = 3,354
slice setup / hold                      +17.6 ps (SS) / +6.8 ps (FF)   +22.6 ps / +2.8 ps
top setup / hold (slice as its model)   +47.1 ps / +10.1 ps            +34.2 ps / +10.3 ps
flat timing, func                       +17.6 ps setup (SS),           +22.6 ps setup (SS),
                                        +6.8 ps hold (FF)              +4.8 ps hold (FF)
flat timing, shift, registers timed     130,778 of 130,778             98,355 of 98,355
static drop                             slice 0.48%, top 1.63%         slice 0.44%, top 1.82%
power on the workload                   40.4 mW a slice, 339.9 mW      40.0 mW a slice, 253.1 mW
                                        (1.2: 338.2; target 370)       (1.2: 253.2)
clock reference SS / TT / FF            713.5 / 547.2 / 452.6 ps       664.9 / 502.7 / 410.1 ps
``make targets``                        14 of 14                       14 of 14
======================================= ============================== ==============================

Known limits:

* A hold through the top's timing models reads up to 0.40 ps (six slices) and 0.30 ps (eight) above flat
  timing at the slow corner, where none may (signoff/pending). Every sampled slack agrees within 2.0 ps.
* At six slices the earliest slice port register stands 30.0 ps before the reference at the slow
  corner, on the project's window.
* The slices carry more hold cells than in 1.2 (1,715 at eight slices, 1,421 at six), since the ECO
  repairs hold to 10 ps; the slices' hold at the fast corner is +6.8 and +2.8 ps.
* The spare clusters' flops and gates are unused; a fix that takes them into use needs its own
  sign-off configuration with the base layers frozen (integration notes, section Spare cells).
* The SRAMs have a typical timing view only; SRAM paths, power and drop are estimates.
* The windows that no DRC draw covered were not checked (run record).

1.2
---

Commit 8917bc4. It takes cells and power out of both configurations for the next base-layer tape-out,
with nothing that the block does, its ports, pin order, budgets, credit classes, depths, latency or SRAMs
changed (implementation plan, section Area and power recovery). Each SRAM's clock is gated by the SRAM's
own enable; registers are stored inverted where the flip-flop's inverted output then feeds the logic; the
store-in head's tag lookup compares the two ways of the set read out, and the scatter crossbar's lane L
selects among bytes 0 to L; hold is repaired once at each level, on the routed wires. Each recoded unit is
proven equal to its release 1.1 form, and the scatter crossbar, which no register pairing proves, has a
unit testbench against the reference model. The outlines are derived again by release 1.1's rules, so the
slice pitch and the die shrink and every die pin moves along its edge, keeping its place in each layer's
order; the clock reference stays within 10 ps of release 1.1's at every corner (integration notes,
section Changes in release 1.2). From a clean checkout of the commit with an empty build folder,
``make -j2 signoff`` rebuilt all four levels to GDS and gave SIGNOFF PASS at each, and the release runs
gave SIGNOFF PASS at all four with the release bars. The run record is runs/2026-12-25-release-1.2.rst.

``make handoff`` and ``make handoff CONFIG=8`` build the views as in 1.1; the committed text views in
views/ and views/sbc8 are release 1.2's.

======================================= ============================== ==============================
figure                                  six slices                     eight slices
======================================= ============================== ==============================
slices, die                             2 rows of 3, 755.8 x 260.3 um  2 rows of 4, 880.3 x 293.2 um
cells, synthesized                      6 x 43,557 + 2,875 = 264,217   8 x 43,557 + 3,094 = 351,550
cells, placed                           6 x 52,315 + 18,011 = 331,901  8 x 52,084 + 24,288 = 440,960
                                        (1.1: 414,536)                 (1.1: 560,751; target 476,600)
slice setup / hold                      +12.2 ps (SS) / +2.0 ps (FF)   +8.0 ps / +1.4 ps
top setup / hold (slice as its model)   +59.2 ps (SS) / +10.0 ps (FF)  +54.5 ps / +7.2 ps
flat timing, func                       +12.2 ps setup (SS),           +7.9 ps setup (SS),
                                        +2.0 ps hold (FF)              +1.4 ps hold (FF)
static drop                             slice 0.45%, top 1.74% /       slice 0.50%, top 1.72% /
                                        1.56%                          1.56%
power on the workload                   40.1 mW a slice, 253.2 mW      40.2 mW a slice, 338.2 mW
                                        (1.1: 310.1 mW)                (1.1: 411.6 mW; target 370)
clock reference SS / TT / FF            654.0 / 500.2 / 411.8 ps       717.4 / 548.3 / 451.8 ps
``make targets``                        14 of 14                       12 of 14 (see below)
======================================= ============================== ==============================

Known limits:

* ``make signoff`` ends with an error, since the eight-slice configuration's ``make targets`` misses two
  items at the slow corner: the top's latest register is clocked 30.4 ps after the slices' register mean,
  and the earliest slice port registers 35.5 ps before the clock reference, where the project's windows
  are 30 ps (signoff/pending). The reference itself is within 10 ps of release 1.1's at every corner,
  sign-off's port skew is 14.7 ps (limit 50), and every die-pin path meets in flat timing.
* Every die pin moved along its edge with the new slice pitch; each layer's pin order is release 1.1's
  (integration notes, section Changes in release 1.2).
* The slices' hold at the fast corner is thin, +2.0 ps (six slices) and +1.4 ps (eight) in sign-off and
  flat timing alike.
* The block as placed holds about 332,000 cells at six slices and 441,000 at eight, against the estimate
  of about 228,000.
* The SRAMs have a typical timing view only; SRAM paths, power and drop are estimates.
* Sign-off's DRC checks a drawn fifth of the windows; further draws covered at least half of each slice's
  and 30% of each top's windows (run record), and the windows that no draw covered were not checked.
* The top's timing models read some setups at the slow corner more than 5 ps below flat timing
  (pessimistic): 12 of 288 at six slices (largest 6.1 ps) and 38 of 384 at eight (largest 10.5 ps, and five output holds at the slow corner up to 7.1 ps optimistic where flat timing reads 100.9 ps or more) at eight, listed in signoff/pending.
* One mutant survives at the slices and the eight-slice top: a header bit that is always 0.
* Flat timing's shift mode times only the registers that no clock gate drives; sign-off times the shift
  mode in full at each level.

1.1
---

Commit da79e40. It adds the eight-slice configuration beside the six-slice one: the same RTL (one change
after the freeze, commit 3fda16b, which puts the slices in a generate loop and is proven to give release
1.0's six-slice netlist), the same scripts, and levels ``sbc8_slice`` and ``sbc8_top`` with their own
outlines. From a clean checkout of that commit with an empty build folder, ``make -j2 signoff`` rebuilt
all four levels to GDS and gave SIGNOFF PASS at each, and ``make release`` gave SIGNOFF PASS at all four
with the release bars. The run record is runs/2026-12-25-release-1.1.rst.

The release contains what 1.0 contains, for both configurations. ``make handoff`` builds the six-slice
views into build/handoff/ and ``make handoff CONFIG=8`` the eight-slice views into build/handoff8/; the
text views of moderate size are committed in views/ and views/sbc8.

======================================= ============================== ==============================
figure                                  six slices                     eight slices
======================================= ============================== ==============================
slices, die                             2 rows of 3, 787.8 x 261.4 um  2 rows of 4, 920.5 x 296.5 um
cells, synthesized                      6 x 54,101 + 2,867 = 327,473   8 x 54,101 + 3,097 = 435,905
cells, placed                           6 x 65,690 + 20,396 = 414,536  8 x 66,877 + 25,735 = 560,751
slice setup / hold                      +31.9 ps (SS) / +10.4 ps (FF)  +43.7 ps / +9.8 ps
top setup / hold (slice as its model)   +18.0 ps (SS) / +8.2 ps (FF)   +4.6 ps / +5.2 ps
flat timing, func                       +18.0 ps setup (SS),           +4.6 ps setup (SS),
                                        +4.7 ps hold (FF)              +3.8 ps hold (FF)
static drop                             slice 0.45%, top 1.51% /       slice 0.54%, top 1.72% /
                                        1.59%                          1.81%
power on the workload                   49.7 mW a slice, 310.1 mW      49.4 mW a slice, 411.6 mW
clock reference SS / TT / FF            655.9 / 499.9 / 410.5 ps       711.7 / 546.6 / 452.1 ps
``make targets``                        13 of 14 (see below)           14 of 14
======================================= ============================== ==============================

Known limits:

* ``make signoff`` ends with an error, since the six-slice configuration's ``make targets`` misses one
  item: the north store credit station of column 1 is clocked 30.5 ps before the clock reference at the
  slow corner, where the project's window is 30 ps (signoff/pending). It lies 25.7 ps before the slices,
  within the requirement's 30 ps, and its paths meet in flat timing and sign-off.
* The six-slice layout differs from release 1.0's in the top's clock and station buffering (the
  generate loop leaves the six-slice netlist unchanged), so its clock reference moved by up to 12.4 ps
  and the neighbours must be clocked at 1.1's figures (integration notes, section Clock).
* The block as placed holds about 415,000 cells at six slices and 561,000 at eight, against the estimate
  of about 228,000.
* The SRAMs have a typical timing view only, as in 1.0; SRAM paths, power and drop are estimates.
* Sign-off's DRC checks a drawn fifth of the windows; further draws covered more (run record), and the
  windows that no draw covered were not checked.
* The top's timing models read the setup of far-row data outputs at the slow corner more than 5 ps below
  flat timing: 9 of 288 slacks at six slices (largest 7.2 ps) and 12 of 384 at eight (largest 7.4 ps),
  both listed in signoff/pending. They are pessimistic there and within 5 ps elsewhere.
* The neighbours' early window at the fast corner is 4.7 ps at six slices and 3.8 ps at eight, and the
  late window at the slow corner 4.6 ps on the eight-slice north edge.
* Flat timing's shift mode times only the registers that no clock gate drives (6,303 of 97,917 at six
  slices, 8,402 of 130,118 at eight): in its timer a gate whose test enable is held open passes no rising
  clock. Sign-off times the shift mode in full at each level.

1.0
---

Commit 0ebddef, with the RTL frozen at commit 3e5b1b1. From a clean checkout of that commit with an
empty build folder, ``make signoff`` gave SIGNOFF PASS at the slice and at the top, and ``make release``
gave SIGNOFF PASS at both levels with the release bars. The run record is
runs/2026-12-24-release-1.0.rst.

The release contains the RTL and its testbench, the constraints of both modes, the flow of both levels
from synthesis to GDS with its ECO and clock-trim stages, the sign-off configuration, and the documents.
``make handoff`` builds the views that the chip receives (README, section Hand-off views), and the text
views of moderate size are committed in views/.

======================================= ===============================================================
figure                                  1.0
======================================= ===============================================================
slices                                  6 in two rows of three, 787.8 x 261.4 um
cells, synthesized                      6 x 54,101 + 2,867 = 327,473
cells, placed                           6 x 65,690 + 19,355 = 413,495 (24,217 hold cells)
slice setup / hold                      +31.9 ps (SS) / +10.4 ps (FF)
top setup / hold (slice as its model)   +10.7 ps (SS) / +7.5 ps (FF)
flat timing, func                       +10.0 ps setup (SS), +1.2 ps hold (FF)
static drop                             slice 0.45%, top 1.36% (VDD) and 1.49% (VSS)
power on the workload                   49.7 mW a slice, 310.1 mW for the block
======================================= ===============================================================

Known limits:

* Six slices are built of the eight that the L2 port was planned for, since the first synthesis found a
  slice twice the estimated size.
* The block as placed holds about 413,000 cells against the estimate of about 228,000. The slice is
  about twice the planned 27,000 cells at synthesis, and placement adds taps, clock buffers, repair
  and hold cells.
* The SRAMs have a typical timing view only. Their paths are derated by 10% at the slow and fast
  corners, and power and drop take the stated 5 mW for each SRAM, so those figures are estimates.
* Sign-off's DRC checks a drawn fifth of the windows. Further draws covered more of each die (run
  record), and the windows that no draw covered were not checked.
* The top's timing models read the setup of the far-row data outputs at the slow corner more than 5 ps
  below flat timing (listed in signoff/pending). They are pessimistic there and within 5 ps elsewhere.
* Flat timing leaves +1.2 ps of hold at the die pins at the fast corner in functional mode and +0.6 ps
  in shift mode, counted from its own reference register. The neighbours' registers may be that much
  earlier than the reference (integration notes, section Clock).
* Flat timing was run at the slow and fast corners only. The typical corner is timed by sign-off with
  the slice as its model.
