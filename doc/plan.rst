.. ----------------------------------------------------------------------------
.. plan.rst  Specification, floorplan and clocking of mpv
.. ----------------------------------------------------------------------------

=====================================================
Ribwort-MPV verifier slice: specification and layout
=====================================================

1. Design
=========

The slice ``mpv`` verifies batched Merkle multiproofs for the recursive STARK
aggregation accelerator, which carries 16 identical slices. Sorted leaves and
proof siblings arrive on a 256-bit ingress stream. Every parent is hashed with
SHA3-256 (FIPS 202, section 6.1) level by level, the top digest is compared
with a committed root, and one 64-bit result word leaves on the result stream.
A 288-bit bus of the neighbouring fabric crosses the slice through two clk_noc
register stages. The ports, packets, result word and resets are given in the
interface specification.

The slice is hardened flat as one level on ASAP7 with M8 and M9 removed, so
signals route on M2 to M7 and the power grid ends on M7. clk_core runs at
937.5 ps and is signed off at the SS corner (0.63 V, 100 C) with 5% OCV. The
plan size is about 48,000 cells and nine single-port SRAM macros.

The size parameter is ROUND_STAGES in ``mpv_pkg``, the number of round stages
in the permutation ring. It is 4 at plan, and 3, 4 or 6 are allowed. It is set
after the first synthesis to the value whose synthesized cell count lies
nearest 48,000. The placed count, with its hold and clock buffers, is reported
beside the synthesized one.

2. Units and pipeline
=====================

2.1 Units
---------

The units and their planned sizes are listed below. SRAMs, clock gates and
synchronizers are instantiated only through their wrappers.

=================  ==============================  =========  ==========================================
Unit               Module                          Cells      Job
=================  ==============================  =========  ==========================================
Ingress            mpv_ingress                     2,500      Skid buffer, packet parser, batch header,
                                                              root loads, leaf and sibling writes, checks
Index merge        mpv_merge                       2,000      Head flops, pair decision, parent push, job
                                                              issue, level and sibling counts
Queue control      mpv_queue_ctrl                  2,000      Macro port arbitration, written-entry
                                                              counts, sibling FIFO pointers
Select, result     mpv_select, mpv_result          1,700      Child reads, absorb register, rate block,
                                                              injection, root compare, result register
Permutation ring   mpv_keccak_pipe,                38,000     ROUND_STAGES round stages with tags
                   mpv_keccak_round
Pass-through       mpv_passthru                    1,400      Two 288-bit register stages on clk_noc
Top                mpv                                        Ports, reset synchronizers, macro wrappers
Wrappers           mpv_sram_256x128,                          Macros, clock gate cell and
                                                              synchronizer flops
                   mpv_sram_256x32,
                   mpv_sram_64x256,
                   mpv_clock_gate, mpv_reset_sync
=================  ==============================  =========  ==========================================

2.2 Batch flow
--------------

A batch is a configuration packet, a leaf packet and a sibling packet. Its
depth, batch ID and root slot are latched from the configuration packet and
hold until its result word is in the result register. During the leaf packet
the ingress writes each leaf digest to node queue 0 and each leaf index to
index queue 0. An index beat is held in an 8 x 32-bit register and drained one
index a cycle while the group's eight digest beats arrive, so the ingress never
stalls on an index beat. Hashing starts when the leaf packet has ended with no
fault.

Level L reads node queue L mod 2 and index queue L mod 2, and writes node
queue (L + 1) mod 2 and index queue (L + 1) mod 2. The merge walks the level's
indices and hands one job per parent to select. Select reads the two children,
builds the rate block and injects it into the ring. The digest is written back
to the next level's node queue, or goes to the root compare at the last level.

2.3 Merge decision
------------------

The merge keeps the next three indices of the current level in head flops, each
with a valid bit. In one cycle it compares head 0 with head 1, pops one or two
heads, pushes the parent index (head 0 shifted right by one) to the other index
queue and writes the job into a job FIFO of two to four entries. The two heads
are siblings when head 0 is even, head 1 equals head 0 + 1 and both belong to
the current level. Otherwise head 0 is hashed with the next digest of the
sibling FIFO, which goes on the left when head 0 is odd.

Each decision depends on the one before, so compare, pop and push must close in
one clk_core cycle. The index SRAM only refills the head flops, and no SRAM read
lies inside this loop.

A job carries the entry of its first child (the position of head 0 in its
level), its second child (the next entry, or a sibling and its side), its
destination entry (the parents pushed so far in the level), its destination
queue ((L + 1) mod 2) and a last-level bit (L = depth - 1).

A decision that needs a sibling waits for the sibling header. When the
siblings needed would exceed the header count C, the batch fails with
BAD_SIBLING_COUNT. The last level holds one job by construction. If the total
needed by then is below C, the batch fails at once. If it equals C, the job
waits until the sibling packet has ended with in_tlast on beat C. The early
failure is needed because the merge would otherwise wait for the end of a long
packet that cannot arrive while the full sibling FIFO holds in_tready low.

2.4 Ring and tags
-----------------

