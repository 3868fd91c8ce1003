.. ----------------------------------------------------------------------------
.. 005_global_route.rst  First global route of the placed design
.. ----------------------------------------------------------------------------

===================================
Run S1.6: global route, overflow
===================================

The placed database of run S1.5 (commit 1bbacb2) was routed globally on M2 to
M7 (clocks M4 to M7) with the adjustments of ``flow/groute.tcl`` (M2 0.5, M3 to
M5 0.25, M6 and M7 0.3) and ten congestion iterations, to judge the floorplan
(build/dev_lead/groute). The committed ``flow/groute.tcl`` runs up to 50
iterations; a run of it on the same floorplan was stopped at iteration 16
after 30 minutes, still in overflow. The final report of the ten-iteration run
is in runs/excerpts/s1_6_groute_congestion.txt::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              532339        272066           51.11%             9 /  1 / 15971
    M4              809323        487490           60.23%            11 /  1 / 58329
    M6              698484        376706           53.93%             9 /  0 / 31209
    Total          4265476       2135317           50.06%            33 / 24 / 110841

Diagnosis
=========

The congestion map shows the whole permutation ring (the east 100 um) and the
node queue columns in overflow, and the west third nearly free. 95% of the
overflow is on the horizontal layers M2, M4 and M6. The placer is free to put
the four round stages anywhere in the ring's region, so the 1,600-bit hops
between stages and the rho and pi scatter inside each stage both run east to
west, while the vertical layers (M3, M5, M7) are used at 22 to 57%. Over the
macros only M5 to M7 are free, and M6 also carries the bus and the M6 straps.

Second attempt: round stages in bands
=====================================

The four round stages were fenced into horizontal bands of the ring's region
in the folded order 0, 1, 3, 2 from south to north, each band holding its
stage's state flops and the round logic in their fan-in cone
(build/dev_fp2, on the same floorplan and netlist). Placement still met
timing (WNS 0.0 ps on both clocks at 3_4), but the overflow did not fall.

======  ================  ==================
Layer   S1.6 (free)       Bands
======  ================  ==================
M2      15,971            17,467
M3      1,905             29,714
M4      58,329            27,155
M5      2,907             15,155
M6      31,209            22,393
M7      520               3,972
Total   110,841           115,856
======  ================  ==================

A third run added a buffer tree on scan_en (121 buffers from a root buffer at
the pin) to the bands and gave 122,244, so the buffering of scan_en costs
routing rather than relieving it. Every border between bands carries two
1,600-bit hops in the folded order, about 32 wires a micron.

The demand moved from the horizontal to the vertical layers but its total
stayed, so the ring's region has too little routing capacity for its wiring,
whatever the stage order. Two causes remain. The M7 straps over the ring are
at a 3.6 um pitch for IR, and each rail stack leaves pads on M4 and M6 under
every strap. The ring's 38,000 cells also sit in about a third of the core,
while the west third of the die is nearly free.

Next
====

* Widen the ring's region by packing the macro columns further west, where
  the map shows spare capacity, and move the select logic out of the node
  queue pin channels (also the worst IR spot of run S1.5).
* Join the rails to the M7 straps over the ring through fewer stacks (for
  example only under every second strap), which frees M4 and M6 tracks, and
  weigh that against the IR estimate.
* Buffer scan_en (9,090 pins, unbuffered at placement) before routing.

The design does not yet meet the target of a global route without overflow,
and the item stands in signoff/pending.
