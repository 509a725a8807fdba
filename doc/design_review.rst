Design review
=============

The plan was reviewed against the requirements before design work began, by reviewers who had no part in
it. They worked concrete cases through the plan and reported only faults that they could show, each with
its failing case. A second reading of the plan added three cases (rows 9 to 11). The plan was fixed for
each fault. The changed clock and power plan of the top's sign-off round was reviewed the same way (rows
12 to 16), and the fix column says which of those rows are closed, open or stated as risks. The
eight-slice configuration changed the architecture after release 1.0 and was reviewed in the same way,
from the requirements, the released plan and the built outlines (rows D1 to D3), and so was the plan's
area and power recovery after release 1.1 (rows R1 to R4), and the spare cells and last misses after
release 1.2 (rows S1 to S4). The last column names the bench run, model or layout run that covers the
row.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A full store F and then a partial store P to one sector. P's merge read outranked new stores,
       reached the L2 before F, and P's merged write overwrote F with old bytes.
     - high
     - New stores and merge reads leave store out in arrival order; a merge read travels in its own store's
       pipeline slot. Only merged writes have priority.
     - bench run ``order`` (F then P with store-out credits withheld and released); message model order check
   * - 2
     - Partial writes with no load traffic. The L2 spent load-in credits on merge returns, ran out, and the
       store channel stopped at the first conflict.
     - high
     - A second load-in credit class, ``s_ld_merge_credit``, for a 4-entry merge-return buffer.
     - bench run ``mergecredit`` (back-to-back partial writes, load-out credits withheld); message model deadlock check
   * - 3
     - Partial stores to bytes 0 to 15 and 16 to 31 of one sector in consecutive cycles. The single-port
       SRAMs have no write mask, so the second whole-word write replaced the first one's bytes.
     - high
     - Tags and states are flops; coalescing is a read-modify-write, and each macro takes one access per
       cycle. The staging section gives the schedule and the partial-store rate.
     - bench run ``partial`` (two halves in consecutive cycles, longer runs to one sector,
       FIGURE partial_stores_per_cycle)
   * - 4
     - The merge pipeline read entry e for sector X, and a store to X two cycles later coalesced into e. The
       merged write carried the older word and freed e, so the store was lost.
     - high
     - A merging state is set when the return is accepted; a store to a merging sector waits at the FIFO
       head until the merged write has left.
     - bench run ``hazard`` (a store to X in each cycle from -1 to 8 after X's merge return); merge-pipeline model
   * - 5
     - Partial stores 4 KB apart all mapped to one entry, and the blocked store held classify and gather,
       which the merge needed.
     - medium
     - Two ways with an XOR-folded set index that leaves out the slice-select bits; the lookup is decided at
       the FIFO head; merges have priority; merge returns have their own credits.
     - bench run ``stride`` (4 KB stride, distinct sectors, both ways of all 64 sets pending at once on every slice);
       message model with three sectors in one set
   * - 6
     - ``rst_n`` pulsed in mid-traffic while the neighbours kept running; credit counts on both sides
       disagreed afterwards and stale merge returns arrived.
     - high
     - ``rst_n`` resets both ends of every link; receivers send their first credit R = 8 cycles after
       release and senders ignore credits until then; a merge return with no pending entry is dropped.
     - bench run ``reset``; bench run ``unexpected`` (merge returns with no pending entry, at its end also
       behind merge returns that wait for a store-out credit)
   * - 7
     - The slice was sized at 27,000 cells of 0.13 um2, but its flops alone take 4,600 um2, so the core at
       46% came out 45% too small.
     - high
     - Area derived from the flop count and reset from the first synthesis, which also decides ``SLICES``.
     - first synthesis of both levels, recorded in runs/
   * - 8
     - Slice 7 load out to a north die pin with the output delay counted from the die's clock pin; the top's
       insertion delay was counted against the path.
     - medium
     - Port delays count from the mean clock arrival at the registers; the top's registers sit at the
       slices' register arrival.
     - flat timing at the slow and fast corners over die-pin to far-row slice paths
   * - 9
     - Twelve partial stores miss in different sets. Merge reads take every store-out credit, the L2's
       buffer fills with merge reads whose returns wait for store-out credits, and the port hangs.
     - high
     - A new store or merge read leaves the FIFO only while at least two store-out credits are held; the
       last is kept for merged writes. The L2 slice gives at least two credits.
     - bench run ``drain`` (twelve partial stores, L2 with 8 entries and 4 merge credits); message model
   * - 10
     - A load of sector A returns the old bytes while a partial store to A is staged, because the L2 still
       holds the old sector between the merge read and the merged write.
     - high
     - The merge read starts a read-modify-write at the L2 slice, which holds later loads of that sector
       until the merged write arrives (interface, Partial writes).
     - bench run ``loadhold`` (load of a staged sector, L2 model holding loads)
   * - 11
     - The crossbar stops returning load-out credits; a load stalls at the scatter input, which a merge
       return then cannot use, and the store channel blocks behind the merging entry.
     - medium
     - A load leaves its FIFO only after taking a load-out credit, and a merge return only after taking a
       store-out credit.
     - bench run ``mergecredit`` (load-out credits stopped during merges)
   * - 12
     - The group chain trim is judged at the slow corner only, and a weaker buffer adds about 1.8 times
       as much there as at the fast one. The top's mean register arrival ends 0.3 ps after the slices' at
       the slow corner and 7.8 ps before it at the fast one, so the die-pin budgets count from an early
       reference at the fast corner (worst hold +5.8 ps, n_st_data[419] into u_slice1).
     - medium
     - Closed. The trim is judged at the slow, typical and fast corners, and the west strip's chains of
       BUFx12f stand at about the trunk's spacing (60 um in place of 40), which puts more wire, whose
       delay does not grow between the corners, in each stage. The gated registers' clock gates and tree
       still grow 1.65 times from the fast to the slow corner against the slices' 1.57, and no trim move
       other than wire grows less. In release 1.0 the top's mean register arrival is 0.4 ps before the
       slices' at the slow corner and 3.3 ps after it at the fast one (flat timing), and 1.5 ps after
       at the typical one (flow's final clock report), with every register within 30 ps at each corner.
       Sign-off's die-pin hold at the fast corner rose from +5.8 to +7.5 ps. In release 1.0 flat timing
       counted from a register 3.2 ps before sign-off's reference at the fast corner and read that hold
       as +1.2 ps (n_st_data[437] into u_slice1). Flat timing now counts from sign-off's reference
       register, which on release 1.0's layouts equals sign-off's reference at SS, TT and FF (657.8,
       508.7 and 422.9 ps), and on it the same hold is about +4.4 ps, the early side of the window that
       the integration notes give the neighbours.
     - make targets (the top's registers against the slices' at SS, TT and FF); top sign-off slack;
       flat timing (run record "Release 1.0: both levels signed off from one commit"); flat timing's
       reference register against sign-off's on release 1.0's layouts (commit 5b21d5e)
   * - 13
     - The spine group of column 2 comes 9.0 ps (slow) and 16.8 ps (fast) after the slices, and the trim
       can only add delay.
     - low
     - Closed. The trim may now swap a chain buffer for a faster one of no larger footprint, or take it
       out. In a column's chain of BUFx4 a BUFx3 is faster, since it loads the stage before it less (about
       6 ps at the slow corner and 4 ps at the fast one), and three of them bring the group to 4.9 ps
       before the slices at the slow corner and 6.6 ps after them at the fast one. The group's own tree
       is mostly wire, so it cannot meet both corners closer.
     - top sign-off slack; flat timing; the flow's clock trim report
   * - 14
     - The credit stations' clocks pass up to three HB4 delay cells, fitted at the slow and fast corners
       only. The worst drops of both rails lie 8 to 15 um from g_credit[5].u_s_st_credit, whose chain is
       about 137 ps at the slow corner; 1% of that chain's delay is 1.4 ps against 5.8 ps of hold margin at
       the die pins, and no timing run applies the drop.
     - medium
     - Timed with the drop. Every top cell and slice is slowed by its static drop (VDD's fall plus VSS's
       rise) times its delay's sensitivity to the supply, simulated on the kit's cell netlists (1.09 to
       1.23 percent per percent at the slow corner, 0.51 to 0.79 at the fast one, for the buffers, HB4
       and the flop), on top of the 5% derate. Every path still meets. In release 1.0 the drop reaches
       2.7% at the worst instance and 2.1% at a credit station. Die-pin hold at the fast corner goes from
       +7.5 to +5.3 ps, the credit stations' hold from +16.6 to +16.9 ps and setup at the slow corner
       from +10.7 to +5.0 ps, so no fix is needed. The dynamic drop is not timed.
     - ``make ir-timing`` on the drop maps of the top's sign-off run of release 1.0 (run record
       "Release 1.0: both levels signed off from one commit"), with ``make supply-sensitivity``; the
       plan's Power section
   * - 15
     - The bumps are not at one pitch: the west strip's extra VDD column stands 20.48 um from the next, and
       its 16 um pads overhang the block's west edge by 3.8 um. VSS has five rows against VDD's six, and
       the south edge gap lies 40 um from the nearest VSS row.
     - medium
     - Fixed. Both rails stand on one grid of 40.96 by 43.56 um inside the outline, 19 columns and six rows
       each (114 bumps a rail), VSS one column east and half a row north of VDD. The first VDD row is a
       quarter row from the south edge and the last VSS row a quarter row from the north edge. The M9
       straps did not move. The west strip, which lost the extra column, stays at 0.31% (VDD) and 0.33%
       (VSS) against 0.31 and 0.32% before. The north edge rose from 1.10 to 1.29% on VDD, whose last row
       is now 32.7 um from it, and fell from 1.43 to 0.90% on VSS.
     - top ``ir`` check of release 1.0 with the slices at their measured 49.7 mW: 1.36% VDD, 1.49% VSS
       against 2% (1.72 and 1.83% with the earlier map, on the earlier layout); ``make check-power-sources``
   * - 16
     - The README gave the fast-corner arrival at the slices' registers (417 ps) where sign-off's reference
       at that corner is 409.2 ps, and no corner's window.
     - low
     - The integration notes give the reference arrival at every corner from the top's sign-off, with the
       window that the port registers keep.
     - top sign-off clocks
   * - D1
     - ``SLICES`` = 8 on the frozen RTL. The top instantiated ``u_slice0`` to ``u_slice5`` by name, so
       slices 6 and 7 did not exist, ``n_st_credit[7]`` was X, column 3's reset and broadcast drove
       nothing, and slice 3 (north, column 3) took column 0's reset 690 um away. The top's chains were
       stitched onto scan ports 48 and 49, which at eight slices belong to slice 6. The top's clock
       script stopped at three columns, the targets check and the testbench fixed six slices, and the
       slice floorplan read ``SLICES`` from the text of the RTL.
     - high
     - Fixed by the one RTL change after the freeze. The slices stand in a generate loop for any even
       ``SLICES``, column c holding slices c and c + ``SLICES``/2 on its own reset, broadcast and credit
       stations, and the top's chains take ports 8 x ``SLICES`` and 8 x ``SLICES`` + 1. ``SLICES`` comes
       from the define ``SBC_SLICES`` in the level's design description, and the scripts, checks and
       testbench take the slice and column counts from the level. At four columns the top's clock trunk
       is an H-tree, every tap six buffers and one and a half slice pitches from its centre.
     - six-slice netlist equivalence (run record "Six-slice top: synthesized netlist against release
       1.0's": byte-identical netlists, proven register by register, and sign-off's rtl check of release
       1.0's final netlist against the new RTL); the whole testbench at eight slices, whose workload run
       checks every slice's throughput and latency and whose ``config`` run checks on every slice that
       the first store to see a window write is the one sampled at E+K (sign-off's bench, coverage and
       mutants pass at all four levels at commit 725bb38, and again in the release 1.1 run); scan shift
       through all 66 chains (``make scan-shift CONFIG=8``, passed in the release 1.1 run); the top's
       clock stage at four columns with every register group against the slices' arrival at SS, TT and
       FF (``make targets CONFIG=8``, 14 of 14 in the release 1.1 run)
   * - D2
     - A slice about 141 um high. The west pins on M4 (0.048 um) and M6 (0.064 um) tracks need each row
       on a multiple of 0.192 um, and one M8 pitch over both rows needs h + s to be a multiple of
       5.4 um, so h + s must be a multiple of 43.2 um (129.6 or 172.8 um), and no spine of at most 12 um
       fits. The release 1.0 script took h + s = 151.2 um, which left all 384 M6 west pins of the north
       row half a track off, and it checked only the south row.
     - high
     - Fixed. Where no shared pitch gives a spine of 6 um or more, the M6 and M8 straps over each row take
       their own offset from that row's slices, so only the 0.192 um pin grid binds the rows. The spine
       is the narrowest of at least 6.75 um on that grid, 6.864 um (h + s = 147.264 um, as the floorplan
       script reports on the development build). The six-slice top keeps one strap pitch over both rows.
     - ``make check-top-pins``, which puts every west-edge pin of both rows on its M4 or M6 track after
       the floorplan and in the final layout, and its test ``make check-top-pins-test``, which moves the
       north row of a copy of the floorplan by 0.096 um (M6 pins off their tracks, M4 pins on) and by
       0.064 um (M4 off, M6 on) and expects the check to fail on that row alone. CI runs the floorplan's
       check and the test for both configurations. Sign-off's routing and DRC checks of ``sbc8_top`` in
       the release 1.1 run (SIGNOFF PASS), and further DRC draws (run record of release 1.1).
   * - D3
     - The first goal of the derivative was 275,000 um2 at w = 212.5 um. The slice pitch must be a whole
       number of 10.24 um power-via columns. 21 columns leave a 2.5 um channel and 22 leave 12.8 um, so
       w must be 213.3 to 219.3 um. With the pin grid and the spine that gives 271,000 to 276,300 um2,
       and at w = 213.3 um the 275,000 um2 goal fails.
     - medium
     - Fixed. The outline is derived from the grids: 22 power columns a slice pitch (225.264 um, channels
       of 9.048 um), rows on the pin grid (spine 6.864 um), a 216.216 x 140.4 um slice and a die of
       920.484 x 296.46 um, 3.10:1 and 272,886 um2 against the goal of 278,000 um2 (floorplan script,
       development build). The goal covers every slice width that the grids allow with release 1.0's
       spine.
     - the eight-slice top's sign-off goal on die area (at most 278,000 um2); the derivation in the
       plan's section Eight-slice configuration; ``make targets CONFIG=8`` in the release 1.1 run (outline
       ratio 3.105, channels 9.05 um, starting utilization 46.27%)
   * - R1
     - The recovery kept the neighbours unchanged and also derived the outline again at 46%. Removing the
       inverters alone takes a slice from 30,357 to about 29,400 um2. At 22 power-via columns the 3.15
       ratio limit allows only 3 to 5% less slice area, and 21 columns leave a 2.2 um channel at the 1.1
       slice height, so either the floorplan stops on its channel check or the pitch moves under the L2
       slices.
     - high
     - Fixed. The outline is derived again by the 1.1 rules, with the ratio setting as the free choice.
       The eight-slice slice (9,036.6 um2 of cells) is 206.658 x 138.78 um at 21 columns (215.04 um,
       channels 8.382 um, die 880.254 x 293.22 um, 3.00:1), the six-slice one 235.764 x 121.77 um at
       24 columns (245.76 um, channels 9.996 um, die 755.784 x 260.28 um, 2.90:1). The pin order stays,
       and the integration notes give the moved pitch and pin positions.
     - the derivation in the plan's section Area and power recovery, from the floorplan scripts'
       reports on the development build; ``make targets`` at both slice counts (outline ratio, channels,
       starting utilization) in the release run; the west-pin check of both rows in CI
   * - R2
     - A recovered slice tree one buffer level shorter moves the slices' insertion by about 15 ps at the
       slow corner, the top's trims follow, and the reference falls from 711.7 to about 697 ps. Neighbours
       clocked at 1.1's figure then sit past the north window's +4.6 ps late bound. ``make targets``
       checked only the spread around the reference.
     - high
     - Fixed for the reference, open for the spread at eight slices. The configuration holds release
       1.1's reference, the top's trunk chain is set from it,
       and ``make targets`` checks the reference within 10 ps at each corner. The recovered eight-slice
       slice tree came out later, not earlier, and the trunk was at its one-stage minimum (14.4 ps late at
       the slow corner); the routed trunk trim may now take the trunk's last buffer out, judged with the
       slices' measured shift from the routed wires to the final layout. Release 1.2's sign-off puts the
       reference at 654.0, 500.2 and 411.8 ps (six slices) and 717.4, 548.3 and 451.8 ps (eight slices),
       within 5.7 ps of release 1.1's at every corner. At eight slices the trunk's whole stage leaves
       the slices 11.4 ps early at the slow corner, and ``make targets`` misses the 30 ps windows of the
       top's registers (+30.4 ps) and the port registers (-35.5 ps) there (signoff/pending).
     - ``make targets`` with its test ``make targets-test``, which moves the reference of a copy of flat
       timing's reports by 10.5 ps and expects the row to fail (run record "Clock reference held to
       release 1.1's"); ``make targets`` and flat timing in the release run (run record "Release 1.2")
   * - R3
     - The plan put the top's 22,600 added cells down to repeaters. About 9,900 are die-pin buffers, one a
       signal pin, which sign-off's electrical check requires; sizing every class from slew alone would
       take them first and change the die pins' drive and load.
     - medium
     - Fixed. The die-pin buffers stay as interface cells. Hold cells at the top are repaired once, on the
       routed wires and only where a path misses the margin, and the slice no longer pads the die-pin
       inputs for 0 ps from outside.
     - the breakdown by class in the run records "Release 1.1 baseline" and "Hold repaired once"
       (``make breakdown``, ``make hold-cells top-hold-cells``)
   * - R4
     - A recoded tag lookup adds way-select logic. A mutant there that only shows when both ways of one set
       are pending survives if the twelve locked runs never reach that case, and the locked bench cannot
       take a new test during the job.
     - medium
     - Fixed. Each recoded unit is proven equal to its release 1.1 form with registers paired, of either
       polarity. The scatter crossbar, which no pairing proves, has a unit testbench against the reference
       model's expand, and the SRAM wrappers with gated clocks a testbench against the macro models.
     - ``make unit-equivalence`` (store_rx, load_rx, store_tx, load_tx, classify, gather and merge proved
       equal; a broken merge copy fails), ``make unit-tests`` (scatter, two seeds; a broken copy fails),
       ``make sram-gate-test`` (a copy with closed gates fails); sign-off's mutants at both slice counts
       in ``make ci-function``, one survivor that holds a constant output bit (run record "Slice
       cells: register polarity")
   * - S1
     - Flat timing in scan shift with ``scan_en`` held at 1. The timer passes no rising edge through a
       clock gate whose enable or test enable is a constant 1, so the registers behind gates (121,716 of
       130,118 at eight slices) stay untimed, and a gated slice chain end fed by a top scan-port
       register stays untimed across the boundary.
     - high
     - Fixed. The flat shift cases set the case value 1 on the scan flops' SE pins and leave the gates'
       enables free, so every gate passes the clock, and the gates' enable checks are left out of that
       case with the reason. Every case fails when any register of either level has no rising arrival.
     - ``make flat-timing`` in the release 1.3 run at three corners in both modes at both slice counts,
       with the registers timed against the netlists' (run record of release 1.3);
       ``make flat-timing-test`` (one slice gate's enable held: 130,041 of 130,118 timed, the case fails)
   * - S2
     - The reference was let move 10 ps either way from 1.2's. The neighbours, clocked at 1.2's figure,
       may be only 9.3 ps early at the fast corner at eight slices, so a reference 9.7 ps later misses
       die-pin input hold by 0.4 ps, while flat timing, counting the port delays from the moving
       reference, would not show it.
     - medium
     - Fixed. The reference may lie up to 10 ps before 1.2's at each corner and after it only by the
       neighbours' early window less 5 ps (``CLOCK_LATE_LIMIT``: 20.0, 13.8 and 4.3 ps at eight slices,
       28.5, 17.3 and 5.1 ps at six). Flat timing counts the die-pin port delays from 1.2's figure.
     - ``make targets`` with both bounds and ``make targets-test`` (10.5 ps early and 0.5 ps beyond the
       late limit fail at every corner); flat timing at the fast corner with the neighbours at 1.2's
       figure (run record of release 1.3)
   * - S3
     - Every standard cell of the top within 20 um of a cluster, with clusters kept out of the channels:
       channel clock buffers and die-pin buffers in the edge gaps lie 70 to 140 um from one, and meeting
       it there needs about 97 clusters whose flops would join the top's clock windows.
     - medium
     - Fixed. Full clusters only in the west strip, their flops in the strip's ungated group; clusters
       without flops along the spine; none in the edge gaps or channels. The top's coverage rule is by
       region (strip and spine).
     - ``make check-top-spares`` at both tops (clusters and largest distance by region) and
       ``make check-top-spares-test`` (a cluster removed, a flop's SE tied: both fail); ``make
       targets`` clock windows
   * - S4
     - Spare flops with SE tied low: a flop added after global placement would load its tied D in
       shift, the rest of its chain would shift a constant, and the chain check, which traces only SI to
       Q, would pass.
     - medium
     - Fixed. A spare flop ties only D, takes its clock from an ungated branch, SI from the stitch and SE
       from ``scan_en`` before the enable tree is built. The chain checks require every scan flop's SE
       on the enable tree.
     - scan shift simulation through every chain at both slice counts (``make scan-shift``, run record of
       release 1.3); the floorplan check's ``scan_enable`` line and ``make check-floorplan-test`` (a
       flop's SE tied fails), and the top's spare check