The ring holds ROUND_STAGES stage registers of 1,600 bits. Each stage computes
one full round per cycle (theta, rho, pi, chi and iota, FIPS 202, section 3.2),
so a state passes the ring 24 / ROUND_STAGES times and leaves 24 cycles after
it entered. A state enters at stage 0 in a cycle in which the slot arriving
there is empty or has just finished. The ring cannot stall, and states leave in
the order in which they entered.

Beside each stage register sit a valid bit, a pass count and the job tag, all
on the free-running clock. Only the 1,600 state bits are behind the stage's
clock gate. The tag holds the destination entry (8 bits), the last-level bit
and the destination queue, decoded by select into one write select for queue 1
and two for queue 0 (one for each macro half, because queue 0's write data is
also muxed with the ingress leaf writes). The exit routes by the tag alone. A
last-level digest goes to the root compare. Any other digest is written to its
destination entry in the cycle it leaves the ring.

The last stage loads its valid bit, pass count and tag from its own inputs, so
the exit, the recirculation select and stage 0's round index are computed one
cycle early from those inputs and registered. The recirculation select drives
1,600 mux bits, so it is kept in one register copy per 64-bit lane, and the
exit tag's write selects come straight from registers. Immediate assertions
compare every copy with the expression that it replaces.

The rate block is 1,088 bits. Bytes 0 to 31 hold the left child and bytes 32
to 63 the right child, byte 64 is 0x06 and byte 135 is 0x80 (FIPS 202,
section 5.1 and appendix B.2). Byte b is bits 8b + 7 to 8b of the block, so the
lanes are little-endian as in the state. The digest is lanes 0 to 3 of the
final state.

2.5 Written-entry counts
------------------------

Digests leave the ring in job order, so queue control keeps one written-entry
count per node queue, and select reads entry k of queue p only when count p is
above k. A level can then start while the last jobs of the level below are
still in the ring. The counts follow three rules:

* At batch start both counts are cleared, and each leaf digest written to node
  queue 0 raises count 0 by one.
* When select injects a job of destination entry 0 and destination queue p,
  outside the last level, count p is cleared.
* When a digest leaves the ring for queue p and entry e, count p becomes e + 1.

Clearing at entry 0 is safe, because every node of the level below has been
consumed by a job injected earlier. A write never overtakes a pending read
either. Each parent consumes at least one new child, so the m-th parent of a
level reads an entry at or above m, and level L + 2 writes a queue only after
level L has read those entries. Select starts the child reads of a job only
after the previous job is injected, since there is one absorb register, and
this keeps the rules exact at level boundaries.

2.6 Node latency
----------------

Node latency is counted from the cycle in which the first child read is
presented to the cycle in which the digest write is presented to the node
queue. The limit is 30 cycles without contention. The steps at plan are listed
below.

==========  ======================================================================
Cycle       Step
==========  ======================================================================
0           First child read presented to the node queue
1           Second child read presented (node queue or sibling FIFO),
            first child captured at the end of the cycle
2           Second child captured in the absorb register
3           Injection at stage 0 and round 0
4 to 26     Rounds 1 to 23
27          Digest write presented to the node queue
==========  ======================================================================

Every reader captures rd_out exactly one cycle after its read. The count is 28
cycles, which leaves two for a register added later, for example at the exit or
before the injection. A job waits longer only for a busy slot, for an exit
write on the macro it reads, or for a written-entry count.

2.7 Throughput
--------------

A state holds its slot for 24 cycles, so the ring accepts one job every
24 / ROUND_STAGES cycles, which is 6 at plan. Select needs four cycles a job
(two reads, the capture and the injection).

The workload run of the testbench measures the rate. It streams at least two
back-to-back batches of 256 leaves at depth 16, spaced so that each of the
first eight levels hashes 256 parents with proof siblings. The upper eight
levels hash 128, 64 and so on down to one parent, which gives 2,303 parents a
batch. cycles_per_node is the count of cycles from the first beat of the first
batch to the last result word, divided by all parents hashed, so the leaf loads
and the gaps between levels and batches count. The goal is that
cycles_per_node x ROUND_STAGES / 24 is at most 1.05.

The overheads of one batch at plan are listed below. They come on top of
2,303 x 6 = 13,818 cycles of ring time.

=====================  ==========  ==================================================
Overhead               Cycles      Cause
=====================  ==========  ==================================================
Leaf load              about 290   Batch header, 288 leaf beats and the sibling header
                                   arrive at one beat a cycle while the ring is idle
Narrow top levels      about 35    The top levels, of eight parents or fewer, wait
                                   for the digests of the level below
Serial batches         about 25    The next configuration packet waits until the top
                                   digest has left the ring and its word is written
=====================  ==========  ==================================================

About 355 cycles are 2.6% of the ring time, so the plan gives a ratio near
1.026 against 1.05, with about 335 cycles a batch to spare. The figures for each
allowed size are given below.

============  ==========  ==========  ==========  ==========
ROUND_STAGES  Interval    Ring time   Overhead    Ratio
============  ==========  ==========  ==========  ==========
3             8           18,424      about 345   1.019
4             6           13,818      about 355   1.026
6             4           9,212       see below   about 1.2
============  ==========  ==========  ==========  ==========

