Release 1.1 baseline: cells, area and power by unit and class
=============================================================

Before anything is changed for release 1.2 we need to know where release 1.1's cells and power sit.
This record breaks the four final layouts of release 1.1 down by class of cell and by RTL unit, with
sign-off's workload power of every instance, and ranks what can be recovered.

How the figures were made
-------------------------

The layouts were rebuilt from commit f7c6c90 (release 1.1) in an empty build folder with
``make CONFIG=8 top-final`` and ``make CONFIG=6 top-final``, then ``make CONFIG=8 top-gds`` and
``make CONFIG=6 top-gds``, which the tops' power runs need. Their final DEFs are byte for byte release
1.1's (sha256 sbc_slice 516dc3a9, sbc8_slice b83889cb, sbc_top d502add8, sbc8_top 51625a03), and
``make CONFIG=8 hold-cells top-hold-cells`` gives release 1.1's 3,722 and 7,631 hold cells with the
hold classes moved into a file of their own.

Power is sign-off's power check alone, one level at a time:

========== ===================================================================================== ===== ========
level      run                                                                                   time  power_mw
========== ===================================================================================== ===== ========
sbc_slice  ``signoff run signoff/sbc_slice.toml --only power -j 4 --out build/pw-sbc_slice``     721 s   49.653
sbc8_slice the same for sbc8_slice (``--out build/pw-sbc8_slice``), made in another build folder 881 s   49.405
           of the same commit on the same final DEF, which its report lists (b83889cb)
sbc_top    ``signoff run signoff/sbc_top.toml --only power -j 4 --out build/pw-sbc_top``         118 s   12.154
sbc8_top   ``signoff run signoff/sbc8_top.toml --only power -j 4 --out build/pw-sbc8_top``       147 s   16.372
========== ===================================================================================== ===== ========

Sign-off writes the power of every instance (power/instances.tsv, with internal, switching and
leakage power) and the activity of every pin (activity/activity.tcl, with transitions a second and
the share of time high). So no power figure here is our own estimate: ``make breakdown``
(scripts/breakdown.tcl on the final database, scripts/breakdown.py for the sums) only groups
sign-off's instance power by unit and class, after checking that the instances are those of the
layout and that they add up to sign-off's power_mw. Two additions are sign-off's too. The limits
file adds 5 mW to each SRAM (power.macro_mw), and at the top each slice counts at its own run's
power, which a power run alone leaves out (the tops' 12.154 and 16.372 mW are the top's own cells).
With the slices the blocks draw 12.154 + 6 x 49.653 = 310.07 mW and 16.372 + 8 x 49.405 = 411.62 mW,
release 1.1's 310.1 and 411.6. The SRAM figures rest on the SRAMs' typical-only Liberty and are
estimates, as sign-off notes. The breakdown ran as ``make CONFIG=6 breakdown`` and
``make CONFIG=8 breakdown BREAKDOWN_SLICE_POWER=<that run's folder>``.

Sign-off's own groups match the classes below exactly: clock_power_mw is the clock tree and the
clock gates (sbc8_slice 4.473 + 0.101 = 4.575 mW), sequential_power_mw the registers, and
macro_power_mw the SRAMs.

The first sbc8_top power run failed at once (``macro sbc_slice: there is no file
build/sbc8_slice/6_final.gds``), since ``top-final`` writes no GDS, and passed after ``top-gds``.
The script's own checks were seen to fail. With the SRAMs' Liberty power alone the slice's instances
added up to 34.41 mW against sign-off's 49.41 (the 5 mW a SRAM was still missing), and the six-slice
cells joined with the eight-slice run stop on 10,603 instances that the layout lacks.

Classes and units
-----------------

A cell's class is the first of these that fits. Macros and hardened blocks, clock gates (ICG),
registers (DFF, SDF) and ties go by their master. The clock tree is every repeater from the clock port
to the clock pins, traced through the gates. Hold cells are named ``hold<N>`` and classed as
``make hold-cells`` classes them (the same procedures, now in a file of their own). Port buffers are
``input<N>`` and ``output<N>``, at the top the die-pin buffers. Repair buffers and inverters are the
resizer's ``rebuffer<N>``, ``load_slew<N>`` and ``max_length<N>``, split by master, and
``remap<N>`` are logic cells that the timing repair mapped anew. ``inst<N>`` cells are the flow
scripts' own (SRAM clock buffers, scan buffers, the top's broadcast and far-row repeaters), classed
by whether they sit on the clock or on a scan path. Other inverters and logic are synthesis'.

