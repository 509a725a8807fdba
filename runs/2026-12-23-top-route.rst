Top routed: clock tree, global and detailed route, final database and GDS
========================================================================

The top (RTL at commit 3e5b1b1, ``SLICES`` = 6, the slice chains registered at both ends of their
west-edge wires and the credit stations without reset) was synthesized again and taken through
floorplan, placement with the top's own scan, the clock tree, global routing with repair at both
corners, detailed routing, fill and the final database, netlist, SPEF and GDS, with the flow of
commit 4bf2c19 on 4 threads (``make top-gds``). The slices are the slice flow's views of its routed
database of 22:41 (abstract and slow, typical and fast timing models) and its GDS. Every figure
below is from that run unless a row says otherwise; the first detailed route was the flow of
commit 4762831.

Synthesis gave 2,876 cells, 1,677 of them registers: the 96 new scan stages and the 1,581 registers
of the top's own logic.

Floorplan and placement
-----------------------

Two changes to the floorplan came from the router. The slices' west-edge pins sit on M4 and M6
tracks of their own, 0.048 and 0.064 um apart, and a row at y = 4.32 um put the M6 pins half a
track off, so each slice row now stands on a multiple of 0.192 um and the die grows by one cell
row to 787.752 x 261.36 um (channels 8.664 um, see below). The slice abstract covers its own pins with obstructions of M1 to M6,
so the top reads a copy in which each pin, grown by 0.1 um, is cut out of the M4 to M6
obstructions (``scripts/open_abstract_pins.py``).

================================================= ============================================
item                                              result
================================================= ============================================
top scan                                          1,581 flops swapped for SDFH, chains 48 and
                                                  49 of 790 and 791 flops, enable tree of 137
                                                  buffers
scan stages of the slice chains                   96 plain flops, fixed in the rows of their
                                                  west-edge die ports
port buffers                                      7,446, fixed under their die pins in 14 rows
                                                  of each edge gap
broadcast to columns 1 and 2                      78 nets, 546 repeaters every 60 um along the
                                                  spine
setup / hold at placement (ideal clock)           +50.7 / -11.9 ps
================================================= ============================================

Global placement left a few dozen port buffers up to 80 um from their die pins, since only the
two fixed pins hold them, and north inputs missed by 95 ps. They are now placed by script. Repair
buffers that joined no strip were carried up to 380 um by the legalizer, because every free site
of the strips belongs to a strip: new cells now join the strip they stand in. With that, the
broadcast's repair still became some twenty small buffers and 800 ps over the 520 um to column 2,
so the broadcast is repeated by script. Repair also strung the two smallest buffers 25 um apart
along the long scan wires at 50 ps each; they are now barred.

Global routing overflow at the spine's mouth
--------------------------------------------

The 15 overflowing gcell edges of the last run lay at x = 23.9 to 25.1 um across the whole height
of the spine, all horizontal on M2, M4 and M6. The congestion report named the nets: the
column 0 broadcast station stood in the spine's mouth, and its 2 x 84 outputs to slices 0 and 3
turned there, on the very tracks through which the broadcast to columns 1 and 2 and the 64 far
scan wires enter the spine. Column 0's stations now stand in the west strip, which its slices'
west edges face. Global routing has had no overflow since, on M1 to M7 (M7 at 18.8%).

Clock
-----

The clock port drives a trunk of six BUFx16f along the spine to the centre column's tap, which
feeds three branches of four BUFx12f and one slice pitch each (west, east, and a hairpin back to
itself), all placed by script and fixed. Each tap drives a buffer beside the clock pin of its north
and its south slice. The top's registers are in twelve groups (the clock gates' tree and the free
registers of the west strip, and for each column its spine stations and the credit stations of
each edge gap), each with a tree of its own behind a chain of delay buffers, 40 um apart, from the
clock port or from its column's tap. The chains are set between the two corners, since the top's
trees and the slices' own scale apart (chains 17 and 18 for the west strip, 3 to 5 for the
columns).

================================ ================ ================
at global routing (ps)           slow             fast
================================ ================ ================
slice insertion (timing model)   259.6 to 259.7   161.3
slices' registers, mean          710.1            454.1
top's registers, mean            750.2            435.0
top's registers, spread          650.1 to 767.3   406.3 to 497.3
top mean minus slices' mean      +40.1            -19.1
================================ ================ ================

These figures are from ``report_clock_levels`` of the flow (reports ``*_clock_levels.rpt``), not
from sign-off. Four faults were found and mended on the way: the tree builder's buffers went to
the nearest rows outside the strips (the channel between columns 0 and 1, 250 um away) until the
strips were dropped after placement; the builder left the gated registers 300 ps after the free
ones, which now have a tree of their own; a tree built with ``-clk_nets`` put its buffers by the
trunk's centre; and chains set on the placement's wire estimate came 160 ps off once routed, so
each round now routes globally first.

Repair and detailed routing
---------------------------

=============================== ========== ========== ==========
stage                           setup WNS  setup TNS  hold WNS
=============================== ========== ========== ==========
placement                       +50.7      0.0        -11.9
clock tree, after repair        +4.8       0.0        -29.3
global route, before repair     +25.9      0.0        -47.0
global route, after repair      +5.7       0.0        -47.0
=============================== ========== ========== ==========

Electrical repair on the routed estimate strung 16 buffers along each far scan wire and took
setup from -19 to -98 ps in an earlier run, so the global-route stage repairs timing only. Hold
stays at -47.0 ps on die pins into the slices at the fast corner: the port nets are held as placed,
and the top's registers come 19.1 ps before the slices' there.