At 6 stages the ring's interval equals select's four-cycle loop. Jobs that
arrive exactly four cycles apart reach only alternate slots of the six, so a job
often waits for a slot that is still busy. Counting the workload's schedule
cycle by cycle gives a ratio near 1.2. ROUND_STAGES = 6 therefore also needs a
second absorb register, so that the next job's reads overlap the wait for a
slot.

3. Packets, results and errors
==============================

The packet formats and the sibling header are given in the interface
specification, section 3, and the result word and status codes in section 4.
The choices behind them are given here.

The sibling header gives the count C before the first sibling. The merge
compares its running need with C, so a batch that needs more fails as soon as
the need passes C, and one that needs fewer fails at its last level, without
waiting for in_tlast. Every packet's in_tlast is also checked against the
length that its header implies (load_count, leaf_count or C), and a mismatch
gives BAD_LENGTH. Without this check a short packet would hang the slice and
the rest of a long one would be read as part of the next batch. The top-level
hash waits for the end of the sibling packet, so a batch never gives both a
pass word and a fail word.

Every batch gives exactly one result word, and words leave in batch order. On a
fault the merge stops, select drops the jobs not yet injected, jobs in the ring
finish with their exits dropped, and the ingress discards the rest of the
batch's three packets. The sibling FIFO is flushed when the batch ends. The fail
word carries the status and the batch ID, and it is written into the result
register when that register is free, like any other word. A top-level job is
issued only when no fault can follow, so a failed batch never holds a
reservation and never gives a second word.

A top-level job is injected only when the result register is empty and not
reserved. It reserves the register and reads its root from root table entry
root_slot in the same cycle, and the root is captured into the compare register
one cycle later. At the exit the status is PASS or ROOT_MISMATCH, and the node
count is the number of jobs injected for the batch. The reservation ends when
the word is handed over. This is needed because the ring cannot stall, so a
digest that leaves while res_tready is held low must have a place to go.

res_tready acts directly on the result register, because a registered ready
would hand a word over twice while the consumer holds ready high. Both streams
follow the handshake of the AMBA AXI4-Stream Protocol Specification,
section 2.2.

4. Resets
=========

The behaviour at the ports of each reset, alone and together, is given in the
interface specification, section 6. Each reset goes only to its own
``mpv_reset_sync``, two flops that sample the raw port, so assertion and release
are both synchronized. The output is the synchronous active-low clear of every
control flop of its domain (valid bits, counters, state and pointers), since
ASAP7 has no scan flop with an asynchronous reset. The core's datapath flops
have no reset. The two bus stages take the clk_noc clear,
so pt_out is zero during a fabric reset and undefined from power-up until
the first clear. Every control flop is on the free-running clock, so the
clear always reaches it.

Assertion is synchronized as well as release. An asynchronous assertion would
reach hundreds of synchronous clears in the middle of a cycle and could land
inside their setup windows, leaving the control state partly cleared.

in_tready and res_tvalid are each the AND of their register, the
synchronized core reset and the rst_core_n port itself, through an AND2
kit cell each. At power-up neither
the synchronizer nor the ready and result registers has a defined value
until the clear at the third edge of the reset, and only the port does, so
the port alone keeps both handshakes low from the first edge. In mid-traffic
the same gate stops both streams as soon as the reset is asserted.

The port reaches no register. The skid buffer's push and the result
register's handover keep the synchronized terms only, so at edges E and
E + 1 of a reset the core may still take a beat or drop a word that the
ports show as not transferred. Everything so taken is cleared at E + 2,
except what is written into the root table. The root table is therefore
written one cycle after the ingress takes a root beat, and only while the
synchronized reset is still high in that cycle. A beat that enters the skid
buffer at E or later is taken at E + 1 at the earliest and is never
written. Gating push and handover with the port instead would take the
asynchronous pin into 277 core registers, the root table's write address
among them. The gates are kit cells because synthesis otherwise folds the
pin into the test-mode bypass of the reset synchronizer, and the pin then
reaches the core's registers past the mode's case analysis.

The minimum assertion is four rising edges of the reset's own clock, counted as
follows:

* The first edge can fall inside the first synchronizer flop's setup window. That
  flop may settle late or keep the old value.
* The second and third edges carry the low level through the two flops.
* At the fourth edge every control flop of the domain samples the clear.

The two resets are independent, and no functional path crosses between the
domains. A reset of both domains therefore needs each reset at its own minimum,
in its own clock, whatever the overlap. After release the core leaves reset two
edges after the first edge that samples the port high, and in_tready is high
from the edge after that.

5. Modes
========

Two modes are signed off. Their settings are listed below. Both are held by case
analysis on test_mode and scan_en.

======  =========  =======  ===========================  ===========  ============  =========================
Mode    test_mode  scan_en  Clocks                       Clock gates  Reset sync    Constraints
======  =========  =======  ===========================  ===========  ============  =========================
func    0          0        937.5 ps and 833.3 ps        By enable    In use        constraints/mpv_func.sdc
shift   1          1        10 ns on both clock ports    Forced open  Bypassed      constraints/mpv_shift.sdc
======  =========  =======  ===========================  ===========  ============  =========================

