.. ----------------------------------------------------------------------------
.. 012_eco_views.rst  Slew causes, routed ECO, views and release runs
.. ----------------------------------------------------------------------------

=================================================
Runs S6.1 to S6.9: routed ECO, views and release
=================================================

1. Slew misses of S5.5 by cause
===============================

Sign-off run S5.5 judged the routed design of S5.4 without the routed ECO
stage. At SS it lists 281 pins over the 320 ps slew limit on 118 nets, and shift
mode lists the same pins. TT lists 67 pins on 34 nets and FF 33 pins on 22 nets,
all of them among the SS pins. The figures below come from
the final database of S5.5 and its SPEF, timed again with the SS Liberty
set and the func SDC. This reproduces every sign-off slew
within 0.1 ps. Route lengths and layers are read from the database's wires
and agree with the DEF on all 118 nets.

Most misses come from routes that are much longer than their pins need.
76 of the 118 nets are routed more than 1.5 times the length of the minimum
spanning tree of their pins. Across the design only 849 of the 14,276 nets with
a tree of 25 um or more are, and their median ratio is 1.02. On Steiner-tree
estimates with the layer RC fitted to this extraction (flow/layer_rc.tcl),
107 of the 118 nets stay under the limit. On the global route that the
detailed router followed, 104 of them are over it, and the detailed route
is within 10% of that global route on 115 nets. The detours therefore
come from global routing and not from the detailed router.

The flow repairs slew for the last time on the first global route
(flow/route_global.tcl). The hold repair then adds buffers (781 in S5.4),
the design is legalized and routed again whole, and no slew repair follows.
S5.5 judged the route without the ECO stage, so no repair ever saw these
routes. The routed ECO stage of S5.9 found 167 slew violations on the same
route and added 131 buffers, but its route did not finish.

The table below gives the causes with their counts. Each net counts once,
under the first cause in the table that fits it. The what-if swaps the
driver for the strongest cell of its family on the sign-off parasitics. A
net counts under a weak logic driver when that clears it and the driver's
own slew is at least half that of its worst load, and under a long
resistive route otherwise.

.. list-table::
   :header-rows: 1
   :widths: 16 5 6 6 6 30 31

   * - Cause
     - Nets
     - Pins SS
     - Pins TT
     - Pins FF
     - What the nets have in common
     - Fix that fits
   * - Clock nets
     - 0
     - 0
     - 0
     - 0
     - No miss lies on a clock net.
     - None needed.
   * - Nets driven from a port or a macro pin
     - 0
     - 0
     - 0
     - 0
     - Every miss net is driven by a standard cell.
     - None needed.
   * - Constant outputs, port buffer at the shared tie cell
     - 25
     - 25
     - 0
     - 0
     - Synthesis ties the constant outputs to one TIELOx1 (hilomap -singleton) that drives 31 pins, and the 25 output buffers (BUFx2) sit beside it, 296 to 309 um from their pins on the south edge.
     - Give each constant output its own tie cell (repair_tie_fanout) ahead of global placement, so that each buffer is placed at its pin. A BUFx24 would also pass (15 to 18 ps) but keeps 300 um of wire.
   * - Nets to SRAM pins across the macros
     - 3
     - 7
     - 2
     - 2
     - A BUFx2 drives two SRAM write-data pins and two gates over 176 to 237 um of route, 33 to 79 um of it over the macros where no buffer can stand.
     - Upsize the driver, which clears all 3 nets with a BUFx24 in the what-if, or buffer at the macro edge before routing.
   * - Scan flop SDFHx1 driving a long route
     - 49
     - 154
     - 32
     - 12
     - An SDFHx1 scan flop (11.6 kohm drive) has 92 to 233 um of route, 40 of the 49 over 1.5 times the tree, and an output slew of 305 to 622 ps.
     - Let the resizer size scan flops, since SDF* is in DONT_USE_CELLS. SDFHx4 clears 42 of the 49 nets in the what-if, and the other 7 need a buffer on the routed parasitics.
   * - Weak logic driver on a long route
     - 23
     - 57
     - 10
     - 0
     - Small cells (AO21x1, BUFx2, INVx1, INVx2, NOR2x1) drive 107 to 187 um of route, 19 of the 23 over 1.5 times the tree, with an output slew of 239 to 415 ps.
     - Upsize in a slew repair on the final global route or on extracted parasitics. The strongest cell of each family clears all 23 in the what-if.
   * - Long resistive route beyond the reach of sizing
     - 18
     - 38
     - 23
     - 19
     - Whatever the driver (BUFx16f, BUFx6f, INVx2, NOR2x1, OA21x2, XNOR2x2), 149 to 283 um of route, 17 of the 18 over 1.5 times the tree, set the slew at the far loads.
     - Buffer along the actual route with a wire-length limit, or run repair_design on extracted parasitics in the routed ECO stage. Upsizing clears only 2 of the 18.
   * - All
     - 118
     - 281
     - 67
     - 33
     - 
     - 