A unit is the first level of a name that keeps the hierarchy (``u_merge``, at the top
``u_window_master``, ``g_credit`` or ``g_column``), and a part is the first two levels
(``u_merge.state``, the register that the cells feed). Synthesis flattens the slice, so 35,910 of the
eight-slice slice's cells are named ``_<N>_`` and carry no unit. Those cells and every flow cell take
the unit of the cells that they drive, nearest first. A synthesized cell takes the unit of most of its
loads, a flow cell only a unit that all its loads share, else ``flow``, and cells that reach no unit
take their drivers'. At the top ``u_slice`` is therefore the top's own cells between die pins and
slice pins.

What the names can't tell:

- Which unit a synthesized cell belongs to. The attribution by loads puts logic that serves two
  units into the one that holds most of its loads (191 cells of the eight-slice slice went by a
  majority, and 365 flow cells with mixed loads to ``flow``).
- What a cell is now. The repair keeps a name when it resizes a cell: 530 of the eight-slice slice's
  710 input port buffers are now hold delay cells (HB1, HB2) and count as port buffers, and 407 hold
  cells are now buffers (BUFx2 to BUFx4) and count as hold cells.
- Which repair step or stage added a repair cell, and why. ``rebuffer<N>`` is both buffer pairs and
  inverter pairs.
- Whether a hold cell pads a path that the other level pads as well. That takes the paths.
- The flow scripts' own names. The database's makeNewInstName returns ``inst<N>`` whatever prefix it
  is given, so ``clkbuf_sram``, ``scan_en_buffer``, ``broadcast_repeater`` and ``far_row_repeater``
  never appear in a layout, and the cells are found by connectivity.
- Register polarity. A synthesized inverter on a register's output is found from its driver.

Cells, area and power by class
------------------------------

Placed cells, as sign-off counts them, are all cells but taps and macros (ties count): sbc_slice
65,690, sbc8_slice 66,877, sbc_top 20,396, sbc8_top 25,735. The eight-slice block is 8 x sbc8_slice
and sbc8_top.

================= ========= ========== ======= ======== ============
cells             sbc_slice sbc8_slice sbc_top sbc8_top eight slices
================= ========= ========== ======= ======== ============
registers            16,040     16,040   1,677    1,798      130,118
clock gates             176        176      18       18        1,426
logic                25,394     25,784     645      630      206,902
inverters            10,085     10,125     526      650       81,650
port buffers          1,380      1,409   7,543   10,057       21,329
repair buffers        2,555      3,028   3,051    3,306       27,530
repair inverters      2,899      3,279       0        0       26,232
repair remap          2,887      2,519       0        0       20,152
taps and ties         2,767      2,931   8,296   11,568       35,016
hold, scan link          81         79      99      178          810
hold, port input      1,107      1,340   4,413    4,399       15,119
hold, SRAM input        174        603       0        0        4,824
hold, block input         0          0     240      433          433
hold, other           1,843      1,700   1,141    2,621       16,221
clock tree              969        695     344      436        5,996
scan buffers              1          1     134      134          142
flow repeaters            0          0     565    1,075        1,075
SRAMs or slices           3          3       6        8           32
all                  68,361     69,712  28,698   37,311      595,007
================= ========= ========== ======= ======== ============

================== ========= ========== ========= =========
area (um2)         sbc_slice sbc8_slice sbc_top   sbc8_top
================== ========= ========== ========= =========
registers            5,859.6    5,867.6     604.3     646.0
clock gates             48.8       48.8      12.6      12.6
logic                3,200.6    3,264.5      94.6      92.8
inverters              455.0      460.6      25.9      32.3
port buffers            98.5       98.9     769.4   1,026.1
repair, all            769.0      862.7     326.5     348.1
taps and ties           82.2       87.0     242.2     337.8
hold, all              214.5      259.0     416.6     547.9
clock tree             264.5      192.4      66.8      83.0
scan and repeaters       0.1        0.1      98.6     200.1
all but macros      10,992.7   11,141.6   2,657.6   3,326.8
SRAMs or slices      3,814.4    3,814.4 182,299.6 242,853.8
================== ========= ========== ========= =========

================ ========= ========== ======= ======== ============
power (mW)       sbc_slice sbc8_slice sbc_top sbc8_top eight slices
================ ========= ========== ======= ======== ============
registers           11.742     11.898   0.465    0.616        95.80
clock gates          0.106      0.101   0.012    0.012         0.82
logic                3.628      3.686   0.001    0.001        29.49
inverters            1.718      1.820   0.001    0.001        14.56
port buffers         1.019      1.009   9.025   11.848        19.92
repair buffers       1.464      1.460   0.017    0.032        11.71
repair inverters     0.572      0.497       0        0         3.97
repair remap         0.367      0.243       0        0         1.94
hold, port input     0.128      0.148   0.505    0.615         1.80
hold, SRAM input     0.118      0.421       0        0         3.36
hold, other          0.214      0.192   0.002    0.146         1.68
clock tree           5.121      4.473   2.099    2.660        38.45
flow repeaters           0          0   0.028    0.443         0.44
SRAMs               23.457     23.457       0        0       187.65
slices, own runs         0          0 297.918  395.243
all                  49.65      49.41  310.07   411.62       411.62
================ ========= ========== ======= ======== ============