test_mode goes to the test input of every clock gate and to both reset
synchronizers. With the synchronizers bypassed, rst_core_n and rst_noc_n act
directly as the synchronous clears of their domains. scan_en reaches only the
scan flops, which are inserted after placement. In the RTL the scan inputs are
unused and scan_out is tied low.

6. Memories
===========

The nine macros and their use are listed below. Each is single-ported, and
each wrapper holds its macro as ``u_macro``. The lo macro of a pair holds bits
127 to 0 and the hi macro bits 255 to 128.

==============================  ===============  ===============  ==================================
Instances                       Macro            Size (um)        Use
==============================  ===============  ===============  ==================================
u_node_q0_lo, u_node_q0_hi      fakeram_256x128  16.72 x 84.0     Node queue 0, 256 x 256 bits
u_node_q1_lo, u_node_q1_hi      fakeram_256x128  16.72 x 84.0     Node queue 1, 256 x 256 bits
u_sib_fifo_lo, u_sib_fifo_hi    fakeram_256x128  16.72 x 84.0     Sibling FIFO, 256 x 256 bits
u_index_q0, u_index_q1          fakeram7_256x32  8.36 x 42.0      Index queues 0 and 1
u_root_table                    fakeram7_64x256  33.25 x 46.8     64 committed roots
==============================  ===============  ===============  ==================================

Where two requests meet on one macro, the outcome is given in the interface
specification, section 5. A digest write on a node queue goes first because
the ring cannot stall. A read of the sibling FIFO goes first because the job
stream must not wait on the ingress, and the skid buffer holds the write. On an
index queue the parent push goes first because it is part of the merge's
one-cycle loop, and the refill read follows a cycle later. The root table sees
no conflict because a batch's roots are loaded before its top hash is issued.
A root is written from a 256-bit register one cycle after the ingress takes
its beat, for the reason given in section 4.

The kit's simulation models OR a write into the old word and return X after an
idle clock, and fakeram7_64x256 ships no model. The project therefore has its
own models of all three macro types in ``models/``, with the kit's pin names. A
write replaces the whole word, a read returns the word one cycle later, and
rd_out holds its value through writes and idle cycles.

The macros' Liberty views exist only at the typical corner. Signoff derates
their cell delays by 10% early and late, and every figure that rests on them is
an estimate. They need about 50 ps of hold on every input at every corner,
which can take up to about 5,900 hold buffers over the 1,176 macro data inputs.
These buffers are placed in the channels beside each macro's pin edge. Each
SRAM clock is gated by its chip enable (section 12.1).

7. Clocks
=========

The two clocks are asynchronous, and no functional path crosses between them.
Only the two reset synchronizers take asynchronous inputs. The clocks are
listed below with their setup and hold uncertainty. Both modes apply 5% OCV
early and late.

=========  ========  ====================================  =====  =====  ===============================
Clock      Period    Origin                                Setup  Hold   Sinks
=========  ========  ====================================  =====  =====  ===============================
clk_core   937.5 ps  One eighth of the 8,533 MT/s          28 ps  8 ps   About 8,100 flops, 9 SRAM
                     LPDDR5X rate of the proof store                     clock pins, ROUND_STAGES + 16
                                                                         clock gates (9 at SRAMs)
clk_noc    833.3 ps  Fabric clock, 1.2 GHz                 25 ps  8 ps   576 bus flops, 2 synchronizer
                                                                         flops
scan       10 ns     100 MHz on both clock ports           28 ps  8 ps   Every scan flop
=========  ========  ====================================  =====  =====  ===============================

clk_core is one eighth of the proof store's transfer rate, so proof fetch stays
synchronous to the slice. Setup is signed off at the SS corner, and hold at
the SS and FF corners.

8. Port budgets
===============

The port budgets are given in the interface specification, section 2. They
count from the mean clock arrival at the slice's registers, every input is
driven by BUFx4_ASAP7_75t_R, every output is loaded with 4 fF, and minimum
delays are 0. The time left inside the slice for each port is derived below as the period
less the outside budget and the setup uncertainty. It must hold the port
register's clock-to-output or setup time, the wire to the pin and the 5%
derate.

======================  ========  =========  =======  ===========  ============================
Ports                   Clock     Period     Outside  Left inside  Register at the pin
======================  ========  =========  =======  ===========  ============================
Ingress inputs          clk_core  937.5 ps   420 ps   489.5 ps     Skid buffer
in_tready               clk_core  937.5 ps   420 ps   489.5 ps     Ready register, AND with both
                                                                   resets
res_tdata, res_tvalid   clk_core  937.5 ps   375 ps   534.5 ps     Result register
res_tready              clk_core  937.5 ps   375 ps   534.5 ps     Load enable of the 65 result
                                                                   flops
pt_in                   clk_noc   833.3 ps   415 ps   393.3 ps     Bus stage 1, west edge
pt_out                  clk_noc   833.3 ps   415 ps   393.3 ps     Bus stage 2, east edge
Every port in shift     scan      10 ns      3 ns     6,972 ps     Chain ends
======================  ========  =========  =======  ===========  ============================

