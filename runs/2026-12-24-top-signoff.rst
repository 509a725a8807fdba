Top sign-off: extraction, clock trims and the M9 width rule
=========================================================

The top (RTL at commit 3e5b1b1) was taken again from synthesis to GDS with the flow of commit 47c06ef
on 8 threads (``make top-gds TOP_THREADS=8``), on slice views written from the slice's final database
and its OpenROAD extraction. The slice's layout did not change. The top was then judged by a whole
``signoff run signoff/sbc_top.toml -j 12`` (``build/signoff-top``), by ``make flat-timing`` and by
``make targets``.

Extraction
----------

The last round's hold miss at the die pins (-7.4 ps) was not a timing problem of the layout but of the
flow's view of it. The flow used the router's extraction, which takes the via cuts as shorts, while
sign-off extracts with OpenROAD and the kit's via resistances (17.2 ohm a cut on V1 to V3, down to 6.3 on V8).
Read with sign-off's parasitics, the trunk's stages came 5 to 18% slower, and the worst die-pin path
read -7.38 ps where the flow's own parasitics gave +10.98 ps. The routed stages of the top, and the
final slice for its views, flat timing and the hand-off, are now extracted by OpenROAD from the DEF
with the via resistances of the platform's RC settings (``flow/extract.tcl``). On the same layout this
extraction gave exactly sign-off's -7.38 ps.

A second flaw hid behind the first. A routed stage read the constraints before its parasitics, so
that ``at_mean_arrival`` chose its reference register without wires, and the choice fell on a credit
station 22 ps after the fast corner's mean. The flow then held die-pin hold 30 ps better than
sign-off (+13.7 against -15.7 ps on one path). Stages now read their parasitics first.

Clock trims
-----------

Timed on the new extraction, the groups of registers missed their targets in a way that no chain
length could mend. The credit stations' trees are mostly wire, which keeps its delay at every
corner, while the registers around the mean sit behind cells, so a station came up to 87 ps early at
the slow corner and up to 82 ps late at the fast one. The west strip's chains of BUFx4 at 40 um
scaled more than the slices' trees, and put the strip 66 ps after the slices at the slow corner when
it was level with them at the fast one.

* The west strip's chains are now built of the trunk's buffer (BUFx12f, one every 40 um), and the
  strip tracks the slices within a few ps at both corners.
* The credit stations have groups of their own, set 150 ps early. A trim beside each station's clock
  pin adds HB4 delay cells and BUFx4 buffers, which take twice as long at the slow corner as at the
  fast one, until the station is within 30 ps of the mean at the slow corner and 50 ps at the fast
  one. The trim runs on the global route's estimate in the clock stage, so that repair sees the
  stations near the mean, and again on the routed wires (stage 5_3_clock). 48 HB4 and 57 BUFx4 cells
  stand in the final layout.
* The other groups' chains are set 20 ps early, and on the routed wires their buffers get weaker
  sizes of no larger footprint until the group's mean meets the slices' at the slow corner, judged at
  a sample of its registers::

     group        registers     slow     fast  swaps     slow (predicted)
     west_gated        1308    -16.3    -16.7      1     -0.6
     west_free          181    -25.7    -18.3      2     +2.6
     1_spine             79    -13.5     -1.2      1     -1.5
     2_spine             79     +9.0    +16.8      0     +9.0

* The west strip's free registers stand along its whole height, and one net from the chain's end to
  all leaf buffers put 47 ps between them. Their tree now has buffers of four at its upper levels, and
  the chain ends at its centre (15 ps).

Far-row outputs
---------------

With the top's registers at the slices' arrival, the far-row outputs (a south slice's output to a
north die pin over the north row) fell to -0.2 ps. Every far-row output with less than 30 ps of setup
slack now gets a BUFx12f repeater beside the slice pin, so that the slice's output drives a small
load, and the last misses get BUFx12f at every stage; the worst far-row output then had +18 ps.

Power grid
----------

The DRC of the top (``--only drc -j 6``, build/signoff-top-drc, 37 minutes) on the last round's
layout failed one rule only, M9.W.5, with 76 markers: the 6.4 um M9 straps were wider than the
2.0 um that M9 allows. Each column now carries two 2 um M9 straps 4.24 um apart, and the bumps' feed
points lie on both (pdngen left out a second strap 3.2 um or less from another). One 2 um strap a
column gave 2.11% on VSS; two gave 1.72% (VDD) and 1.85% (VSS) against 2% in a run of ``ir`` alone on an
earlier layout of this round, and 1.72% and 1.83% in the whole run.

