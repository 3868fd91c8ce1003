.. ----------------------------------------------------------------------------
.. interface.rst  Ports, packets, results and resets of mpv
.. ----------------------------------------------------------------------------

=========================================
Ribwort-MPV verifier slice: interface
=========================================

1. Overview
===========

The slice ``mpv`` verifies batches of Merkle multiproofs. A batch arrives on
the 256-bit ingress stream as three packets (configuration, leaves,
siblings). The slice hashes every parent node with SHA3-256 level by level,
compares the top digest with a committed root and returns one 64-bit result
word on the result stream. A 288-bit bus of the neighbouring fabric crosses
the slice through two clk_noc register stages and takes no part in the
verification.

Both streams follow the AXI4-Stream handshake. A transfer completes at a
rising clk_core edge at which both valid and ready are high.

2. Ports
========

The ports are listed below. Budgets are those of operation and count from the
mean clock arrival at the slice's registers. Scan shift has its own budgets
(section 7).

================  =====  ========  ===========  ========================================
Port              Dir    Clock     Budget (ps)  Function
================  =====  ========  ===========  ========================================
clk_core          in               937.5        Core clock (period)
rst_core_n        in     async                  Core reset, active low
in_tdata[255:0]   in     clk_core  420          Ingress data
in_tuser[1:0]     in     clk_core  420          Packet type, held for a whole packet
in_tlast          in     clk_core  420          Last beat of a packet
in_tvalid         in     clk_core  420          Ingress valid
in_tready         out    clk_core  420          Ingress ready
res_tdata[63:0]   out    clk_core  375          Result word
res_tvalid        out    clk_core  375          Result valid
res_tready        in     clk_core  375          Result ready
clk_noc           in               833.3        Fabric clock (period), asynchronous to clk_core
rst_noc_n         in     async                  Fabric reset, active low
pt_in[287:0]      in     clk_noc   415          Pass-through bus in (west edge)
pt_out[287:0]     out    clk_noc   415          Pass-through bus out (east edge)
test_mode         in     static                 0 in operation, 1 in scan
scan_en           in     static                 Scan shift enable, 0 in operation
scan_in[14:0]     in     clk_core  281.25       Scan inputs of chains 0 to 14
scan_out[14:0]    out    clk_core  281.25       Scan outputs of chains 0 to 14
scan_in[15]       in     clk_noc   250          Scan input of chain 15
scan_out[15]      out    clk_noc   250          Scan output of chain 15
================  =====  ========  ===========  ========================================

Each of in_tready and res_tvalid is the AND of a register, the synchronized
core reset and rst_core_n itself. rst_core_n is the only input that reaches
them combinationally, and it holds both low from power-up on (section 6.1).
res_tready acts directly on the result register, so a word is handed over
exactly once however long res_tready stays high.

3. Packets
==========

3.1 Packet types
----------------

in_tuser gives the packet type. It must be constant from the first beat of a
packet to its in_tlast beat.

========  =============  ==============================================
in_tuser  Packet         Contents
========  =============  ==============================================
0         Configuration  Batch header, then root loads
1         Leaves         Leaf indices and leaf digests
2         Siblings       Sibling count header, then sibling digests
3         Reserved       Never valid in a batch
========  =============  ==============================================

A digest is 32 bytes. Byte i of a digest is carried on in_tdata[8i+7:8i], so
lane j of the SHA3 state (bytes 8j to 8j+7, little-endian) is
in_tdata[64j+63:64j].

3.2 Configuration packet
------------------------

The first beat of a configuration packet is the batch header. Its fields are
listed below. Bits not listed are ignored.

==============  =========  ===========================================
Field           Bits       Meaning
==============  =========  ===========================================
depth           [5:0]      Tree depth, 1 to 32
root_slot       [13:8]     Root table entry that the top digest must equal
batch_id        [31:16]    Returned in the result word
leaf_count      [40:32]    Number of leaves, 1 to 256
load_count      [54:48]    Number of root loads that follow, 0 to 127
load_base       [61:56]    Root table entry of the first root load
==============  =========  ===========================================

Beats 1 to load_count each carry one 256-bit root, written to root table
entry (load_base + k) mod 64 for the k-th load (k from 0), so with more than
64 loads a later root overwrites an earlier one. The packet ends
with in_tlast on beat load_count. Each root is written into the root table
at the clk_core edge after the ingress takes its beat from the skid buffer,
whatever the batch's other checks find, so a later batch can use it. Beats
after beat load_count of an overlong packet are discarded and not written.

3.3 Leaf packet
---------------

