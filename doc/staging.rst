Staging and the merge pipeline
==============================

A partial store cannot go to the L2 slice as it is, because the store-out link has no byte enables. The
slice keeps its bytes in a staging table, asks the L2 for the rest of the sector with a merge read, lays the
staged bytes over the merge return and sends the whole sector as a merged write. This page gives the
staging table, the decisions taken at the store-in FIFO head, the timing of the merge pipeline, and what
the Murphi models of this protocol check. The pins and the order of requests are specified in the
interface specification (sections Credits and links, Partial writes, Order where requests meet).

Staging table
-------------

The table has 64 sets of two ways. Tags and entry states are flops, so a lookup needs no SRAM read. Data
and metadata are in single-port SRAMs, and each macro takes at most one access per cycle. The data of a
read are available in the cycle after the read edge.

The L2 slice is selected by sector-address bits [4:2], which are therefore equal for every sector that a
slice sees and are left out of the set index. The set index is the XOR of the six 6-bit chunks of the
36-bit value {A[34:5], A[1:0]} (zero-extended), so power-of-two strides spread over the sets. The tag is
{A[34:9], A[4:2]}, which together with the set gives the whole address back. Entry e = way x 64 + set.
The format sits in flops beside the tag, so that a full store into an entry writes constant metadata.
The metadata word of entry e holds its byte enables, so the upper 128 words of the macro are not used.

============== ========================================== ====================================
item           storage                                    contents
============== ========================================== ====================================
tag, state     flops                                      tag bits, free, pending, returned or merging
format         flops                                      format from the window at allocation
data, way 0    ``sbc_sram_64x256``, address = set         staged bytes, unset bytes zero
data, way 1    ``sbc_sram_64x256``, address = set         staged bytes, unset bytes zero
metadata       ``sbc_sram_256x64``, address = entry       byte enables (bits [31:0])
============== ========================================== ====================================

Decisions at the FIFO head
--------------------------

Every decision is taken while the store is at the head of the 8-entry store-in FIFO, so a store that waits
holds no shared stage. The head reads the tags and states as the flops hold them at the start of the cycle.

================================ ================================================================ ===========================
store at the head                action                                                           SRAM accesses
================================ ================================================================ ===========================
full, no entry                   to the store pipeline as a write                                 none
full, pending entry              written into the entry, all byte enables set, no store-out beat  data and metadata write in cycle t
partial, pending entry           read-modify-write, the head is blocked for two cycles            read in t, write in t+1
partial, no entry, free way      allocates the lowest free way, merge read in its own slot        data and metadata write in t
any, merging entry               waits until the merged write has entered the store pipeline      none
partial, no entry, set full      waits until a way of its set is freed                            none
================================ ================================================================ ===========================

A write or a merge read from the head takes a store-out credit, and only when at least two are held. The
merged write of the read-modify-write is the old word with the new bytes laid over it, with the OR of the
byte enables. No forwarding is needed, because the head is blocked in cycle t+1 and the next read of the
macro comes in t+2 at the earliest.

Partial-store rate
------------------

The metadata SRAM is the shared resource. A partial store into a pending entry uses it twice (read, then
write), so coalescing partial stores go at most one every two cycles. An allocation uses it once and a
full store into an entry once, and every accepted merge return reads it once. A slice therefore takes at
most 0.5 partial stores per cycle while they coalesce, and allocations are further bounded by the
staging entries and the L2's merge round trip. The testbench's partial run, a mix of allocations and
coalescing stores, measures 0.392 partial stores per cycle (figure ``bench_partial_stores_per_cycle``
of the slice's sign-off run of 2026-12-24).

Merge pipeline
--------------

Merge returns wait in a 4-entry buffer, which the L2 fills against ``s_ld_merge_credit``. A merge return is
looked up against all 128 tags as it arrives, in the cycle after it is sampled, while it is in the load-in
port register. If its sector has a pending entry, the entry becomes returned and the return enters the
buffer, with the entry's number in a 4-entry queue beside it. Otherwise the return is dropped there and its
merge credit is returned, so it never waits behind returns in the buffer. A returned entry is still pending
to the store-in FIFO head, and a second return for its sector finds no pending entry.

A merge return is accepted at the buffer head in cycle a when a store-out credit is held (one suffices).
When the buffer is empty, a return can be accepted in the cycle of its lookup. Acceptance takes the credit,
sets the entry to merging, frees the buffer entry and returns the merge credit.

========== ===================================================================================
cycle      step
========== ===================================================================================
a          accepted at the buffer head, entry set to merging
a+1        scatter stage 1
a+2        scatter stage 2, data SRAM of the entry's way and metadata SRAM read
a+3        scatter stage 3, SRAM data available, staged bytes laid over the returned bytes
edge a+4   merged write loaded into the first classify register, entry freed
========== ===================================================================================

A new store from the head in cycle t is loaded into the first classify register at edge t+1, so the head
must not issue in cycle a+3. The store pipeline is in order and never stalls, so everything that the head issues
after the merged write leaves store out after it.

Three rules keep the head off the resources that an accepted merge return has taken:

* A store at the head waits when it needs an SRAM in a cycle in which a merge return reads it. Every merge
  return reads the metadata SRAM, so a full store into an entry and an allocation wait while a merge return
  is in scatter stage 2, and a partial store into an entry waits while one is in stage 1 or 2.
* The head issues no write or merge read while a merge return is in scatter stage 3, because the merged
  write takes the first classify register at the next edge, as the head's beat would. (The protocol model
  has one more pipeline register ahead of classify and holds the head in stage 2; the order and the
  credits are the same.)
