Slice ECO, final database and sign-off
======================================

The routed slice of the flow at commit da325da (RTL a192dec) went through the ECO stage, fill, the
final database, the GDS merge and the views, and then through the whole sign-off
(``signoff run signoff/sbc_slice.toml``, configuration at commit 66b9ebb). The flow from the
synthesized netlist to the GDS takes about two minutes on 8 threads. A whole sign-off takes 33 to 38 minutes
on 4 cores, and the machine stayed under 25 GB in use with other jobs beside it.

ECO on the routed slice
-----------------------

After detailed routing and extraction, setup was +35.4 ps and hold only +1.9 ps, since the routed
wires took some of the 10 ps margin that repair had left at global route. No slew, capacitance or
setup limit was broken. The ECO stage (``flow/sbc_slice/eco.tcl``) reads the route's parasitics,
repairs to a 5 ps hold margin with the standing cells locked, takes up the wires of the nets whose
pins changed and routes them again.

::

   [INFO RSZ-0132] Resized 58 instances.
   [INFO RSZ-0032] Inserted 1598 hold buffers.
   eco: 3184 nets to route again

The detailed route of the patch took 1.5 s and left no violation.

======================== ============ ============ ==============
figure                   routed       after ECO    sign-off
======================== ============ ============ ==============
setup WNS, slow (ps)     +35.4        +35.3        +41.5
hold WNS, fast (ps)      +1.9         +10.1        +9.0
router violations        0            0            0
cell area with SRAMs     15,544 um2   15,636 um2   15,558 um2
======================== ============ ============ ==============

The flow's numbers are its own extraction with both corners in one session, and sign-off's come
from its own extraction with one corner a session. They agree within 7 ps.

Sign-off
--------

The first whole run (with ``--record``) passed 25 checks and failed two, both on the testbench:
branch coverage (87.4%, at least 90) and mutants (13 of 30 caught, and 6 of 20 on control logic).
Both stand in ``signoff/pending``. An earlier run had also failed the structure check on the 11
store-in header bits that the specification leaves ignored; they are now listed as unread inputs.
The last run, on the same layout with the open items listed, ends in SIGNOFF OPEN with 26 checks
passed. Its check lines are in ``2026-12-23-slice-signoff.txt``.

==================================== =========================== ==============
figure                               result                      limit
==================================== =========================== ==============
setup WNS, func, SS / TT / FF        +41.5 / +194.1 / +228.0 ps  0
hold WNS, func, SS / TT / FF         +27.2 / +17.4 / +9.0 ps     0
setup WNS, shift, SS                 +5,660 ps                   0
hold WNS, shift, SS / TT / FF        +27.2 / +17.4 / +9.0 ps     0
TNS, every mode and corner           0                           
clock latency, skew (SS)             276 ps, 35 ps               
port registers from the mean         16.5 ps, 1,421 registers    50 ps
clock-pin slew, typical              38.0 ps                     60 ps
router violations, DRC, LVS          0, 0, clean                 0
DRC markers of stock rules           37,051                      not judged
power (workload)                     50.0 mW, 23.5 in the SRAMs  
static IR drop                       0.45% (3.2 mV)              1.0%
placed cells, cell area              77,815, 11,744 um2          
utilization                          52.8%                       
SLVT share                           0%                          25%
==================================== =========================== ==============

Power and IR drop rest on the SRAMs' stated 5 mW each and their typical-only views, and the IR drop
feeds each rail over its 23 M6 straps as ideal supplies, so both are estimates. So are the SRAM
paths. Every cell is LVT: no stage needed SLVT.

Not checked here: flat timing with the top, and the views against the routed slice (the top reads
them). The DRC deck ran on 65 of the die's 325 windows.