The bus is the tightest port. Its registers are placed at the west and east
pins, and the path between the two stages has the full 808 ps to cross about
290 um on M6. Each port register must also be clocked near the mean arrival of
its tree, because the budgets count from there.

9. Outline
==========

The die is a 2:1 rectangle with its long edges north and south, and the core
sits 2.16 um (8 rows, 40 sites) inside it on every side, so that the core width
stays on the site grid. The core is sized for 46% starting utilization,
counted as synthesized standard-cell area plus macro area over core area. The
macro area is 6 x 16.72 x 84.0 + 2 x 8.36 x 42.0 + 33.25 x 46.8 = 10,685 um2.
With A the synthesized cell area and m the 2.16 um margin, the core height h
solves

   (2h + 2m) h = (A + 10,685) / 0.46

and is rounded to whole rows of 0.27 um. The die is then (2h + 4m) x (h + 2m).

The plan estimate is A of about 8,700 um2, which gives a core of about
42,100 um2, or about 290 x 145 um, in a die about 4.3 um larger each way. The
standard-cell area outside the macros is then about 31,400 um2, so the logic
starts near 28% local density, which leaves room for hold, clock and repair
buffers and for the wire-bound ring. The real figures come from the first
synthesis and are written to the floorplan report. The outline is fixed at RTL
freeze.

At commit 1bbacb2 synthesis gives A = 7,428 um2, so the core is 282.96 x
139.32 um (516 rows, 39,422 um2, 45.95% after rounding to whole rows) and the
die is 287.28 x 143.64 um (41,265 um2). The RTL was frozen at commit 1bbacb2,
so this is the final outline, set in the flow as CORE_ROWS. The mend of the
power-up handshake (commit cbfde67) added the root table's write register,
and the same outline is then at 46.18%.

10. Floorplan
=============

10.1 Pins
---------

Pins are placed by interface and edge, in the order of the pin order file
(``flow/mpv.pins``). The edges and layers are listed below.

==================================================================  ======  =====
Ports                                                               Edge    Layer
==================================================================  ======  =====
in_*, res_*, clk_core, rst_core_n, test_mode, scan_en               south   M5
scan_in[14:0], scan_out[14:0]                                       south   M5
pt_in, clk_noc, rst_noc_n, scan_in[15]                              west    M4
pt_out, scan_out[15]                                                east    M4
==================================================================  ======  =====

The bus pins take the same band of y on the west and east edges, and the bus
runs straight across the die on M6. Its 288 wires take about 18.4 um of M6
tracks at the 0.064 um pitch. The macros block M1 to M4 only, so the bus can
pass over them. The skid buffer and the result register sit beside the south
pins.

10.2 Macros
-----------

Macros are placed by a script that finds them by instance name
(``flow/macros.tcl``). Their exact positions are given by that floorplan
script and its report. The arrangement
follows these rules:

* Macros are placed only in R0, R180, MX or MY. A 90-degree rotation would put
  the bit cells' fins and gates at right angles to those of the standard cells,
  which a FinFET process cannot build.
* The six 256x128 macros stand upright, each with one end on the north or
  south edge, where the feed points are. They are spaced apart and their pin
  edges face the logic that they serve. R0 and MX put the pins on the west
  side, MY and R180 on the east side.
* The permutation ring and other heavy logic are kept out of the columns of the
  tall macros. The rest of such a column holds light control logic and pin
  channels.
* The M7 straps over every macro column are sized for that column's current
  (section 11.4).
* Each index queue stands against a feed edge, clear of other macros. It draws
  4 mW in 8.36 x 42 um, about 11.4 W/mm2, which is four times the density of a
  256x128 macro and ten times the logic's average. Its column gets at least
  twice the normal M7 strap density, and local M6 straps tie it to the M7
  straps beside it.
* The root table also stands against a feed edge, above the sibling FIFO on
  the north edge. The pin channels of the node queues must stay open to the
  south and east, because every bus between the queues and the ring passes
  there (run S2.3 in the run records).

The arrangement of the placed design (run S2.6) is listed below, with the
lower left corner of each macro in um.

=============================  ======  ========  ========  ==================
Macros                         Orient  x         y         Edge
=============================  ======  ========  ========  ==================
u_index_q0                     MY      2.160     2.160     south, west corner
u_index_q1                     MY      2.160     99.456    north, west corner
u_sib_fifo_lo, u_sib_fifo_hi   MY, R0  26.190,   2.160     south
                                       61.830
u_node_q0_lo, u_node_q0_hi     MY, R0  78.570,   57.456    north
                                       114.210
u_node_q1_lo, u_node_q1_hi     MY, R0  130.950,  57.456    north
                                       166.590
u_root_table                   MY      29.430    94.656    north
=============================  ======  ========  ========  ==================

Each facing pair shares an 18.9 um pin channel with rows for hold buffers. The
ring takes the east 101 um at full height and the free band under the node
queues. The first arrangement had the root table under node queue 1 against
the south edge, which closed that band and left 110,841 overflow at global
route (run S1.6).