* In a cycle in which a merge return is accepted, it takes its store-out credit before the head counts the
  credits that are left.

A store that decides in the same cycle in which a merge return for its sector is accepted still sees the
entry as pending and goes into it. Its write comes no later than cycle a+1, so the merge return's read in
cycle a+2 sees it and the merged write carries it. From cycle a+1 on, a store to the sector waits. It goes
on in cycle a+4, when the entry is free, as a new store or a new allocation behind the merged write.

Model checking
--------------

The protocol was model-checked in Murphi (rumur) before the RTL, with two models in ``model/murphi``:

* ``messages.m`` has the slice, the store-out link with the L2 store buffer, the merge-return link and the
  L2 as processes that exchange messages in any interleaving. Each step at the FIFO head and at the
  merge-return buffer head is atomic.
* ``merge_pipeline.m`` is cycle by cycle: the tag and state flops, the three SRAMs with an access count per
  cycle, the FIFO head, the read-modify-write, the merge-return buffer, the three scatter stages and the
  store pipeline to store out. The L2 decides in each cycle whether it takes its buffer head, and the
  crossbar whether it sends a store.

Both use three sectors that share one set of two ways, 2 bytes per sector and 4 stores per run. A store
writes its own number into each byte that it enables, so the L2's bytes tell which store wrote them. The
crossbar picks sector and byte enables (byte 0, byte 1 or both) freely for each store. When every store has
been sent and everything has drained, the model compares the L2 and starts again.

================= ==================================================================================
check             how
================= ==================================================================================
ownership         no two valid ways of the set hold the same sector (invariant)
data              when drained, the L2's bytes of every sector equal all stores applied in arrival order
order             writes and merge reads reach the L2 in arrival order, and no write or merge read of a
                  sector reaches the L2 between its merge read and its merged write
messages          a merged write with no open merge read, a merge return with no pending or with a
                  merging entry, and any beat sent without a credit are errors
SRAM schedule     at most one access per macro per cycle (pipeline model)
credits           both credit classes are all back when drained, and no counter overflows
deadlock          no state without progress (stuttering), and the drained state can be reached from
                  every state (liveness)
================= ==================================================================================

``make model`` runs both models. Each run is generated with two threads and compiled with
``gcc -O2 -mcx16``. Runs that pass must report no error, and the documented counterexamples must end in
their own error. ``make model-mutants`` breaks the models in six ways (``model/murphi/mutants.txt``) and
expects each to fail.

Results
-------

Figures from one ``make model`` run on two threads:

===================== ==== ==== ========== ======== ============================================
run                   C    M    states     time     result
===================== ==== ==== ========== ======== ============================================
messages_c2_m1        2    1    758,725    5 s      pass
messages_c2_m2        2    2    1,114,657  7 s      pass
messages_c3_m2        3    2    1,893,328  15 s     pass
pipeline_c2_m1        2    1    514,540    13 s     pass
pipeline_c2_m2        2    2    514,540    13 s     pass
pipeline_c3_m2        3    2    1,278,676  28 s     pass
messages_c1_m1/m2     1    1, 2                     deadlock, as expected
pipeline_c1_m1/m2     1    1, 2                     deadlock, as expected
messages_no_reserve   2    1                        deadlock without the reserved credit
pipeline_no_reserve   2    1                        deadlock without the reserved credit
pipeline_no_hold_c3   3    2                        merged write and store meet at classify
===================== ==== ==== ========== ======== ============================================

