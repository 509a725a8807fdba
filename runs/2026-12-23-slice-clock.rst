Slice clock tree and SRAM clock offset
======================================

The placed slice of the flow at commit da325da (RTL a192dec) got its clock tree from the west-edge
``clk`` pin, on 8 threads. The tree is built with M5 wire values, a BUFx16f root and BUFx12f
buffers (LVT), a skew bound of 20 ps and a slew aim of 50 ps at the slow corner. The three SRAM
clock pins are taken off the clock before the tree is built, so that the tree builder does not
give them a macro tree of their own, and are hung on the free (ungated) tree afterwards, each
through its own buffer beside its clock pin.

::

   [INFO CTS-0018]     Created 966 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 9.
   [INFO CTS-0901]  Latency 285.1 - 313.7 ps, skew 28.7 ps, largest slew at a register 50.2 ps, wire 51170 um

The mean register arrival is 292 ps at the slow corner and 180 ps at the fast one. The 176 clock
gates of the RTL each get a subtree and are balanced against the free branches.

SRAM clock offset
-----------------

The plan puts the SRAM clock pins on a branch about 80 ps early, for the SRAMs' read. We decided
the offset from the placed paths instead, with the tree built and before any repair. The SRAM
buffer is driven from the net that feeds the nearest free leaf (level 0), or from one or two
levels nearer the root, each about one buffer delay earlier. Arrivals are midway between early and
late at the slow corner, against the register mean. Slack is setup at the slow corner and hold at
the fast one, in ps.

======================== ============ ============== ============== =============
SRAM driver              SRAM arrival SRAM inputs    SRAM reads     hold buffers
                         vs. mean     setup / hold   setup          after repair
======================== ============ ============== ============== =============
leaf level (chosen)      +1 to +12    +32.5 / -6.6   +37.4          11,683
one level up             -13 to -3    +3.9 / -2.3    +57.4          11,593
two levels up            -48 to -27   -8.7 / +21.3   +93.7          11,362
======================== ============ ============== ============== =============

The SRAM input side (the store head's decision into the enables, address and write data) is the
tighter one. An early branch takes its slack one for one, and at about 40 ps early it already
fails setup, so the 80 ps of the plan would break it by some 40 ps. At the leaves' level both sides
keep over 30 ps, which is the best balance, so the SRAMs are clocked there
(``sram_clock_levels_up`` 0). The SRAM inputs' hold misses (to -6.6 ps, on the write data) cost a
delay cell or two each, and the hold buffer count hardly depends on the choice. The SRAMs' typical-only timing (10% derate) makes both sides estimates.

Repair
------

Right after the tree, setup was -87.2 ps, on the enable of the store-in head's clock gate, whose
clock arrives 150 ps before the registers of its branch. Repair at the slow corner with both
corners loaded closed it (+1.6 ps at the stage, +41.5 ps at sign-off).

Hold was -44.4 ps at the fast corner. In a first run, on the placement from before the edge pins
moved onto M5 tracks, 3,274 endpoints missed: 654 register inputs behind input ports,
whose minimum input delay of 0 at the mean arrival leaves 20 to 35 ps to add at every port
register, 2,528 scan inputs where a chain passes between gated branches, and 92 SRAM inputs. With
a margin of 10 ps, 9,263 scan inputs and 1,118 other ends were under it. Hold repair with plain
buffers stopped at its cell limit after 12,831 buffers (+7.1% area). With the kit's HB delay cells
freed for hold alone it took 11,038 (+4.8%). Running the scan inputs at a 3 ps margin and the rest
at 10 saved only 600 cells, so the flow keeps one margin.

Port registers stay near the mean: at sign-off they lie within 16.5 ps of it at every corner (1,421
port registers, limit 50 ps), and the clock-pin slew at the typical corner is 38 ps (limit 60).

Open
----

The 11,000 hold cells on scan links and port inputs are the largest single cost of the tree. Chains
ordered by clock branch after the tree would remove most of the scan part. That reorder was not
tried, since the chain order file is read by the scan test.