Left free, the placer put part of the ring in the band under the node
queues, so that its stage-to-stage hops crossed the column at x 160 to
183 um, under and over node queue 1, where only M6 runs east-west across a
macro; the overflow of run S2.6 (5,958 after 30 iterations) lay in that
column. Global placement therefore holds the ring, with its combinational
cone, east of the macros (x 185.5 to 272.2 um, two rows clear of the north
and south edges), and select and merge in the band under the node queues,
between the queues' pin channels and the ring, so that the absorb bus runs
under the macros. The regions serve global placement only and are removed
before repair and the clock tree, which must place buffers beside the
cells they serve (runs S3.1 to S3.12).

11. Power grid and IR drop
==========================

11.1 Grid
---------

The grid has M1 and M2 followpin rails and VDD and VSS straps on M6
(horizontal) and M7 (vertical). The rails join the M7 straps through via stacks
on M3 to M6, and each macro's M4 power pins join the M7 straps over it. M7
carries the current to the feeds. M6 only spreads it sideways, and it also
carries the bus and the ring's horizontal wires, so its straps stay sparse.
Over a node queue, the sibling FIFO and the root table only one M4 stripe in
four per net is stacked to each M7 strap (28 stacks per strap and net on a
tall macro): every stack leaves a pad on M6, the only horizontal layer
across a macro, and one at each stripe closed about a third of its tracks
there (run S3.11).

An M6 strap pair is drawn after the stacks, at the first height near its
nominal row where each strap keeps 0.072 um from every pad of the other net
and, from every pad of its own net that it does not overlap, the kit's M6
spacing: 32 nm above or below (M6.S.1) and 40 nm beside (M6.S.2). Where no
height within ten rows is clear the pair is left out; the grid has 23 pairs.

Each level of a rail's stack has at most two cuts (0.078 um apart), so
that its pads on M3 and M5 are about 0.1 um wide. With a cut array the
strap's full width, the pads (about 0.5 um, one every 0.54 um along the
strap) closed the vertical M3 and M5 tracks under every strap, 28% of them
under the ring's 3.6 um pitch, and global route overflowed where the
ring's vertical nets then fled onto M5 over node queue 1 (runs S3.16 and
S4.1 to S4.3). A stack carries at most about 40 uA, so the two-cut levels
add about a millivolt: the grid's own estimate on the placed design reads
4.25% with two cuts and 4.16% with four (run S4.3 and trial S4.6).

Straps take at most 25% of the tracks of each of M6 and M7 over the die,
counting strap width, spacing and the via pads that the stacks leave under
every M7 strap. M7 wires may be at most 0.544 um wide and need 0.072 um to
their neighbours, so a VDD and VSS strap pair counted with its spacing is only
about 83% metal. The share is measured on the grid by
``scripts/strap_share.tcl``.

11.2 Feed points and limit
--------------------------

There is no layer above M7, so the top-level grid can meet the slice's grid
only where the M7 straps cross the north and south edges. Those strap ends, one
per strap per edge, are the feed points, and ``flow/feeds.tcl`` writes them out
as the power sources for signoff. All current reaches them along M7, over at
most half the die height. The limit is 3% of 0.7 V, which is 21 mV on each of
VDD and VSS, with every SRAM taken at 4 mW.

11.3 Uniform estimate
---------------------

A column of width w and height H, fed at both ends and loaded uniformly, drops
most at mid-height, by P R H / (8 V w s). Here P is the column's power, V is
0.7 V, R is the M7 sheet resistance (about 0.40 ohm per square, from the kit's
12.5 ohm/um at 32 nm width) and s is the M7 metal share of one net. Put
another way, a full-height uniform load needs about 7.1% of M7 metal per net
for each W/mm2.

The plan's load is 71 mW, 36 mW of SRAM and about 35 mW of logic, or about
1.7 W/mm2 over the core. With H = 145 um, a die width of 290 um and s = 12.5%,
the drop is about 20 mV, which is 2.9% of 0.7 V. Counted with its spacing, the
same 25% of tracks gives only about 10.4% of metal per net, and the drop rises
to about 24 mV. The uniform case therefore has no margin, and IR is the binding
target of the grid.

The drop that a load causes is proportional to d (H - d) / H, where d is its
distance from the nearer feed edge. A load 15 um from an edge costs about 37%
of the same load at mid-height, so the heaviest loads are placed near the north
and south edges.

11.4 Macro columns
------------------

The cases below are one-dimensional estimates for a single column with each
SRAM's 4 mW spread over its area. Logic is taken at the core's average of
1.1 W/mm2 (35 mW over the 31,400 um2 outside the macros). They leave out the
sideways spread on M6, so they are pessimistic for hot spots.

