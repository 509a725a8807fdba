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

Both levels are implemented at full size, from RTL to GDS, on a designed floorplan. The slice has
passed every check of the sign-off command but the two that waited for the testbench (coverage and
mutants), which pass since; its whole run on the current commit is the next record. The top is
routed to a clean final database, and its whole sign-off run lists setup, hold, clock, slew and
static IR misses, so **the design is not signed off**. Every open item stands in
[signoff/pending](signoff/pending) with its figure. The RTL is frozen at commit 3e5b1b1.

## Targets and results

Figures name the run that made them; run records are in [runs/](runs/).

| target | requirement | measured | run |
|---|---|---|---|
| throughput per slice, each direction | 32 B/cycle (lock: at least 31.5) | 32.0 store, 32.0 load | testbench workload, sign-off function run |
| latency, store / load, pin to pin | at most 9 cycles, equal over slices | 6 / 5, spread 0 | testbench workload |
| clock | 1.0 GHz, SS 0.63 V 100 C | slice setup +41.5 ps (SS), hold +9.0 ps (FF) | slice sign-off, runs/2026-12-23-slice-signoff.rst |
| flat setup and hold, both levels | no violation | func SS setup -19.4 ps, FF hold -3.0 ps | flat timing, runs/2026-12-23-top-route.rst |
| top setup / hold | no violation | -71.2 ps / -6.9 ps | top sign-off, runs/2026-12-23-top-route.rst |
| north port delays | 500 ps top, 600 ps slice | met at both levels | slice sign-off; top sign-off (port paths) |
| south port delays | 400 ps top, 500 ps slice | met at both levels | same |
| slices | 8 planned, 6 accepted | 6 (about 54,100 cells each) | runs/2026-12-23-first-synthesis.rst |
| cells | about 228,000 | 6 x 54,101 + 2,876 = 327,482 synthesized | slice and top synthesis |
| outline | about 3:1, two rows | 787.8 x 261.4 um, 3.01:1, two rows of three | make targets |
| channels between partitions | at most 12 um | 8.66 um (columns), 6.75 um (spine) | make targets |
| slice starting utilization | 46% | 46.26% (final 52.8%) | slice floorplan, slice sign-off |
| layers | slice M1-M6, top M7, M8/M9 power | held; sign-off routing check passes at the slice | slice sign-off |
| SLVT share | at most 25% | 0% at both levels | make targets |
| static IR drop | 3% per rail: 1.0% slice, 2.0% top | slice 0.45%; top 4.02% (3.76% after a fix, not yet signed off) | slice and top sign-off |
| slice DRC, LVS, routing | clean | 0, clean, 0 violations | slice sign-off |
| coverage | 90% lines and branches | 100% / 100% (slice level) | sign-off coverage run |
| mutants | 85% and 70% caught | slice 96.7% / 95%; top 30 of 30 / 20 of 20 | sign-off mutants runs |

Power of one slice on the workload is 50.0 mW, 23.5 mW of it in the SRAMs at the stated 5 mW each.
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