No miss net has a fanout above 10, and neither Liberty nor the SDC limits
fanout, so high fanout is not a cause. 57 nets run partly over a macro,
where the SRAM views leave only M5 to M7 free, and 17 more have pins on
both sides of a macro and route around it. Long nets that cross a macro with
no buffer on them are 15 of the constant outputs and the 3 SRAM nets. Of the other
39 nets that cross a macro, 33 are routed over 1.5 times their tree, so there
the macro lies on a detour. 61 of the 90 nets with a flop or
logic driver have that driver east of the node-queue macros (x over 183.3 um).
Scan stitching is not a cause. On the 44 nets with an SI load the SI
pin lies within 16 um of its driver (median 2.2 um), and the far pin is
always a functional load. 28 of the pins are on nets that are constant in
both modes, the 25 constant outputs and a test_mode net to the ring's
clock gates (net3841). Sign-off counts them all the same.

2. Routed ECO that finishes
===========================

The ECO stage of S5.9 destroyed the wires of every net within 1 um of a
changed cell (15,463 nets for 1,520 changed cells), and its incremental
global route did not finish in over an hour. Its repair also ran on wire
load models for every net it created (EST-0027), so its figures could not
be trusted. Three trials on the route of S5.4 (build outside the flow, 4
threads) narrowed the reroute, and each stopped in the detailed route on
the same pin::

    [ERROR DRT-1231] Pin u_ring.g_stage\[1\].state_q\[1555\]$_DFF_P_/SE does not have access point

The trials are listed below.

=====  ==========================================  =============  ===============================
Trial  Nets rerouted                               Global route   Detailed route
=====  ==========================================  =============  ===============================
S6.1   Changed cells and every cell 0.5 um along   1 min 48 s     DRT-1231 in pass 0
       its row (5,057 nets)
S6.2   As S6.1, with one site of padding around    56 s           DRT-1231 in pass 0
       each moving cell (4,914 nets)
S6.3   Changed cells only (2,481 nets)             1 min 24 s     DRT-1231 in pass 0
=====  ==========================================  =============  ===============================

The scan-enable net of that flop (62 loads) was rerouted in every trial,
and a kept wire of another net took the last access point of its pin. The
ECO now keeps no wire: the incremental global route gives guides to the
nets that the ECO creates or changes and keeps every other guide, and the
detailed router routes every net again from them, as the first detailed
route did. The placement estimate is made before the extracted SPEF is
read, so that every net the repair creates takes the fitted layer RC
instead of a wire load model.

The functional constraints waive hold on the reset ports, which scan shift
times as synchronous inputs from the mean clock arrival. S5.5 found
rst_noc_n 38.5 ps short of hold at SS in shift for that reason, and the
flow had never repaired shift. The ECO therefore runs in two sessions of
OpenROAD, since one session holds one set of constraints: flow/eco.tcl
repairs slew, setup and hold in func and runs the incremental global
route, and flow/eco_route.tcl repairs hold in shift (at most 1% of the
cells as buffers), then routes.

3. Run S6.4: the whole flow with the fitted layer RC
====================================================

S6.4 is ``make`` up to the extraction stage with the flow of commit
ccb1d82 (8 threads), the first run with the layer RC fitted at commit
0bb350f. Its figures by stage are listed below (setup at SS, hold at FF,
clk_core unless named).