=========================  ==========  ======================  ==========  ==========
Column                     Width (um)  Rest of the column      M7 per net  Drop (mV)
=========================  ==========  ======================  ==========  ==========
Uniform core               any         Uniform, 1.7 W/mm2      12.5%       20
256x128 against an edge    16.72       Average logic           12.5%       27
256x128 against an edge    16.72       Empty                   12.5%       23
256x128 against an edge    16.72       Empty                   16%         18
256x128 against an edge    16.72       Half average logic      16%         20
256x32 against an edge     8.36        Empty                   12.5%       34
256x32 against an edge     8.36        Empty                   25%         17
256x32 against an edge     8.36        Average logic           25%         20
64x256 against an edge     33.25       Average logic           12.5%       17
=========================  ==========  ======================  ==========  ==========

A tall macro puts its far end 84 um from its feed edge, past mid-height, so its
column with ordinary logic below drops 27 mV at 12.5% per net. Its column
therefore carries no heavy logic and about 16% of M7 per net. An index queue
column needs twice the normal share and its own M6 straps. The root table is
short enough to need no more than the normal share.

These columns take more than their part of the share. At 16% for the six tall
macro columns and 25% for the two index queue columns, they use about 20 um of
M7 metal per net. The 25% of tracks allows about 30 um per net over the die
width once spacing is counted, which leaves the other 173 um of width near
5.8% per net. That holds a full-height uniform load of only about 0.8 W/mm2
within the limit, which is below the logic's average of 1.1 W/mm2, and the ring
is denser than the average. The estimate therefore closes only if the ring's
load also sits toward the feed edges, or if the workload's logic power is well
below the plan's 35 mW. Signoff takes the logic at the power of the workload
run, and only the SRAMs at a fixed 4 mW.

The bound follows from the kit's values. A strap pair counted with its
spacing takes 1.336 um of M7 tracks for 0.544 um of metal per net, so the
metal share per net is 0.407 times the track share. With R = 0.401 ohm per
square (12.53 ohm/um at 0.032 um), H = 143.14 um between the feed rows and
W = 287.28 um, the uniform formula allows P = 8 V W dV s / (R H), which is
2.40 mW for each percent of M7 tracks, or 59.9 mW at the 25% cap. The
workload's own load, placed as built, sits a little nearer mid-height than
a uniform one, and the best pitch per column at 25% allows about 55 mW.
With gated SRAM clocks the workload draws 108.5 mW (42.1 mW in the SRAMs)
and drops 6.26% on VDD and 6.17% on VSS at the ring's west edge (release
1.2, run S11.1), with M7 at 23.15% of its tracks. The three M7 pairs that
the cap still leaves, put over the ring, read about a tenth less drop on
the placed design (run S11.7), and the two power fixes measured after the
release (clock leaves and XOR sizes, 103.49 mW, run S11.4) would scale the
drop to about 6.0%, an estimate by the power ratio that no drop run has
read. With edge feeds and the 25% cap, 3% therefore needs about 52 mW at
this grid, about half the power, or feeds inside the die, which need a
layer above M7. IR stays open in the pending list, with the four attempts
recorded in the runs.

The grid script (``flow/pdn.tcl``) sets the M7 pitch column by column, densest
over the index queues, dense over the other macros and sparsest over logic.
The grid analysis (``flow/grid_ir.tcl``) runs on the floorplan with estimated
currents and the feed points above, and must show the drop below 21 mV before
the outline is frozen. Signoff then checks IR at the workload's power with the
same feed points as power sources.

12. Clock tree and scan
=======================

12.1 Clock trees
----------------

Each clock has one tree from its port, built by the tree builder with BUFx12
and clock wires estimated on M5. Each SRAM clock pin has its own clock gate
(ICGx4), enabled by the macro's chip enable, because the macro's timing model
charges about 2.9 mW of clock-pin power at 1.0667 GHz whether or not ce_in is
asserted. An SRAM clock pin loads 25 fF, as much as about 50 flop clock pins,
and the tree builder balanced such branches unevenly (up to 136 ps after the
register mean, run S2.7). The SRAM clock gates therefore leave clk_core while
the tree is built. Each gate is then placed beside its macro's clock pin and
hung on the tree net, within 30 um if there is one, whose arrival plus the
gate's delay lands nearest 10 ps ahead of the register mean at the slow
corner, since the SRAM inputs need 50 ps of hold at every corner. Long clock
wires then get repeaters. A repeater that drives two or more loads over the
clock slew limit on the extracted route is moved to the centre of its loads
in the routed ECO, since at the source end of its net it clocked the
registers behind it up to 90 ps late (run S6.4). A free-running leaf whose
port registers still land more than 30 ps after the register mean on the
extracted route is hung in the routed ECO on an earlier tap that drives
buffers only, aiming 10 ps after the mean. The result registers came
68 ps late behind such a repeater (run S7.2) and 36.2 ps after the move
(run S7.7). The leaves move in the first ECO round only: judged again in
every round on the estimate of their new nets, they swung between two taps
and the SRAM write-data hold behind them never settled (run S9.6).

Every other clock gate is moved to the centre of its registers before the
tree is built, so that its branch starts beside its sinks. Port registers
(the ingress skid buffer, the result word and the bus stages) must sit within
5% of the period of their clock's register mean, since the port budgets count
from it. A leaf net whose port registers land more than 20 ps early gets a
buffer of its own ahead of them. The clk_noc tree spans the die from west to
east, and both bus stages are port registers that must sit near its mean
arrival. Trees built per region of the die, tried first, spread the register
arrivals over 147 ps, against 107 ps for one tree (run S2.7).

