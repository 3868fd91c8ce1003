.. ----------------------------------------------------------------------------
.. 017_power_at_causes.rst  Power at its causes, a fourth grid, release 1.2
.. ----------------------------------------------------------------------------

====================================================================
Runs S11.1 to S11.8: power at its causes, a fourth grid, release 1.2
====================================================================

1. Estimates at the tree stage, and how far they hold
=====================================================

A power or grid change is judged before the route, so two of the flow's
estimates were first read against signoff on one database, run S10.4's
final netlist and SPEF:

* scripts/power_estimate.tcl (commit ccf5359) reads a database, the TT
  Liberty, the functional SDC and the activity file that a signoff power
  run writes (activity/activity.tcl, which sets each named pin), and
  reports the workload power with the SRAMs' fixed 4 mW each. On S10.4's
  database with its SPEF it read 108.31 mW, where signoff's power check
  read 108.50 mW. At the tree stage the wires are the placement estimate,
  which reads about 3.5 mW under the routed figure (104.95 mW on the
  tree-stage database of run S11.1 against about 108.5 mW routed), so
  only differences between two tree-stage databases are used.
* flow/grid_ir.tcl takes each cell's power from a signoff power run when
  IR_POWER_TSV names its power/instances.tsv (commit bc9f2ab). On S10.4's
  final database it read 6.19% VDD at wire1723 (185.81, 76.95) um, where
  signoff's drop check read 6.27% at the same cell. Cells that the file
  does not name (a later stage's buffers) take its mean power per unit of
  cell area.

2. Run S11.2: the clock tree's leaf buffers
===========================================

The tree was all BUFx12: 997 buffers and 9.09 mW in run S10.2, 841 of
them leaf buffers that drive about ten flops each (the tree builder's
clusters of 10 to 30 sinks within 50 um; 132 to 168 leaves for each ring
stage's 1,600 flops). A BUFx12 spends 1.43 units of internal energy a
toggle at TT against 0.77 for BUFx6f and 0.53 for BUFx4f, with 1.25, 1.25
and 1.03 fF at the input (Liberty, middle of the tables). The tree
builder was given a leaf buffer of its own (``-sink_clustering_buffer``,
CTS_LEAF_BUFFER in flow/config.mk); the trunk stays BUFx12. The post-tree
slew fix now takes a driver one size up (x6f to x8, x12 to x16f) where it
took every driver to x16f.

Each trial ran flow/cts.tcl and flow/post_cts.tcl of the flow on run
S11.1's placement (8 threads); power is scripts/power_estimate.tcl with
S10.4's activity::

    leaf      clk_core mean SS   spread SS        hold buffers   setup SS   power est.  clock est.
    BUFx12    358.8 ps           -29.3 / +55.1    3,773          +11.6 ps   104.95 mW   9.09 mW
    BUFx6f    336.2 ps           -24.8 / +44.1      726          +1.8 ps    102.58 mW   6.87 mW
    BUFx4f    332.8 ps (taps)    n/a              3,552          +1.8 ps    102.28 mW   6.39 mW

BUFx6f was taken: it saves 2.2 of the clock's 9.1 mW, its tree is
shorter and tighter (the leaf drives less wire, since its clusters come
out smaller), and the hold repair after the tree needed 726 buffers, not
3,773. BUFx4f saves 0.3 mW more but left the hold repair at 3,552
buffers, and its leaves sit nearer the 60 ps slew limit.

3. Run S11.3: XOR gates with slack to spare
===========================================

Synthesis maps the permutation's parity and chi trees to XNOR2x2 and
XOR2x2, 16,154 and 3,376 cells that took 16.5 and 3.2 mW in run S10.2.
The xp5 size has the same input capacitance (1.0 fF) and about 40% of
the internal energy a toggle (0.16 against 0.40 units at TT), where the
x1 size saves internal energy but adds 0.57 fF a pin, which its drivers
pay back in switching. On the tree-stage database, 18,818 of the 19,537
such gates had more than 150 ps of setup slack at SS at their output.

Trials on the BUFx6f tree (power estimated as above):

* every gate over 100 ps (18,991) or 150 ps (18,136) taken to xp5, with
  no repair: 99.24 mW at 150 ps, but setup -80.6 ps on 55 endpoints at
  150 ps, since a path of several such gates adds their losses;
* ``repair_timing -recover_power 100 -slack_margin 50`` at the placement
  stage (xp5 let in): it changed 8,929 cells, most of them Vt swaps to
  RVT for area and leakage, and only 2,371 XNOR and 695 XOR gates to xp5;
  about 1 mW, for changes that the workload's TT power hardly sees;
* flow/post_cts.tcl of commit ccf5359: each gate over 150 ps takes xp5,
  a gate whose net then misses slew or capacitance with the 10% margin
  of the electrical repair goes back to x2 (1,798 of 18,818), and the
  setup repair that follows sizes up on the paths left short (16 cells)::

    xor: 17020 XOR gates with over 150 ps of slack taken to xp5, 1798 kept at x2 for slew or capacitance
    slack: 5_2_xor        clk_core  setup  slow      -59.7      -237.7     12
    slack: 5_2_post_cts   clk_core  setup  slow      -10.7       -25.4      4
    slack: 5_2_post_cts   clk_core  hold   fast        5.1         0.0      0

  100.34 mW against 102.58 mW on the same tree. Without the slew check
  the electrical repair had added 3,563 buffers on 1,314 nets.

Setup after the tree ended at -10.7 ps (4 endpoints), where the base
ended at +11.6 ps: the setup repair reached +0.2 ps, and the hold buffers
and legalization took the rest. The global-route stage repairs setup
again with its 10 ps margin (the base's global route read -130 ps before
that repair, so the tree-stage margin does not decide the route).

Both changes together: 104.95 to 100.34 mW at the tree stage (-4.6 mW),
clock 9.09 to 6.87 mW, hold buffers after the tree 3,773 to 576.

4. Run S11.6: the flow's clock slew against signoff's
=====================================================

The flow's clock report (clock_slews in flow/route_setup.tcl) and
signoff's clocks check disagreed on S10.4: the flow listed pins over
60 ps at TT, signoff passed with 40.8 ps. Both were read on S10.4's final
database and SPEF at TT (report_slews in a session of the flow's set-up)::

    over60: 62.02 u_root_table.u_macro/clk
    over60: 108.26 clkbuf_leaf_20_clk_core_regs/A
    over60: 108.29 clkbuf_leaf_22_clk_core_regs/A
    over60: 108.49 clkbuf_leaf_21_clk_core_regs/A
    over60: 93.17 wire4333/A
    over60: 107.65 wire4341/A
    over60: 87.23 wire4342/A
    over60: 68.88 wire4339/A
    over60: 81.32 wire4319/A
    clock_slews pins: 11251
    pin u_ingress.root_slot[5]$_DFFE_PP_/CLK: ^ 39.63:40.53 v 38.88:39.77

signoff's check reads ``40.773 ps (at most 60), u_ingress.root_slot[5]
$_DFFE_PP_/CLK; 0 of 9154 pins over``: it judges the 9,154 register clock
pins, and the flow reads 40.53 ps at the same pin. The flow's report
covers all 11,251 pins of the clock nets, the inputs of the tree's own
buffers and the SRAM clock pins included, so the two agree where they
overlap, and the nine pins over 60 ps are outside signoff's set: the
inputs of the three leaves that the late-leaf move put on the
clknet_3_2_0 tap (108 ps), five wire buffers that repair_design put on
that tap's net, and the root table's SRAM clock pin (62.0 ps). Those are
within the cells' 320 ps limit, but a 108 ps edge into a leaf buffer
adds delay spread at the leaf, and the late-leaf move does not check the
load that it adds to a tap. This stays listed in doc/design_review.rst
(R36) as a weakness of the move.

5. Run S11.7: the grid, a fourth attempt (review row R32)
=========================================================

The current-set M7 pitch of attempt 2 (S5.7) was drawn by a variant of the
grid script outside the flow that is no longer at hand, so the attempt
was made again in flow/pdn.tcl's terms, with M6 as committed: the ring's
column (x 183.31 to 285.12 um) takes its M7 pairs closer, and the strap
share stays under the 25% cap. Each variant was placed by the flow from
S11.1's synthesis (pdn.tcl to detail_place.tcl, 8 threads), and its drop
estimated by flow/grid_ir.tcl with each cell's power from S10.4's signoff
power run (section 1; no clock tree yet, so the figures read under the
routed ones)::

    grid                               M6 share  M7 share  VDD drop  VSS drop  worst point
    committed (ring pitch 3.6 um)      7.26%     23.15%    5.25%     5.09%     wire1694 (185.81, 78.57)
    V1: ring 3.0, macro columns 14.58  7.57%     24.62%    6.70%     6.68%     node queue 0 high (122.57, 99.36)
    V2: ring 3.3, macro columns 9.72   7.47%     24.62%    4.73%     4.87%     wire1912 (185.81, 79.11)

V1 shows why the M7 cannot be taken from over the SRAMs: each macro's
current rises through one stack in four (flow/pdn.tcl), and with fewer
straps above it the worst point moves onto node queue 0. V2 took the
three pairs that the cap leaves into the ring (31 pairs for 28) and cut
the estimated drop by 10% on VDD and 4% on VSS.

V2 was then taken through the flow's tree, post-tree repair, global route
and three passes of detailed route (DROUTE_END_ITER 5, stopped after the
third pass to free memory for the release builds). Its global route had no
overflow (37.02% of the tracks used against 36.17% for S11.1's), and its
detailed route left more markers at each pass than the committed grid's
did on S11.1::

    pass           0        1       2       3     ... 8
    S11.1          29,925   9,185   8,298   866       0
    V2             34,506   11,574  10,452  (stopped)

So V2 routes with 15 to 26% more markers in its first passes, and whether
it converges was not seen. It would take the drop from about 6.3% to about
5.7% at the routed power (the estimate's 10%), still about twice the 3%
limit. It is not in the flow, and mpv:ir stays pending. What limits the
drop is unchanged: the current reaches the block only at the M7 strap ends
on the north and south edges, and the ring draws its power over the full
height between them, so the drop goes with the power and the square of the
ring's half-height; the M7 tracks left under the cap can take about a
tenth off it.

6. Run S11.1: the release build (release 1.2)
=============================================

S11.1 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of commit d316cf6 in a folder beside the locked limits, with an
empty build folder, on this host (about 4 hours). Synthesis, placement,
the tree and the global route repeated S9.7's slack lines (global route
-130.2 ps before its repair, no overflow); its detailed route converged in
nine passes to no marker and read -73.5 ps of extracted setup on 13
endpoints (S9.7 had read -119.7 ps on the same global route, on another
day's host).

The ECO rounds, each gated on its own extraction::

    round 1   late-leaf move of three leaves onto clknet_3_2_0 (306.3 ps)
              repair: setup +13.5, FF hold +5.1 ps (estimate on the extraction)
              route: 372 cells and 797 nets changed
              DRT-1231 on u_ring.g_stage[2].state_q[1264]/SE in the route's
              second pass; 291 nets routed again in the same session
              router report: 1,565 markers, then the same 1,565 after the
              933 marker nets were routed again in the same session
              gate: func setup -15.0 ps (2 ends), FF hold -25.2 ps (90 ends)
    round 2   route of its changes, then router report 328 markers, the same
              328 after the marker nets were routed again
              gate: met; final: setup +12.5 ps, FF hold +0.7 ps (the gate's
              own extraction)

The finish stage, GDS, views and own checks followed, and signoff::

    SIGNOFF OPEN mpv (not signed off): 26 passed; open: ir, goals; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

    setup +12.5 ps (func SS), hold +2.1 ps (FF) +12.7 (TT) +24.5 (SS)
    port registers 43.0 ps clk_core, 21.7 ps clk_noc at SS (at most 46.9, 41.7)
    clock slew 40.9 ps at TT, worst slew 286.4 ps at SS, no electrical miss
    routing: 0 markers; drc: 0 on the 87 sampled windows; lvs, lock pass
    power 108.48 mW; drop 6.2609% VDD at wire1723 (185.81, 76.95), 6.1729% VSS
    every own check passes (runs/excerpts/s11_1_own_checks.txt)

Signoff's routing check, which runs the router's checker afresh, found no
marker on the database that the flow's last report said had 328. Section
7 finds why. The verdicts are in runs/excerpts/s11_1_signoff_verdicts.txt,
and runs/signoff.csv holds the figures that ``--record`` wrote.

Against release 1.1 (S8.1): setup +12.5 against +16.6 ps, FF hold +2.1
against +5.5 ps, port-register skew 43.0 against 34.8 ps (both under
46.9), power 108.48 against 108.6 mW, drop 6.26% against 7.13% (the
kit's wire resistance, runs/016). Every target that release 1.1 met is
met.

7. Run S11.5: a route again in a session of its own
===================================================

In both rounds of S11.1 the router's report after routing the marker
nets again had exactly the count of the report before (1,565 and 328),
though each time the wires of every marker's nets had been removed and
routed again. S11.5 loaded round 2's database (the one that went on to
the finish stage) in a new session and ran one detailed_route of commit
0bda4d1's flow/eco_reroute.tcl::

    Completing 60% with 0 violations.
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 router violations after the ECO route

So the database held no marker: the report of a second detailed_route in
one session repeats what the first one left, and the flow had judged
its routes by it (the DRT-1231 retry and the marker route of commit
a89cfb9 each run a second detailed_route in the session). Commit 0bda4d1
runs each route again in a new session (flow/eco_reroute.sh, up to four
sessions, the stage failing if nets are still left), so that every report
describes the route it follows. The finish stage and the timing gate on
S11.5's database read the same figures as S11.1's (setup +12.5 ps, FF
hold +0.7 ps at the gate's extraction); its signoff run was stopped to
give the memory to run S11.4.

8. Run S11.8: the release bars
==============================

``signoff run signoff/mpv.toml --release --out build/signoff_release`` on
S11.1's build (runs/excerpts/s11_8_release_verdicts.txt)::

    SIGNOFF FAIL mpv (not signed off): 27 passed; failed: ir, goals; not
    applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars nothing may be open, so the two pending items fail;
every other check passes, the record check among them (18 of 18 figures
against runs/signoff.csv).

9. Run S11.4: a clean build of the two power fixes
==================================================

S11.4 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of commit ccf5359 (BUFx6f clock leaves, xp5 XOR gates), run
beside S11.1. Its tree stage repeated S11.3 (xor: 17,020 gates taken to
xp5, 1,798 kept at x2; 576 hold buffers; setup -10.7 ps on 4 endpoints).

Its routed timing read much worse than S11.1's before the ECO::

    stage          clk_core setup SS        S11.1
    6_1_setup      -61.3 ps (44 ends)       -128.2 ps (18 ends)
    6_1_groute     -261.9 ps (376 ends)     -130.2 ps (37 ends)
    6_2_droute     -238.8 ps (399 ends)     -73.5 ps (13 ends)

370 of the 399 failing endpoints are ring state registers. The worst ring
path (stage 3 register 1090 to stage 0 register 1337, -213.0 ps extracted)
starts at a scan flop whose QN drives 44.4 fF with a 585 ps edge, then
runs through six xp5 gates, and its capture clock arrives 73 ps before its
launch clock. So the 150 ps threshold, taken on the placement estimate
after the tree, did not cover what the route adds to the ring's long
inter-stage nets, and the weaker xp5 gates behind a slow edge lose more
than their share. The ECO's repair took setup from -285.1 to +10.3 ps in
round 1 (186 cells resized, 119 of them Vt swaps, 5 buffers, 64 hold
buffers).

The first ECO route was killed by the machine's memory limit (the
kernel's OOM killer) when a third detailed route (run S11.5) was started
beside S11.1's signoff and this route: a fault of how the runs were laid
out, not of the flow. The build was resumed in the same folder after
pulling commit 0bda4d1, so that make ran again from the ECO stage (its
inputs changed) and reused the placement, tree and routes: S11.4 is not
a clean-checkout build from the ECO stage on. Its route met DRT-1231 on
u_select.absorb_right[218]/SE; the 114 nets around it were routed in a new
session (flow/eco_reroute.sh), which converged to no marker::

    route: no access point on u_select.absorb_right\[218\]$_DFF_P_/SE, its net and 115 nets within 3 um to route again
    route: 114 nets left for a new session's route
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 router violations after the ECO route

The ECO rounds did not close the build's setup. Round 1 left -58.2 ps on
16 endpoints and round 2 -63.5 ps on 9, all in the ingress: the worst
path (u_ingress.depth[2] to u_ingress.fail_status[0]) starts behind a
chain of three wire buffers, crosses a 34 fF net with a 150 ps edge,
and its capture clock arrives 71 ps before its launch clock (275.3
against 346.6 ps), where each round's repair, estimated on its placement,
read it met (+10.3 ps). FF hold was met in every round (+5.0 and +5.3 ps).
Round 3 (24 cells and 69 nets changed) left -5.3 ps on 2 endpoints of the
same path, round 4 -11.0 ps and round 5 (4 nets changed) -5.3 ps, and the
flow stopped as it should, with no GDS or view::

    route: extracted timing still missed after 5 ECO rounds
    make: exit 2

So S11.4 ends as a failed build: the ECO rounds do not close the ingress
path that the BUFx6f tree's skew left short.

Its routed power was read from round 2's database: finish.tcl of commit
0bda4d1 on it (setup -63.5 ps on 9 endpoints, FF hold +5.3 ps) and
``signoff run signoff/mpv.toml --only power``::

    figures: power_mw=103.49

against 108.48 mW for S11.1. By group (scripts/power_groups.py,
runs/excerpts/s11_4_power_by_group.txt)::

    group                       S11.1 cells       mW  S11.4 cells       mW   delta
    XOR/XNOR gates                    19537    19.73        19537    15.26   -4.47
    clock tree and gates               1016     9.17         1017     6.94   -2.23
    hold buffers                       5120     1.61         5719     1.97    0.36
    registers                          9150    20.04         9150    20.12    0.08
    wire/slew buffers                  4526     7.91         5321     8.80    0.89
    other logic, ties, fill          574827     7.92       590242     8.31    0.38
    total of the rows                          72.48                 67.49   -4.99

The two fixes saved 6.7 mW where they act (XOR gates 4.5, clock 2.2), and
the repairs that the weaker route called for gave 1.6 mW of it back (795
more wire and slew buffers, 599 more hold buffers after the routed ECO,
though the tree stage had left 3,197 fewer). The result, 103.49 mW, is
still 8.5 mW over the 95 mW goal, and the build does not meet setup, so
the fixes are not in a release. What the next attempt needs: a threshold
for the XOR sizes taken on global-route parasitics, or the sizes left to
the global-route stage's repair, so that the ring's inter-stage nets are
weighed with their routed load; and a look at the tree's skew between the
ingress registers, which the BUFx6f leaves changed.

Commit df2eb5f sets the flow's defaults back to release 1.2's tree
(CTS_LEAF_BUFFER BUFx12, XOR_DOWNSIZE_SLACK_PS empty) and keeps both fixes
as settings. On S11.1's placement its tree stage repeats S11.1's slack,
clock and hold-buffer lines exactly (3,773 hold buffers, setup +11.6 ps,
FF hold +3.7 ps).