The leaf packet carries leaf_count leaves in groups of eight. Each group
starts with an index beat, followed by the digest beats of the group's
leaves in order. Index beat g holds the 32-bit index of leaf 8g+j on
in_tdata[32j+31:32j] (j from 0 to 7). Lanes beyond the last leaf are ignored.
The packet has leaf_count + ceil(leaf_count / 8) beats and ends with in_tlast
on the last digest beat.

Indices must rise strictly and lie below 2 to the power of depth. A depth of
32 admits every 32-bit index.

3.4 Sibling packet
------------------

The first beat of the sibling packet is a header whose bits [15:0] give the
sibling count C. Bits not listed are ignored. The header is followed by C
digest beats in the order in which the hashing consumes them (section 4.2).
The packet ends with in_tlast on beat C, so a count of 0 gives a one-beat
packet.

3.5 Batch order
---------------

A batch is exactly three packets: a configuration packet, then the next two
packets, which must be a leaf packet and a sibling packet in that order. A
packet of another type in the second or third place is a type error, and it
still counts as that place. A configuration packet in that place loads no
root. Outside a batch, a packet whose type is not
configuration is consumed and discarded, and gives no result word.

The ingress accepts the next configuration packet only when the previous
batch's three packets are all consumed, its result word has been written into
the result register and no hash of it is still in the permutation ring. A
packet that arrives earlier waits in the skid buffer, and in_tready falls once
the buffer is full. The skid buffer holds two beats.

4. Verification
===============

4.1 Hash of a parent
--------------------

A parent digest is SHA3-256 (FIPS 202, section 6.1) of the 64-byte string
made of the left child's 32 bytes followed by the right child's 32 bytes. The
left child is the one with the even index. The string fills one padded rate
block, so one permutation per parent suffices.

4.2 Levels
----------

Level 0 holds the leaves. Level L + 1 holds the parents of the nodes of level
L, with index (i >> 1). Within a level the nodes are taken in index order.
At each step the two lowest remaining indices are compared. If the first is
even and the second is one more, the two are siblings and are hashed
together. Otherwise the first is hashed with the next sibling digest from the
sibling packet, on its left if its index is odd and on its right if even.
Levels 0 to depth - 1 are hashed, and level depth then holds one node, index
0, whose digest is compared with root table entry root_slot. The order and
range checks make it certain that level depth holds exactly that one node.

The sibling digests are therefore consumed level by level and, within a
level, in index order.

4.3 Result word
---------------

Every batch gives exactly one result word, and words leave in batch order.
Its fields are listed below. Bits not listed are zero.

==============  =========  ===========================================
Field           Bits       Meaning
==============  =========  ===========================================
status          [3:0]      Section 4.4
batch_id        [31:16]    From the batch header, also on failed batches
nodes           [47:32]    Parents hashed, for status 0 and 1, else 0
==============  =========  ===========================================

4.4 Status codes
----------------

The status codes are listed below. Where a batch has several faults, the
word carries the code of one of them, and which one is not specified. A
batch with a single fault gets that fault's code.

======  =================  ================================================
Code    Name               Cause
======  =================  ================================================
0       PASS               Top digest equals the root
1       ROOT_MISMATCH      Top digest differs from the root
2       BAD_DEPTH          depth is 0 or above 32
3       BAD_LEAF_COUNT     leaf_count is 0 or above 256
4       BAD_INDEX_ORDER    A leaf index is not above the one before it
5       BAD_INDEX_RANGE    A leaf index is not below 2 to the power of depth
6       BAD_SIBLING_COUNT  The hashing needs more or fewer siblings than C
7       BAD_LENGTH         in_tlast is missing on, or comes before, the
                           beat that ends the packet (section 3)
8       BAD_TYPE           The second packet is not leaves, or the third is
                           not siblings
======  =================  ================================================

On a fault the batch ends early. Hashes already in the ring finish and are
dropped, the rest of the batch's three packets is consumed and discarded,
and siblings left in the sibling FIFO are flushed, so the next batch starts
clean. The fail word waits for a free result register like any other word.
A top-level hash enters the ring only after the sibling packet has ended with
its in_tlast on beat C and the sibling count has been found right, so a
batch never gives a pass word and a fail word.

5. Shared resources
===================

Each macro has one port. Where two requests meet on one macro in one cycle,
the outcome is fixed as listed below, and none is visible at the ports other
than as a stall of in_tready.

==================  ======================================  ==========================
Macro               Requests that can meet                  Outcome
==================  ======================================  ==========================
Node queue 0, 1     Digest write from the ring, child read  The write goes first and
                                                            the read waits one cycle
