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

**Release 1.5 is commit e1a819f** (doc/releases.rst). It is release 1.4's design, with
its RTL, constraints, flow and layouts, under the specification's current testbench, whose
`unexpected` run ends with the case of a merge return with no pending entry behind returns that wait
for a store-out credit; the bench has twelve runs. Release 1.4 mended two faults of release 1.3: such a
return is now dropped as it arrives, whatever waits in the merge-return buffer, and the shift-mode
constraints that the hand-off carries keep every register's clock in an OpenSTA-based timer
(doc/plan.rst, section Unmatched merge returns and shift constraints). That repair needs more cells
than the spares hold, so the block is laid out again from synthesis on, in release 1.3's outlines,
with its pins, die pins, bumps and neighbours' clock kept. From a clean checkout of e1a819f with an
empty build folder, `make -j2 signoff` rebuilt all four levels to GDS, each final DEF byte for byte
release 1.4's, and gave **SIGNOFF PASS at all four levels**, but not all in that one run: sbc_slice,
sbc8_slice and sbc_top passed in it, while the machine's memory limit ended its eight-slice top run
(release runs of the slices shared the memory), and sbc8_top passed in `make CONFIG=8 signoff-config`
on the same build, which ran the eight-slice slice's sign-off again and then that configuration's own
checks (runs/2026-12-26-release-1.5.rst). The design is signed off by the requirements' rule only once one
whole `make signoff` run passes at every level, and that run is still to be made. The release runs
gave SIGNOFF PASS at sbc_slice, sbc8_slice and sbc_top; the eight-slice top's was stopped unfinished.
Scan shift passes through all 66 and all 50 chains, flat timing meets in both modes at the slow,
typical and fast corners with every register of both levels timed, the hand-off's shift constraints
time every register of both levels (at six slices on this build), `make targets` passes 14 of 14 at eight slices and 14 of 14 at six, and
`make CONFIG=6 handoff` ended without an error on this build; `make CONFIG=8 handoff` was not run on
it (release 1.4's ended without an error on the same layouts and constraints).

| figure | eight slices, 1.3 -> 1.5 | six slices, 1.3 -> 1.5 | eight-slice target |
|---|---|---|---|
| bench: merge return with no pending entry behind returns that wait for a store-out credit (end of run `unexpected`) | fails -> passes | fails -> passes | passes |
| cells as placed | 444,670 -> 452,176 | 334,501 -> 335,851 | at most 476,600 |
| power on the workload | 339.9 -> 343.6 mW | 253.1 -> 254.7 mW | at most 370 mW |
| slice setup / hold (sign-off) | +17.6 / +6.8 -> +11.6 / +6.3 ps | +22.6 / +2.8 -> +6.5 / +4.5 ps | no violation |
| top setup / hold (sign-off) | +47.1 / +10.1 -> +13.2 / +10.2 ps | +34.2 / +10.3 -> +23.0 / +10.2 ps | no violation |
| clock reference SS / TT / FF | 713.5 / 547.2 / 452.6 -> 719.1 / 550.2 / 453.9 ps | 664.9 / 502.7 / 410.1 -> 655.5 / 496.8 / 406.1 ps | 10 ps before to 20.0 / 13.8 / 4.3 ps after 1.2's |
| registers timed by the hand-off's shift constraints | slice 1,104 of 16,155 (held on scan_en, as in 1.3) -> slice 16,155 of 16,155, top 131,058 of 131,058 | slice 1,094 of 16,145 -> slice 16,145 of 16,145, top 98,565 of 98,565 | every register |
| die | 880.3 x 293.2 um, 258,108 um2 (unchanged) | 755.8 x 260.3 um, 196,715 um2 (unchanged) | at most 278,000 um2 |

Open (signoff/pending): a hold through the top's timing models that
reads up to 0.30 ps (six slices) and 0.28 ps (eight) above flat timing at the slow corner, where the
plan allows none. The slices' setup margins are thinner than in 1.3. The DRC windows that no draw
covered are not checked, and the SRAM figures rest on typical-only views.

Releases 1.3 (commit 3bbf9e6), 1.2 (8917bc4) and 1.1 (da79e40) stay available with their own records.

## Targets and results

Every figure of the two configuration columns comes from the runs of release 1.5 recorded in
runs/2026-12-26-release-1.5.rst (sign-off runs with `--record`, `make scan-shift`, `make flat-timing`,
`make targets`, and `make handoff` at six slices, on their build), on layouts byte for byte release
1.4's; the eight-slice hand-off's figures (its shift constraints and the timing models against flat
timing) and the spare figures come from release 1.4's `make handoff` and `make ci` on the same layouts
(runs/2026-12-26-release-1.4.rst). Release 1.3's figures are in runs/2026-12-26-release-1.3.rst.

| target | requirement | eight slices | six slices |
|---|---|---|---|
| throughput per slice, each direction | 32 B/cycle | 32.0 / 32.0 (256 B/cycle block) | 32.0 / 32.0 (192 B/cycle block) |
| latency, store / load, pin to pin | at most 9 cycles, equal over slices | 6 / 5, spread 0 | 6 / 5, spread 0 |
| slice setup / hold (sign-off) | no violation | +11.6 ps (SS) / +6.3 ps (FF) | +6.5 ps / +4.5 ps |
| top setup / hold (sign-off, slices as models) | no violation | +13.2 ps / +10.2 ps | +23.0 ps / +10.2 ps |
| flat timing, func: setup SS / hold FF | no violation | +11.6 ps / +5.7 ps | +6.5 ps / +4.5 ps |
| flat timing, shift: setup SS / hold FF, registers timed | no violation, every register | +3,812.7 ps / +5.7 ps, 131,058 of 131,058 | +4,216.5 ps / +4.5 ps, 98,565 of 98,565 |
| shift constraints of the hand-off, registers timed | every register | slice 16,155 of 16,155; top 131,058 of 131,058 | slice 16,145 of 16,145; top 98,565 of 98,565 |
| slices | 8 planned, 6 accepted | 8 | 6 |
| cells | about 228,000 | placed 8 x 53,429 + 24,744 = 452,176 | placed 6 x 52,960 + 18,091 = 335,851 |
| SRAMs | 24 for eight slices | 24 | 18 |
| slice outline | at most 30,400 um2, 46% starting utilization | 206.658 x 138.78 um, 28,680 um2, 46.48% | 235.764 x 121.77 um, 28,709 um2, 46.46% |
| die | about 3:1; 278,000 / 206,000 um2 | 880.3 x 293.2 um, 258,108 um2, 3.00:1 | 755.8 x 260.3 um, 196,715 um2, 2.90:1 |
| static IR drop | 1.0% slice, 2.0% top a rail | slice 0.39%; top 1.65% | slice 0.47%; top 1.61% |
| power on the workload | stated | slice 40.8 mW; block 343.6 mW | slice 40.3 mW; block 254.7 mW |
| clock skew at port registers (sign-off) | 50 ps | slice 15.1 ps; top 16.7 ps | slice 14.9 ps; top 20.8 ps |
| scan shift, every chain | passes | 66 chains | 50 chains |
| spare clusters (largest distance to a cluster) | every cell within about 20 um | slice 40 (14.3 um); strip 10 (19.7 um), spine 28 (15.2 um) | slice 35 (15.0 um); strip 9 (19.7 um), spine 24 (15.1 um) |
| top timing models against flat timing | within 5 ps | 0 of 384 beyond 5 ps (largest 1.6 ps); holds up to 0.28 ps above flat | 0 of 288 beyond 5 ps (largest 1.4 ps); holds up to 0.30 ps above flat |
| make targets | all pass | 14 of 14 | 14 of 14 |
| DRC, LVS, router | clean | no rule beyond a stock block's on sign-off's own draw (slice 59 of 294 windows, top 534 of 2,670); LVS clean | same (slice 63 of 312, top 411 of 2,052) |
| coverage, mutants | 90%; 85% / 70% | coverage 100%; mutants 96.7% (slice), 93.3% (top; both survivors change no output) | coverage 100%; mutants 96.7% (slice), 100% (top) |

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
It took 23 minutes at THREADS=2 for release 1.4's code (commit 6197fff, from an empty build folder and
an empty HOME, beside the release build).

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
and `make unit-equivalence` proves the slice units recoded in release 1.2 equal to their release 1.1
form; since release 1.4 the link receivers and the staging unit differ from that form in function, and
the target ends with an error on those three (their ports differ). `make model` runs the
Murphi models of the partial-write protocol (outside CI).

## Hand-off views

`make handoff`, after `make signoff`, collects into build/handoff/ the GDS, LEF abstract, Liberty
models at the slow, typical and fast corners, final netlist with scan, SPEF as sign-off extracts it and
the SDC of both modes, for `sbc_top` and for `sbc_slice`, with the top's drop maps, power on the
workload, bump map and feed points, the die pin order, the slice's port budgets and the flat timing
reports. It also checks that every pin of the top's abstract lies on its net in the final DEF, that
each level's shift constraints, read on the final netlists, time every register, and holds the top's
timing models against flat timing. The text views of moderate size are committed in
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
