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

**Release 1.1 is commit da79e40** (six and eight slices; doc/releases.rst). From a clean checkout with
an empty build folder, one `make -j2 signoff` rebuilt all four levels to GDS and gave **SIGNOFF PASS at
`sbc_slice`, `sbc8_slice`, `sbc_top` and `sbc8_top`**, and `make release` gave SIGNOFF PASS at all four
with the release bars (runs/2026-12-25-release-1.1.rst). Scan shift passes through all 50 and all 66
chains, flat timing meets in both modes at the slow, typical and fast corners in both configurations,
and `make targets` passes 14 of 14 at eight slices.

Open items (signoff/pending): at six slices `make targets` passes 13 of 14, since one credit station
is clocked 30.5 ps before the clock reference at the slow corner against the project's 30 ps window,
and `make signoff` ends with that error; the top's timing models read far-row output setup more than
5 ps below flat timing at the slow corner (pessimistic; largest 7.2 ps at six slices and 7.4 ps at
eight). DRC beyond the windows that sign-off and the further draws checked is not covered.

Release 1.2, in development, takes cells and power out of both configurations without changing the
function, ports, pin order, budgets or SRAMs (doc/plan.rst, section Area and power recovery): each SRAM's
clock is gated by its own enable, registers are stored inverted where the flip-flop's inverted output
then feeds the logic, the store-in tag lookup and the scatter crossbar take smaller forms, and hold is
repaired once at each level. The development build (runs/2026-12-25-recovery.rst, sign-off's slack,
electrical and power checks at all four levels, nothing more) gives:

| figure | six slices, 1.1 -> 1.2 build | eight slices, 1.1 -> 1.2 build | eight-slice target |
|---|---|---|---|
| cells as placed | 414,536 -> 331,901 | 560,751 -> 443,127 | at most 476,600 |
| power on the workload | 310.1 -> 253.2 mW | 411.6 -> 339.1 mW | at most 370 mW |
| die | 205,887 -> 196,716 um2 | 272,886 -> 258,108 um2 | at most 278,000 um2 |
| clock reference, slow corner | 655.9 -> 653.9 ps | 711.7 -> 726.1 ps | within 10 ps of 1.1's |

Release 1.2 is not made yet: the eight-slice clock reference is 14.4 ps late at the slow corner, no whole
sign-off, target check, hand-off or DRC draw has been run on these layouts, and flat timing only in its
eight-slice functional cases at the slow and fast corners (met, +7.9 ps setup, +1.4 ps hold;
signoff/pending). Release 1.1 remains the release.

## Targets and results

Every figure of the two configuration columns comes from the runs of release 1.1 recorded in
runs/2026-12-25-release-1.1.rst (sign-off runs with `--record`, `make scan-shift`, `make flat-timing`,
`make targets`, `make report-figures` and `make hold-cells top-hold-cells` on their build). Release
1.0's figures are in runs/2026-12-24-release-1.0.rst.

| target | requirement | six slices | eight slices |
|---|---|---|---|
| throughput per slice, each direction | 32 B/cycle | 32.0 / 32.0 (192 B/cycle block) | 32.0 / 32.0 (256 B/cycle block) |
| latency, store / load, pin to pin | at most 9 cycles, equal over slices | 6 / 5, spread 0 | 6 / 5, spread 0 |
| slice setup / hold (sign-off) | no violation | +31.9 ps (SS) / +10.4 ps (FF) | +43.7 ps / +9.8 ps |
| top setup / hold (sign-off, slices as models) | no violation | +18.0 ps / +8.2 ps | +4.6 ps / +5.2 ps |
| flat timing, func: setup SS / hold FF | no violation | +18.0 ps / +4.7 ps | +4.6 ps / +3.8 ps |
| flat timing, shift: setup SS / hold FF | no violation | +5,304 ps / +10.4 ps | +5,408 ps / +3.8 ps |
| slices | 8 planned, 6 accepted | 6 | 8 |
| cells | about 228,000 | synthesized 6 x 54,101 + 2,867 = 327,473; placed 6 x 65,690 + 20,396 = 414,536 | synthesized 8 x 54,101 + 3,097 = 435,905; placed 8 x 66,877 + 25,735 = 560,751 |
| hold cells (make hold-cells) | fixed at their cause | slice 3,205 (81 on scan links); top 5,893 (99) | slice 3,722 (79); top 7,631 (178) |
| SRAMs | 24 for eight slices | 18 | 24 |
| slice outline | at most 30,400 um2, 46% starting utilization | 247.32 x 122.85 um, 30,383 um2 | 216.216 x 140.4 um, 30,357 um2 |
| die | about 3:1; 206,000 / 278,000 um2 | 787.8 x 261.4 um, 205,887 um2, 3.01:1 | 920.5 x 296.5 um, 272,886 um2, 3.10:1 |
| channels, spine | at most 12 um | 8.664 um, 6.75 um | 9.048 um, 6.864 um |
| static IR drop | 1.0% slice, 2.0% top a rail | slice 0.45%; top 1.51% / 1.59% | slice 0.54%; top 1.72% / 1.81% |
| power on the workload | stated | slice 49.7 mW; block 310.1 mW | slice 49.4 mW; block 411.6 mW |
| clock skew at port registers (sign-off) | 50 ps | slice 16.1 ps; top 30.4 ps | slice 13.1 ps; top 22.1 ps |
| scan shift, every chain | passes | 50 chains | 66 chains |
| make targets | all pass | 13 of 14 (port register 30.5 ps from the reference at SS, window 30) | 14 of 14 |
| DRC, LVS, router | clean | no rule beyond a stock block's on the drawn windows (top: sign-off's 427 of 2,133; slice as in 1.0, at least 187 of 325); LVS clean | same, on at least 200 of 330 slice windows and 1,083 of 2,790 top windows over several draws |
| coverage, mutants | 90%; 85% / 70% | 100% / 100%; 100% / 100% at every level | same |

The reference of the top's port budgets is the mean clock arrival at the top's own registers, as
sign-off takes it and flat timing reads it: 655.9, 499.9 and 410.5 ps (six slices) and 711.7, 546.6 and
452.1 ps (eight slices) at the slow, typical and fast corners. The neighbours' link registers must be
clocked at it; doc/integration.rst gives the window (at eight slices -3.8 ps at the fast corner and
+4.6 ps at the slow one at its narrowest). Every top register lies within 30 ps of the slices' register
arrival at every corner (eight slices: 696.1 to 725.3 ps against 712.1 slow, 531.7 to 560.6 against
543.1 typical, 436.5 to 474.2 against 449.5 fast).

SRAM paths, power and drop rest on the SRAMs' typical-only views, with the stated 5 mW for each SRAM,
and are estimates.

The slice's scan chains are stitched a second time along its clock tree, which took the hold cells on
scan links from 12,951 to 81 and the slice's placed cells from 77,815 to 65,690. The run record gives
the before-and-after table of both levels.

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
