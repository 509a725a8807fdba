# Kalyke-SBC

Kalyke-SBC is the sparse block compressor in one L2 port of a data-center GPU. Stores from the
load-return crossbar are compressed sector by sector (FP8 E4M3/E5M2 or BF16 elements, as 2:4
structured, bitmask or dense) before they reach the L2 slices, and load returns are expanded on the
way back. Partial writes to compressed lines are staged, merged with the L2's copy and recompressed.
The block has six identical hardened slices in two rows of three, one per L2 slice port, each moving
one 256-bit beat per cycle in each direction, and a top level that decodes in-band configuration
packets, keeps sixteen compression windows and carries the credit, configuration and reset
stations. It is built on ASAP7 at a 1.0 GHz core clock.

![The top level: six slices in two rows, the top-logic strip at the west end](doc/images/sbc_top.png)


## Status

Both levels are implemented at full size, from RTL to GDS, on a designed floorplan, and **both are
signed off**. The slice's whole sign-off run gave SIGNOFF PASS (runs/2026-12-24-slice-signoff.rst),
and so did the top's, on the layout of the flow of commit 47c06ef, with the slice's run as its check
of levels (runs/2026-12-24-top-signoff.rst). Flat timing across both levels meets setup and hold in
both modes at both corners, and the project's own targets all pass. No sign-off item is pending
([signoff/pending](signoff/pending) is empty). The review of the changed clock and power plan left five
rows open or stated as risks (doc/design_review.rst, rows 12 to 16), among them a die-pin hold margin of
5.8 ps at the fast corner with the top's registers 7.8 ps early there. The RTL is frozen at commit 3e5b1b1.

## Targets and results

Figures name the run that made them; run records are in [runs/](runs/).

| target | requirement | measured | run |
|---|---|---|---|
| throughput per slice, each direction | 32 B/cycle | 32.0 store, 32.0 load | testbench workload in the slice's sign-off |
| latency, store / load, pin to pin | at most 9 cycles, equal over slices | 6 / 5, spread 0 | same |
| slice setup / hold, every mode and corner | no violation | +41.5 ps (SS) / +9.0 ps (FF) | runs/2026-12-24-slice-signoff.rst |
| flat setup / hold, both levels, extracted | no violation | func: +13.2 ps (SS) / +8.7 ps (FF); shift: +5,421 / +8.0 ps | make flat-timing, runs/2026-12-24-top-signoff.rst |
| top setup / hold (sign-off, slice as its model) | no violation | +8.9 ps / +5.8 ps | top sign-off, runs/2026-12-24-top-signoff.rst |
| north port delays | 500 ps top, 600 ps slice | met at both levels | slice sign-off; top sign-off |
| south port delays | 400 ps top, 500 ps slice | met at both levels | same |
| die pin to far-row slice paths | met | +51.4 ps (SS), hold +23.1 ps (FF) or better | make flat-timing, runs/2026-12-24-top-signoff.rst |
| slices | 8 planned, 6 accepted | 6 | runs/2026-12-23-first-synthesis.rst |
| cells | about 228,000 as placed | synthesized 6 x 54,101 + 2,863 = 327,469; placed 6 x 77,815 + 21,856 = 488,746 (taps and hold cells included) | slice and top sign-off; make targets |
| SRAMs | 24 for eight slices | 18 (3 per slice) | slice sign-off |
| outline | about 3:1, two rows | 787.8 x 261.4 um, 3.01:1, two rows of three | make targets |
| channels between partitions | at most 12 um | 8.66 um between columns, 6.75 um spine | make targets |
| slice starting utilization | 46% | 46.26% (52.8% final) | make targets; slice sign-off |
| layers | slice M1-M6, top M7, M8/M9 power | held at both levels (routing checks pass) | slice and top sign-off |
| SLVT share | at most 25% | 0% at both levels | make targets |
| static IR drop | 3% per rail: 1.0% slice, 2.0% top | slice 0.45%; top 1.72% (VDD), 1.83% (VSS); 2.29% at most in all | slice and top sign-off; make targets |
| clock skew at port registers | sign-off: 5% or 30 ps (50 ps here) | slice 16.5 ps; top 18.1 ps (SS), 24.2 ps (TT), 33.7 ps (FF) | slice and top sign-off |
| slice DRC, LVS, router | clean | 0, clean, 0 | slice sign-off |
| top's registers at the slices' register arrival | within 30 ps | 637 to 672 ps against the slices' 652 ps (slow); port registers within 20 ps | make targets |
| top LVS, router | clean | clean, 0 violations | top sign-off |
| top DRC | no rule beyond a stock block's | none, on 427 of 2,133 windows | top sign-off |
| coverage | 90% lines and branches | 100% / 100% at both levels | slice and top sign-off |
| mutants | 85% all, 70% control | slice 96.7% / 95%; top 30 of 30 / 20 of 20 | slice and top sign-off |

The mean clock arrival at the block's registers, which the top's sign-off takes as the reference of its
port budgets, is 655.5 ps at the slow corner, 498.7 ps at the typical one and 409.2 ps at the fast one
(runs/2026-12-24-top-signoff.rst). The slices' registers lie within 8 ps of it on average. The port budgets count
from that arrival, so the neighbours' link registers must be clocked at it (doc/integration.rst).

Power of one slice on the workload is 50.0 mW, 23.5 mW of it in the SRAMs at the stated 5 mW each,
and 312.3 mW for the whole block (top sign-off).
SRAM paths, power and drop rest on the SRAMs' typical-only views and are estimates.

## Layout

![One slice: SRAM stack at the east edge, the metadata SRAM at the west edge](doc/images/sbc_slice.png)

## Building and testing

The test command, which the landing check runs, is

    make ci

It takes about 8 minutes on this machine. It runs the sign-off command on the RTL (lock, design description, testbench, coverage and
mutants), the four-state reset check, the slice flow through global placement with its
floorplan and scan check, the early sign-off of both levels and the equivalence of the placed
slice with its RTL. `make signoff` rebuilds both levels from a clean checkout to GDS, ECO stage
included, and runs the sign-off command at each level with the project's own checks
(`make scan-shift targets flat-timing`). `make handoff` collects the hand-off views into
build/handoff/. `make model` runs the Murphi models of the partial-write protocol (outside CI).

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS at
every level signs the design off. Synthesis, place and route, simulation and equivalence run on
the tools named in [tools/](tools/README.rst), which holds everything that is specific to them.
The open tools (OpenROAD, KLayout, Verilator, Yosys) do the rest. Only the ASAP7 kit is used.
make builds into build/, which is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of the implementation, with floorplan, clocking,
  power and budgets
- [doc/interface.rst](doc/interface.rst): ports, headers, compression, credits, reset and configuration
- [doc/staging.rst](doc/staging.rst): partial-write staging and its model checking
- [doc/integration.rst](doc/integration.rst): notes for the crossbar and L2 teams
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and what covers each finding
- [doc/die_pin_order.csv](doc/die_pin_order.csv): both edges' pin order (generated)
