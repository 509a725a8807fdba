Top closure round: repair on routed wires, clock chains, west strip straps
==========================================================================

The top (RTL at commit 3e5b1b1, the synthesized netlist of the last record) was taken again from
floorplan to GDS with the flow of commit 0df5d08 on 6 threads (``make top-gds TOP_THREADS=6``),
on the slice views and GDS that the slice's own sign-off run was reading at the time. The flow of
commit f65f169 was first rebuilt the same way, so that the "before" column below comes from the
same slice views. Flow figures are from the flow's reports (``*.rpt`` of each stage), sign-off
figures from ``signoff run signoff/sbc_top.toml --only slack,electrical,clocks,ir,lvs,routing
-j 6`` (``build/signoff-top-quick``), flat figures from ``make flat-timing``.

Repair on the routed database
-----------------------------

A new stage, ``5_3_eco``, reads the detailed route and its extracted parasitics, repairs at both
corners and routes only the nets whose pins changed or moved. It does three things ahead of the
usual setup and hold repair:

* Hold delay cells on any path that misses setup on the routed wires are taken out (194 cells).
  The credit inputs into their stations carried up to six of them (285 ps on ``n_ld_credit[2]``),
  put in by the earlier stages' hold repair against an estimate on which the stations' clock came
  later than it does once routed.
* A far-row port wire whose slew at the port buffer exceeds 300 ps gets a repeater (``BUFx4``)
  in the spine beside the slice pin, since no cell can stand over the near-row slice. Three nets
  got one.
* The nets of every die pin whose hold slack is under the margin are released from their
  ``dont_touch``, so that hold repair can add delay cells on them. The port buffers themselves
  stay fixed.

Hold repair then found 2,061 endpoints under the margin and added 5,031 delay cells (area
+0.2%), and the detailed route of the 7,803 touched nets ended with no violation.

Clock chains
------------

The chains had been set to the middle of the slow and the fast corner on the global route's
estimate. Routed and extracted, the groups moved by a shift of their own: the west strip's two
groups 24 ps later than the estimate, the columns' groups 30 to 60 ps earlier (column 0 most).
The chains are now set on the slow corner alone, with each strip's and column's measured shift
added to the estimate, and the fast corner is left to hold repair. The west strip's chains went
from 17 and 18 buffers to 15, and every column group but 2_spine and 1_south gained one.

========================= ========= ================== ==================
group (registers)         chain     slow, before/after fast, before/after
========================= ========= ================== ==================
west_gated (1,308)        17 / 15   +76.1 / +13.3      +6.8 / -27.9
west_free (181)           18 / 15   +66.1 / -15.8      +2.6 / -28.9
1_spine (84)              4 / 5     -62.9 / +14.9      -33.0 / +24.8
2_spine (84)              5 / 5     -12.5 / -13.1      -0.5 / +0.3
0_spine (5)               3 / 4     -91.7 / -24.4      -47.5 / -0.1
0_north (2)               3 / 4     -53.8 / +8.4       -12.5 / +26.5
1_north (2)               3 / 4     -48.5 / -5.3       -7.6 / +18.7
2_north (2)               3 / 4     -59.0 / -17.1      -16.5 / +10.7
0_south (3)               2 / 3     -103.8 / -36.9     -42.3 / +2.6
1_south (3)               3 / 3     -41.7 / -42.1      -0.9 / -2.9
2_south (3)               4 / 5     -44.1 / -12.4      -14.3 / +4.8
========================= ========= ================== ==================

Offsets are each group's mean register arrival less the slices' mean internal arrival, in ps,
on extracted wires (before: repair stage of the f65f169 chains; after: final database). Nine
groups of eleven are within 30 ps at the slow corner. 0_south and 1_south are 37 and 42 ps early,
and one more buffer would put them 25 to 50 ps late, since a chain buffer is worth 40 to 95 ps
at the slow corner.

West strip straps
-----------------