Results
-------

The whole run gave SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt, faults and record had
nothing to judge). The first whole run on the same layout passed every check but ``record``, since
``runs/signoff.csv`` held no row for the top; the second, with ``--record``, wrote the top's figures
there. Its summary and the slack, clock and drop items are in ``2026-12-24-top-signoff.txt``::

   PASS  slack        36 of 36 items passed, 53 s
   PASS  clocks       10 of 10 items passed, 778 s
   PASS  drc          3 of 3 items passed, 1447 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sbc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================== ============================ ============================
figure                              before (layout of b58483b)   after (layout of 47c06ef)
=================================== ============================ ============================
sign-off setup, func SS             met                          +8.9 ps
sign-off hold, func FF              -7.4 ps, 174 die-pin paths   +5.8 ps
port skew SS / TT / FF (50 ps)      88.3 / 59.9 / 82.1 ps        18.1 / 24.2 / 33.7 ps
clock-pin slew, TT (60 ps)          91.5 ps, 13 pins over        18.9 ps
static drop VDD / VSS (2%)          1.49 / 1.62%                 1.72 / 1.83%
DRC, rules beyond a stock block's   M9.W.5, 76 markers           none
top's registers against the slices  568 to 684 ps (mean 657)     637 to 672 ps (mean 652)
flat, func SS setup / FF hold       +22.1 / +10.1 ps             +13.2 / +8.7 ps
flat, shift SS setup / FF hold      +5,427 / +11.1 ps            +5,421 / +8.0 ps
make targets                        7 of 10                      10 of 10
=================================== ============================ ============================

The flat figures come from ``make flat-timing`` and the targets from ``make targets`` on the same
databases; the drop in all is 0.45% (slice) and 1.83% (top), 2.29% against 3%. The flow's own final
report gave setup +8.6 ps and hold +5.2 ps, and its clock report puts the top's mean register arrival
0.3 ps after the slices' at the slow corner and 7.8 ps before it at the fast one.

=============================== ========== ========== ==========
stage (flow of commit 47c06ef)  setup WNS  setup TNS  hold WNS
=============================== ========== ========== ==========
global route, after repair      -68.1      -6974.6    -66.4
detailed route, extracted       -70.2      -505.4     -22.0
clock trims, extracted          -17.1      -27.6      -19.1
repair stage, extracted         +8.6       0.0        +5.2
final, extracted                +8.6       0.0        +5.2
=============================== ========== ========== ==========

The global route's figures are on its estimate, which puts the trunk 65 ps late and the west strip
55 ps early against the extraction; its floor for detailed routing is now -100 ps.

Review of the changed clock plan
--------------------------------

The changed clock and power plan was reviewed from the documents, the reports and the final DEF by a
reviewer with no part in it (design review, rows 12 to 16). The findings that stand open: the group trim
is judged at the slow corner only, so the top's mean is 7.8 ps early against the slices at the fast corner;
the spine group of column 2 is 9 and 17 ps late and cannot be pulled back; the credit stations' HB4 cells
sit near the worst drop, which no timing run applies; the bump map has an extra west column whose pads
overhang the outline, and VSS one row fewer than VDD. The plan and the integration notes now state these.

One variant was built and not carried. A trim that aims between the corners, with the chains 20 or 40 ps
early, and bump rows that start a quarter row from the south edge (six rows a rail), left the top's mean
10.0 ps late (slow) and 10.2 ps early (fast) with 40 ps, and with 20 ps missed hold by 20.3 ps on the scan
outputs in the flow's final report (scan_out[28]). The layout that signed off was rebuilt from commit
47c06ef, and its final DEF is the same (sha256 a72a2a00); its GDS differs only in the stream's time stamps
(552 bytes of 147,674,404).

Not run
-------

DRC ran, as sign-off runs it on a die of this size, on 427 of the top's 2,133 windows of 10 um;
the other windows were not checked. 249,507 markers lie in the 15 rules that stock blocks break too,
which sign-off does not judge. The slice's layout and its whole run are those of
runs/2026-12-24-slice-signoff.rst. The slice's own stages still use the layout tool's extraction;
its views were written again from OpenROAD's, which moved its clock insertion by under 0.1 ps. The
three slice views, and so the top's timing of the slices' pins, rest on the slice's Liberty model, as
sign-off says; the flat run is the check across the boundary.
