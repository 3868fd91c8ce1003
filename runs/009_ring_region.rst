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
(scripts/overflow_bins.py on the congestion report, 20 um bins)::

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
S3.18   S3.11 with node queue 1 high mirrored, ring 18.9 um from it,         GRT-0229
        ring region also above and below the bus stage 2 fence
S3.19   S3.11 with the ring 6.48 um from the macro and the boxes of S3.18    1,319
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
* S3.18 mirrored node queue 1 high so that its write-data pins face the
  ring, which would halve the digest's crossing; global route crashed
  again (GRT-0229, as in S3.7) next to the mirrored macro. S3.19, the
  ring with more room at its west edge and east of the macros' row, spread
  the ring and made the overflow worse (1,319).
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

Committed flow (S3.16, S3.17)
=============================

The flow of commit 87e235e reproduced trial S3.11 exactly at global
placement (clk_core WNS -143.1 ps, TNS -431.0 ps before repair) and met
placed timing after repair (WNS 0.0 ps on both clocks). Global route of the
placed database, 30 congestion iterations (``make groute``, 40 minutes at
8 threads)::

    Layer    Resource   Demand     Usage    Overflow
    M2       534,589    214,291    40.09%   1
    M3       813,810    392,848    48.27%   1
    M4       903,693    408,665    45.22%   37
    M5       891,587    365,708    41.02%   1
    M6       943,779    375,677    39.81%   141
    M7       688,242    144,947    21.06%   0
    Total    4,775,700  1,902,136  39.83%   181

All of it lies over node queue 1 high, x 168 to 184 um, y 60 to 140 um. The
nets there are ring nets between ring cells at the ring's west edge that
global route detoured across the macro, and the digest's write data: the
fakeram_256x128 write-data pins lie 39 to 76 um above the macro's foot,
so the 256 exit_digest nets reach node queue 1's pins at y 97 to 133 um
straight across node queue 1 high rather than up the channel from the
band. The target of a global route without overflow is therefore still
not met, and the figure went from 5,958 to 181.

The tree (S3.17) kept every register of clk_core within -56.5 to +25.9 ps
of the mean at the slow corner (port registers -54.2 to +25.3, against
46.9) and the clock slew estimate over 60 ps at 6 pins (worst 63.2 ps).
The repeaters that repair_clock_nets added after the SRAM buffers moved the
mean 19 ps later than in trial S3.15, which left the ingress control
registers in node queue 0's channel 47 to 49 ps early. Post-tree repair met
setup (+0.8 ps) and hold (+7.6 ps at FF) at placement parasitics.

Global route of the clocked design (30 iterations, 55 minutes) left 246
overflow, in the same place. Its timing with global-route parasitics reads
setup -374.2 ps on clk_core (1,019 endpoints) and -168.8 ps on clk_noc, hold
-48.1 ps; the late congestion iterations detour nets, as in run S2.8.

A detailed route to convergence was started on it and stopped in its
second pass, since at about 11 minutes a pass it could not finish within
the session; the router's first pass left 55,102 violations (59,616 in run
S2.9), spread over M2 to M6 and not only in the column::

    Viol/Layer       M2     M3     M4     M5     M6
    Corner Spacing   273   3980   3884   1238     69
    Metal Spacing    355   2337    576   1602   4170
    Short           1375   7783   1456    766    926
    eolKeepOut      2466   1148   2408   1422    782

Route and whole sign-off (S3.20, S3.21)
=======================================

The route was then run again with the detailed router stopped after its
passes 0 to 2 (``make finish DROUTE_END_ITER=2``, now the default in
flow/config.mk), 36 minutes at 8 threads::

    [INFO DRT-0199]   Number of violations = 55102.    (pass 0)
    [INFO DRT-0199]   Number of violations = 20087.    (pass 1)
    [INFO DRT-0199]   Number of violations = 19401.    (pass 2)

Finish-stage timing with its own extraction: clk_core setup -390.1 ps
(1,189 endpoints), hold -50.9 ps; clk_noc setup -175.8 ps, hold -4.1 ps
(runs/excerpts/s3_20_route_final.txt). The worst setup paths are ring
paths through nets of 34 to 54 fF on x1 and x2 drivers: nets that global
route detoured in its late congestion iterations, among them the
exit_digest nets, which are also the ring's stage 3 to stage 0 hop.

``make signoff SIGNOFF_ARGS=--record`` (S3.21) ended SIGNOFF OPEN, 21
checks passing, the same seven open as in S2.10
(runs/excerpts/s3_21_signoff_verdicts.txt):

==========  ===================================  ===================================
Check       S2.10 (flow of de00e1b)              S3.21 (flow of 87e235e)
==========  ===================================  ===================================
routing     26,552 markers, 6,808 shorts         18,948 markers, 5,788 shorts
drc         1,427 markers, 12 rules              1,933 markers, 19 rules
lvs         487 shorts                           315 shorts
slack       setup -182.1 ps, hold -126.8 ps      setup -390.1 ps, hold -51.1 ps
clocks      port registers 92.0 ps, slew 71.7    port registers 87.3 ps, slew 65.2
electrical  845 slew misses, worst 731 ps        1,883 slew misses, worst 1.19 ns
ir          7.80% VDD, 7.63% VSS at 134.1 mW     6.86% VDD, 7.06% VSS at 130.5 mW
==========  ===================================  ===================================

Placed cells fell from 62,257 to 57,489 and cell area from 9,520 to
9,107 um2, since repair no longer buffers hops that cross the die. Signal
wire is 1,126,903 um. The DRC markers now gather at x 188 to 236 um,
y 48 to 70 um, where the absorb bus enters the ring from the band and the
pass-through bus (pins at y 51 to 93 um on both edges) crosses the ring.
The worst drop moved to (81.3, 55.4) um, in the band under node queue 0,
where select and merge now sit under a macro column's 9.72 um strap pitch.

The port registers that miss the 46.9 ps bar are early ones (result
registers at -87 ps); the tree's trial S3.15 had kept them within it
before repair_clock_nets moved the mean.

Global route with five iterations (S3.22)
=========================================

The committed global-route script on the same clocked database with
GROUTE_ITERATIONS=5 (build/s3/G5, 8 minutes at 8 threads) left more
overflow and far less timing damage::

    iterations  overflow  clk_core setup    clk_core hold   clk_noc setup
    30 (S3.17)  246       -374.2 ps (1019)  -48.1 ps (378)  -168.8 ps (18)
    5  (S3.22)  557       -124.4 ps (431)   -18.1 ps (726)  +104.0 ps (0)

So about 250 ps of the route's setup miss comes from the late congestion
iterations, which detour nets to clear the last few hundred overflows. The
flow keeps 30 (it made the layout of S3.20); S3.22 was not routed further.

Next
====

* Global route of the clocked design: fewer late detours (S3.22: five
  iterations lose 250 ps less setup for 311 more overflow), then the
  routed ECO stage (flow/eco.tcl) for setup and hold on real parasitics.
* The digest's crossing of node queue 1 high: its write-data pins lie in
  the upper half of the macro; a way up the pin channel from the band, or
  a mirrored pair with its pins toward the ring (two trials crashed global
  route with GRT-0229 next to the mirrored macro).
* IR: denser M7 straps over the node queue columns or M6 straps from the
  ring's 3.6 um pitch westward into the band under the node queues.
* Clock tree: balance the result registers (add delay on their leaf nets,
  or repair the clock nets before hanging the SRAM buffers).
