Eight-slice configuration: all four levels signed off
=====================================================

The block now builds in two configurations from one RTL and one set of scripts: six slices (release
1.0's levels ``sbc_slice`` and ``sbc_top``) and eight slices in two rows of four (``sbc8_slice``, the
slice laid out again at 216.216 x 140.4 um, and ``sbc8_top``, 920.484 x 296.46 um). This record
covers the sign-off of all four levels from one build folder that started empty, and what it took to
get there.

How the run was made
--------------------

Commit 0558128 was cloned into an empty folder with an empty build folder, and
``make -j2 signoff SIGNOFF_FLAGS="--record -j 6" FLAT_JOBS=1`` started at 20:54, both configurations
side by side. Both slices were rebuilt from synthesis to GDS and gave SIGNOFF PASS (29 passed each,
21:30). Both tops then failed sign-off's crossings check: the functional constraints of that commit
gave the die's scan_in ports a false path, which makes them asynchronous inputs. The run was stopped,
the constraint became a two-cycle multicycle (commit 1ae23f3, which changes only the top's functional
SDC), and the same build folder was brought to commit 7efec82. make rebuilt both tops from synthesis,
since the SDC is an input of every top stage, and left both slices as they were, since no input of a
slice stage changed (the stages' stamps hold the inputs' content hashes). Each top was then signed off
with ``signoff run signoff/LEVEL.toml --record -j 6`` and checked with ``make scan-shift``,
``make -j 1 flat-timing``, ``make targets`` and ``make hold-cells top-hold-cells``, the steps that
``make signoff`` runs after the slice. So the slices' sign-off is of commit 0558128 and the tops' of
commit 7efec82, on one build; the slice's inputs are the same at both commits. The release runs
(``make release``) were not made in this session.

Results
-------

================================= ================== ================== ================== ==================
figure                            sbc_slice          sbc8_slice         sbc_top            sbc8_top
================================= ================== ================== ================== ==================
verdict                           SIGNOFF PASS, 29   SIGNOFF PASS, 29   SIGNOFF PASS, 30   SIGNOFF PASS, 30
setup WNS, SS, func (ps)          +31.9              +43.7              +18.0              +4.6
hold WNS, FF (ps)                 +10.4              +9.8               +8.2               +5.2
setup WNS, SS, shift (ns)         +5.64              +5.66              +5.30              +5.41
port register skew (ps)           16.1               13.1               30.4               22.1
static drop (%)                   0.45               0.54               1.51 / 1.59        1.72 / 1.81
power on the workload (mW)        49.7               49.4               310.1              411.6
die area (um2)                    30,383             30,357             205,887            272,886
synthesized cells                 54,101             54,101             2,867              3,097
placed cells                      65,690             66,877             20,396             25,735
hold cells (scan links)           3,205 (81)         3,722 (79)         5,893 (99)         7,631 (178)
DRC windows drawn                 65 of 325          66 of 330          427 of 2,133       558 of 2,790
================================= ================== ================== ================== ==================

The tops' drop is VDD / VSS. Hold cells by class (``make hold-cells top-hold-cells``): eight-slice slice
1,340 on port inputs, 603 on SRAM inputs, 1,700 other; eight-slice top 4,399 on port inputs, 433 on
slice inputs, 2,621 other; six-slice top 4,413, 240 and 1,141. The six-slice slice was rebuilt identically
to release 1.0's (same placed cells, slack, power and drop). The block as placed is 6 x 65,690 +
20,396 = 414,536 cells at six slices and 8 x 66,877 + 25,735 = 560,751 at eight, against the
requirements' estimate of about 228,000; synthesized, 327,473 and 435,905.

``make scan-shift`` passed at both configurations: 50 chains (longest 2,007, 8,028 shift cycles in the
test) and 66 chains. The top's registers lie within 30 ps of the slices' register arrival at every corner
(flow's final clock report, eight slices: -19.2 to +10.1 ps slow, -14.1 to +14.8 ps typical, -15.0 to
+22.7 ps fast). Flat timing (``make -j 1 flat-timing``) did not finish its first case on either
configuration before the end of the session, and ``make targets``, which reads its reports, was not run.

