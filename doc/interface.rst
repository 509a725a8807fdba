Kalyke-SBC interface
====================

Kalyke-SBC sits between the load-return crossbar (north) and the L2 slices (south) of one GPU L2 port. It
has ``SLICES`` identical slices, six or eight, one per L2 slice port, and a small top level that decodes
configuration packets, keeps the compression windows and carries credit, configuration and reset
stations. Everything runs on the one clock ``clk``. This page gives what is seen at the pins: ports,
header fields, the compressed beat, credits, reset, configuration and the order of requests that meet. It
is written so that a testbench can be built from it alone.

Conventions
-----------

Time is counted in rising edges of ``clk``. "Sampled at edge E" means the value at the pin just before
edge E. A beat that the block samples at its input pins at edge E and that the neighbour samples at
the block's output pins at edge E+L has a latency of L cycles.

Top-level buses are flattened by slice. For a per-slice field of width W, slice i owns bits
``[i*W +: W]``. A slice has the same port names without the slice dimension.

``SLICES`` is 6 or 8. It is set by the define ``SBC_SLICES`` in the top level's design description, and
the RTL's default and the testbench both take it from there. The top has 8 x ``SLICES`` + 2 scan chains,
8 for each slice and 2 of its own. Everything else on this page holds for both values.

============================================= ================ ================
item                                          ``SLICES`` = 6   ``SLICES`` = 8
============================================= ================ ================
bits of each data bus (``n_st_data``, say)    1,536            2,048
scan chains, ``scan_in`` and ``scan_out``     50, ``[49:0]``   66, ``[65:0]``
the top's own chains                          ``[49:48]``      ``[65:64]``
signal pins on the north edge (636 a slice)   3,816            5,088
signal pins on the south edge (605 a slice)   3,630            4,840
============================================= ================ ================

A sector is 32 bytes. Byte b of a sector is ``data[8*b +: 8]``. Sector addresses are 35 bits wide
(byte address bits [39:5]).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits per slice
     - meaning
   * - ``clk``
     - in
     - (1 in all)
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - (1 in all)
     - reset, active low, synchronous
   * - ``scan_en``
     - in
     - (1 in all)
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 (top: 8 per slice and 2 more)
     - scan chains; top bits ``[8*i +: 8]`` are slice i, ``[8*SLICES +: 2]`` are the top's own
   * - ``n_st_valid``, ``n_st_data``, ``n_st_be``, ``n_st_hdr``
     - in
     - 1, 256, 32, 48
     - store in, from the crossbar
   * - ``n_st_credit``
     - out
     - 1
     - store-in credit to the crossbar
   * - ``n_ld_valid``, ``n_ld_data``, ``n_ld_hdr``
     - out
     - 1, 256, 40
     - load out, dense sectors to the crossbar
   * - ``n_ld_credit``
     - in
     - 1
     - load-out credit from the crossbar
   * - ``s_st_valid``, ``s_st_data``, ``s_st_hdr``
     - out
     - 1, 256, 48
     - store out, to the L2 slice
   * - ``s_st_credit``
     - in
     - 1
     - store-out credit from the L2 slice
   * - ``s_ld_valid``, ``s_ld_data``, ``s_ld_hdr``
     - in
     - 1, 256, 40
     - load in, load returns and merge returns from the L2 slice
   * - ``s_ld_credit``
     - out
     - 1
     - load-in credit for load returns (8-entry load FIFO)
   * - ``s_ld_merge_credit``
     - out
     - 1
     - load-in credit for merge returns (4-entry merge-return buffer)

A slice has these ports as well. They are internal to the top level.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - meaning
   * - ``cfg_out_valid``, ``cfg_out_data``
     - out
     - 1, 96
     - a configuration beat diverted from store in (bits [95:0] of its data)
   * - ``cfg_in_valid``, ``cfg_in_index``, ``cfg_in_window``
     - in
     - 1, 4, 73
     - a window write broadcast from the top

Header fields
-------------

Element formats are coded in two bits everywhere.