Sibling FIFO        Read for a hash, write from ingress     The read goes first and
                                                            the write waits, stalling
                                                            in_tready if the skid
                                                            buffer is full
Index queue 0, 1    Refill read, parent write, leaf write   Leaf writes end before
                                                            hashing starts, and a
                                                            parent write goes before
                                                            a read
Root table          Root load, root read                    Never meet, because a
                                                            batch's roots load before
                                                            its top hash is issued
==================  ======================================  ==========================

Each macro's clock is gated by its chip enable, and a macro sees a clock edge
only in a cycle that accesses it. A macro does nothing in a cycle without its
chip enable, and the gate changes no behaviour at the ports.

A level's child read of node-queue entry k waits until the digest of entry k
has been written, so a level can start while the last hashes of the level
below are still in the ring. A top-level hash is issued only when the result
register is empty and not reserved by another hash, so the ring, which cannot
stall, always has a place for the word.

6. Resets
=========

6.1 Core reset
--------------

rst_core_n may be asserted and released at any time. It is synchronized to
clk_core for both assertion and release by two registers, so its effect on
the core is counted in clk_core edges. Let E be the first rising clk_core
edge at which rst_core_n is sampled low.

* in_tready and res_tvalid are low while rst_core_n is low, from the
  assertion on, so no transfer completes on either stream at edge E or at
  any later edge until the core leaves reset. This holds at power-up too,
  when no register has a defined value yet.
* At edge E + 2 the core is cleared: the batch in progress is abandoned with
  no result word, a result word not yet handed over is lost, and every queue,
  the ring and the skid buffer are emptied.
* The root table keeps its contents. A root beat that the ingress has not
  taken from the skid buffer by edge E is not written, whether it is still
  in the buffer at the clear or is taken at edge E + 1.
* The pass-through bus is not affected.

When rst_core_n falls within the setup time before an edge, the other side
may or may not see a transfer at that edge. The slice may take that edge as
the first of the reset or as the last before it, so a result word is gone
either way and a root beat may still be written. The skid buffer takes a
beat offered at that edge, when it has room, whatever the source saw; the
root of a root beat is written if the ingress takes it from the buffer by
edge E, as the third point above gives.

Let R be the first rising clk_core edge at which rst_core_n is sampled high
after the reset. The core leaves reset at edge R + 2. in_tready is low at
edge R + 2 and high from edge R + 3 on, unless rst_core_n is asserted again
or the skid buffer fills. A beat offered from the first cycle after release
completes at edge R + 3. The first packet after a
reset is taken as the start of a new batch if it is a configuration packet,
and is discarded otherwise.

The minimum assertion of rst_core_n is four rising clk_core edges, two for the
synchronizer, one to clear and one of margin for a first synchronizer stage
that settles late.

6.2 Fabric reset
----------------

rst_noc_n is synchronized to clk_noc in the same way. Both bus stages are
cleared at every clk_noc edge n at which rst_noc_n was sampled low at edge
n - 2. After rising clk_noc edge n, pt_out equals pt_in as sampled at edge
n - 1 when rst_noc_n was sampled high at edges n - 3 and n - 2, and is zero
otherwise. After power-up, pt_out is undefined until the first clear, which
comes at clk_noc edge 3 when rst_noc_n is low from edge 1 on. A fabric reset does not affect the core, and the core reset does
not affect the bus. The minimum assertion of rst_noc_n is four rising clk_noc
edges.

6.3 Both resets
---------------

The two resets are independent and may overlap in any way. Each domain
behaves as in 6.1 or 6.2 for its own reset.

7. Test modes
=============

With test_mode high, every clock gate is open, those of the nine SRAM clocks
included, and each reset synchronizer is bypassed, so rst_core_n and rst_noc_n
act directly as the synchronous clears of their domains. With scan_en high as
well, the scan flops shift. Chains 0 to 14 are clocked by clk_core and chain
15 by clk_noc. Each scan flop has an inverting output, so a chain inverts at
every flop. In operation test_mode and scan_en are low and scan_out is not
used. The scan ports exist in the RTL with scan_out held low, and the chains
are stitched after placement.

Shift runs a 10 ns scan clock on both clock ports. Every port then has 30% of
that period (3,000 ps) in and out, counted from the mean arrival of its clock.
The ingress, result, rst_core_n and chains 0 to 14 count from clk_core, and
the bus, rst_noc_n and chain 15 from clk_noc. With the synchronizers bypassed
the reset ports are timed as synchronous inputs.