Each round stage has a clock gate on its 1,600 state bits, enabled when a valid
job enters that stage. Each datapath bank has one too: the skid buffer data,
the absorb register, the merge head flops, the root compare register and the
leaf index register. Valid bits, pass counts, counters and tags are never
gated. A gated valid bit would let one job be copied into every stage of an
idle ring, and would survive a synchronous reset. Each SRAM's clock is gated
by its chip enable, so an idle queue's macros see no clock edge. The macro
does nothing in a cycle without ce_in, so the gate changes no behaviour.

12.2 Scan
---------

Scan uses 16 chains of SDFHx1, each within one clock domain. The chains are
listed below.

========  ========  ===========  ================  ================
Chains    Clock     Flops each   Scan in           Scan out
========  ========  ===========  ================  ================
0 to 14   clk_core  589 or 590   scan_in[14:0]     scan_out[14:0]
15        clk_noc   576          scan_in[15]       scan_out[15]
========  ========  ===========  ================  ================

Chain 15 holds the bus flops and runs from west to east. The four synchronizer
flops stay out of the chains. SDFHx1 has only an inverted output, so a chain
inverts at every flop, and a bit shifted through n flops arrives inverted n
times. A load of 576 flops takes 5.76 us at 100 MHz. Synthesis maps flops only
to cells that have a scan twin, and the floorplan stage swaps them for SDFHx1
(``flow/scan_swap.tcl``). The chains are stitched by location after global
placement by the project's own odb script (``flow/scan_stitch.tcl``), because
scan_replace fails on ASAP7.

Once the tree is built, each chain is ordered again by clock leaf
(``flow/scan_order.tcl``). It keeps its flops and ports, and takes its flops
leaf by leaf, the leaves in the order of their median flop along the stitched
walk and the flops of a leaf by nearest neighbour. A hop inside a leaf sees
no skew between leaves, so only the hop from one leaf to the next can need
hold repair. On the tree of run S9.1 the hops between leaves fell from 4,921
to 1,191, the scan inputs under 15 ps of hold at FF from 118 to 41, the hop
wire from 23.3 to 19.8 mm, and the post-tree hold repair from 4,664 to 3,773
buffers.

13. Sign-off
============

There is one level, ``mpv``. Its configuration, ``signoff/mpv.toml``, includes
the locked ``signoff/mpv.limits.toml``. The set-up script writes the
seven-layer technology LEF and track file under build/ from the installed kit,
and signoff reads them as the platform. Cells use LVT first, with SLVT only
where timing needs it.

The targets that signoff does not measure are checked by the project's own
scripts. They are listed below.

==================================  ==============================  =================================
Target                              Limit                           Measured by
==================================  ==============================  =================================
Starting utilization                46%                             scripts/check_floorplan.tcl
Macro orientation and pin sides     Section 10                      scripts/check_floorplan.tcl
Pin layers, routing layers          M4 and M5, M2 to M7             scripts/check_floorplan.tcl
Strap share                         25% of M6 and of M7 tracks      scripts/strap_share.tcl
IR before freeze                    21 mV per net                   flow/grid_ir.tcl
SLVT share                          35% of cells                    scripts/vt_share.tcl
No shape above M7                   None in the GDS                 scripts/gds_layers.py
M1 to M3 spacing by edge length     None below the rule manual's    scripts/gds_spacing.py
                                    (table 3.12.1), whole die
Scan shift                          Every chain                     scripts/scan_shift.tcl
Reset                               No unknown control output       scripts/reset_4state.tcl
Merge decision                      One cycle                       scripts/latency_probe.tcl
Node latency                        30 cycles                       scripts/latency_probe.tcl
Throughput                          Ratio 1.05                      Workload run, signoff goal
==================================  ==============================  =================================

Slew is repaired on placement and global-route parasitics and again in the
routed ECO. A net that the router detours can miss the 320 ps limit on the
extracted route while its Steiner tree passes, so the ECO sizes up the
driver of every net over 288 ps on the extracted parasitics, or buffers it
half way to its far loads where the driver is already strong. A constant
output gets a tie cell of its own at its pin, since one tie cell for all of
them placed their port buffers 300 um from their pins (run S6.7).

The routed ECO repairs slew, setup and hold on the extracted route, in
func and then in shift, and routes again only the nets that it changed, so
that every other wire, clock nets included, stays as the detailed router
left it. Each round's route is extracted and timed in both modes at every
corner. While setup or hold is missed, another round repairs that route on
its own extraction, up to five rounds in all, and the flow stops if the last
one still misses. The finish stage times the filled database again and
removes its hand-off files on a miss, so that no GDS or view is written from
a route that misses timing.

``make signoff`` runs the whole signoff configuration in both modes, func and
shift, at every corner, and then each of these scripts on the final database,
netlist and GDS. The slice is hardened flat as one level, so there is no
timing across levels to run.
