.. ----------------------------------------------------------------------------
.. 004_placement_timing.rst  Placed timing and the RTL fixes it called for
.. ----------------------------------------------------------------------------

==========================================
Run S1.4: placed timing, first RTL fixes
==========================================

An early placement of the commit 4d04c14 netlist (build/dev_timing, timing-
driven global placement, repair_design, repair_timing, detailed placement,
slow corner, ideal clocks, 5% derates and uncertainty from the SDC) gave::

    After global placement           clk_core -66.9 / -11,465 ps (812)   clk_noc -49.9 / -187 ps (11)
    Repair, then detailed placement  clk_core -49.5 / -297 ps (15)       clk_noc -73.9 / -148 ps (8)

Causes
======

* Ring, 1,600 stage-0 endpoints. The last stage's pass count was compared to
  make the recirculation select, which drove the 1,600-bit stage-0 mux through
  five buffer levels and then a full round.
* Node-queue write data. The exit's valid and tag decode selected 256 write
  data mux bits per queue through 45 and 56-load buffers.
* Merge decision loop. 16-bit compares of the sibling count with 0 and 1 fed
  the decision and a 39-load buffer into the head register muxes.
* Pass-through. The placer spread the 288 stage-2 flops over the die width,
  so one output crossed 280 um in the 418 ps left after the budget.

Fixes
=====

The RTL of commit 1bbacb2 registers the exit, recirculation select and stage 0
round index a cycle early from the last stage's own inputs, with 25 kept copies
of the select, one per lane. The exit tag carries decoded write selects, one
per macro half of queue 0. The merge keeps registered zero and one flags of its
sibling count, and the ingress read pointer has one copy per quarter of the
beat. Immediate assertions compare each copy with the expression it replaces,
and each was seen to fire on a broken copy. Port behaviour is unchanged cycle
for cycle (port traces of all twelve runs compared), and node latency stays 28
cycles. The flow fences the two bus stages beside their pins and runs a second
setup repair after legalization.

Result
======

Run S1.5 is ``make place`` on commit 1bbacb2 (build/mpv, 8 threads). Figures
are at the slow corner with ideal clocks.

=================================  ======================  ======================
Stage                              clk_core WNS / TNS      clk_noc WNS / TNS
=================================  ======================  ======================
3_1_gpl (global placement)         -313.3 / -40,878.6 ps   0.0 / 0.0 ps
3_4_dpl, after legalization        -4.8 / -5.7 ps          0.0 / 0.0 ps
3_4_dpl, after the second repair   0.0 / 0.0 ps            0.0 / 0.0 ps
=================================  ======================  ======================

The bar for this stage is -47 ps on clk_core and -42 ps on clk_noc, so both
clocks meet it. The placed design has 57,436 cells (56,656 LVT, 755 RVT, 25
SLVT) against 49,371 at synthesis. Hold, the clock tree and scan paths in
shift mode were not timed in this run.

Not yet tried: global placement without ``-skip_io``, which in this OpenROAD
build turns timing-driven mode off (seen in build/dev_timing: -452 ps with it,
-67 ps without).
