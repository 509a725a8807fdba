Clock windows of release 1.3: the trunk's step and the groups' shift
=====================================================================

Release 1.2 missed the project's 30 ps windows at eight slices at the slow corner. The trunk moved
the slices in whole stages of about 21.6 ps, so with its last buffer out they ended 11.4 ps before
the reference, and the top's groups, trimmed to the reference on the routed wires, ended 5.7 ps after
it in the final layout. Release 1.3 keeps 1.2's outlines and adds spare cells at every level, which
changed both slices' clock trees (the six-slice slice's insertion fell from 268.1 to 239.1 ps at the
slow corner, and the eight-slice slice's grew), so each attempt below was judged on the layouts with
spares. The neighbours stay at release 1.2's reference (eight slices 717.4, 548.3 and 451.8 ps, six
slices 654.0, 500.2 and 411.8 ps), and the layout's reference may lie up to 10 ps before it and at
most 20.0, 13.8 and 4.3 ps after it at eight slices (28.5, 17.3 and 5.1 ps at six).

Every figure below is the top's flow report of the final layout (``6_final_clock_levels.rpt``,
``make CONFIG=8 top-final`` and ``make CONFIG=6 top-final``), with the slices through their timing
models, as the trims see them. The reports of attempts 4 and 5 were kept beside the build; the
release run's flat timing and ``make targets`` give the figures of record.

Attempts
--------

1. The trims of release 1.2 on the layouts with spares: the routed trunk trim judges a buffer
   taken out by its own delay, and the groups are trimmed to the reference. At eight slices the
   trunk's buffer went out and the slices landed within 1 ps of the prediction, but the reference
   came out at 719.7, 554.5 and 460.0 ps, 8.2 ps late at the fast corner (limit 4.3), because the
   west strip's chains of BUFx12f scale less between the corners than the reference. At six
   slices the trunk kept two buffers and took out one, and the slices came 15.3 ps earlier than
   predicted at the slow corner (635.3 ps), since that buffer stood 59 um up the strip from its
   load and its wires went with it.
2. A removal judged with its wires (``removal_gain``: the buffer's delay and both wires, less the
   new wire at the old wires' delay per micron), one move at a time. At six slices no single move
   improved the worst slice, since one stage out (about 36 ps at the slow corner) overshot, and the
   slices stayed 12.6 ps late at the slow corner.
3. The trunk's move chosen together with a swap of each slice's leaf buffer (the buffer beside its
   clock pin), each swap timed alone and taken as adding up, and the groups' removal and swaps
   chosen the same way, all aimed at the middle of the reference's band. Swaps that were taken as
   adding up missed by up to 35 ps on a spine group at six slices, and the eight-slice reference
   came out 6.9 ps late at the fast corner.
4. Two steps: the trunk's move and the groups' removals are made on the routed wires of
   ``5_3_chains``, and the leaves' and the groups' swaps on the wires routed and extracted after
   them (``5_3_clock``), one move at a time, each timed. The slices then landed within 2 ps of
   their prediction at both slice counts, but the groups came out later than predicted by 3.7,
   2.7 and 2.5 ps (eight) and 6.4, 5.3 and 4.9 ps (six) at the slow, typical and fast corners,
   since their swapped buffers are routed again after the trim. The references were 721.7, 552.6
   and 456.3 ps (0.2 ps beyond the fast corner's limit) and 671.5, 509.9 and 417.9 ps (1.0 ps
   beyond).
5. Attempt 4 with the groups' own shift from the routed wires to the final layout
   (``CLOCK_GROUP_FINAL_SHIFT``, the figures of attempt 4) and each corner's offset weighed by how
   narrow the reference's band is there, so that a picosecond at the fast corner counts about twice
   one at the slow corner. The references came out at 710.7, 546.3 and 452.2 ps (eight slices) and
   661.9, 500.7 and 408.9 ps (six), inside their bands, with the slices within 6.2 ps of them.
6. The same flow after the slices changed again (port nets held, hold margin 10 ps): the eight-slice
   slice's clock tree came out later (254.2 ps of insertion at the slow corner, against 227.9 at
   release 1.2), so that with the trunk's buffer out the slices stood 17.5 ps after the reference,
   beyond what the slice's port registers allow about it.
7. The groups and stations follow the slices, within the band that the reference may take less
   2 ps at its early end and 3 ps at its late end (``follow_slices``), on the routed wires after the
   leaves. The eight-slice reference came out at 719.0, 552.3 and 456.7 ps, 0.6 ps beyond the fast
   corner's limit, since the west strip's gated group, swapped from its state on the wires before,
   came late at the fast corner when level at the slow one.
8. The groups' removals aimed at the same place as the swaps after them, and a buffer at the clock
   port taken out judged by its own delay (the wires' share read 13 ps too much there). The
   eight-slice reference ended on the fast corner's limit (717.5, 551.4 and 456.1 ps).
9. The band's late end less 6 ps. The eight-slice reference came inside its band (716.1, 549.4 and
   454.1 ps), but the six-slice one 10.9 ps before release 1.2's at the slow corner (643.1 ps), since
   with the fast corner held lower its groups came earlier at the slow one. The late end's margin
   is therefore the configuration's (``CLOCK_LATE_MARGIN``): 6 ps at eight slices (attempt 9) and
   3 ps at six (attempt 8, whose six-slice reference came at 648.1, 494.7 and 406.6 ps). This is the
   flow of release 1.3.

Attempts 8 and 9 as released
----------------------------

================================== ========================= =========================
figure (slow / typical / fast, ps) eight slices              six slices
================================== ========================= =========================
reference (the top's mean)         716.1 / 549.4 / 454.1     648.1 / 494.7 / 406.6
against release 1.2's              -1.3 / +1.1 / +2.3        -5.9 / -5.5 / -5.2
allowed                            -10 to +20.0 / +13.8 /    -10 to +28.5 / +17.3 /
                                   +4.3                      +5.1
slices' registers, mean            726.5 / 555.6 / 460.0     653.9 / 499.2 / 412.7
top's registers from the slices'   -22.0 to +4.2 (slow)      -27.1 to +3.1 (slow)
mean                               -13.0 to +7.4 (fast)      -9.1 to +8.5 (fast)
================================== ========================= =========================

The trunk's last buffer is out at both slice counts, and the slices stand after the reference by
10.4, 6.1 and 5.9 ps (eight) and 5.8, 4.4 and 6.2 ps (six), since the reference is held inside its
band while the slices' own trees, changed by the spares, came later. Flat timing and ``make
targets`` of the release run give the figures of record and the port registers' windows.