Sign-off's groups, as report.json gives them:

============= ========= ========== ======= ========
figure (mW)   sbc_slice sbc8_slice sbc_top sbc8_top
============= ========= ========== ======= ========
power_mw         49.653     49.405  12.154   16.372
internal         23.234     22.964   4.425    6.081
switching        10.930     10.951   7.697   10.252
leakage           0.488      0.491   0.031    0.039
clock network     5.227      4.575   2.111    2.671
registers        11.742     11.898   0.465    0.616
combinational     9.227      9.476   9.578   13.085
SRAMs            23.457     23.457       0        0
============= ========= ========== ======= ========

Half of a slice's power is its three SRAMs. Of their 23.46 mW, 15 mW is the limits file's 5 mW each,
and 8.07 mW is the clock pin of the SRAM Liberty that sign-off reads (power/macro0.lib), 1.345 pJ at
each edge whether or not the SRAM is enabled.
The workload has no partial write, so the SRAMs' enables stay low through the whole window (no
transition, high 0% of the time), yet their clocks run at 1 GHz. Registers draw a quarter, nearly all
of it at the clock pin (internal 10.31 mW of 11.90). At the top the die-pin buffers draw 11.85 of the
top's 16.37 mW, most of it switching their wires (8.45 mW).

By unit
-------