Excerpts from the logs::

    SIGNOFF PASS sbc_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS sbc8_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS sbc_top: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS sbc8_top: 30 passed; not applicable: frozen, antenna, faults, record
    PASS scan_shift 50 chains, 8028 shift cycles
    PASS scan_shift 66 chains, 8028 shift cycles


What changed for the eight-slice configuration
----------------------------------------------

The RTL change after the freeze (commit 3fda16b) puts the slices in a generate loop for any even
``SLICES``, whose default is the define ``SBC_SLICES`` of the level's design description. At six slices
the synthesized top netlist is byte-identical to release 1.0's and proven equivalent to it (run record
"Six-slice top: synthesized netlist against release 1.0's"), and the six-slice slice was rebuilt
identically (placed cells 65,690, setup +31.9 ps and hold +10.4 ps, as in release 1.0). The six-slice
top's layout changed: its column 0 broadcast stations and all reset stations now hang on the spine
repeaters, the trims read each slice at its own clock pin, and the scan stages' setup is constrained
as below.

``flow/configurations.mk`` holds what differs between the configurations, and the same scripts build
both. The floorplan scripts report the outlines: the slice at a die ratio of 3.1, 216.216 x 140.4 um
(30,357 um2, 46.27% starting utilization); the top 920.484 x 296.46 um (272,886 um2, 3.10:1), with
channels of 9.048 um (22 power-via columns a slice pitch), a spine of 6.864 um and edge gaps of 4.05 um.
No spine of 6 to 12 um keeps both rows' M8 straps on one pitch and both rows' west pins on their
tracks at that height, so each row's M6 and M8 straps take their own offset; the new pin check of the
top (``make check-top-pins``) puts all 1,552 west-edge pin shapes of the eight slices on their M4 and M6
tracks and fails, as its test requires, when the north row moves by 0.096 or 0.064 um.

The clock trunk is an H-tree at four columns. On the first eight-slice layout the top's drop was
2.02% (VDD) and 2.21% (VSS) with six bump rows and 1.99% / 2.14% with seven. The drop analysis feeds a
slice at its centre, which on the 216.2 um slice fell 5.2 um from the nearest power column, while
cells in the spine beside it stood at 2 to 5 mV; the power columns now start 80 M7 tracks (5.12 um) into
every eight-slice slice, so its centre lies on one.

Two placement faults showed only at eight slices: a buffer that placement had put for the far
columns was left driving column 0's broadcast stations from far east, and repair put buffers just over
a slice's west pins, which the legalizer then moved 220 um east to the nearest channel (-1,224 ps at
placement). Both are mended in the flow. One M6 short between two of slice 6's west-pin nets stayed
through three calls of detailed routing; a call that leaves markers is now followed by one that routes
those nets again from their global route.

The scan stages of the slice chains and the die's scan_in ports carry nothing in the functional mode,
since scan_en is held at 0 there: the west-end registers feed only a slice's scan_in pin (the first
chain flop's SI) or a die scan_out port. Their wires to column 3 run 700 um, and sign-off missed their
functional setup by up to 64 ps. The functional SDC gives the registers a setup false path and the
ports two cycles; the shift mode times them all at 10 ns, and hold stays checked in both modes.

Known limits
------------

* The release runs (``make release``) of the four levels were not made in this session.
* ``make handoff`` for the eight-slice configuration was not run: its text views in views/sbc8 come
  from ``make handoff-slice-views handoff-top-views``, and the model-against-flat harness still takes
  the six-slice insertion figures (flow/configurations.mk), so it was not run at eight slices.
* DRC beyond the windows that sign-off draws by default was not checked at eight slices.
* Flat timing's shift mode times few registers behind clock gates, since the kit's Liberty gives no
  rising clock behind a gate whose enable is open in shift; its clock report states the count.
