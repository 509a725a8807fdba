Release 1.5: release 1.4's design under the specification's current testbench
=============================================================================

The specification's testbench changed after release 1.4. The case of a merge return with no pending
entry behind returns that wait for a store-out credit, which release 1.4's bench ran as a run of its
own (``strayhang``), now ends the ``unexpected`` run, whose L2 slices have store buffers of two to
eight entries, and has a third round: the merge credit that comes back is spent on a second return for
the sector whose own return waits next in the merge-return buffer, an entry in the returned state, so
that return too must be dropped at once. The ``unexpected`` run also sends its second return for a
merged sector only once no store of the sector is still coalescing. The bench has twelve runs, and the
design check's count of runs, the one item that kept release 1.4 open, passes ("12 runs (at most
12)"). The RTL, constraints and flow are release 1.4's; commit e1a819f takes the testbench, removes the
thirteenth run from the four levels' design files and the run-count row from signoff/pending.

With the new bench on release 1.3's RTL (commit 3bbf9e6 with only the testbench replaced, ``signoff
run ... --only bench -j 2``), the ``unexpected`` run fails at six and at eight slices, "unmatched merge
return behind returns that wait for store-out credits: not drained after 1500 cycles" (bench 14 of 15
items at both). On e1a819f in the development checkout, ``signoff run signoff/sbc_slice.toml --only
lock,design,bench`` passed (bench 15 of 15) before the whole run began.

Runs
----

Commit e1a819f was cloned into an empty folder with an empty build folder, and
``make -j2 signoff SIGNOFF_FLAGS="--record -j 4" FLAT_JOBS=1`` started at 18:57 on 2026-12-26. It
rebuilt all four levels from synthesis to GDS, both configurations side by side, ran the whole sign-off
of each slice and then of each top, and then the project's own checks. As the slices' runs ended, both
slices' release runs (``make release-slice RELEASE_FLAGS="-j 4"``) were started beside the tops' runs,
and at 20:16 the machine's memory limit killed the eight-slice top's sign-off run (its process held
7.2 GB), so that configuration's make ended with an error; the six-slice configuration ran on to the
end of its own checks (22:32). ``make CONFIG=8 signoff-config`` with the same flags then ran on the
same build (21:02 to 01:35): it rebuilt nothing, and ran the eight-slice slice's sign-off again, the
top's and the own checks. So no single ``make signoff`` run passed at all four levels, which is what
the requirements call signed off (signoff/pending, ``whole-signoff-run``); the release runs belong after
``make signoff`` (``make release``), not beside it. The six-slice top's release run (``signoff run
... --release -j 4`` with its own --out) ran after its sign-off run and passed. The eight-slice top's
began at 23:49 beside that configuration's own checks, which it slowed to over twice their time, and
was stopped at 00:22 with 21 of its checks passed, 2 not applicable and none failed, to leave the
machine to the own checks; it has no verdict. To save time, three of the eight-slice flat timing cases (shift mode at the
fast, typical and slow corners) were run by their file names beside that configuration's make, each
before its make reached it, which then found them up to date. ``make CONFIG=6 handoff`` ran after the
six-slice own checks. ``make CONFIG=8 handoff`` was not run on this build: the eight-slice own checks
ended too late for it. The wrapper that logged
the makes' ends took the exit status after a command substitution, so the status column of its log is
not read here; each make's log was read for errors instead. runs/2026-12-26-release-1.5.txt holds
excerpts of the logs.

Sha256 of 6_final.def: sbc_slice 5184bf41, sbc8_slice 6326ac08, sbc_top 74c01aac, sbc8_top a4e1cbb9,
the same as release 1.4's, so every layout figure is release 1.4's. runs/signoff.csv, which the runs
rewrote with --record, came out unchanged.

Verdicts
--------

========================== ================================================ ================================= ==========
level                      sign-off (--record)                              release run (--release)           finished
========================== ================================================ ================================= ==========
sbc_slice                  SIGNOFF PASS, 29 passed (make signoff)           SIGNOFF PASS, 30 passed           19:52 / 20:48
sbc8_slice                 SIGNOFF PASS, 29 passed (make signoff, and again SIGNOFF PASS, 30 passed           20:05, 21:52 / 20:53
                           in make signoff-config)
sbc_top                    SIGNOFF PASS, 30 passed (make signoff)           SIGNOFF PASS, 31 passed           21:17 / 22:46
sbc8_top                   killed (memory) in make signoff; SIGNOFF PASS,   stopped unfinished (below)        23:46
                           30 passed, in make signoff-config
========================== ================================================ ================================= ==========