The eight-slice slice by unit, with the gating efficiency on the workload (the share of register
clock edges that a closed gate stopped, from sign-off's activity of each register's clock pin against
the clock port's):

========== ====== ========= ====== ========= ====== ===== ======= ======== ===== ===========
unit       cells  registers logic  inverters repair hold  port    area     power edges
                                                          buffers (um2)    (mW)  stopped (%)
========== ====== ========= ====== ========= ====== ===== ======= ======== ===== ===========
u_merge    27,054     4,545 11,135     4,643  5,672   649       8  7,721.9 27.04        93.8
u_scatter  10,826     1,109  6,463     1,729  1,177   279       1  1,481.8 5.521         8.0
u_load_rx   7,844     3,867  1,872       630    436   583     303  1,853.4 4.462        69.3
u_store_rx  6,253     2,943  1,395       363    386   735     327  1,426.6 3.419        67.1
u_classify  6,166       901  3,328       733    662   480       0    903.5 3.142         8.0
u_gather    3,092       704  1,404       690     12   261       0    485.1 2.261         8.0
u_windows   1,743     1,246     28        78     31   187      79    510.9 0.099        98.9
u_store_tx  1,671       314     39       604     35   359     306    198.0 1.561         7.8
u_load_tx   1,318       304     28       491      8   176     295    173.0 1.332         7.8
u_ctrl        543       107     92       164     59    13      90     75.0 0.168        89.4
flow        3,202         0      0         0    348     0       0    127.0 0.402
all        69,712    16,040 25,784    10,125  8,826 3,722   1,409 14,956.0 49.41        65.5
========== ====== ========= ====== ========= ====== ===== ======= ======== ===== ===========

u_merge holds the SRAMs (3,814 um2, 23.46 mW). 15,051 of the 16,040 registers sit behind a gate.
The data path (scatter, classify, gather and both link transmitters, 3,332 registers) has its gates
open in 92% of the workload's cycles, since every slice streams a beat in each direction in every
cycle. The six-slice slice, release 1.0's layout, differs mainly in u_merge (22,555 cells) and
u_classify (9,088).

The tops by unit, eight slices and six:

=============== ======== ======== ====== ===== ===============================================
unit            cells, 8 cells, 6 mW, 8  mW, 6 of which (eight slices)
=============== ======== ======== ====== ===== ===============================================
u_slice           18,532   13,911 13.584 9.944 die-pin buffers 9,888, hold 5,846, repair 2,106
flow              11,620    8,343  0.185 0.163 taps 11,568
u_window_master    2,329    2,417  0.338 0.289 windows; 99.9% of their clock edges stopped
g_column           1,999    1,871  1.113 0.890 configuration stations; hold 601
scan_out           1,105      763  0.080 0.060 scan output registers; repair 589, hold 324
g_credit             751      595  0.980 0.737 credit stations
slice_scan_in        515      435  0.078 0.059 hold 387
u_cfg_decode         415      336  0.003 0.003
u_reset_tree          45       27  0.010 0.009
=============== ======== ======== ====== ===== ===============================================

The parts behind the recovery items, eight-slice slice, counting the logic, inverters and repair
cells of each (not its registers):

============================= ====== ========== ========== ====================================================
item                          cells  area (um2) power (mW) parts
============================= ====== ========== ========== ====================================================
tag lookups                   16,183    1,548.1      0.733 u_merge.state, .modify_entry, .stage1_entry, .shared
tag writes                     3,241      350.1      0.348 u_merge.g_entry
scatter crossbar               9,369    1,048.4      2.778 u_scatter
FIFO read multiplexers         4,915      558.5      0.973 u_load_rx.g_class, u_store_rx.g_class
inverters on register outputs  8,096      357.3      1.080 all units
============================= ====== ========== ========== ====================================================

The six-slice slice gives 12,017 cells and 0.468 mW for the lookups, 9,323 and 2.696 mW for the
crossbar, 5,076 and 0.962 mW for the FIFO reads, and 8,097 inverters on register outputs (1.087 mW).

Clock network and the flow's cells
----------------------------------

======================= ========= ========== ======= ========
mW                      sbc_slice sbc8_slice sbc_top sbc8_top
======================= ========= ========== ======= ========
tree above every gate       1.663      1.545   2.098    2.659
tree below a gate           3.458      2.928   0.001    0.001
clock gates                 0.106      0.101   0.012    0.012
register clock pins         10.22      10.31   0.460    0.610
SRAM clock pins             8.070      8.070       0        0
gating efficiency (%)        65.5       65.5    78.0     72.7
repair cells, share (%)       4.8        4.5     0.1      0.2
hold cells, share (%)         0.9        1.5     4.2      4.6
======================= ========= ========== ======= ========

Register clock pins are the registers' internal power, and SRAM clock pins the SRAMs' (3 x 2.690 mW),
both from sign-off's instance table. The shares are of each level's own power. At eight slices the
repair cells draw 17.6 mW and the hold cells 6.8 mW of the block's 411.6 mW.

Recovery, ranked
----------------

Figures are for the eight-slice block (8 x slice and the top), against release 1.2's targets of at
least 84,151 fewer placed cells (560,751 to 476,600) and 41.6 mW less power (411.6 to 370). The pool
is what the breakdown measures in the cells concerned, and the estimate is what we expect to
recover. Where the estimate is a share of the pool, the share is our assumption and not a
measurement.

==== ============================================ ===================== ============== ================================
rank item                                         pool                  estimate       basis
==== ============================================ ===================== ============== ================================
1    SRAM clock: a gate on each SRAM's clock,     24 SRAMs, 64.6 mW     +24 gates,     the SRAM Liberty's clock pin
     enabled by the SRAM's enable, in its wrapper                       -64.6 mW       energy, all of it drawn while
                                                                                       the SRAM is idle
2    Register polarity: store inverted, or take   64,768, 8.64 mW       -64,768 cells, the inverters themselves; the
     the inversion into the logic                                       -8.6 mW        logic that takes the inversion
                                                                                       may grow
3    Tag lookups: compare the two ways of the     129,464, 5.86 mW      -64,700 cells, half the pool, for a read of two
     folded set in place of all 128 tags                                -2.9 mW        ways against 128 compares
4    Scatter crossbar: a staged network in        74,952, 22.2 mW       -25,000 cells, a third of the pool
     place of a full selection per lane                                 -7.4 mW
5    FIFO read multiplexers: a smaller read       39,320, 7.78 mW       -19,700 cells, half the pool
     form with the same latency                                         -3.9 mW
6    Hold fixed once: the slice's port inputs     slice 10,720, 1.18 mW -10,720 cells, the slice's cells; the top's go
     (1,340 a slice) or the top's die-pin and     top 4,832, 0.62 mW    -1.2 mW        instead if its padding is the
     slice inputs (4,399 + 433)                                                        redundant one
7    Clock network beyond the SRAMs               tree 38.4 mW,         not estimated  gates already stop 65.5% of the
                                                  register pins 83.1 mW                edges; the data path's gates are
                                                                                       open in 92% of the cycles
==== ============================================ ===================== ============== ================================

Items 1 and 2 rest on the count and power of cells that the change removes or stops. Item 1 alone
covers the power target by this model, but it is only as good as the SRAM Liberty, which is an
estimate. Items 3 to 5 are the largest pools of cells and need the RTL recoded, so their estimates
are assumptions until a synthesis of the new form is measured. Item 6 also gives back the 530 input
port buffers a slice that the hold repair turned into delay cells, though as a size and not a count.
Repair follows the logic that it serves: 5,672 of the slice's 8,826 repair cells sit in u_merge,
most of them in the lookups' parts.

What was not done
-----------------

No layout, flow script or RTL was changed. The slice's port-input hold was not traced to its paths, so
which level's padding is redundant (item 6) is open. The per-unit figures of synthesized logic rest
on the attribution by loads, and the class figures do not. None of items 3 to 5 was tried in
synthesis.
