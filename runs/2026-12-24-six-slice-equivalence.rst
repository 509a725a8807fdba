Six-slice top: synthesized netlist against release 1.0's
========================================================

The one RTL change after the freeze (commit 3fda16b) puts the slices of ``sbc_top`` in a generate loop,
so that the top builds for any even ``SLICES``. The six-slice configuration must stay release 1.0's
design, so we proved the six-slice synthesized top of the new RTL equivalent to that of release 1.0
(commit 0ebddef). The slice's RTL has not changed since the release, and only ``rtl/sbc_top.sv`` differs.

Build
-----

Commit 4bf63e9 was cloned into an empty folder, and the slice views of release 1.0's clean-checkout
build were copied into its ``build/sbc_slice/views``. The top's synthesis reads only the slice's slow
timing view, so make was kept from rebuilding the slice::

    make -o build/sbc_slice/views/sbc_slice.lef top-synth THREADS=4

The synthesis named the six generated slices ``u_slice0`` to ``u_slice5``, as the flow's rename step
requires.

=================== ====================== ======================
figure              release 1.0 (0ebddef)  new RTL (4bf63e9)
=================== ====================== ======================
cells               2,873                  2,873
registers           1,677                  1,677
area (um2)          88,439.2               88,439.2
sha256 of 1_synth.v 26b8b263               26b8b263
=================== ====================== ======================

The two netlists are byte-identical (``cmp`` reports no difference), and both have the sha256
26b8b26330ce465e407e11f1dadd0a86a86ed5bd471796ae0ddb5a1e87d689f3.

Equivalence
-----------

Byte identity already shows the same function, but the proof does not rest on it. The netlist
equivalence script in tools/ (``TOP_NETLIST_EQUIV_RUN``) compares two gate-level netlists of the top
register by register from the first cycle, with the slices as boxes whose pins are compared. Both
netlists come from synthesis, before the scan chains are stitched, so ``scan_en`` was left free and
all 50 scan outputs were compared. We ran it through the make rule ``top-netlist-equivalence``,
whose text (RULE.mk) was given to make beside the flow's makefiles::

    make -f Makefile -f RULE.mk -o build/sbc_slice/views/sbc_slice.lef top-netlist-equivalence \
        GOLDEN_NETLIST=RELEASE/sbc_top/1_synth.v

where RELEASE is release 1.0's build folder. The proof took under a second, and the script's closing
lines were::

    compared 11438 of 11438 points: 3680 outputs, 4350 box pins, 1695 state elements paired; assumed: boxes, compared at their pins alone: 6
    netlist equivalence: PASS, RELEASE/sbc_top/1_synth.v and build/sbc_top/1_synth.v

The 1,695 state elements are the 1,677 flops and the 18 clock-gate latches. The equivalence tool's own
verdict lines are in ``tools/logs/six_slice_equivalence.txt``.

The script was seen to fail on a bad input. In a copy of the new netlist, the two top bits of the
window index into ``u_slice0`` (``cfg_in_index[3]`` and ``[2]``) were swapped, one slice pin
connection changed. The check then failed, and named exactly those two box pins as the points that
differ::

    netlist equivalence: FAIL (exit 1), log in BUILD/sbc_top/netlist_equivalence_swapped

Sign-off on release 1.0's layout
--------------------------------

Sign-off's rtl check compares the final netlist with the RTL. A scratch copy of
``signoff/sbc_top.toml`` with its ``[files]`` and slice views pointed at release 1.0's build judged
the release's final layout (top DEF sha256 c86b516d) against the new RTL::

    signoff run SCRATCH/sbc_top.release.toml --only design,rtl --out SCRATCH/signoff-rtl-release

    PASS  design       14 of 14 items passed, 10 s
    PASS  rtl          6 of 6 items passed, 11 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 45 more
    SIGNOFF PARTIAL sbc_top.release (not signed off): 2 passed; not run: lock, bench, ...

What was not checked
--------------------

Only the synthesized netlists were compared with each other. The release's placed and routed
netlists were not compared with a new layout, because the six-slice layout was not rebuilt. Sign-off's
rtl check covers the release's final netlist against the new RTL, with ``scan_en`` held at 0 and the
scan outputs left out, as its notes say. The eight-slice netlist has no release to compare with.
