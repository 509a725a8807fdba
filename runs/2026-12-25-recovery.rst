Release 1.2 development build: the recovery at both slice counts
================================================================

The recovery items of the plan (section Area and power recovery) were put together on one build
folder and both configurations were built from synthesis to GDS with ``make CONFIG=8 top-gds`` and
``make CONFIG=6 top-gds`` at commit 37f3548 (the layouts are the same at f3f7d5d, which changes only
the landing check). The items came in as the run records "Slice cells: register polarity, the head's
tag lookup and the scatter crossbar", "Hold repaired once" and "Clock reference held to release
1.1's" describe them, with the SRAM clock gates, the outlines derived again and three changes that
the combined build needed:

* The slice's clock tree builds leaf clusters of at most 24 registers. With the recoded slice, the
  tree builder's own clusters left the clock gates' enables (the store-in head's decision into the
  head gate and the SRAM gates) 31.5 ps short at global route.
* The slice's ECO repeats its hold rounds on the new wires up to four times. After two, an SRAM's
  write data stood at -8.0 ps; after three, both slices were at +5.1 ps in the flow.
* The floorplan check follows scan links through clock inverters and delay cells, since placement
  repair put a CKINVDCx16 into the reset tree that also carries a scan link.

Sign-off on these layouts was run for slack, electrical and power only, each level with its own
``--out``. No whole sign-off run, flat timing, ``make targets``, hand-off or DRC draw was made on
them.

Figures
-------

Cells are the final layouts' placed cells (taps and macros left out, as sign-off counts them) and
``make hold-cells top-hold-cells``. Slack and power are sign-off's (``signoff run ... --only
slack,electrical,power``). The top's power run counts its own cells; the block adds each slice at its
own run's power. Release 1.1's figures are those of its run record and of the baseline record.

=============================== ======================= ======================= ======================= =======================
figure                          sbc_slice               sbc_top                 sbc8_slice              sbc8_top
=============================== ======================= ======================= ======================= =======================
cells synthesized               54,101 -> 43,560        2,867 -> 2,881          54,101 -> 43,560        3,097 -> 3,102
cells placed                    65,690 -> 52,315        20,396 -> 18,011        66,877 -> 52,084        25,735 -> 26,455
hold cells                      3,205 -> 1,060          5,893 -> 3,881          3,722 -> 975            7,631 -> 7,823
setup at SS (sign-off)          +31.9 -> +12.2 ps       +18.0 -> +59.2 ps       +43.7 -> +8.0 ps        +4.6 -> +12.7 ps
hold at FF (sign-off)           +10.4 -> +2.0 ps        +8.2 -> +10.0 ps        +9.8 -> +1.4 ps         +5.2 -> +3.6 ps
power (own cells)               49.653 -> 40.115 mW     12.154 -> 12.555 mW     49.405 -> 40.176 mW     16.372 -> 17.721 mW
=============================== ======================= ======================= ======================= =======================

================================ =============================== ===============================
block                            six slices                      eight slices
================================ =============================== ===============================
cells placed                     414,536 -> 331,901 (-19.9%)     560,751 -> 443,127 (-21.0%)
power on the workload            310.1 -> 253.2 mW (-18.3%)      411.6 -> 339.1 mW (-17.6%)
hold cells                       25,123 -> 10,241                37,407 -> 15,623
die                              205,887 -> 196,716 um2          272,886 -> 258,108 um2
================================ =============================== ===============================

At eight slices the targets of the job are met on this build: 443,127 cells against at most 476,600
and 339.1 mW against at most 370 mW. ``make CONFIG=8 breakdown`` and ``make CONFIG=6 breakdown``
(with each level's power run) split the figures by class. In an eight-slice slice the SRAMs now
draw 15.39 mW (the stated 5 mW each and their leakage), the registers 12.24 mW and the clock tree
5.43 mW (1,355 cells, against 695 cells and 4.47 mW in release 1.1). The top's die-pin buffers draw
11.85 of its 17.72 mW, and its die-pin input hold cells rose from 4,399 to 6,862 (1.20 mW), since the
slice no longer pads those inputs for 0 ps from outside and the top now pads what its own clock
needs.

Sign-off's lines, sbc8_slice::

    PASS  electrical   13 of 13 items passed, 396 s
    PASS  slack        36 of 36 items passed, 397 s
    figures: power_mw=40.176 period_ns=1 setup_slack_ns=0.00796 hold_slack_ns=0.001428

Clock reference
---------------

The flow's final clock report of each top gives the reference (the top's registers' mean) at the
three corners:

============ ============================== ==============================
corner       six slices, 1.1 -> build       eight slices, 1.1 -> build
============ ============================== ==============================
slow         655.9 -> 653.9 ps (-2.0)       711.7 -> 726.1 ps (+14.4)
typical      499.9 -> 500.2 ps (+0.3)       546.6 -> 556.4 ps (+9.8)
fast         410.5 -> 411.8 ps (+1.3)       452.1 -> 459.7 ps (+7.6)
============ ============================== ==============================

The eight-slice reference is 14.4 ps late at the slow corner, beyond the 10 ps that the interface
allows. The recovered slice's tree ends later than release 1.1's (286 against 236 ps of mean register
arrival at the slow corner), and the top's trunk chain is already at its one-stage minimum. Three
slice trees were tried at eight slices: the tree builder's own clusters (global route of the slice
31.5 ps short at the clock gates' enables), clusters of 36 (a 9-level tree 40 ps later still) and
clusters of 20 (8 ps earlier than 24, but the top's group chains then did not settle and its global
route read -156.4 ps at the die outputs, under the floor for detailed routing). A fourth attempt let
the trunk's routed trim take a BUFx16f or BUFx24 for its one buffer, and the trim found no move that
gained half a picosecond (slices +11.8, +9.1 and +9.4 ps from the reference before the groups'
trim). The item stays open
in signoff/pending. At six slices the trunk makes up the later tree and the reference holds.

Flat timing
-----------

Two cases of flat timing ran on the eight-slice layouts (``make CONFIG=8 -j 2`` of
build/sbc8_top/flat/func.slow.summary and func.fast.summary, the same layouts rebuilt from commit
2b8c8f4)::

    flat timing func slow: setup WNS 7.9 ps, TNS 0.0 ps, hold WNS 21.1 ps (top netlist 6_final.v, top wires extracted)
    flat timing func fast: setup WNS 190.3 ps, TNS 0.0 ps, hold WNS 1.4 ps (top netlist 6_final.v, top wires extracted)

Both meet. Flat timing's reference register reads 726.2 ps at the slow corner and 459.7 ps at the
fast one, as the flow's clock report does.

What was not run
----------------

No whole sign-off run, ``make targets``, ``make scan-shift``, model-against-flat harness, ``make
handoff`` or DRC draw was made on these layouts, nor flat timing's typical and shift cases or any
six-slice case, and the committed hand-off views, pin order and pictures are still release 1.1's. The
slices' hold at the fast corner is thin (+1.4 and +2.0 ps in sign-off, +1.4 ps in eight-slice flat
timing), against about 10 ps in release 1.1.