=====================================  ==========  ==============  ===========
Stage                                  Setup (ps)  Hold (ps)       Endpoints
=====================================  ==========  ==============  ===========
Global placement                       -270.5      not timed       188
Placement after repair                 0.0         not timed       0
Clock tree, before repair              +13.1       -56.1           1,399 hold
After the tree                         +13.1       +3.4            0
Global route, before repair            -216.3      -106.5          261, 454
Global route, after setup repair       -156.9      -110.2          66, 186
Global route, after hold and reroute   -116.1      -70.5           38, 355
Extracted detailed route               -119.6      -55.7           24, 298
clk_noc extracted                      +15.0       +8.4            0
=====================================  ==========  ==============  ===========

With the fitted RC the placement repair met timing as before, but the
global route still read 216 ps short before repair and 116 ps after it,
against 162 ps and 93 ps in S5.4. The extracted route (-119.6 ps on 24
endpoints) is within 4 ps of the last global route, so the fitted RC does
make the global route's figure a fair estimate of the extracted one. The
detailed route converged to no marker in 30 minutes.

After the tree the port registers of clk_core sat -28.4 to +46.8 ps from
the mean at SS. The extracted route put them at -35.5 to +91.7 ps, and
the clock slew at 17 pins over 60 ps at TT, up to 164.4 ps. Seven leaf
buffers and both sibling-FIFO clock gates hang on one net, net4317, driven
by a BUFx24 (wire4333) that the tree's wire repair placed at (74.7, 87.5)
um, at the source end of the net. Its loads lie at x 41 to 58 um, and all
nine inputs read 143 to 164 ps of slew, with 26 fF of wire on M4 to M6::

    Net net4317
     Wire capacitance: 26.084-26.084
    wire4333/Y ^ 13.58:13.81
    clkbuf_leaf_17_clk_core_regs/A ^ 136.98:164.41

The same structure gave the 171 ps of S5.4 (wire4024, net4008). The ECO
now moves each buffer driver of two or more clock loads over the limit to
the centre of its loads and drops its nets from the SPEF, so that they take
the placement estimate until the route. On the S6.4 route that moved
wire4333 to (48.8, 82.9) um and one compare-clock buffer by 2.6 um. The
clock move alone took hold before repair from -55.7 ps on 298 endpoints to
-22.9 ps on 9, since the sibling FIFO's gates now clock earlier, and the
functional repair then changed 195 cells instead of 1,410.

4. Run S6.6: first ECO round and its signoff
============================================

S6.5 was the first ECO round on the S6.4 route without the clock moves:
its functional repair met setup (+11.9 ps) and hold (+5.1 ps) on the
resizer's view with 1,410 changed cells, and its shift session then found
rst_noc_n 51.4 ps short of hold and repaired it. It was stopped in its
detailed route once the clock moves were written. S6.6 is ``make views``
with the ECO of commit 5f6ecbb, and the whole signoff run on its files
(run-time configuration under build/ naming them, so that the record
check fails on its name only). Its route converged to no marker in 31
minutes. The figures are listed below.

=======================================  ===================  ===================
Figure                                   S5.5 (no ECO)        S6.6 (ECO round 1)
=======================================  ===================  ===================
Setup, clk_core, SS                      -87.2 ps, 54 ends    +11.9 ps
Setup, clk_noc, SS                       -11.1 ps (flow)      +21.8 ps (flow)
Hold, SS / TT / FF                       -4.0 / -27.8 /       met / -17.5 /
                                         -51.6 ps             -37.7 ps
Hold in shift, SS                        -38.5 ps             met
Port registers from the clk_core mean    49.5 ps (9 of 585)   65.2 ps (9 of 585)
Slew misses, SS / TT / FF                281 / 67 / 33        51 / 16 / 5
Power at the workload                    108.0 mW             108.7 mW
IR drop, VDD / VSS                       6.28% / 6.19%        7.15% / 7.00%
Checks passed                            24                   24
=======================================  ===================  ===================