C is the store-out credit depth and M the merge credit depth. Every mutant failed: a store that goes into
a merging entry (its read-modify-write read the freed entry's undefined data), no SRAM reservation (two metadata accesses
in one cycle), the returned bytes laid over the staged ones (L2 data differ), an entry freed at the SRAM
read (undefined metadata read), a full store that ignores a pending entry (write between merge read and
merged write), and an allocation over a merging entry (two entries for one sector, at C = 3).

Findings
^^^^^^^^

With C = 1 nothing leaves. A new store needs two credits held, and one is all there is, so the first store
waits at the head forever. The interface specification's C of at least 2 is required.

The reserved credit is needed. Without it, at C = 2 and M = 1, the message model deadlocks after partial
store X, full store X, partial store Y and full store Z: merge read X and merge read Y take both credits,
the L2 answers X and returns its credit, full store Z takes that credit, and then merge read Y at the L2
head waits for the merge credit held by the return of X, which waits for a store-out credit held by Y and Z.

The merged write's priority at classify needs a hold at the FIFO head (the second rule above). A full store
with no entry touches no SRAM, so the SRAM reservation does not stop it. Without the hold, at C = 3, a full
store issued in cycle a+2 meets the merged write at the classify register, and the pipeline, which cannot
stall, would lose one of them. At C = 2 this cannot happen, because an accepted merge return holds one of
the two credits until its merged write has left the L2 buffer.

At C = 2 the same holding means that no new store or merge read leaves while a merge return is in the
merge pipeline, so the C = 2 runs never see an allocation while another entry is merging. The C = 3 runs
are kept for that reason. In the pipeline model M = 2 gives exactly the states of M = 1 at C = 2: with
one-cycle links the merge credit is back before a second merge read can reach the L2 head. The message
model, where timing is free, does use the second merge credit.

What the models leave out
^^^^^^^^^^^^^^^^^^^^^^^^^

* Loads and load returns. The scatter's priority over load returns is taken as given, and the L2's hold of
  later loads is checked only through the rule that no store-out beat of a sector reaches the L2 between
  its merge read and its merged write.
* Reset, and merge returns with no pending entry. A reset clears both ends of every link (interface
  specification, section Reset), so such a return comes only from an L2 slice that breaks its contract of
  one return per merge read. The models treat it as an error, and the testbench covers its drop.
* Configuration, windows, formats and compression. A merged sector travels as plain bytes.
* More than one set, more than two bytes, other slices and the store-in credit link. The FIFO has its
  8 entries, but a run has 4 stores. At 5 stores the C = 3 pipeline run would pass the five-minute limit.
* Link latencies other than one cycle in the pipeline model. The L2's free choice of when it takes its
  buffer head stands in for a slow L2, but a slow credit or merge-return line alone is not modelled.

Bench cases
-----------

Each case comes from a counterexample above. Cycle numbers count from the cycle in which the merge return
is accepted at the buffer head.

#. Store-out credit depth 1. The L2 model gives one store-out credit and the crossbar sends a full store.
   Expected: no beat ever leaves store out and the store-in credits stop after 8 stores. This documents that
   C of at least 2 is required.
#. Reserved credit. C = 2, M = 1. Back to back: partial store to X (byte 0), full store to X, partial store to
   Y (byte 0), full store to Z. The L2 answers the merge read of X at once. Expected: the full store to Z does
   not leave while the slice holds one credit, everything drains, and X, Y and Z end with the stored bytes.
   A slice that spends its last credit on Z hangs here.
#. Classify slot. C = 3. Full store to Y, then partial store to X (byte 0), answered by the L2 at once. A
   full store to Y, with no entry, reaches the FIFO head in cycle a+2, and the case is repeated with the
   store at the head in each cycle from a to a+6. Expected: the merged write of X leaves store out before the
   second store to Y, both arrive, and Y ends with the second store's bytes.
#. Merge and read-modify-write. C = 2. Partial store to X, then a partial store to X of the other byte that
   reaches the FIFO head in each cycle from a-1 to a+4. Expected: a store at the head in cycle a goes into the
   entry and is carried by the merged write, one at a+1 to a+3 waits and then allocates again after the
   merged write, and X ends with both bytes.