==== ===========================================
code format
==== ===========================================
00   none (the sector is passed dense)
01   FP8 E4M3, 32 elements of one byte
10   FP8 E5M2, 32 elements of one byte
11   BF16, 16 elements of two bytes (little endian)
==== ===========================================

Classes are coded as 00 dense, 01 2:4 structured, 10 bitmask. Code 11 is not used.

Store in (``n_st_hdr``, 48 bits):

======== ======================================================================
bits     field
======== ======================================================================
[1:0]    opcode: 00 store, 11 configuration; 01 and 10 are reserved and are handled as 00
[36:2]   sector address
[47:37]  ignored
======== ======================================================================

Store out (``s_st_hdr``, 48 bits):

======== ======================================================================
bits     field
======== ======================================================================
[1:0]    opcode: 00 write, 01 merge read, 10 merged write (11 is never sent)
[36:2]   sector address
[38:37]  class
[40:39]  format
[46:41]  length in bytes of the stored sector, 1 to 32 (0 for a merge read)
[47]     0
======== ======================================================================

A merge read carries zero data, class 00 and format 00.

Load in (``s_ld_hdr``, 40 bits):

======== ======================================================================
bits     field
======== ======================================================================
[34:0]   sector address
[36:35]  class of the returned sector
[38:37]  format of the returned sector
[39]     kind: 0 load return, 1 merge return
======== ======================================================================

Load out (``n_ld_hdr``, 40 bits):

======== ======================================================================
bits     field
======== ======================================================================
[34:0]   sector address
[36:35]  format, copied from load in
[39:37]  0
======== ======================================================================

Compression
-----------

A store-in beat whose byte enables are all set and whose sector address lies in an enabled window with
a format other than 00 is compressed. Other full stores go out dense with format 00. Partial stores are
described under Partial writes below.

Zero elements
^^^^^^^^^^^^^

An element is zero when every bit of it is 0: byte 0x00 for FP8 E4M3 and E5M2, and halfword 0x0000 for
BF16. Negative zero (0x80, 0x8000) is kept as a nonzero value, so that expansion gives back exactly the
stored bits. The two FP8 formats therefore classify alike. They differ only in the format code that
travels in the header.

Classes
^^^^^^^

The elements form groups of four consecutive elements (8 groups for FP8, 4 for BF16). Let n be the
number of nonzero elements of the sector.

* 2:4 is possible when no group holds more than two nonzero elements. Each group keeps exactly two
  elements, so the values take 16 bytes in both widths. The metadata take 2 bits per kept element:
  32 bits (4 bytes) for FP8 and 16 bits (2 bytes) for BF16. Length: 20 bytes (FP8), 18 bytes (BF16).
* Bitmask keeps every nonzero element. The metadata are one bit per element: 4 bytes for FP8 and
  2 bytes for BF16. Length: 4 + n bytes (FP8), 2 + 2n bytes (BF16).
* Dense is the sector as it is. Length: 32 bytes.

The class is chosen as follows: 2:4 whenever it is possible, because consumers of structured sparsity
read it directly; else bitmask if its length is below 32; else dense. A sector in a window keeps the
window's format code in its header even when it goes out dense. Only sectors outside every window, or in
a window of format 00, carry format 00.

Compressed beat layout
^^^^^^^^^^^^^^^^^^^^^^

The kept values are packed from byte 0 upwards in element order. Metadata sit in bits [255:224] in
every compressed beat. All other bits of the beat are 0.

* 2:4: group g has two kept element positions p0 < p1 (0 to 3 within the group). They are stored at
  metadata bits ``[4g+1:4g]`` = p0 and ``[4g+3:4g+2]`` = p1, that is beat bits ``224+4g`` upwards.
  For BF16, metadata bits [31:16] are 0. A group with fewer than two nonzero elements is padded with
  its lowest zero positions: no nonzero gives (0, 1); one nonzero at p gives (0, 1) for p = 0 or 1,
  (0, 2) for p = 2 and (0, 3) for p = 3. Padded values are the zero elements themselves.
* Bitmask: metadata bit i is 1 when element i is nonzero. For BF16, bits [31:16] are 0.

