# Kalyke-SBC

Kalyke-SBC is the sparse block compressor in one L2 port of a data-center GPU. Stores from the
load-return crossbar are compressed sector by sector (FP8 E4M3/E5M2 or BF16 elements, as 2:4
structured, bitmask or dense) before they reach the L2 slices, and load returns are expanded on the
way back. Partial writes to compressed lines are staged, merged with the L2's copy and recompressed.
The block has six or eight identical hardened slices in two rows, one per L2 slice port, each moving
one 256-bit beat per cycle in each direction, and a top level that decodes in-band configuration
packets, keeps sixteen compression windows and carries the credit, configuration and reset
stations. Release 1.0 carries six slices; release 1.1 adds the eight-slice configuration, which
moves the port's full 256 B/cycle each way, built from the same RTL and scripts beside it
(`make CONFIG=8 ...`). It is built on ASAP7 at a 1.0 GHz core clock.

![The top level: six slices in two rows, the top-logic strip at the west end](doc/images/sbc_top.png)


## Status

**Release 1.2 is commit 8917bc4** (six and eight slices; doc/releases.rst). It takes cells and power out
of both configurations without changing the function, ports, pin order, budgets, depths, latency or
SRAMs (doc/plan.rst, section Area and power recovery): each SRAM's clock is gated by its own enable,
registers are stored inverted where the flip-flop's inverted output then feeds the logic, the store-in
tag lookup and the scatter crossbar take smaller forms, and hold is repaired once at each level. From a
clean checkout with an empty build folder, one `make -j2 signoff` rebuilt all four levels to GDS and gave
**SIGNOFF PASS at `sbc_slice`, `sbc8_slice`, `sbc_top` and `sbc8_top`**, and the release runs gave
SIGNOFF PASS at all four with the release bars (runs/2026-12-25-release-1.2.rst). Scan shift passes through all 50 and all 66 chains, flat timing meets in both modes at the slow,
typical and fast corners in both configurations, and `make targets` passes 14 of 14 at six slices and
12 of 14 at eight, so `make signoff` ended with an error at the eight-slice targets.

| figure | six slices, 1.1 -> 1.2 | eight slices, 1.1 -> 1.2 | eight-slice target |
|---|---|---|---|
| cells as placed | 414,536 -> 331,901 (-19.9%) | 560,751 -> 440,960 (-21.4%) | at most 476,600 |
| power on the workload | 310.1 -> 253.2 mW (-18.3%) | 411.6 -> 338.2 mW (-17.8%) | at most 370 mW |
| die | 787.8 x 261.4 -> 755.8 x 260.3 um, 205,887 -> 196,715 um2 | 920.5 x 296.5 -> 880.3 x 293.2 um, 272,886 -> 258,108 um2 | at most 278,000 um2 |
| clock reference SS / TT / FF | 655.9 / 499.9 / 410.5 -> 654.0 / 500.2 / 411.8 ps | 711.7 / 546.6 / 452.1 -> 717.4 / 548.3 / 451.8 ps | within 10 ps of 1.1's |

Open items (signoff/pending): at eight slices the top's latest register is clocked 30.4 ps after the
slices' mean at the slow corner and the earliest slice port registers 35.5 ps before the reference, beyond
the project's 30 ps windows, since the trunk moves the slices in whole stages of about 21.6 ps (sign-off's
port skew is 14.7 ps against 50, and every die-pin path meets in flat timing); the top's timing models
read some output and input setups more than 5 ps below flat timing (pessimistic; largest 6.1 ps at six
slices, 10.5 ps at eight), and at eight slices five output holds at the slow corner up to 7.1 ps above it
(flat timing reads 100.9 ps or more there). The slices' hold at the fast corner is thin in sign-off (+2.0 and +1.4 ps),
and DRC beyond the windows that sign-off and the further draws checked is not covered.

Release 1.1 (commit da79e40) stays available with its own record (runs/2026-12-25-release-1.1.rst).

## Targets and results

Every figure of the two configuration columns comes from the runs of release 1.2 recorded in
runs/2026-12-25-release-1.2.rst (sign-off runs with `--record`, `make scan-shift`, `make flat-timing`,
`make targets`, `make report-figures` and `make hold-cells top-hold-cells` on their build). Release
1.1's figures are in runs/2026-12-25-release-1.1.rst and release 1.0's in runs/2026-12-24-release-1.0.rst.

