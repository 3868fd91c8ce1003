.. ----------------------------------------------------------------------------
.. runs.rst  Table of the runs that decided something
.. ----------------------------------------------------------------------------

=========
Run table
=========

Each run that decided something is listed below, failed ones too, with its
record. Timing is at the slow corner (SS, 0.63 V, 100 C) with the 5% derates
and the uncertainty of the SDC. Hold, DRC and routed figures are blank until
the design is routed.

====  =======  =========  ======================  =============  ====  ========  ===  ==========  ======  =========================
Run   Commit   Stage      WNS core / noc (ps)     TNS core (ps)  Hold  Overflow  DRC  Area (um2)  Cells   Record
====  =======  =========  ======================  =============  ====  ========  ===  ==========  ======  =========================
S1.1  30761d9  synthesis  +226 / +301 (no wires)  0              n/a   n/a       n/a  7,360       48,925  001_first_synthesis.rst
S1.2  1bbacb2  bench      n/a                     n/a            n/a   n/a       n/a  n/a         n/a     002_bench_and_mutants.rst
S1.3  8f99dc1  grid       n/a                     n/a            n/a   n/a       n/a  n/a         n/a     003_grid_ir.rst
S1.4  4d04c14  placement  -49.5 / -73.9           -297           n/a   127,799   n/a  n/a         54,999  004_placement_timing.rst
S1.5  1bbacb2  placement  0.0 / 0.0               0.0            n/a   n/a       n/a  7,428       57,436  004_placement_timing.rst
S1.6  1bbacb2  groute     not timed               n/a            n/a   110,841   n/a  7,428       57,436  005_global_route.rst
S1.7  1bbacb2  groute     0.0 / 0.0 (placed)      0.0            n/a   115,856   n/a  7,428       57,436  005_global_route.rst
S1.8  4d04c14  cts        -32.6 / +43.1           -67.6          -6.6  n/a       n/a  n/a         n/a     006_clock_tree.rst
====  =======  =========  ======================  =============  ====  ========  ===  ==========  ======  =========================

Area is the synthesized standard-cell area from Liberty. The S1.4 overflow
was measured on an earlier macro arrangement with 11.88 um pin channels
and no rows in them. S1.7 is S1.6 with the round stages fenced in bands, a
variant of the placement script that is not committed. S1.8 hold is the
fast-corner WNS of clk_core after the post-tree repair.