Examples (FP8, bytes listed from byte 0):

* 01 00 00 02, then 28 zero bytes. Every group holds at most two nonzero elements, so the class is 2:4
  with length 20. Group 0 keeps positions 0 and 3; the seven empty groups keep the padding positions 0
  and 1. Value bytes 0 to 15 are 01 02 followed by fourteen zero bytes, and metadata = 0x4444_444C
  (group 0 nibble 0b1100: p0 = 0, p1 = 3; other nibbles 0b0100: p0 = 0, p1 = 1).
* 00 00 05 00, then 28 zero bytes: group 0 has one nonzero at position 2, padded to (0, 2), so its
  nibble is 0b1000 and the values of group 0 are 00 05.
* 01 02 03 00, then 28 zero bytes: group 0 holds three nonzero elements, so 2:4 is not possible. Bitmask
  with n = 3 has length 7: value bytes 01 02 03, metadata = 0x0000_0007.
* Every byte nonzero: neither compressed class fits (bitmask would need 36 bytes), so dense, length 32.

In BF16 an element is a byte pair, so the same rules apply to 16 elements in 4 groups, and each kept
element moves its two bytes together.

Expansion
^^^^^^^^^

Load returns and merge returns are expanded by the class and format in their own header, with no window
lookup. A dense return (class 00) is passed unchanged. Expansion puts each kept value back at its element
position and zero in every other element.

Credits and links
-----------------

Every link is a credit-based valid link. A beat is sent only against a credit of its class; each credit
pulse is worth one beat. Credits are one-cycle pulses, at most one per cycle per line.

================== ================== ===========================================
link               credits given       by the receiver for
================== ================== ===========================================
store in           8                   the store-in FIFO of each slice
load in, returns   8                   the load FIFO of each slice (``s_ld_credit``)
load in, merges    4                   the merge-return buffer (``s_ld_merge_credit``)
store out          C, 2 to 31          the L2 slice's store buffer
load out           1 to 31             the crossbar
================== ================== ===========================================

The L2 slice sends a merge return only against a ``s_ld_merge_credit`` and a load return only against a
``s_ld_credit``. A merge return with kind 1 is never counted against the load credits. The L2 slice may
return a store-out credit as soon as it takes a beat off its store buffer, a merge read included; it need
not wait for the merge return to leave.

Rules the block keeps:

* A new store or merge read takes a store-out credit before it leaves the store-in FIFO, and only when
  at least two credits are held. The last credit is kept for merged writes, so that merged writes can
  always drain.
* A merge return leaves the merge-return buffer only after it has taken a store-out credit for its
  merged write.
* A load leaves the load FIFO only after it has taken a load-out credit.

So no beat waits inside the shared pipeline stages, and a load that waits for the crossbar never holds
the scatter crossbar that merge returns need.

Latency
-------

With the FIFOs empty and credits held, a store takes 6 cycles from ``n_st_*`` to ``s_st_*`` and a load
return 5 cycles from ``s_ld_*`` to ``n_ld_*``. Every slice has the same latency.

Reset
-----

``rst_n`` resets the whole L2 port: the block, the crossbar's port and the L2 slice's port. It is
synchronous and must be held low for at least 8 consecutive edges. Edge E0 is the first edge at which
``rst_n`` is sampled high. The block leaves reset in one cycle everywhere, at edge E0+4, because the
reset passes a two-stage pipeline in the top and another two stages in each slice. Let F be the first edge
at which ``rst_n`` is sampled low. Store-out and load-out beats can still be sampled up to edge F+4 and
credit pulses up to F+5, and from F+6 every valid and credit output stays low until the first credit at
E0+9.

Credits after reset (R = 8):

* The block's credit outputs are low until the neighbour can sample the first credit pulse at edge
  E0+R+1. The block then returns one pulse per cycle for each free entry: 8 on ``n_st_credit`` and on
  ``s_ld_credit``, 4 on ``s_ld_merge_credit``, sampled at edges E0+9 to E0+16 (E0+9 to E0+12).