The drop of 3.76% sat on one M1 rail of the west strip (26.3 mV at (20.466, 172.26) um), 16 um
east of the strip's only VDD strap on M5. The strip lies between two power columns, 20.48 um
apart, and the column east of it stands over the slices, where the top has no rails. The strip
now has an M5 strap of each net every 5.12 um (eight more straps, 0.12 um wide, 1.28 um beside the
columns' straps), with the same via stack to M2 and M6. The bumps did not change, so the power
sources in sign-off stand as they were (``make check-power-sources`` compares them).

The ``ir`` check could not run in the quick run, since the slice's own whole run had emptied its
report folder at the time (no ``build/signoff-slice/report.json``). It was run again on its own
once the slice's run had ended (``--only ir -j 8``, ``build/signoff-top-ir``). The west strip's
worst VDD node is now at 0.31% (0.6978 V at (1.188, 144.18) um). The worst drop has moved into
the slices: each slice now draws the 50.0 mW of the slice's whole run, where the earlier top run
saw almost none (0.02% at the slices), and the top's grid over the slices feeds them with 31.7 mV
of drop on VDD at u_slice4 and 34.4 mV on VSS at u_slice5.

Results
-------

=================================== ======================== ========================
figure                              before                   after
=================================== ======================== ========================
flow, final: setup WNS / TNS        -62.2 / -394.7 ps        +8.3 / 0.0 ps
flow, final: hold WNS               -19.9 ps                 +5.0 ps
flow, final: slew violators         2 (328.1 ps at           none
                                    output5553/A)
top's registers minus slices',      +61.8 / +3.6 ps          +8.5 / -23.6 ps
slow / fast (flow, routed)
top's registers' spread, slow       186.2 ps                 68.3 ps
top's own cell area                 2,316 um2                2,721 um2
sign-off slack: setup func SS       -71.2 ps                 +18.7 ps
sign-off slack: hold FF             -6.9 ps, 118 ends        -7.8 ps, 232 ends
sign-off electrical                 slew 0.3244 ns           met
sign-off lvs                        79 shorts                met
sign-off routing                    met                      met
sign-off clocks: port skew          141.8 ps (SS)            met at SS, 72.3 ps (TT),
                                                             88.1 ps (FF)
sign-off clocks: clock-pin slew     274.2 ps (TT)            84.1 ps (TT)
sign-off ir: VDD, worst             4.02% (3.76%)            4.53% (u_slice4)
sign-off ir: VDD, west strip        4.02% (3.76%)            0.31%
sign-off ir: VSS, worst             met                      4.92% (u_slice5)
flat, func slow: setup / hold       -19.4 / +15.6 ps         +22.1 / +26.9 ps
flat, func fast: hold               -3.0 ps                  +10.1 ps
=================================== ======================== ========================

The sign-off "before" column is the whole run of the last record (commit 4bf2c19, with the
3.76% of its build-folder run in parentheses); the flow "before" column is the rebuild of the
f65f169 flow. The flat top registers now arrive at 645.4 ps mean against the slices' 630.6 to
638.0 ps at the slow corner.

Setup now reads worse before the repair stage than it did, because the stations' chains are
set later: -32.5 ps at global route (floor -50 ps) and -117.4 ps on the detailed route, again
through the stations' hold delay cells. The repair stage takes it to +8.7 ps.

=============================== ========== ========== ==========
stage (commit 0df5d08)          setup WNS  setup TNS  hold WNS
=============================== ========== ========== ==========
global route, after repair      -32.5      -456.8     -75.0
detailed route, extracted       -117.4     -909.0     -25.7
repair stage, extracted         +8.7       0.0        +5.0
final, extracted                +8.3       0.0        +5.0
=============================== ========== ========== ==========

Sign-off still finds hold misses of up to 7.8 ps on die pins into the slices at the fast corner,
where the flow, reading the same timing views, held them at +5.0 ps. Flat timing, with the
slices' own netlists, holds them at +10.1 ps. A build-folder run that repaired hold to 20 ps took
the flow's worst die-pin path into a slice to +13.4 ps, but broke setup on ``scan_out[13]`` by
1.8 ps, and was not carried into the flow.

The clocks now meet the port skew bar at the slow corner, and miss it at the typical and the
fast one (72.3 and 88.1 ps): with the chains set on the slow corner, the stations of the column
groups arrive up to 27 ps after the slices at the fast corner while the west strip arrives
28 ps before them. The worst clock-pin slew is 84.1 ps at a credit station (13 pins over 60 ps).

Not run
-------

The whole sign-off run was not repeated: DRC, levels, gate-level simulation and the other groups
have no figure for this database. The whole run of the last record (``build/signoff-top``) ended at
01:49 with 388 of 427 DRC windows written and no verdict, so DRC and levels have no result from it
either. Flat timing in the shift mode holds +35.3 ps (slow) and +11.1 ps (fast), with setup met
by over 5.4 ns. Two comments of the flow (in its settings and its power grid script) were
reworded after this build and before the commit, so a build from commit 0df5d08 runs every stage
again, with the same commands.

Power grid over the slices
--------------------------

With the slices at 50.0 mW each, the ``ir`` run (``--only ir -j 8``, ``build/signoff-top-ir``) found
4.53% on VDD at u_slice4 and 4.92% on VSS at u_slice5. Its current files show where the drop
builds up. The analysis puts a slice's whole current on each of its 23 M6 straps at the slice's
centre, about 3.1 mA a strap. The centre lies 0.5 um from a power column of one net and 10.8 um
from the nearest column of the other, so that net's current ran 10.8 um along a 0.288 um M6 strap
(1.94 mA on the worst segment, some 28 mV of the 31.7). The M7 stacks, M8 and M9 added only a few
millivolts. That is why u_slice4 missed on VDD and u_slice5 on VSS, whose centres are each beside a
column of the other net.

Every power column now carries an M7 strap of each net (0.288 um wide, 0.096 um apart, inside the
column the slices leave free), so both nets reach each M6 strap within 0.5 um of the centre. The
M8 straps, which carry no signals, went from 0.288 to 1.7 um (long M8 wires need 1 um of spacing),
so that the stack of the other net can be fed sideways from its own M9. M9 went from 1.6 to 6.4 um
and is now centred on its column, so the bumps' feed points stay on it and the power sources in
sign-off did not change (``make check-power-sources``). A first try with 0.16 um M7 straps and
3.2 um M9 left VSS at 2.33%, and an uncentred 6.4 um M9 lost the west strip's VDD bump column
off the die's edge. The via cut pitches stayed as they were.

The top was taken again from floorplan to GDS with the flow of commit b58483b on 8 threads
(``make top-gds TOP_THREADS=8``) and judged with ``signoff run signoff/sbc_top.toml --only
ir,grid,routing -j 8`` (``build/signoff-top-ir``)::

   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   drop/VDD pass 1.4913 % (at most 2), 10.4 mV at input2367 (651.915, 3.78)
   drop/VSS pass 1.6176 % (at most 2), 11.3 mV at input2822 (412.857, 3.51)

=============================== ================== ==================
figure                          before (0df5d08)   after (b58483b)
=============================== ================== ==================
sign-off ir: VDD, worst         4.53% (u_slice4)   1.49% (south edge)
sign-off ir: VDD, u_slice4      31.7 mV            7.2 mV
sign-off ir: VSS, worst         4.92% (u_slice5)   1.62% (south edge)
sign-off ir: VSS, u_slice5      34.4 mV            8.3 mV
flow, final: setup WNS / TNS    +8.3 / 0.0 ps      +9.7 / 0.0 ps
flow, final: hold WNS           +5.0 ps            +5.0 ps
flow, detailed route: setup     -117.4 ps          -146.2 ps
router violations, final        0                  0
=============================== ================== ==================

The worst nodes are now cells in the south edge gap, below the slices, where the nearest bumps
are 12 to 46 um north. One trial that also moved the M7 pair onto the column's centre line
missed the global route's setup floor (-61.0 ps against -50 ps), so the pair sits 0.144 um west of
the centre line, as the single strap sat 0.272 um west of it. Slack, clocks, electrical, LVS, DRC and the rest of the sign-off were not run on this
database. The M8 and M9 widths have been through the grid and routing checks only, so DRC on the
wide straps is still to be seen. The comments of the power grid script were reworded after this
build, so a build from the commit runs every stage again with the same commands.

Timing and clocks on the widened grid
-------------------------------------

The layout of commit b58483b was judged again with ``signoff run signoff/sbc_top.toml --only
slack,electrical,clocks,lvs -j 8`` (build/signoff-top-quick2). Electrical and LVS pass. Setup passes
in every mode and corner. Hold misses by 7.4 ps on 174 die-pin paths at the fast corner, and the
clocks check misses on port skew (88.3 ps SS, 59.9 ps TT, 82.1 ps FF against 50 ps) and on clock-pin
slew (91.5 ps at 13 credit-station pins against 60 ps at TT). ``make targets`` on the same databases
passes 7 of 10 rows; it fails the top's clock arrival (568 to 684 ps against the slices' mean of 657
ps) and its port registers, and could not judge the IR sum without a whole top run. DRC was not run on
this layout, and the top's whole run has not been repeated.
