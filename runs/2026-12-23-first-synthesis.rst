First synthesis of the slice and the slice count
================================================

The whole slice, with the staging unit in, was synthesized at the slow corner in LVT with every RTL
register kept (commit 9980453, synthesis script in tools/). The plan had sized a slice at about 27,000
cells, of which 12,600 flops.

======================== =========== ==========
figure                   plan        synthesis
======================== =========== ==========
cells (with 3 SRAMs)     27,000      56,071
registers                12,600      16,805
area, cells and SRAMs    10,600 um2  12,879 um2
======================== =========== ==========

The registers are the FIFOs (8 x 337 and 8 x 297 bits), the merge-return buffer (4 x 297), the window copy
(16 x 73), the staging tags, states and formats (128 entries) and about 3,000 pipeline bits. The gates above
the plan are mostly the two 128-entry tag lookups (store head and merge-return head, about 10,000 cells)
and the scatter crossbar (about 9,300).

The requirements take eight slices as planned and six as accepted, and the count is chosen to come
nearest 228,000 cells. Eight slices would give about 8 x 56,000 + 12,000 = 460,000 cells and six about
348,000, so ``SLICES`` is 6. Six beats eight for any slice above about 31,000 cells, so the choice holds
for the small changes that followed (a later synthesis with shorter head paths, commit 26fd2a5, gave
54,104 cells and 16,040 registers).

With six slices the die holds two rows of three. For a die of about 3:1 with 12 um channels, a 24 um top
strip, a 12 um spine and 4 um edge gaps, the slice width w and height h must satisfy
24 + 3w + 2 x 12 + 6 = 3 (2h + 12 + 8), that is w = 2h + 2. At 46% starting utilization the first
placement needed a core of about 29,650 um2, which gives a slice of about 244 x 121 um and a die of about
787 x 262 um.

Timing of that synthesis by ideal clocks was 485 ps short on the store-head path (store-in FIFO read
pointer, head mux, window match, staging allocation, format into the entry flops). The next RTL change
moved the queue heads into a head register, kept only the tag bits that the set does not give, and held
the allocation format in flops; global placement of that netlist then met setup with ideal clocks
(worst +43 ps), with small hold misses left to the clock tree.