* The block ignores any credit pulse that it samples at or before edge E0+R. The neighbours must not
  send credits that arrive earlier, and must ignore the block's credits until then too.
* A reset discards every beat in flight, every staged partial write and every held credit. The store-out
  and load-out credit counters restart at zero.

While its logic is in reset no port accepts a beat: none can be sent, because no credit has been given.

Configuration
-------------

A store-in beat on slice 0 with opcode 11 is a configuration beat. Its byte enables and sector address
are ignored. The slice diverts it to the top, returns its store-in credit and sends nothing on store out.
Configuration beats on other slices are discarded in the same way and change no window, but they hold
that slice's store path for K cycles as on slice 0, because a slice does not know its own index.

Data bits of a configuration beat:

========= ===================================================
bits      field
========= ===================================================
[3:0]     window index
[4]       enable
[6:5]     format
[7]       keep: 1 changes only the enable bit
[42:8]    base sector address
[77:43]   limit sector address
[95:78]   0
========= ===================================================

The top keeps the format and range of the sixteen windows and broadcasts every write to the slices, which
keep whole copies for their window match. With keep 0 the beat gives the whole window. With keep 1 only
the enable bit changes, format, base and limit are taken from the top's table, and bits [77:8] and [6:5]
must be 0
(this turns a window on or off without resending it). A keep write is defined only for a window that
has had a whole write since reset, because the top's table holds no range until then. The top drops a beat without effect when a
reserved bit is 1, or when the resulting window is enabled and its base is not below its limit. Otherwise
it writes window ``index`` with {enable, format, limit, base} and broadcasts it.
A sector address A lies in window w when w is enabled and base <= A < limit. Where several windows hold
A, the lowest index wins. After reset every window is disabled.

Timing of a window write (K = 6): let E be the edge from which the configuration beat is at the head of
slice 0's store-in FIFO. That is the edge at which the beat is sampled when the FIFO is empty. When stores
wait ahead of it (for store-out credits, say), E is later, those stores use the old windows and the write
waits on every slice. Every slice applies the write at edge E+K. A store uses the windows in force in the
cycle of its window match, which is the cycle before its second pipeline register is loaded. A store
whose second stage is loaded at edge E+K+1 or later sees the new window, one loaded at E+K or earlier
sees the old one. After slice 0 diverts a configuration beat it holds its store path so that the next
store on its channel is matched at E+K+1 at the earliest. Configuration beats are not held, so three
beats at the head in consecutive cycles from edge E are applied at E+K, E+K+1 and E+K+2.

Partial writes
--------------

A store whose byte enables are not all set is merged, in or out of a window, because the store-out link
has no byte enables. A partial store that finds no staged entry for its sector allocates one, and the
slice sends a merge read for the sector in the store's own place in the store-out stream. The L2 slice
answers with a merge return of the sector's current contents. The slice expands it, puts the staged bytes
over it, compresses the result with the format that the window gave at allocation and sends a merged
write, which frees the entry.

The L2 slice takes a merge read as the start of a read-modify-write. It must hold every later load of
that sector, and only of that sector, until the merged write has arrived, so a load never returns the
bytes from before a staged store.

Order where requests meet
-------------------------

================================================== =========================================================
case                                               outcome
================================================== =========================================================
stores and merge reads of one slice                leave store out in the order they arrived
merged write and new store at classify             the merged write goes first
merge return and load return at the scatter        the merge return goes first
full store to a sector with a pending entry        written into the entry; all byte enables set; no write
partial store to a pending entry                   its bytes are merged into the entry
store to a sector whose entry is merging           waits at the FIFO head until the merged write is sent
partial store to a full set                        waits at the FIFO head until a way of the set is freed
merge return with no pending entry                 dropped in the cycle after it is sampled, whatever waits
                                                   in the merge-return buffer, and its merge credit is
                                                   returned at once. This includes a second return for a
                                                   sector whose first return is buffered or merging.
stores on different slices                         no order between slices
loads and stores                                   no order inside the block; the L2 orders them
================================================== =========================================================