| target | requirement | six slices | eight slices |
|---|---|---|---|
| throughput per slice, each direction | 32 B/cycle | 32.0 / 32.0 (192 B/cycle block) | 32.0 / 32.0 (256 B/cycle block) |
| latency, store / load, pin to pin | at most 9 cycles, equal over slices | 6 / 5, spread 0 | 6 / 5, spread 0 |
| slice setup / hold (sign-off) | no violation | +12.2 ps (SS) / +2.0 ps (FF) | +8.0 ps / +1.4 ps |
| top setup / hold (sign-off, slices as models) | no violation | +59.2 ps / +10.0 ps | +54.5 ps / +7.2 ps |
| flat timing, func: setup SS / hold FF | no violation | +12.2 ps / +2.0 ps | +7.9 ps / +1.4 ps |
| flat timing, shift: setup SS / hold FF | no violation | +5,464 ps / +11.5 ps | +5,518 ps / +7.6 ps |
| slices | 8 planned, 6 accepted | 6 | 8 |
| cells | about 228,000 | synthesized 6 x 43,557 + 2,875 = 264,217; placed 6 x 52,315 + 18,011 = 331,901 | synthesized 8 x 43,557 + 3,094 = 351,550; placed 8 x 52,084 + 24,288 = 440,960 |
| hold cells (make hold-cells) | fixed at their cause | slice 1,060 (4 on scan links); top 3,881 (50) | slice 975 (4); top 6,314 (66) |
| SRAMs | 24 for eight slices | 18 | 24 |
| slice outline | at most 30,400 um2, 46% starting utilization | 235.764 x 121.77 um, 28,709 um2 | 206.658 x 138.78 um, 28,680 um2 |
| die | about 3:1; 206,000 / 278,000 um2 | 755.8 x 260.3 um, 196,715 um2, 2.90:1 | 880.3 x 293.2 um, 258,108 um2, 3.00:1 |
| channels, spine | at most 12 um | 9.996 um, 7.83 um | 8.382 um, 6.756 um |
| static IR drop | 1.0% slice, 2.0% top a rail | slice 0.45%; top 1.74% / 1.56% | slice 0.50%; top 1.72% / 1.56% |
| power on the workload | stated | slice 40.1 mW; block 253.2 mW | slice 40.2 mW; block 338.2 mW |
| clock skew at port registers (sign-off) | 50 ps | slice 24.5 ps; top 18.4 ps | slice 21.3 ps; top 14.7 ps |
| scan shift, every chain | passes | 50 chains | 66 chains |
| make targets | all pass | 14 of 14 | 12 of 14 (at SS a top register 30.4 ps after the slices' mean, and port registers 35.5 ps before the reference, windows 30) |
| DRC, LVS, router | clean | no rule beyond a stock block's on the drawn windows (top at least 627 of 2,052; slice at least 155 of 312); LVS clean | same (top at least 812 of 2,670; slice at least 147 of 294) |
| coverage, mutants | 90%; 85% / 70% | coverage 100% at both levels; mutants 100% at the top, 96.7% at the slice | coverage 100%; mutants 96.7% at both levels (one survivor, a header bit that is always 0, listed in the run record "Slice cells: register polarity") |

The reference of the top's port budgets is the mean clock arrival at the top's own registers, as
sign-off takes it and flat timing reads it: 654.0, 500.2 and 411.8 ps (six slices) and 717.4, 548.3 and
451.8 ps (eight slices) at the slow, typical and fast corners, each within 10 ps of release 1.1's
(655.9, 499.9, 410.5 and 711.7, 546.6, 452.1 ps), at which the neighbours are clocked. doc/integration.rst
gives the window of the neighbours' link registers (at its narrowest, 9.3 ps early at the fast corner at
eight slices and 10.1 ps at six). Every top register lies within 30 ps of the slices' register arrival
at every corner at six slices; at eight slices the slow corner misses by 0.4 ps (699.2 to 730.7 ps
against the slices' 700.3 ps), as stated above.

SRAM paths, power and drop rest on the SRAMs' typical-only views, with the stated 5 mW for each SRAM,
and are estimates.

![Floorplan of the top: slices, top-logic strip, spine, channels, pin edges and bumps](doc/images/sbc_top_floorplan.png)

## Layout

![One slice: SRAM stack at the east edge, the metadata SRAM at the west edge](doc/images/sbc_slice.png)

![The eight-slice top: two rows of four slices](doc/images/sbc8_top.png)

The signal layers of the tops (M2 to M7, supplies not drawn; `make top-signal-pictures`): the far-row
wires cross the other row on M7 over the western part of every slice, with the power columns free, and
the spine and channels carry the stations' wiring.

![Signal layers of the six-slice top](doc/images/sbc_top_signals.png)

![Signal layers of the eight-slice top](doc/images/sbc8_top_signals.png)

![One column of the eight-slice top with its spine, channels and edge gaps](doc/images/sbc8_top_signals_column.png)

## Building and testing

The test command, which the landing check runs, is

    make ci

It runs both configurations, one after the other: the sign-off command on the RTL (lock, design
description, testbench, coverage and mutants), the four-state reset check, the SRAM wrappers' gated
clocks against the macro models, the unit testbenches, the slice flow through global placement with
its floorplan and scan check, the early sign-off of both levels, the equivalence of the placed slice
with its RTL, and the top's west-pin check with its test. It took 30 minutes at THREADS=2 beside other
runs on this machine.

`make signoff` rebuilds the levels of both configurations from a clean checkout to GDS (`make -j2` runs
them side by side, with `FLAT_JOBS=1`) and runs the sign-off command at each level, then the project's
own checks (`make scan-shift flat-timing targets`); `make signoff-config CONFIG=8` does one
configuration. `make release` then runs all four levels with the release bars. Further
draws of the DRC windows run with `make drc-seed LEVEL=sbc_top SEED=2`, and
`scripts/drc_coverage.py` (in a Python with the klayout module) counts the windows that several draws
covered and their markers by rule. `make report-figures`,
`make hold-cells top-hold-cells` and `make ir-timing IR_RUN=build/signoff-top` give the figures of the
stated risks, the hold cells by class and the top's timing with the static drop. `make breakdown`
splits both levels' cells, area and (given each level's power run) workload power by class and unit,
and `make unit-equivalence` proves the recoded slice units equal to their release 1.1 form. `make model` runs the
Murphi models of the partial-write protocol (outside CI).