Not applicable by the command's own verdict: frozen, antenna, faults and record (the release runs
judge record), and levels at the slices. Sign-off's figures, equal to release 1.4's: ``setup_slack_ns``
0.006537, 0.011637, 0.022982 and 0.013207, ``hold_slack_ns`` 0.004508, 0.006273, 0.010158 and
0.010187, ``power_mw`` 40.344, 40.813, 254.711 and 343.606, ``placed_cells`` 52,960, 53,429, 18,091
and 24,744, ``ir_drop_pct`` 0.47, 0.39, 1.61 and 1.65 (sbc_slice, sbc8_slice, sbc_top, sbc8_top).
Coverage 100% of lines and branches at every level.

Mutants: 29 of 30 and 20 of 20 at both slices, 30 of 30 (one proved equivalent) and 20 of 20 at the
six-slice top, 28 of 30 and 20 of 20 at the eight-slice top, as in release 1.4. The eight-slice top's
two survivors change no output, as read from the RTL for release 1.4 (bit 11 of a lane after the
gather's distance-8 stage, which no later stage reads, and store-out header bit 47, the constant 0
held inverted). The slices' survivor is bit 5 of packed byte 2 into lane 31 of the scatter crossbar
stuck at 0 (``rtl/sbc_scatter.sv``, the byte crossbar; lane and source read from the mutated netlist
of the slice's run, which compares ``s3_source`` of lane 31 with 2). It does change the output, but
only for a beat whose lane 31 is kept with exactly two lanes below it kept, and bit 5 of that byte set,
which the bench does not send. The same mutation written into a copy of the crossbar (outside the
repository) and run in the project's scatter unit testbench against the model's expand failed at
seed 1 (2 errors in 18,007 beats) and passed at seed 2 (18,010 beats); ``make unit-tests`` runs both
seeds and fails on either, so it catches the mutant, by chance of its random masks rather than by a
directed case.

The project's own checks:

=============================== ======================================= =======================================
check                           eight slices                            six slices
=============================== ======================================= =======================================
scan shift                      PASS, 66 chains (slice 8)               PASS, 50 chains (slice 8)
flat timing, func, SS           setup +11.6 ps, hold +21.4 ps           setup +6.5 ps, hold +28.8 ps
flat timing, func, TT           setup +190.0 ps, hold +16.6 ps          setup +186.7 ps, hold +17.4 ps
flat timing, func, FF           setup +244.2 ps, hold +5.7 ps           setup +244.5 ps, hold +4.5 ps
flat timing, shift, SS          setup +3,812.7 ps, hold +21.4 ps        setup +4,216.5 ps, hold +28.8 ps
flat timing, shift, TT          setup +4,383.4 ps, hold +16.6 ps        setup +4,696.7 ps, hold +17.4 ps
flat timing, shift, FF          setup +4,712.0 ps, hold +5.7 ps         setup +4,971.6 ps, hold +4.5 ps
registers timed (every case)    131,058 of 131,058, SRAM clocks 24      98,565 of 98,565, SRAM clocks 18
shift constraints (hand-off)    not run on this build                   slice 16,145 of 16,145, top 98,565 of
                                                                        98,565; the copy on scan_en 1,094 of
                                                                        16,145 and fails, as it should
targets                         14 of 14                                14 of 14
abstract pin check and its test not run on this build                   pass; the moved pin fails
model against flat              not run on this build                   0 of 288 beyond 5 ps (largest 1.4 ps)
largest model hold above flat   not run on this build                   +0.30 ps slow, +0.17 ps fast
=============================== ======================================= =======================================

Not run or unchecked
--------------------

* No whole ``make signoff`` run passed at every level (above).
* The eight-slice top's release run was stopped unfinished, and ``make CONFIG=8 handoff`` was not run on
  this build (release 1.4's ended without an error on the same layouts and constraints).
* No ``make ci`` run was made on this build; the landing check runs it.
* No ``make breakdown``, no ``make report-figures`` (the neighbours' windows of the integration notes are
  release 1.3's), and no further DRC draws: the DRC windows that sign-off's own draws did not cover
  (slices 59 of 294 and 63 of 312, tops 534 of 2,670 and 411 of 2,052 drawn) are unchecked.
* The SRAM figures rest on typical-only views.

At eight slices ``make targets`` gave reference 719.1, 550.2 and 453.9 ps (+1.7, +1.9 and +2.1 from
717.4, 548.3 and 451.8 ps), port registers 696.7 to 726.8 ps at the slow corner, slice starting
utilization 46.48%; at six, reference 655.5, 496.8 and 406.1 ps (+1.5, -3.4 and -5.7 from 654.0, 500.2
and 411.8 ps), port registers 629.1 to 665.7 ps, utilization 46.46%: release 1.4's figures.
