Slice cells: register polarity, the head's tag lookup and the scatter crossbar
==============================================================================

Release 1.1's slice synthesized to 54,104 cells (``make CONFIG=8 synth``, synth_cells.rpt), of which
9,975 were INVx1, and 8,212 of these sat directly on a register's output in the synthesized netlist. Synthesis keeps every register
at the RTL's polarity, so that sign-off's register checks pair them by name, and the kit's flop
DFFHQNx1 has an inverted output only. Three RTL changes take cells out of the slice without changing
its function, latency, throughput, ports, depths or register count (16,040 in every build below):

========= =============================================================================================
commit    change
========= =============================================================================================
d54a66c   Registers stored inverted where the flop's inverted output then feeds the next stage or a port
06492dc   The store-in head's tag lookup reads both ways of its set and compares two tags
18fb75a   The scatter crossbar's lane L selects among packed bytes 0 to L only
========= =============================================================================================

Register polarity
-----------------

A register stored inverted (renamed with ``_n``, written with the complement and read through an
inverter in the RTL) gives the true value at its flop output, so the inverter goes wherever the
reader wants the true value and the writer can hand over the complement for free. We tried each
register group on its own and kept the ones that synthesis showed a gain for. The gains come from
register-to-register stages stored in alternate polarity (the receive rings behind the port
register, classify's stages 2 and 3, gather's stage 4, scatter's stages 3 and 4 and the merge
pipeline's stage 2 entry), and from the two link send registers, whose flops now drive the slice's
store-out and load-out ports without an inverter, since the inverted flop output of a register stored
inverted is the port's value itself. Synthesis sizes some flops up to DFFHQNx2 for what they now drive
directly: at commit 18fb75a 197 of the load-out port's and 61 of scatter stage 3's.

Several groups grew the slice when stored inverted, because their readers or writers take both
polarities or the change moved the inverters elsewhere, and they stayed as they were: the staging
tags (the XNOR of a tag bit takes both), the link receive head registers (+1,482 cells), the
read-modify-write data (+70), the configuration out register (+382), the window entries (+518),
scatter stage 2 in place of stage 3 (+19), scatter's stage 3 keep mask (+671) and gather's stage 4
bytes (+67).

Tag lookup and crossbar
-----------------------

The store-in head was compared with all 128 tags. It now reads the tags and states of both ways of
its set through an AND-OR over the one-hot set and compares only those two, with the same outputs in
every state. The merge-return lookup was recoded the same way first. That form synthesized to 41,829
cells, but its match, which selects the scatter's input, came about 100 ps later, and the eight-slice
slice missed setup after global routing (``timing 5_1_grt: setup WNS -55.2 ps``, worst path from
``u_load_rx.g_class[1].head_full`` to ``u_scatter.s2_keep``). The return lookup therefore keeps one
comparator per entry.

A scatter lane's source is the count of kept lanes below it, so it never exceeds the lane. Lane L now
selects among packed bytes 0 to L by an AND-OR over its decoded source (528 byte inputs in place of
1,024). Masking the source index to the bits that it can reach gave 2,116 cells but let synthesis drop
31 source registers that nothing read any more, so it was not used. A source register above its lane
can only hold its power-up value until its first load, and there the crossbar gives zero where release
1.1 read a higher byte.

Cells
-----

Synthesized with ``make CONFIG=8 synth`` and ``make CONFIG=6 synth`` (synth_cells.rpt), placed with
``make CONFIG=8 place`` and ``make CONFIG=6 place`` (3_place.cells.rpt, the placement stage before the
clock tree and its hold cells). Release 1.1 is commit f7c6c90, built the same way in a clean build
folder. Both configurations share the slice's RTL and synthesize to the same cells.

Synthesized slice, both configurations:

==================== ============ ============ ============ ============
class                1.1          d54a66c      06492dc      18fb75a
==================== ============ ============ ============ ============
DFFHQNx1             16,037       15,485       15,481       15,777
DFFHQNx2, x3         3            555          559          263
INVx1                9,975        7,733        5,733        5,079
other logic          28,089       27,148       24,304       22,164
total                54,104       50,921       46,077       43,283
==================== ============ ============ ============ ============

Placed slice, eight slices (sbc8_slice):

=========================== ============ ============ ============ ============
class                       1.1          d54a66c      06492dc      18fb75a
=========================== ============ ============ ============ ============
sequential                  16,040       16,040       16,040       16,040
inverter                    10,205       7,397        5,897        5,089
multi-input logic           27,674       28,126       23,718       22,239
repair buffer               3,902        4,131        3,754        3,493
repair inverter             2,771        2,925        1,952        2,155
taps                        2,832        2,685        2,649        2,560
clock gates, ties, macros   279          279          279          279
total                       63,703       61,583       54,289       51,855
setup WNS at placement      +41.1 ps     +54.9 ps     +26.6 ps     +21.9 ps
=========================== ============ ============ ============ ============

Placed slice, six slices (sbc_slice):

=========================== ============ ============
class                       1.1          18fb75a
=========================== ============ ============
sequential                  16,040       16,040
inverter                    10,185       5,166
multi-input logic           27,945       21,864
repair buffer               3,675        3,410
repair inverter             3,054        2,129
taps                        2,668        2,476
clock gates, ties, macros   279          279
total                       63,846       51,364
setup WNS at placement      +40.6 ps     +16.1 ps
=========================== ============ ============

At eight slices the slice as placed holds 11,848 cells fewer than release 1.1's (18.6%), and at six
slices 12,482 fewer (19.6%). The slice's outline follows its cell area at 46% utilization, so it shrank
with the cells: the eight-slice die went from 216.216 x 140.400 um (30,357 um2) to 209.952 x
136.350 um (28,627 um2), and the six-slice one from 247.320 x 122.850 um to 240.084 x 119.340 um.
That width leaves a 5.1 um channel at 21 power-via columns (pitch 215.04 um) and 15.3 um at 22, so
neither column count keeps the channel between 6 and 12 um. The top was not rebuilt for the new
outline.

For the eight-slice slice of commit 18fb75a the flow was run on through the ECO stage: setup WNS
+21.9 ps after placement, -5.6 ps after the clock tree, -15.5 ps after global routing (the store-in
head's paths into its queue's clock gate and the staging metadata SRAM, within the stage's own limit),
+7.6 ps after detailed routing with no DRC violation, and +7.6 ps with hold +10.3 ps after the ECO.
The store-in head's paths keep less margin than before the lookup change: after global routing
commit d54a66c gave +14.7 ps and commit 06492dc +1.9 ps. On the final database of commit 18fb75a
(``make CONFIG=8 final``), ``signoff run signoff/sbc8_slice.toml --only slack,electrical`` passed
both checks with a setup slack of +15.0 ps and a hold slack of +10.1 ps. The six-slice slice was not
taken past placement.

The landing check's slice steps were run on the eight-slice slice of commit 18fb75a. The placed
netlist is equivalent to the RTL (``make CONFIG=8 equivalence``), the early sign-off passed its five
checks, and the four-state reset check passed at six and eight slices. The floorplan check
(``make CONFIG=8 check-floorplan``) failed its scan chain item: chain 0 breaks after 1,933 flops.
The scan path from ``u_ctrl.slice_rst_n`` to ``u_merge.g_entry[47].entry_tag[18]`` runs on the slice
reset's buffer tree, where placement's repair put a CKINVDCx16, and the check follows cells named
BUF and INV only. The placement log stitched 2,005 flops into each of the eight chains, and the scan
shift simulation was not run.
The six-slice floorplan check passed, as did the eight-slice one of commit 06492dc.

Function
--------

``make CONFIG=8 ci-function`` and ``make CONFIG=6 ci-function`` (lock, design, bench with its twelve
runs, coverage and mutants):

============ ===================== ===================== =====================
commit       eight slices          six slices            survivors
============ ===================== ===================== =====================
d54a66c      5 passed              not run               1
06492dc      5 passed              not run               1
18fb75a      5 passed              5 passed              1 and 0
============ ===================== ===================== =====================

Every run measured 32 bytes per cycle per slice each way, store latency 6, load latency 5 and a spread
of 0 cycles. The six-slice run left no survivor. The mutant that survived each eight-slice run is
``u_store_tx.out_payload_n[303]`` stuck at 1, which holds store-out header bit 47 at 0. The slice
always sends that bit as 0 (the header's top bit is reserved), so the mutant does not change the
function and no test can tell it apart.

Equivalence
-----------

``make unit-equivalence`` proves each recoded unit, synthesized as the slice is, equivalent to its
release 1.1 form (``git show f7c6c90:rtl/FILE``) at the slice's parameters, registers paired one to one
with ``polarity: either`` (results in build/sbc8_slice/unit-equivalence/results.tsv). The equivalence
tool counts a pair as turned where the candidate's flop output carries the complement of the reference
register, so the registers stored inverted are the pairs that are not turned.

========== =============== ========= ======== ======== ==========
unit       verdict         time (s)  paired   turned   unpaired
========== =============== ========= ======== ======== ==========
store_rx   equivalent      11        2,951    668      0
load_rx    equivalent      14        3,891    919      0
store_tx   equivalent      1         315      10       0
load_tx    equivalent      1         305      8        0
classify   equivalent      5         903      608      0
gather     equivalent      2         706      629      0
merge      equivalent      71        4,674    4,538    0
========== =============== ========= ======== ======== ==========

The pairs that are not turned are the registers stored inverted and the clock gates' latches: in
store_rx, for example, 2,275 ring entry bits and 8 gates. The times include the synthesis of the unit,
on 8 threads pinned to four cores.

The merge unit proven here is that of commit 18fb75a, which holds both the stage 2 entry stored
inverted and the head's new lookup. The scatter unit of commit 06492dc, with its registers stored
inverted, was proven the same way (equivalent in 10 s). The crossbar of commit 18fb75a differs from
release 1.1 in states that only power-up reaches, so it has no register-paired proof.
``make unit-tests`` runs tests/scatter_expand_tb.sv in the simulator instead: random beats of classes
00, 01 and 10 in every format (2:4 positions ascending in every group, as compress writes them, and
beats that the model's compress made from sparse sectors), back to back and with gaps, each output
checked against the model's expand and the side bits, from a random start state of the scatter at two
seeds. Both seeds passed (18,007 and 18,010 beats checked). Release 1.1's scatter passes the testbench
as well (seed 1, from the simulator's own start state).

Both checks were seen to fail on a bad input. In a copy of commit 18fb75a whose head lookup took the
hit way from way 0 (``head_hit_way = head_way_match[0]``), the unit equivalence of the merge ended
``NOT-EQUIVALENT (exit 1)`` after 116 s and named the way bit of the metadata SRAM's address, both data
SRAMs' enables and the read-modify-write entry as the points that differ. In a copy of the scatter whose
lane L read bytes 0 to L-1 only, the unit testbench failed with 12,695 errors in 18,007 beats.

Not done
--------

The merge-return lookup keeps its 128 comparators (about 4,200 cells in the recoded form), since that
form missed setup. The link receive rings' read multiplexers were not recoded: their AND-OR over seven
entries is near the smallest form, and storing the head registers inverted grew the slice. The top was
not synthesized, since no top RTL changed. The outline, pitch and pins of 1.2 were not derived, and
the floorplan check's scan chain item at eight slices still fails as described above.
