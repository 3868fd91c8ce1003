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

=====  =======  =========  ======================  =============  ======  ========  ======  =========  ==========  ======  =========================
Run    Commit   Stage      WNS core / noc (ps)     TNS core (ps)  Hold    Overflow  DRC     IR         Area (um2)  Cells   Record
=====  =======  =========  ======================  =============  ======  ========  ======  =========  ==========  ======  =========================
S1.1   30761d9  synthesis  +226 / +301 (no wires)  0              n/a     n/a       n/a     n/a        7,360       48,925  001_first_synthesis.rst
S1.2   1bbacb2  bench      n/a                     n/a            n/a     n/a       n/a     n/a        n/a         n/a     002_bench_and_mutants.rst
S1.3   8f99dc1  grid       n/a                     n/a            n/a     n/a       n/a     n/a        n/a         n/a     003_grid_ir.rst
S1.4   4d04c14  placement  -49.5 / -73.9           -297           n/a     127,799   n/a     n/a        n/a         54,999  004_placement_timing.rst
S1.5   1bbacb2  placement  0.0 / 0.0               0.0            n/a     n/a       n/a     3.35% est  7,428       57,436  004_placement_timing.rst
S1.6   1bbacb2  groute     not timed               n/a            n/a     110,841   n/a     n/a        7,428       57,436  005_global_route.rst
S1.7   1bbacb2  groute     0.0 / 0.0 (placed)      0.0            n/a     115,856   n/a     n/a        7,428       57,436  005_global_route.rst
S1.8   4d04c14  cts        -32.6 / +43.1           -67.6          -6.6    n/a       n/a     n/a        n/a         n/a     006_clock_tree.rst
S2.1   508a766  groute     0.0 / 0.0 (placed)      0.0            n/a     86,774    n/a     n/a        7,428       57,436  007_floorplan_rework.rst
S2.2   508a766  groute     0.0 / 0.0 (placed)      0.0            n/a     143,983   n/a     n/a        7,428       n/a     007_floorplan_rework.rst
S2.3   508a766  groute     0.0 / 0.0 (placed)      0.0            n/a     17,404    n/a     n/a        7,428       n/a     007_floorplan_rework.rst
S2.4   508a766  groute     0.0 / 0.0 (placed)      0.0            n/a     150,579   n/a     n/a        7,428       n/a     007_floorplan_rework.rst
S2.5   508a766  groute     0.0 / 0.0 (placed)      0.0            n/a     6,793     n/a     n/a        7,428       n/a     007_floorplan_rework.rst
S2.6   0cde028  groute     0.0 / 0.0 (placed)      0.0            n/a     5,958     n/a     3.73% est  7,428       n/a     008_first_full_pass.rst
S2.7   0cde028  cts        -5.6 / +53.2            -13.1          -67.3   n/a       n/a     n/a        n/a         n/a     008_first_full_pass.rst
S2.8   0cde028  droute     stopped                 n/a            n/a     8,069     35,049  n/a        n/a         n/a     008_first_full_pass.rst
S2.9   de00e1b  droute     -182.1 / -121.9         -21,057        -128.9  10,937    26,912  n/a        n/a         n/a     008_first_full_pass.rst
S2.10  de00e1b  signoff    -182.1 (func SS)        -22,450        -126.8  n/a       26,552  7.80%      9,520       62,257  008_first_full_pass.rst
S2.11  4f4ef4e  signoff    -182.1 (func SS)        -22,450        -126.8  n/a       26,552  7.80%      9,520       62,257  008_first_full_pass.rst
S2.12  ce415a3  signoff    -182.1 (func SS)        -22,450        -126.8  n/a       26,552  7.80%      9,520       62,257  008_first_full_pass.rst
S3.1   9c8f48a  groute     0.0 / 0.0 (placed)      0.0            n/a     6,951     n/a     n/a        n/a         n/a     009_ring_region.rst
S3.5   9c8f48a  groute     0.0 / 0.0 (placed)      0.0            n/a     924       n/a     n/a        n/a         n/a     009_ring_region.rst
S3.6   9c8f48a  groute     0.0 / 0.0 (placed)      0.0            n/a     569       n/a     n/a        n/a         n/a     009_ring_region.rst
S3.9   9c8f48a  groute     0.0 / 0.0 (placed)      0.0            n/a     1,163     n/a     n/a        n/a         n/a     009_ring_region.rst
S3.11  9c8f48a  groute     0.0 / 0.0 (placed)      0.0            n/a     201       n/a     n/a        n/a         n/a     009_ring_region.rst
S3.15  9c8f48a  cts        +3.9 / +94.4            0.0            +6.1    n/a       n/a     n/a        n/a         n/a     009_ring_region.rst
S3.16  87e235e  groute     0.0 / 0.0 (placed)      0.0            n/a     181       n/a     n/a        n/a         n/a     009_ring_region.rst
S3.17  87e235e  cts        +0.8 / +103.5           0.0            +7.6    246       n/a     n/a        n/a         n/a     009_ring_region.rst
S3.20  87e235e  droute     -390.1 / -175.8         -118,590       -50.9   246       19,401  n/a        n/a         n/a     009_ring_region.rst
S3.21  87e235e  signoff    -390.1 (func SS)        -119,900       -51.1   n/a       18,948  7.06%      9,107       57,489  009_ring_region.rst
S3.22  ce2c1ad  groute     -124.4 / +104.0         -18,038        -18.1   557       n/a     n/a        n/a         n/a     009_ring_region.rst
S4.1   d5d96f6  groute     n/a                     n/a            n/a     0         n/a     n/a        n/a         n/a     010_rail_stacks.rst
S4.2   d5d96f6  groute     n/a                     n/a            n/a     2         n/a     n/a        n/a         n/a     010_rail_stacks.rst
S4.3   13b1b01  groute     0.0 / 0.0 (placed)      0.0            n/a     0         n/a     4.25% est  n/a         n/a     010_rail_stacks.rst
S4.4   13b1b01  groute     -92.3 / +43.5 (GR)      -5,768         -46.0   0         n/a     n/a        n/a         n/a     010_rail_stacks.rst
S4.5   d5d96f6  groute     n/a                     n/a            n/a     3         n/a     n/a        n/a         n/a     010_rail_stacks.rst
S4.6   d5d96f6  groute     n/a                     n/a            n/a     34        n/a     4.16% est  n/a         n/a     010_rail_stacks.rst
S4.7   13b1b01  droute     -124.7 / +41.0          -18,383        -50.8   0         6,671   n/a        n/a         n/a     010_rail_stacks.rst
S4.8   13b1b01  signoff    -124.7 (func SS)        -18,370        -58.7   n/a       6,330   7.26%      9,107       57,489  010_rail_stacks.rst
S4.9   253185f  droute     -127.7 / +41.7          -19,065        -50.7   0         0       n/a        n/a         n/a     010_rail_stacks.rst
S4.10  253185f  droute     -127.7 / +41.7          -19,065        -50.7   0         0       n/a        n/a         n/a     010_rail_stacks.rst
S4.11  253185f  signoff    -127.7 (func SS)        -19,050        -57.8   n/a       0       7.25%      9,107       57,489  010_rail_stacks.rst
S4.12  253185f  eco        +0.2 / hold +5.0 (est)  n/a            n/a     n/a       n/a     n/a        n/a         n/a     010_rail_stacks.rst
S4.13  253185f  signoff    -127.7 (func SS)        -19,050        -57.8   n/a       0       7.25%      9,107       57,489  010_rail_stacks.rst
S4.14  253185f  drc        n/a                     n/a            n/a     n/a       0       n/a        n/a         n/a     010_rail_stacks.rst
S5.1   defdb1a  bench      n/a                     n/a            n/a     n/a       n/a     n/a        n/a         49,322  011_closure.rst
S5.2   defdb1a  groute     -184.2 / -15.8          -4,263         -96.3   0         n/a     n/a        n/a         n/a     011_closure.rst
S5.3   defdb1a  groute     stopped (DPL-0036)      n/a            n/a     n/a       n/a     n/a        n/a         n/a     011_closure.rst
S5.4   f3f0972  droute     -87.2 / -11.1           -2,145         -49.6   0         0       n/a        n/a         49,336  011_closure.rst
S5.5   f3f0972  signoff    -87.2 (func SS)         -2,156         -51.6   n/a       0       6.28%      n/a         n/a     011_closure.rst
S5.7   f3f0972  cts        n/a                     n/a            n/a     n/a       n/a     5.62%      n/a         n/a     011_closure.rst
S5.8   f3f0972  placement  0.0 / 0.0               0.0            n/a     0         n/a     13.58%     n/a         53,306  011_closure.rst
S5.9   f3f0972  eco        not finished            n/a            n/a     n/a       n/a     n/a        n/a         n/a     011_closure.rst
S6.1   08d467f  eco        stopped (DRT-1231)      n/a            n/a     n/a       n/a     n/a        n/a         n/a     012_eco_views.rst
S6.2   08d467f  eco        stopped (DRT-1231)      n/a            n/a     n/a       n/a     n/a        n/a         n/a     012_eco_views.rst
S6.3   08d467f  eco        stopped (DRT-1231)      n/a            n/a     n/a       n/a     n/a        n/a         n/a     012_eco_views.rst
S6.4   ccb1d82  droute     -119.6 / +15.0          -723           -55.7   0         0       n/a        n/a         49,336  012_eco_views.rst
S6.5   ccb1d82  eco        stopped (replaced)      n/a            n/a     n/a       n/a     n/a        n/a         n/a     012_eco_views.rst
S6.6   5f6ecbb  signoff    +11.9 / +21.8           0              -37.7   0         0       7.15%      9,615       n/a     012_eco_views.rst
S6.7   ccb0af3  signoff    +5.0 / +18.4            0              -1.3    0         0       7.15%      9,664       49,327  012_eco_views.rst
S6.8   ccb0af3  release    +5.0 (func SS)          0              -1.3    n/a       0       7.15%      9,664       n/a     012_eco_views.rst
S6.9   ccb0af3  slack      +14.3 / +16.6           0              +3.3    n/a       0       n/a        n/a         n/a     012_eco_views.rst
S7.1   a06757e  signoff    +6.4 (func SS)          0              +3.6    0         0       7.15%      9,656       49,327  013_clean_release.rst
S7.2   c2165fd  eco        +12.0 (func SS)         0              +2.2    n/a       0       n/a        n/a         n/a     013_clean_release.rst
S7.3   a06757e  cts        +9.5 / +92.0            0              +2.7    n/a       n/a     n/a        n/a         n/a     013_clean_release.rst
S7.4   c2165fd  groute     stopped (replaced)      n/a            n/a     n/a       n/a     n/a        n/a         n/a     013_clean_release.rst
S7.5   8a4fbbd  eco        +7.0 (func SS)          0              +5.3    n/a       0       n/a        n/a         n/a     013_clean_release.rst
S7.6   8a4fbbd  signoff    +14.9 (func SS)         0              +2.1    0         0       7.13%      9,656       49,327  013_clean_release.rst
S7.7   fe20a14  eco        +7.7 (func SS)          0              -1.2    n/a       0       n/a        n/a         n/a     013_clean_release.rst
S7.8   fe20a14  eco        +16.2 (func SS)         0              -8.7    n/a       0       n/a        n/a         n/a     013_clean_release.rst
S7.9   8a4fbbd  release    +14.9 (func SS)         0              +2.1    n/a       0       7.13%      9,656       49,327  013_clean_release.rst
S7.10  8a4fbbd  signoff    +14.9 (func SS)         0              +2.1    n/a       0       7.13%      9,656       49,327  013_clean_release.rst
S7.11  fe20a14  eco        +18.7 (func SS)         0              +5.1    n/a       0       n/a        n/a         n/a     013_clean_release.rst
S8.1   af82af0  signoff    +16.6 (func SS)         0              +5.5    0         0       7.13%      9,611       49,327  014_clean_signoff.rst
S8.2   af82af0  release    +16.6 (func SS)         0              +5.5    n/a       0       7.13%      9,611       49,327  014_clean_signoff.rst
S8.3   3f516e0  bench      n/a                     n/a            n/a     n/a       n/a     n/a        n/a         n/a     014_clean_signoff.rst
S9.0   26da648  signoff    +16.9 (func SS)         n/a            -9.5    0         n/a     7.13%      n/a         n/a     015_repeatable_eco.rst
S9.1   26da648  droute     -119.7 / +16.5          -766           -58.1   0         0       n/a        n/a         49,327  015_repeatable_eco.rst
S9.2   a2a6574  droute     -338.7 / -72.9          -21,928        -47.4   0         0       n/a        n/a         n/a     015_repeatable_eco.rst
S9.3   26da648  droute     same database as S9.1   n/a            n/a     n/a       0       n/a        n/a         n/a     015_repeatable_eco.rst
S9.4   26da648  droute     same database as S9.1   n/a            n/a     n/a       n/a     n/a        n/a         n/a     015_repeatable_eco.rst
S9.5   bbfc0fc  formal     n/a                     n/a            n/a     n/a       n/a     n/a        n/a         n/a     015_repeatable_eco.rst
S9.6   d257050  eco        +13.0 (func SS)         0              -40.5   n/a       0       n/a        n/a         n/a     015_repeatable_eco.rst
S9.7   d257050  droute     -79.9 / -44.6           -357           -16.7   0         0       n/a        n/a         n/a     015_repeatable_eco.rst
S9.8   f3f0972  groute     stopped                 n/a            n/a     n/a       n/a     n/a        n/a         n/a     015_repeatable_eco.rst
S10.1  42817ab  signoff    +11.7 (func SS)         0              +5.0    n/a       1       6.27%      9,554       49,327  016_eco_convergence_power.rst
S10.2  42817ab  power      n/a                     n/a            n/a     n/a       n/a     n/a        n/a         n/a     016_eco_convergence_power.rst
S10.3  f3f0972  ir         n/a                     n/a            n/a     n/a       n/a     6.28%      n/a         n/a     016_eco_convergence_power.rst
S10.4  a89cfb9  signoff    +11.7 (func SS)         0              +5.0    n/a       0       6.27%      9,554       49,327  016_eco_convergence_power.rst
S11.1  d316cf6  signoff    +12.5 (func SS)         0              +2.1    0         0       6.26%      9,542       49,327  017_power_at_causes.rst
S11.2  ccf5359  cts        +1.8 / +95.7            0              +5.1    n/a       n/a     n/a        n/a         n/a     017_power_at_causes.rst
S11.3  ccf5359  cts        -10.7 / +95.7           -25.4          +5.1    n/a       n/a     n/a        n/a         n/a     017_power_at_causes.rst
S11.4  ccf5359  eco        -5.3 (round 5, fail)    n/a            +5.3    0         0       n/a        n/a         49,327  017_power_at_causes.rst
S11.5  0bda4d1  eco        +12.5 (gate)            0              +0.7    n/a       0       n/a        n/a         n/a     017_power_at_causes.rst
S11.6  d316cf6  slew       n/a                     n/a            n/a     n/a       n/a     n/a        n/a         n/a     017_power_at_causes.rst
S11.7  bc9f2ab  droute     -323.3 / -164.9 (GR)    -47,119        -71.4   0         10,452  4.73% est  n/a         n/a     017_power_at_causes.rst
S11.8  d316cf6  release    +12.5 (func SS)         0              +2.1    0         0       6.26%      9,542       49,327  017_power_at_causes.rst
S12.1  4d13e90  eco        -73.1 (DR, stopped)     n/a            -23.9   0         n/a     n/a        n/a         n/a     018_repair_cells_power.rst
S12.2  d316cf6  count      n/a                     n/a            n/a     n/a       n/a     n/a        n/a         60,922  018_repair_cells_power.rst
S12.3  dc6b975  placement  0.0 / 0.0               0              n/a     n/a       n/a     n/a        n/a         51,494  018_repair_cells_power.rst
S12.4  dc6b975  cts        +4.6                    0              n/a     n/a       n/a     n/a        n/a         n/a     018_repair_cells_power.rst
S12.5  68fd158  groute     -521.5 (before repair)  -71,014        n/a     n/a       n/a     n/a        n/a         n/a     018_repair_cells_power.rst
S12.6  68fd158  eco        -41.6 (round 2)         n/a            n/a     0         n/a     n/a        n/a         n/a     018_repair_cells_power.rst
S12.7  b7042e0  formal     n/a                     n/a            n/a     n/a       n/a     n/a        n/a         n/a     018_repair_cells_power.rst
S12.8  9361a7b  views      met (round 4 gate)      0              met     0         n/a     n/a        n/a         n/a     018_repair_cells_power.rst
S13.1  953c5ae  placement  n/a                     n/a            n/a     n/a       n/a     n/a        n/a         53,653  019_powerup_handshake.rst
S13.2  cbfde67  placement  n/a                     n/a            n/a     n/a       n/a     n/a        n/a         n/a     019_powerup_handshake.rst
S13.3  35a358b  signoff    +10.8 (func SS)         0              -1.6    0         0       6.40%      9,525       49,875  019_powerup_handshake.rst
S13.4  35a358b  bench      n/a                     n/a            n/a     n/a       n/a     n/a        n/a         n/a     019_powerup_handshake.rst
S14.0  68d1839  gate       +10.8 (func SS)         0              -1.6    n/a       n/a     n/a        n/a         n/a     020_port_reference_parasitics.rst
S14.1  68d1839  signoff    +10.6 (func SS)         0              +1.1    0         0       6.40%      9,525       49,875  020_port_reference_parasitics.rst
S14.2  68d1839  signoff    +10.6 (func SS)         0              +1.1    0         0       6.40%      9,525       49,875  020_port_reference_parasitics.rst
S14.3  68d1839  release    +10.6 (func SS)         0              +1.1    0         0       6.40%      9,525       49,875  020_port_reference_parasitics.rst
S16.1  b382d81  signoff    +20.9 (func SS)         0              +5.0    0         0       6.35%      9,508       49,875  021_layout_spacing.rst
S16.2  27c4e84  spacing    n/a                     n/a            n/a     n/a       25,010  n/a        n/a         n/a     021_layout_spacing.rst
S16.3  b382d81  drc        n/a                     n/a            n/a     n/a       0       n/a        n/a         n/a     021_layout_spacing.rst
S16.4  n/a      gcd        n/a                     n/a            n/a     n/a       121/20  n/a        n/a         n/a     021_layout_spacing.rst
S16.5  trial    droute     -414.6 / -165.8         -18,486        -72.8   0         4,679   n/a        n/a         49,875  021_layout_spacing.rst
=====  =======  =========  ======================  =============  ======  ========  ======  =========  ==========  ======  =========================