## Hand-off views

`make handoff`, after `make signoff`, collects into build/handoff/ the GDS, LEF abstract, Liberty
models at the slow, typical and fast corners, final netlist with scan, SPEF as sign-off extracts it and
the SDC of both modes, for `sbc_top` and for `sbc_slice`, with the top's drop maps, power on the
workload, bump map and feed points, the die pin order, the slice's port budgets and the flat timing
reports. It also checks that every pin of the top's abstract lies on its net in the final DEF, and
holds the top's timing models against flat timing. The text views of moderate size are committed in
[views/](views/) (both abstracts, the slice's timing models, the pin order and the port budgets), and
each sign-off run checks that they equal the rebuilt ones. `make handoff CONFIG=8` builds the
eight-slice views the same way into build/handoff8/, with their text views in [views/sbc8](views/sbc8).
doc/integration.rst describes them.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS at
every level signs the design off. Synthesis, place and route, simulation and equivalence run on
the tools named in [tools/](tools/README.rst), which holds everything that is specific to them.
The open tools (OpenROAD, KLayout, Verilator, Yosys, ngspice) do the rest. Only the ASAP7 kit is used.
make builds into build/, which is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of the implementation, with floorplan, clocking,
  power and budgets
- [doc/interface.rst](doc/interface.rst): ports, headers, compression, credits, reset and configuration
- [doc/staging.rst](doc/staging.rst): partial-write staging and its model checking
- [doc/integration.rst](doc/integration.rst): notes for the crossbar and L2 teams
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and what covers each finding
- [doc/die_pin_order.csv](doc/die_pin_order.csv): both edges' pin order (generated)
- [doc/releases.rst](doc/releases.rst): releases, their commits and known limits