The first detailed route (commit 4762831) ended after six rounds with 13,922 violations, every
one on M5 or V5 at the north and south pins of the slices in columns 1 and 2, none in column 0.
The slice pitch was 256 um, 25 power columns, which is no whole number of the 0.048 um M5 tracks,
so those slices' pins stood a third and two thirds of a track off the top's tracks, and the router
met each with a via and a 0.04 um patch that breaks the M5 width table. The pitch is now cut to
255.984 um (5,333 tracks). The power columns then drift by 0.016 um a column against the slices'
free M7 columns, inside the 0.24 um of room on each side of the straps; 1,218 far-row die pins that
fell into a column as a result take the next M7 track, and the die pin order moves by 0.016 to
0.064 um for 3,700 pins (regenerated in the documents).

========================================= ================== ==================
detailed route                            pitch 256.000 um   pitch 255.984 um
========================================= ================== ==================
violations left                           13,922             0
extraction                                refused (159       SPEF written
                                          nets short)
========================================= ================== ==================

=============================== ========== ========== ==========
stage (commit 4bf2c19)          setup WNS  setup TNS  hold WNS
=============================== ========== ========== ==========
global route, after repair      +5.7       0.0        -47.0
detailed route, extracted       -67.5      -356.6     -20.5
final, extracted                -67.1      -353.9     -20.5
=============================== ========== ========== ==========

The extracted clock is faster than the global route's estimate: the slices' clock pins arrive at
372 to 375 ps (slow) against 447 to 458 ps, so the top's registers, set on the estimate, now sit
63.7 ps after the slices' at the slow corner and 4.9 ps after them at the fast one. The worst
setup paths are the credit inputs into their stations (``n_ld_credit[2]``, -67.1 ps), which carry
hold buffers from the fast corner; die pins into the slices miss hold by up to 9.5 ps.

Sign-off of the layout
----------------------

The whole sign-off run (``build/signoff-top``, below) was made on this database, whose slice pins
were cut out of every layer's obstruction. Its traced GDS showed 79 shorts, where the top's vias
beside the pins met the slice's own wires. With the pins cut out of their own layer only, grown by
0.1 um, a second build (build folder only, same flow otherwise) routed with no violation and
passed ``lvs`` (7 of 7, ``--only lvs,ir``). In that build the west strip also has a column of bumps
of its own; the static drop on VDD fell from 4.02% to 3.76% (26.3 mV at (20.466, 172.8) um in the
west strip), still over the top's 2.0% share, so the drop there is in the strip's own rails and
straps rather than in the feed.

The whole run (``signoff run signoff/sbc_top.toml --out build/signoff-top``, started at 00:10
after the slice's own whole run) gave, by the time of this record:

=========== ======== ===============================================================
check       result   figure
=========== ======== ===============================================================
lvs         fail     79 shorts (cured in the build-folder run above)
slack       fail     setup -71.2 ps (func SS), hold -6.9 ps on 118 ends (FF)
electrical  fail     slew 0.3244 ns against 0.32 at two far-row pins
ir          fail     VDD 4.02% against 2.0%
clocks      fail     port skew 141.8 ps (SS), clock-pin slew 274.2 ps (TT)
others      pass     lock, design, rtl, equiv, grid, placement, crossings, macros,
                     routing, parasitics, corners, power, bench, coverage,
                     exceptions, constrained, sdc, gatesim
=========== ======== ===============================================================

Mutants passed (2 of 2); DRC and levels were still running. A leaf buffer beside every credit station of a small
group (commit f65f169) took the stations' worst clock-pin slew at the slow corner from 274 to 96 ps
in a build-folder run; the sign-off figure for it is not yet made.

Flat timing
-----------

``make flat-timing`` times the final top netlist and SPEF with each slice's final netlist and SPEF
(``read_spef -path``), one mode and corner a session in sta (``scripts/flat_timing.tcl``). The port
delays then count from the mean arrival of all registers, the slices' included.

============== ========== ========== ======== ========================== ==========================
mode, corner   setup WNS  setup TNS  hold WNS die pin to far-row slice   far-row slice to die pin
                                              (setup / hold)             (setup / hold)
============== ========== ========== ======== ========================== ==========================
func, slow     -19.4      -31.0      +15.6    +88.1 / +60.3              +112.1 / +170.5
func, fast     +217.8     0.0        -3.0     +250.5 / +21.9             +237.9 / +89.0
shift, slow    +5399.3    0.0        +12.8
shift, fast    +5679.1    0.0        -4.4
============== ========== ========== ======== ========================== ==========================

The worst setup path is ``n_ld_credit[2]`` into its station through six hold delay cells. Flat, the
slices' registers arrive at 629.0 to 632.1 ps (slow) behind clock pins at 370.3 to 373.3 ps, which
matches the timing model's insertion of 259.6 ps; the top's 1,677 registers arrive at 531.6 to
716.1 ps, mean 696.2 ps, so the top's insertion stands 65 ps after the slices' at the slow corner
and 7 ps after at the fast one (404.0 against 397.0 ps).

Open
----

* The top's registers sit 63.7 ps after the slices' at the slow corner and 4.9 ps after at the fast
  one (spread 185 ps) on extracted wires; the target is 30 ps. The groups' trees and the slices'
  own insertion scale about 60 ps apart between the corners, so the chains alone cannot meet both.
* Setup -67.1 ps on credit inputs and hold -20.5 ps at the final stage; no repair runs after the
  detailed route yet.
* The slice abstract covers its pins with obstructions; the top works on a copy with the pins cut
  out. Its LEF pins of 0.024 um on M5 leave the router no via onto them.
* Not run here: IR drop and DRC outside sign-off (see the sign-off run).