Setup is met at every corner in both modes, and hold at SS. The hold
misses at TT and FF sit at the sibling FIFO's data inputs (204 endpoints
at FF, worst u_ingress.g_skid[0].data_q[201] to wd_in[73]), whose clock
gates hang on the moved clock net::

    fail hold/func/FF: -0.037692 ns (at least 0), u_ingress.g_skid[0].data_q[201]$_DFF_P_/QN to u_sib_fifo_hi.u_macro/wd_in[73]; 204 of 19497 endpoints miss

The functional repair had met them on the placement estimate of the moved
net, but the moved driver's input net now runs 50 um from
clkbuf_3_2_0_clk_core_regs, and its input reads 114 ps of slew, so the
sibling FIFO is clocked later than the estimate said. A second ECO round
(commit ccb0af3) runs the same two sessions on S6.6's route and SPEF,
with no clock move, and repairs on extracted parasitics throughout.

The nine late port registers are result registers (result_batch_id[6] at
+65.2 ps at SS), behind the result clock gate's leaves. The 51 slew misses
at SS fall in two groups that the ECO's repair_design does not reach,
since it leaves nets on ports alone:

- Constant result bits. Each of the 25 constant outputs has a BUFx2 port
  buffer beside the one TIELOx1 that drives all 32 constant pins, at
  (13.6, 134.2) um, 300 um from its pin on the south edge
  (res_tdata[49] at 603 ps).
- The test_mode net to the ring's clock gates (net4142, nine loads from
  one BUFx16f across the ring), 459 ps at TT.

The IR drop rose with the power of the new placement and stays open
(section 11.4 of the specification gives the bound).

5. Run S6.7: second ECO round, views and make signoff
=====================================================