Area is the synthesized standard-cell area from Liberty. The S1.4 overflow
was measured on an earlier macro arrangement with 11.88 um pin channels
and no rows in them. S1.7 is S1.6 with the round stages fenced in bands, a
variant of the placement script that is not committed. S1.8 hold is the
fast-corner WNS of clk_core after the post-tree repair.

From S2.6 on, the area is the synthesized standard-cell area until S2.10,
which gives signoff's placed cell area and count (no fill, taps or end
caps). IR marked est is the own estimate with 35 mW of logic; S2.10 is
signoff's drop at the workload's power. S2.9 timing is from the finish
stage's own extraction; S2.10 TNS is signoff's total over setup endpoints.

S3.1 to S3.15 are trials of placement, grid and tree variants run outside
the repository on the databases of the flow of commit 9c8f48a
(runs/009); what they decided is in the flow of commit 87e235e, which made
S3.16 (global route of the placed design, 30 iterations) and S3.17 (the
tree and post-tree repair at placement parasitics; its overflow is the
global route of the clocked design, 30 iterations). S3.15 and S3.17 hold
is the fast-corner WNS of clk_core after the post-tree repair. S3.20 timing is from the finish stage's own
extraction (make finish DROUTE_END_ITER=2); S3.21 is the whole signoff run
on its files, with signoff's total over setup endpoints. S3.22 is the global route of
S3.17's clocked database with five congestion iterations, timed with
global-route parasitics.

