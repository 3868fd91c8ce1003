.. ----------------------------------------------------------------------------
.. 009_ring_region.rst  Ring and absorb regions, macro stacks, SRAM clocks
.. ----------------------------------------------------------------------------

=====================================================
Runs S3.1 to S3.15: the column over node queue 1
=====================================================

Every trial below starts from the committed grid database of the frozen RTL
(commit 1bbacb2 netlist, macro places of commit 0cde028) and runs the
committed scan, repair and detailed placement scripts, then ten congestion
iterations of global route with the committed layer adjustments unless the
row says otherwise (build/s3/VARIANT, 6 or 7 threads). The placement,
grid and tree variants were scripts outside the repository; what was kept
is in the committed flow of this record's commit.

Diagnosis
=========

The overflow of run S2.6 (5,958 after 30 iterations) was horizontal and sat
in one column, x 160 to 200 um, over the whole height
(build/s2/ovf.py on the congestion report, 20 um bins)::

    y120      0     0     0     1     1     0     2    36   613   208     0
    y100      0     0     0    14    14     3    14    48   625   220     0
    y 80      0     0     0     8     0     0     3    33   576   183     0
    y 60      0     0     0     0     0     0     0    30   624   146     0
    y 40      0     0     0    16     0     0     2    35   574   130     0
    y 20      0     0     0     8     0     0     0    35   617   138     1
    y  0      0     0     0     0     0     0     0    31   653   140     0

Only the flops keep their unit's name after flat synthesis. Their spread
(10th to 90th percentile of x) showed the placer's choice::

    u_ring.g_stage[0]   1608 flops   x 128.2 .. 212.2
    u_ring.g_stage[1]   1601 flops   x 209.6 .. 260.9
    u_ring.g_stage[2]   1601 flops   x 205.8 .. 261.8
    u_ring.g_stage[3]   1601 flops   x 110.5 .. 197.7
    u_select             548 flops   x  88.1 .. 113.1

Stages 0 and 3 sat under the node queues and stages 1 and 2 east of them,
so two of the ring's 1,600-bit hops crossed node queue 1's column, where
the macros block M1 to M4 and M6 is the only horizontal layer.

Trials
======

A region holds a unit's named cells and their combinational fan-in cone
(flow/regions.tcl): 38,677 cells and 6,412 um2 for the ring, 3,824 cells
and 577 um2 for select and merge.

======  ===================================================================  ========
Run     Trial                                                                Overflow
======  ===================================================================  ========
S2.6    no region (30 iterations)                                            5,958
S3.1    ring region east of the macros, kept through detailed placement      6,951
S3.2    ring region east and in the band under node queue 1                  DPL-0036
S3.3    ring and select in the east region                                   10,443
S3.4    ring and select east and in the band under node queue 1              55,947
S3.5    ring east, select and merge in the band under the node queues        924
S3.6    S3.5 with 30 iterations                                              569
S3.7    S3.5 with node queue 1 high mirrored to face the ring                GRT-0229
S3.8    S3.5 with result and queue control in the band too                   1,545
S3.9    S3.5, regions removed after global placement                         1,163
S3.10   S3.9 with the digest flops in a box at the band's east end           2,940
S3.11   S3.9, macro stacks thinned to one in four, M6 adjustment 0.05        201
S3.12   S3.9, macro stacks thinned only                                      998
======  ===================================================================  ========

Placed timing after repair was met (WNS 0.0 ps on both clocks) in every
trial that placed. Reading the trials:

* S3.1: with the ring alone east of the macros, select settled in node
  queue 1's pin channel and its 1,088 absorb bits crossed node queue 1 high
  on M6; the overflow moved above y 57 um, into the same column.
* S3.3 and S3.4: select in the ring's region pulls the queues' data across
  the column instead, and ring stages in the band put the hops back across
  it.
* S3.5: select and merge between the queues' pin channels and the ring
  take the absorb bus under the macros, where every layer is free. What
  is left crosses node queue 1 high: the ring's digest (exit_digest, 256
  nets), which is node queue 1's write data and goes on to the q0 write
  mux and the root compare, and ring nets at the region's west edge.
* S3.2 failed detailed placement: an exclusive region on the core edge
  leaves no room for the port buffers at the pins there. The later regions
  keep two rows of margin.
* S3.7 crashed global route (GRT-0229, usage over the edge limit) in the
  gap between the mirrored macro and the ring.
* S3.9: regions that hold through repair and the tree leave no room in the
  ring for clock and repair buffers (S3.13 below), so the regions now serve
  global placement only and are removed before the database is written.
  That cost 239 of overflow against S3.5.
* S3.10: packing the 256 digest flops into a 12 x 18 um box made the box
  itself the hot spot.

Macro stacks on M6
==================

pdngen joins every M4 supply stripe of a macro (0.768 um pitch per net) to
every M7 strap above it. Over node queue 1 high that is 438 stacks, and
each leaves a 0.544 x 0.054 um pad on M6. A horizontal wire must pass each
strap's pad column, so about a third of the M6 tracks across the macro are
closed, while global route counts them as open (its capacity there was 7
of about 8.9 tracks a GCell, the adjustment alone). This is where the
router of S2.10 left its markers. The grid stage now keeps one stack in
four per net and strap on the node queues, the sibling FIFO and the root
table (28 per strap and net on a tall macro, about 6 mA per macro), and
the M6 adjustment drops from 0.15 to 0.05, since M6 holds no cell or macro
pin. S3.12 shows that the thinning alone changes global route little
(998), as expected from how it counts capacity; with the adjustment, S3.11
reached 201. Both changes are in the committed flow.

Clock tree on the new placement
===============================

=====  =====================================================  =====================  ==================  ==============  ==========
Run    Tree                                                   Registers slow (ps)    Port regs slow (ps)  SRAM pins (ps)  Slew > 60
=====  =====================================================  =====================  ==================  ==============  ==========
S3.13  committed tree of S2.9, regions kept (S3.5)            -155.7 to +116.2       -155.5 to +66.5      n/a             114 pins
S3.14  SRAM pins off the tree, regions kept (S3.5)            DPL-0036               n/a                  n/a             n/a
S3.15  SRAM pins off the tree, on taps within 30/60 um (S3.9) -32.6 to +40.2         -32.6 to +18.2       +17 to +59      71 pins
=====  =====================================================  =====================  ==================  ==============  ==========

With the regions in place the tree's leaf buffers in the ring could only be
legalized outside it (S3.13, S3.14), which is why the regions are now
removed after global placement. On S3.9's placement the scheme of trial K4
(runs/008) with a BUFx24 for each SRAM, hung on the tap whose arrival lands
nearest 10 ps ahead of the register mean among taps within 30 um, then 60,
kept every port register within 5% of the period (bar 46.9 ps). Post-tree
repair at placement parasitics then met setup (+3.9 ps) and hold (+6.1 ps at
FF) on clk_core. The slew estimate still breaks 60 ps at 71 pins, mostly
the SRAM buffers' inputs and leaf buffers of one ingress clock gate; the
committed tree adds repair_clock_nets after the SRAM buffers.