S6.7 is ``make views`` and then ``make signoff SIGNOFF_ARGS=--record``
with the flow of commit ccb0af3, on the route of S6.4. The second round
changed 651 cells in func (hold at the sibling FIFO's inputs) and one in
shift, and its route converged to no marker. Signoff gave SIGNOFF OPEN
with 24 checks passing, and every own check passed::

    fail hold/func/FF: -0.00126 ns (at least 0), u_ingress.g_skid[0].data_q[245]$_DFF_P_/QN to u_sib_fifo_hi.u_macro/wd_in[117]; 2 of 19497 endpoints miss, by 0.00194 ns in all
    fail port_skew/func/SS/clk_core: 0.066894 ns (at most 0.046875), u_result.result_batch_id[6]$_DFFE_PP_/CLK at 0.4164, mean 0.3495; 9 of 585 port registers over
    fail slew/func/SS: 53 pins over; worst _81340_/Y 0.5958 ns (at most 0.32), _81339_/Y 0.5648 ns (at most 0.32)
    fail drop/VDD: 7.1541 % (at most 3), 50.1 mV at wire1723 (185.814, 76.95)
    SIGNOFF OPEN mpv (not signed off): 24 passed; open: ir, slack, clocks, electrical

The figures of the three routed states are listed below.

=======================================  ============  ============  ============
Figure                                   S6.4 (flow)   S6.6          S6.7
=======================================  ============  ============  ============
ECO rounds                               none          1             2
Setup, clk_core, SS                      -119.6 ps     +11.9 ps      +5.0 ps
Setup, clk_noc, SS (flow)                +15.0 ps      +21.8 ps      +18.4 ps
Hold at FF                               -55.7 ps      -37.7 ps      -1.3 ps
Hold endpoints missing at FF             298           204           2
Hold at TT                               n/a           -17.5 ps      met
Port registers from the mean (SS)        91.7 ps       65.2 ps       66.9 ps
Slew misses at SS / TT / FF              n/a           51 / 16 / 5   53 / 18 / 5
Power                                    n/a           108.7 mW      108.7 mW
IR drop VDD / VSS                        n/a           7.15 / 7.00%  7.15 / 7.00%
Cell area                                n/a           9,615 um2     9,664 um2
=======================================  ============  ============  ============

S6.4's hold and port-register figures come from the flow's extraction,
the others from signoff. The power by unit of S6.7 is listed below
(``scripts/power_by_unit.py``).

====================================  ======  ======  ======
Unit                                  Cells   mW      Share
====================================  ======  ======  ======
SRAM macros (4 mW each included)      9       42.10   38.7%
Clock tree                            1,016   9.14    8.4%
Ring stages 0 to 3                    6,407   17.06   15.7%
Bus stages                            576     1.60    1.5%
Other named units                     2,166   1.27    1.2%
Numbered gates and repair buffers     52,581  37.54   34.5%
Total                                         108.71
====================================  ======  ======  ======

The other named units are ingress, merge, select, result, queue control
and the rest of the ring.

The own checks passed: floorplan, SLVT share 0.28%, no shape above M7
(869,377 shapes), scan shift through 16 chains of 9,150 flops, four-state
reset on the RTL and the final netlist, merge and node latency, and the
views' agreement. The record check wrote the 16 figures to runs/signoff.csv.

6. Views
========

``make views`` in S6.7 wrote every view in build/mpv/views (about 12
minutes, one OpenROAD session a corner). The model check compares one
input arc (in_tvalid), one output arc (res_tvalid at 4 fF) and the clock
pins' capacitance of each Liberty model with the block's own report in
the same session. The slow corner reads::

    in_tvalid setup_rising clk_core, rise, block with derates     -20.89   -6.17  -14.72
    in_tvalid hold_rising clk_core, rise, block with derates      181.73  203.16  -21.44
    res_tvalid rising_edge clk_core, rise at 4.00 fF, with derates 746.59  784.71  -38.13
    res_tvalid rising_edge clk_core, rise at 4.00 fF, no derates   746.59  747.35   -0.76
    clk_core capacitance (fF), block total of pins and wire          6.69    6.69   +0.00

write_timing_model leaves the SDC's derates out, so that the model agrees
with the block within 0.8 ps without them and reads 9 to 38 ps less with
them, from FF to SS. The integration notes tell the top to apply its own
derates. ``make check-views`` passed. Its ten cases in ``make check-own-faults``
come out as expected: a clean set of views passes, and a pin on the wrong
edge, a pin on the wrong layer, a flipped direction, a missing view, an
unreadable line, an empty port list, a bus that does not expand, a changed
copy of the pin order and the own-check runner with a bad view each fail.

7. Run S6.8: the release run
============================

S6.8 is ``signoff run signoff/mpv.toml --release`` on the build of S6.7
(6 threads, its own output folder). Under the release bars nothing may be
open, so the four open checks fail::

    FAIL  electrical   7 of 13 items passed, 271 s
    FAIL  slack        34 of 36 items passed, 275 s
    FAIL  clocks       13 of 16 items passed, 777 s
    FAIL  ir           0 of 2 items passed, 789 s
    SIGNOFF FAIL mpv (not signed off): 25 passed; failed: ir, slack, clocks, electrical

The other 25 checks pass, among them the record check against the
figures that S6.7 wrote to runs/signoff.csv. The release is therefore not
signed off (doc/release.rst).

Neither S6.7 nor S6.8 started from an empty build folder. Every stage from
the floorplan on was rebuilt in the session by make from the committed
scripts (S6.4, S6.6, S6.7), and synthesis was reused through its content
stamp, whose inputs have not changed since commit defdb1a. A whole run
from a clean checkout, which takes about four hours with two ECO rounds,
was not made.

8. Run S6.9: a third ECO round outside the flow
===============================================

S6.9 ran the same two ECO sessions a third time on the route and SPEF of
S6.7's second round, outside the flow (build/s6/eco3, 6 threads), then the
finish stage and ``signoff run --only slack`` on its files. The repair
changed 64 cells, and the route converged to no marker. Every slack item
passes::

    PASS  slack        36 of 36 items passed, 233 s

The worst slacks are listed below, in ps, func mode (shift gives the same
hold figures).

======  =======  ======
Corner  Setup    Hold
======  =======  ======
SS      +14.3    +25.3
TT      +134.6   +12.9
FF      +200.4   +3.3
======  =======  ======

Port registers stood at +67.8 ps from the mean in the flow's report, as in
S6.7, and the other checks were not run. The third round is not in the
flow of release 1.0, because the release build would then have needed
another hour of routing and signoff that the session did not have. It
shows that the slack class closes once the route stops moving under the
repair, so the next build should run three rounds.