S4.1 and S4.2 are trials of the grid's rail stacks with ten congestion
iterations, run outside the repository on the macro database of the flow
of commit 87e235e (build/s4); S4.1 also lowered the M3 and M5 adjustments,
which the flow does not keep; S4.5 and S4.6 took three and four cuts a
level. S4.3 is the committed flow's global route of the placed design (30
iterations allowed, no overflow from the 13th); its IR is the grid's own
estimate with 35 mW of logic. S4.4 is the global route of the clocked
design after post-tree repair, timed with global-route parasitics. S4.7 timing is from the finish stage's own extraction
(make finish, DROUTE_END_ITER 2); S4.8 is the whole signoff run on its
files, with signoff's total over setup endpoints and its worst hold over
the three corners.

S4.9 is the committed detailed-route script run to convergence on S4.4's
global route outside the flow (build/s4, 6 threads, DROUTE_END_ITER
empty), with the finish stage's timing; S4.10 is the committed flow of
253185f (make finish, 8 threads), which gave the same figures. S4.11 is
make signoff on S4.10's files: routing, drc and lvs clean, verdict FAIL on
their three stale pending rows; S4.13 is the whole signoff run again after
those rows were removed (SIGNOFF OPEN). S4.12 is a trial of the routed ECO
stage on S4.9's route: the resizer's estimate after repair, stopped in its
detailed route (runs/010). S4.14 is signoff's
drc check alone with seeds 1 and 2, which draw other windows.

