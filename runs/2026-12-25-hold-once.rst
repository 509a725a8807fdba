Hold repaired once: where the hold cells of release 1.1 came from
=================================================================

Release 1.1's eight-slice layouts placed 3,722 hold cells in the slice (5.6% of its cells) and
7,631 at the top (29.7%), 37,407 in the block. The plan's section on area and power recovery
names "hold fixed twice" as a likely source. We read the hold paths of both levels at the fast
corner on the release layouts, found four causes, and changed the flow so that each path is
padded once, on the wires it will keep. The release layouts were rebuilt first from an empty
build folder (``make CONFIG=8 top-final`` at commit f7c6c90), and ``make CONFIG=8 hold-cells
top-hold-cells`` gave the release figures exactly (final DEFs b83889cb and 51625a03, as in the
release record). The six-slice "before" figures are those of the release record.

What the paths showed
---------------------

A die-pin input bit at the top, ``n_st_data[5]`` into slice 0, release 1.1, fast corner
(``report_checks -path_delay min -format full_clock_expanded`` on the final database and its
extracted wires)::

   420.65 ^ u_window_master.g_window[3].entry_base[14]$_DFF_P_/CLK   reference register, early
     0.00  420.65 v input external delay
    10.17  431.11 v hold25230/Y (HB1xp67)
    16.08  447.22 v hold22313/Y (HB2xp67)
    10.66  457.90 v hold23294/Y (HB1xp67)
    20.80  478.74 v input1868/Y (BUFx4, the die-pin buffer)
           480.68 v u_slice0/n_st_data[5]
   341.73 ^ u_slice0/clk                                              late
    10.00   clock uncertainty
     0.00   clock reconvergence pessimism
    86.98   library hold time (the slice model's hold arc)
    41.97   slack (MET)

The same bit inside the slice, counted from the slice's own mean arrival::

   131.44 ^ u_classify.s2_data[100]$_DFF_P_/CLK   reference register, early
     0.00  131.44 v input external delay
    26.24  169.93 v input2509/Y (HB2xp67, the port buffer sized for hold)
    26.76  196.89 v hold24227/Y (HB3xp67)
   151.00 ^ u_store_rx.port_payload[5]$_DFF_P_/CLK   late
    10.00   clock uncertainty
     0.00   clock reconvergence pessimism
     6.38   library hold time
    29.55   slack (MET)

Both paths carry some 30 to 40 ps more delay than their check asks. The input delay counts from
a reference register's clock pin, which gets no reconvergence credit, so each level's
requirement holds the 5% early and late derates of two whole clock paths: about 14 ps inside the
slice and about 45 ps at the top, where the reference register in the west strip and the slice's
clock pin share only the clock port. The top's requirement is therefore larger than the slice's
and differs from slice to slice. Release 1.1's fast-corner hold slack at the die-pin inputs had a
median of 42 ps (top) and of 25 to 31 ps at the slice's port inputs, where the flow's margins are
7 and 5 ps.

Causes and fixes by class
-------------------------

Repair padded ends that already met (every class, both levels). With no option, the layout tool's
hold repair also pads ends that meet the margin narrowly. On the release top's ECO it added 6,218
cells; with ``-hold_missed_only`` and the same margin it added 2,018. Every hold repair now pads
only the ends under its margin.

Hold repaired on estimates (every class, both levels). Both levels repaired hold after the clock
tree and at global route, with a 10 ps margin, on estimates that put the top's trunk and west
strip 26 to 58 ps off (the routed shifts in the top's settings) and the slice's long SRAM wires
well off. Once routed, the top's hold cells from those stages left the window broadcast into the
column stations 50 to 130 ps of hold and the slices' configuration inputs 80 to 110 ps (the 433
"slice input" cells), and the slice's left the SRAMs' write data a median of 45 ps (three BUFx4
on ``wd_in[251]``, 42 ps of slack). Setup repair also adds hold cells of its own before the route
(870 at the top's global route once the hold repair there was removed). Each level's ECO now
takes out every hold cell from before the route and repairs hold once, on the extracted wires:
the slice to its 5 ps margin with a second round for ends that the new wires moved under it (an
SRAM data input moved by 7 ps), and the top to 10 ps, since its new wires moved a scan link
between two credit stations by 7.3 ps (-0.3 ps at the fast corner with 7). The top's repair may
add cells up to half its count, since the default cap of a fifth stopped it at 5,949 with a scan
input 109 ps short.

Die-pin inputs padded for 0 ps outside the slice (1,340 slice port-input cells, 4,399 at the top).
The slice budgeted its die-pin inputs as if data could reach the slice pin at the mean arrival,
while the top always puts a die-pin buffer and its wire before the pin: at least 13.6 ps at the
fast corner on the release top (13.6 ps, ``n_st_valid`` paths, the shortest of 4,984). The slice's
minimum input delay of those inputs is now 13 ps in both modes (the credit inputs, fed by the
top's stations, keep 0), its sign-off budgets allow it, and the top's stage reports check every
die-pin input's path to its slice pin against the figure (``*_die_pin_delay.rpt``; seen to fail
on 233 paths with the figure set to 40 ps). What the top's clock asks beyond that is padded at
the top, at the die pin, where each slice's own clock arrival sets it. The slice model's hold arc
on ``n_st_data[5]`` rose from 84.6 to 113.0 ps at the smallest slews.

Pipeline stages and SRAM inputs inside the slice (1,700 other, 603 SRAM inputs). The "other" cells
sit on register-to-register stages that pass data straight on between gated clock branches
(``u_classify.s2_data`` to ``out_data`` 430, ``u_gather.out_data`` to ``u_store_tx.out_payload``
270, ``u_scatter.s2_data`` to ``s3_data`` 197), and the SRAM cells on the write data, whose 50 ps
hold meets an SRAM clock about 38 ps after the gated launch registers. Both needs are real; their
excess was the two causes above, and they fell to 328 and 72. The SRAM clock stays at the leaves'
level, since setup into the SRAMs binds there (run record of the slice's clock tree).

The top's repair (review R3). The die-pin buffers, one a signal pin, are unchanged and stay fixed.
The top's hold cells are now sized on its routed wires alone: 5,392 on die-pin inputs, 950 other
(die-pin outputs from the slices, the window broadcast into the column stations, scan outputs)
and 61 on scan links. The top's share grew with the slice's smaller one, since the padding that
the top's clock asks now stands at the top.

Results
-------

``make CONFIG=8 hold-cells top-hold-cells`` and ``make CONFIG=6 hold-cells top-hold-cells`` on the
final layouts. Classes are those of scripts/hold_cells.tcl.

=============== ======== ======== ======== ======== ======== ======== ======== ========
figure          sbc8_slice        sbc8_top          sbc_slice         sbc_top
--------------- ----------------- ----------------- ----------------- -----------------
\               before   after    before   after    before   after    before   after
=============== ======== ======== ======== ======== ======== ======== ======== ========
placed cells    66,877   63,605   25,735   24,079   65,690   62,541   20,396   19,116
hold cells      3,722    846      7,631    6,002    3,205    487      5,893    4,193
scan links      79       6        178      81       81       2        99       55
port inputs     1,340    401      4,399    4,549    1,107    277      4,413    3,620
SRAM inputs     603      110      0        0        174      30       0        0
slice inputs    0        0        433      0        0        0        240      0
other           1,700    329      2,621    1,372    1,843    178      1,141    518
hold, FF (ps)   +9.8     +2.6     +5.2     +9.9     +10.4    +1.8     +8.2     +3.3
setup, SS (ps)  +43.7    +37.0    +4.6     +57.7    +31.9    +37.0    +18.0    +39.7
=============== ======== ======== ======== ======== ======== ======== ======== ========

Hold and setup are the worst slack of sign-off's quick runs (``signoff run signoff/NAME.toml --only
slack,electrical``, build/q-slice, q-top, q-slice6 and q-top6), before from the release record.
All four quick runs pass both checks. Hold at the other corners: sbc8_slice +12.1 ps (SS) and
+7.7 ps (TT), sbc8_top +11.1 and +13.2, sbc_slice +4.8 and +3.0, sbc_top +17.7 and +14.9. The
block as placed: eight slices 560,751 to 532,919 cells (hold cells 37,407 to 12,770), six slices
414,536 to 394,362 (hold cells 25,123 to 7,115).

Flat timing of the eight-slice layouts (``make CONFIG=8 -j 1 flat-timing FLAT_JOBS=1``, one case
at a time):

======================= ============================= ==============================
case                    release 1.1                   hold repaired once
======================= ============================= ==============================
func, SS                setup +4.6, hold +21.5 ps     setup +37.1, hold +14.2 ps
func, TT                setup +135.4, hold +11.8 ps   setup +174.9, hold +10.9 ps
func, FF                setup +210.7, hold +3.8 ps    setup +233.6, hold +2.6 ps
shift, SS               setup +5,408.1, hold +21.1 ps setup +5,513.7, hold +11.3 ps
shift, FF               setup +5,685.9, hold +3.8 ps  setup +5,712.1, hold +2.6 ps
======================= ============================= ==============================

At the fast corner the worst hold is inside the slices, on the SRAM write data
(``u_slice0/u_merge.modify_data[228]`` to ``wd_in[228]``, +2.6 ps, the same as in the slice's
own sign-off), and the die-pin paths across the boundary keep +10.7 ps (north, ``n_st_valid[2]``
into slice 2) and +12.0 ps (south), against +3.8 ps in release 1.1.

The clock reference moved with the top's routed trunk, which now reaches the slices of columns 0
and 1 some 10 ps later already before the ECO (slice 0's clock pin 503.1 to 513.6 ps at SS on the
clock trim's extracted wires). The top's stage report reads the reference at 720.2, 555.5 and
461.2 ps (eight slices, SS, TT, FF; release 1.1 711.7, 546.6 and 452.1), within the 10 ps that the
interface allows but close to it, and 653.5, 501.6 and 414.6 ps at six slices (655.9, 499.9 and
410.5). ``make targets`` was not run, since it reads whole sign-off runs. All five flat cases pass. The
six-slice layouts had no flat timing run.

What did not work, and what was not run
---------------------------------------

Each step was judged by the flow's own reports and ``make CONFIG=8 hold-cells top-hold-cells``
before the next. These did not work as first tried:

* Padding only the misses, with the top's ECO margin left at 7 ps (slice 2,320 and top 3,795
  hold cells): the rerouted nets moved the clocks of two credit stations, and the scan link
  between them (``g_credit[1].u_n_st_credit`` to ``g_credit[0].u_n_ld_credit``) ended at -0.3 ps
  at the fast corner. The margin is 10 ps since.
* Leaving out the top's hold repair before the route, with nothing taken out at the ECO: setup
  repair at global route then put in 870 hold cells of its own, and the top rose to 5,214. The
  ECO now takes out every earlier hold cell, which gave 5,010 on the same slice.
* The first ECO that did all of the top's hold stopped at the repair's default cap of 5,949 cells
  with ``scan_in[65]`` 109 ps short at the slow corner.
* One round of hold repair in the slice's ECO left an SRAM write-data input at -2.0 ps once its
  net was routed again, and a second round without electrical repair behind it left an HB1
  driving both SRAMs' ``wd_in`` wire (26 fF, 490 ps of slew at SS), which sign-off's electrical
  check failed along with nine more such pins.
* The 13 ps budget in the functional mode alone: sign-off's shift mode, which keeps the functional
  paths' hold checks, read 457 port registers short (worst -7.2 ps at FF), since the flow repairs
  in the functional mode. The shift mode now has the same budget on the same inputs.
* The top's group clock trim stopped on a destroyed net on the first changed layout
  (``dbNet_getName``), since taking a buffer out of a chain destroys a net that the walk over all
  nets reaches later; the groups' nets are now listed first. The trim itself is unchanged.

Open points. The slices now keep little hold in hand at the fast corner (+2.6 ps at eight
slices, +1.8 ps at six, in sign-off's extraction against +5.1 ps in the flow's, which takes the
cuts as shorts), where release 1.1 kept some 10 ps; flat timing read the same +2.6 ps inside
the slices. The top's die-pin hold cells still end 12 to 25 ps above the 10 ps margin on the
routed wires, from the repair's estimate of the nets that it changes and from whole delay cells.
The register-to-register stages between gated branches and the SRAMs' data inputs still need
their cells, since they come from the slice's clock tree, which was not changed. The top's
abstract and timing models were not rebuilt (``make handoff-top-views``), nor a whole sign-off
run of any level. The RTL is that of release 1.1, so the cell counts will move with the
register-polarity change, while the rules above stay.
