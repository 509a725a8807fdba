# Kalyke-SBC

Kalyke-SBC is the sparse block compressor in one L2 port of a data-center GPU. Stores from the
load-return crossbar are compressed sector by sector (FP8 E4M3/E5M2 or BF16 elements, as 2:4
structured, bitmask or dense) before they reach the L2 slices, and load returns are expanded on the
way back. Partial writes to compressed lines are staged, merged with the L2's copy and recompressed.
The block has eight identical hardened slices in two rows, one per L2 slice port, each moving one
256-bit beat per cycle in each direction (256 B/cycle for the port), and a top level that decodes
in-band configuration packets, keeps sixteen compression windows and carries the credit,
configuration and reset stations. The six-slice configuration of release 1.0 is built beside it from
the same RTL and scripts (`make CONFIG=6 ...`, the default). It is built on ASAP7 at a 1.0 GHz core
clock. Since release 1.3 every level carries spare cells in its base layers, so that a later change
of function can be made in the metal layers alone.

![The eight-slice top level: two rows of four slices, the top-logic strip at the west end](doc/images/sbc8_top.png)


## Status

**Release 1.3 is commit 3bbf9e6**, the block's base-layer tape-out (doc/releases.rst). It keeps release
1.2's function, ports, outlines, die pins and bumps, and adds spare clusters at every level, brings the
eight-slice clock windows in, writes the top's timing models from both levels' netlists, and times every
register in scan shift (doc/plan.rst, section Spare cells and the clock windows). From a clean checkout
with an empty build folder, `make -j2 signoff` rebuilt all four levels to GDS and gave **SIGNOFF PASS at
`sbc8_slice`, `sbc_slice` and `sbc_top`**; its `sbc8_top` run was killed by the machine's memory limit
while four sign-off runs shared it, and the eight-slice configuration's sign-off was run again on the same
build, giving **SIGNOFF PASS at `sbc8_slice` and `sbc8_top`** (runs/2026-12-26-release-1.3.rst). The release runs, each level with its own --out, gave SIGNOFF PASS at all four levels with the release bars, and `make handoff` ended without an error at both configurations.
Scan shift passes through all 66 and all 50 chains, flat timing meets in both modes at the slow, typical and
fast corners with every register of both levels timed, and `make targets` passes 14 of 14 at eight slices
and 14 of 14 at six.

| figure | eight slices, 1.2 -> 1.3 | six slices, 1.2 -> 1.3 | eight-slice target |
|---|---|---|---|
| cells as placed | 440,960 -> 444,670 | 331,901 -> 334,501 | at most 476,600 |
| spare cells | 0 -> 4,956 (8 x 560 + 476) | 0 -> 3,354 (6 x 490 + 414) | clusters at every level |
| power on the workload | 338.2 -> 339.9 mW | 253.2 -> 253.1 mW | at most 370 mW |
| clock reference SS / TT / FF | 717.4 / 548.3 / 451.8 -> 713.5 / 547.2 / 452.6 ps | 654.0 / 500.2 / 411.8 -> 664.9 / 502.7 / 410.1 ps | 10 ps before to 20.0 / 13.8 / 4.3 ps after 1.2's |
| hold cells, slice + top (make breakdown) | 975 + 7,823 -> 1,715 + 6,367 | 1,060 + 3,881 -> 1,421 + 5,232 | repaired once |
| die | 880.3 x 293.2 um, 258,108 um2 (unchanged) | 755.8 x 260.3 um, 196,715 um2 (unchanged) | at most 278,000 um2 |

Open (signoff/pending): a hold through the top's timing models reads up to 0.40 ps (six slices) and
0.30 ps (eight) above flat timing at the slow corner, where the plan allows none, since the models lump
the die-pin input wire into the top's input pin. At six slices the earliest slice port register stands
30.0 ps before the reference at the slow corner, on the window's limit. The DRC windows that no draw
covered are not checked, and the SRAM figures rest on typical-only views.

Releases 1.2 (commit 8917bc4) and 1.1 (da79e40) stay available with their own records.

## Targets and results

Every figure of the two configuration columns comes from the runs of release 1.3 recorded in
runs/2026-12-26-release-1.3.rst (sign-off runs with `--record`, `make scan-shift`, `make flat-timing`,
`make targets`, `make breakdown` and `make handoff` on their build). Release 1.2's figures are in
runs/2026-12-25-release-1.2.rst.