S5.1 is signoff's function levels on the RTL with gated SRAM clocks (cell
count of its synthesis). S5.2 is the first placement, tree and global route
of that RTL, timed before repair at global route; its hold repair inside
the incremental route was stopped. S5.3 is the retry, stopped by the
legalizer. S5.4 is make finish with the committed flow up to the detailed
route (timing from the extraction stage). S5.5 is the whole signoff run on
S5.4's route, filled and written by flow/finish.tcl without the ECO stage
(a run-time configuration under build/ naming those files), with signoff's
worst hold over the corners. S5.7 is a grid variant outside the flow (M7
pitch by column current) with signoff IR on a clocked placement and a
short route. S5.8 is a placement variant outside the flow
(ring in two bands) with its signoff IR on a placed design with ideal
clocks and two router passes. S5.9 is the routed ECO stage on S5.4's route.

S6.1 to S6.3 are trials of the routed ECO on S5.4's route outside the
flow (4 threads, trial versions of flow/eco.tcl that were not committed),
each stopped by the detailed router on one pin. S6.4 is
make up to the extraction stage with the flow of ccb1d82 (timing from the
extraction stage). S6.5 is the first ECO round on S6.4's route with the
two-session ECO before the clock moves were added (not committed), stopped
in its detailed route. S6.6 is make views with
the ECO of 5f6ecbb (one round) and the whole signoff run on its files,
with signoff's worst hold over the corners and its cell area. S6.7 is
make views and make signoff (--record) with the flow of ccb0af3 (two ECO
rounds) on S6.4's route: the release build. S6.8 is signoff run --release
on that build. S6.9 is a third ECO round on
S6.7's route outside the flow, with signoff's slack check alone on its
files (clk_noc setup from the flow's extraction).

S7.1 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit a06757e (three ECO rounds, no slew or clock fix), with signoff's
worst hold over the corners. S7.2 is a fourth ECO round on S6.9's route
outside the flow, with the slew edits of commit c2165fd before its 10%
report margin, and signoff's slack, electrical and clocks checks alone.
S7.3 is the tree stage with a late-leaf remedy in flow/cts.tcl (not
committed) on S7.1's placed database, timed after the post-tree repair;
its global route at 2 threads was stopped. S7.4 is a clean-checkout
``make signoff`` of commit c2165fd, stopped in its global route when the
first try of S7.5 showed that its later ECO rounds would stop on a name
clash. S7.5 is a fifth ECO round on S7.2's route outside the flow with
the flow of commit 8a4fbbd and a late-leaf remedy in the ECO (not
committed), with the same three signoff checks.

S7.6 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 8a4fbbd: the release build. S7.7 is a fifth ECO round on S7.2's
route outside the flow with the late-leaf move of commit fe20a14, and
S7.8 one more round on S7.7's route, each with signoff's slack,
electrical and clocks checks alone. S7.9 (``--release``) and S7.10
(``--record``) are signoff on S7.6's build with the release's pending
list. S7.11 is two ECO rounds of
commit fe20a14 on S7.6's route outside the flow, with the same three
signoff checks.

S8.1 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit af82af0, the first clean build with the late-leaf ECO of commit
fe20a14: SIGNOFF OPEN, ir alone open. S8.2 is ``signoff run --release``
on its build. S8.3 is the assertions run with the pair-shape checker
(``make check-assertions``).

S9.0 is a clean-checkout ``make signoff`` of commit 26da648 on another
host, reported with the job that followed release 1.1; its hold is
signoff's worst at FF. S9.1 is the same on this host, stopped in its first
ECO round; its figures are the extracted detailed route. S9.2 builds
commit a2a6574 (delay cells for hold) from S9.1's placement. S9.3 and S9.4
route S9.1's global route again, S9.4 with FMA and AVX2 hidden from the C
library. S9.5 is the pair-job proof (``make check-formal``). S9.6 runs the
ECO rounds of commit d257050 on S9.1's detailed route, outside make; its
hold is the gate's worst after round 4. S9.7 builds commit d257050 from
S9.1's placement; its figures are the extracted detailed route, and its
first ECO route stopped with DRT-1231. S9.8 rebuilds commit f3f0972 through its global route.

S10.1 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` in a clone
of commit 42817ab whose build folder is S9.7's: the route of S9.7 was kept
by hand (its inputs differ from 42817ab's by two comment lines), the ECO
rounds are 42817ab's, and the finish stage, views and signoff ran with
commit 7965d10, pulled into the clone during the rounds. Its DRC column is
the router marker that signoff's routing check failed on. S10.2 is
signoff's power alone on the finish stage of S9.6's last round. S10.3
rebuilds the S5.5 state of commit f3f0972 through its detailed route with
signoff's power and ir alone, and reads S10.2's database again with the
kit's resistance. S10.4 is S10.1's last round with the marker step of
commit a89cfb9 run by hand, its finish stage and GDS, and a full signoff
run without --record.

S11.1 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of commit d316cf6 with an empty build folder: release 1.2. S11.2
and S11.3 are the tree stage of commits on S11.1's placement, with the
workload power estimated by scripts/power_estimate.tcl (S11.2: BUFx6f
clock leaves; S11.3: the same with the XOR gates over 150 ps taken to
xp5). S11.5 routes S11.1's round-2 database once in a new session (commit
0bda4d1) and runs its finish stage and timing gate; its hold is the gate's
worst at FF. S11.6 reads clock slew on S10.4's final database with the
flow's report. S11.7 is the fourth grid attempt (ring M7 pitch 3.3 um)
through its global route and three detailed passes: its WNS and hold are
the global route's, its DRC column the markers after the third pass, its
drop the placement estimate with each cell's power (4.73% against 5.25%
for the committed grid).
S11.8 is ``signoff run --release`` on S11.1's build.
S11.4 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of commit ccf5359, resumed from its ECO stage at commit 0bda4d1
after its first ECO route was killed for memory; its figures are those of
the fifth and last ECO round's gate (the flow then stopped on the miss),
and its power (103.49 mW) is signoff's power check alone on the second
round through the finish stage.

S12.1 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of commit 4d13e90 (release 1.2's flow); its second ECO round
crashed the resizer, and its hold figure is shift mode after round 1.
S12.8 repeats its ECO stage from its detailed route with commit 9361a7b's
ECO script and reached the views and own checks; its sign-off run did not
finish. S12.2 counts S11.1's cells by stage and cause, S12.3 and S12.5 are
repair and XOR trials on S11.1's placement and tree stage, and S12.4 and
S12.6 are clean builds with the driver and XOR sizing on, stopped at the
tree stage and cut off in ECO round 3. Their build folders were lost with
a change of machine, and their figures are those read from the logs during
the runs (runs/018). S13.1 and S13.2 are builds of the power-up mend's first
two forms, stopped after placement, where signoff's crossing check alone
was run on the placed netlist. S13.3 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of commit 35a358b with an empty build folder; it ended SIGNOFF
FAIL on a hold miss of 1.6 ps at FF, with ir and goals open. S13.4 runs the
bench, make check-powerup and the four-state reset check on the RTL before
and after the mend.

S14.0 reads S13.3's final database in analysis sessions and with the timing
gate of commit 68d1839, which reads the SPEF at each corner before the SDC.
S14.1 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` with the
checkout at commit 68d1839 on S13.3's build folder: the stamps restarted it
at extraction, and it is release 1.3. Its overflow is S13.3's global route.
S14.2 is the same command from a clean checkout of 68d1839 with an empty
build folder. S14.3 is ``signoff run signoff/mpv.toml --release`` on S14.1's build.

S16.1 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of commit b382d81 with an empty build folder. S16.2 is the own
check spacing on S16.1's GDS (its DRC column counts that check's gaps),
S16.3 sign-off's DRC alone on S16.1 with seed 4, and S16.4 the flow's stock
gcd design with the kit's LEF and with an end-of-line rule on M1 to M3 (own
check gaps). S16.5 is a clean build with that rule in the seven-layer LEF,
a flow that is not in main; its DRC column counts the own check's gaps on
its detailed route, and its first ECO crashed in detailed placement.