| target | requirement | eight slices | six slices |
|---|---|---|---|
| throughput per slice, each direction | 32 B/cycle | 32.0 / 32.0 (256 B/cycle block) | 32.0 / 32.0 (192 B/cycle block) |
| latency, store / load, pin to pin | at most 9 cycles, equal over slices | 6 / 5, spread 0 | 6 / 5, spread 0 |
| slice setup / hold (sign-off) | no violation | +17.6 ps (SS) / +6.8 ps (FF) | +22.6 ps / +2.8 ps |
| top setup / hold (sign-off, slices as models) | no violation | +47.1 ps / +10.1 ps | +34.2 ps / +10.3 ps |
| flat timing, func: setup SS / hold FF | no violation | +17.6 ps / +6.8 ps | +22.6 ps / +4.8 ps |
| flat timing, shift: setup SS / hold FF, registers timed | no violation, every register | +5,473.6 ps / +6.8 ps, 130,778 of 130,778 | +5,541.5 ps / +4.8 ps, 98,355 of 98,355 |
| slices | 8 planned, 6 accepted | 8 | 6 |
| cells | about 228,000 | placed 8 x 52,425 + 25,270 = 444,670 | placed 6 x 52,301 + 20,695 = 334,501 |
| SRAMs | 24 for eight slices | 24 | 18 |
| slice outline | at most 30,400 um2, 46% starting utilization | 206.658 x 138.78 um, 28,680 um2 | 235.764 x 121.77 um, 28,709 um2 |
| die | about 3:1; 278,000 / 206,000 um2 | 880.3 x 293.2 um, 258,108 um2, 3.00:1 | 755.8 x 260.3 um, 196,715 um2, 2.90:1 |
| static IR drop | 1.0% slice, 2.0% top a rail | slice 0.48%; top 1.63% | slice 0.44%; top 1.82% |
| power on the workload | stated | slice 40.4 mW; block 339.9 mW | slice 40.0 mW; block 253.1 mW |
| clock skew at port registers (sign-off) | 50 ps | slice 10.9 ps; top 22.9 ps | slice 17.6 ps; top 30.0 ps |
| scan shift, every chain | passes | 66 chains | 50 chains |
| spare clusters (largest distance to a cluster) | every cell within about 20 um | slice 40 (14.3 um); strip 10 (19.7 um), spine 28 (16.6 um) | slice 35 (15.0 um); strip 9 (19.7 um), spine 24 (17.3 um) |
| top timing models against flat timing | within 5 ps | 0 of 384 beyond 5 ps (largest 1.5 ps); holds up to 0.30 ps above flat | 0 of 288 beyond 5 ps (largest 2.0 ps); holds up to 0.40 ps above flat |
| make targets | all pass | 14 of 14 | 14 of 14 |
| DRC, LVS, router | clean | no rule beyond a stock block's on the drawn windows (slice at least 101 of 294 windows over two draws; top sign-off's own draw); LVS clean | same (slice at least 103 of 312 windows over two draws; top sign-off's own draw) |
| coverage, mutants | 90%; 85% / 70% | coverage 100%; mutants 96.7% at both levels | coverage 100%; mutants 100% at the top, 96.7% at the slice |

The neighbours are clocked at release 1.2's reference. The layout's reference is the mean clock arrival
at the top's own registers, as sign-off takes it and flat timing reads it, and may lie up to 10 ps before
1.2's figure and after it only by the neighbours' early window less 5 ps. doc/integration.rst gives the
windows of the neighbours' link registers. SRAM paths, power and drop rest on the SRAMs' typical-only
views, with the stated 5 mW for each SRAM, and are estimates.

![Floorplan of the eight-slice top: slices, top-logic strip, spine, channels, pin edges and bumps](doc/images/sbc8_top_floorplan.png)

## Layout

![One eight-slice slice: SRAM stack at the east edge, the metadata SRAM at the west edge](doc/images/sbc_slice.png)

![The six-slice top: two rows of three slices](doc/images/sbc_top.png)

The signal layers of the tops (M2 to M7, supplies not drawn; `make top-signal-pictures`): the far-row
wires cross the other row on M7 over the western part of every slice, with the power columns free, and
the spine and channels carry the stations' wiring.

![Signal layers of the eight-slice top](doc/images/sbc8_top_signals.png)

![One column of the eight-slice top with its spine, channels and edge gaps](doc/images/sbc8_top_signals_column.png)

![Signal layers of the six-slice top](doc/images/sbc_top_signals.png)

## Building and testing

The test command, which the landing check runs, is

    make ci

It runs both configurations, one after the other: the sign-off command on the RTL (lock, design
description, testbench, coverage and mutants), the four-state reset check, the SRAM wrappers' gated
clocks against the macro models, the unit testbenches, the slice flow through global placement with
its floorplan, spare and scan check and that check's test, the early sign-off of both levels, the
equivalence of the placed slice with its RTL, and the top's west-pin and spare checks with their tests.
It took 22 to 30 minutes at THREADS=2 for releases 1.1 and 1.2; the spare checks came after and
were not timed within it.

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
