.. ----------------------------------------------------------------------------
.. 018_repair_cells_power.rst  Repair cells and power by cause
.. ----------------------------------------------------------------------------

====================================================
Runs S12.1 to S12.8: repair cells and power by cause
====================================================

The runs below looked for the causes of release 1.2's 60,913 placed cells
and 108.48 mW, tried fixes at those causes, and built the flow with them.
No build with the fixes closed, so every fix is behind a setting that is
off by default (section 6). The build folders of these runs did not
survive a change of machine, and the figures below are those read from
their logs while they ran.

1. Repair cells of release 1.2 by stage
=======================================

Release 1.2 (run S11.1) placed 60,913 cells without fill, decap or tap
(signoff's placed_cells), against 49,327 synthesized. scripts/repair_cells.tcl
reads each stage's database of that build and counts the cells by the name
that the tool gave them (run S12.2). Its count of the final database is
60,922, nine above signoff's::

    stage           placed   hold   wire   slew  other  clock  ports   synth
    3_1_gpl          49337      0      0      0      0      0      0   49337
    3_4_dpl          53635      0   2930    479      0      0    907   49319
    5_1_cts          54658      0   2952    479     17    984    907   49319
    5_2_post_cts     58433   3773   2954    479     17    984    907   49319
    6_1_groute       60427   4696   3949    531     43    984    907   49317
    6_2_droute       60427   4696   3949    531     43    984    907   49317
    final            60922   5120   3949    531     43    984    907   49388

The electrical repair after placement adds 3,409 wire and slew buffers, the
hold repair after the tree 3,773 hold buffers, the global-route stage 995
wire buffers and 923 hold buffers, and the two ECO rounds 424 hold buffers.

2. Wire and slew buffers by cause
=================================

The repair after placement found 1,069 nets over the slew limit (288 ps
with its 10% margin) and mended them with 3.2 buffers each::

    [INFO RSZ-0034] Found 1069 slew violations.
    [INFO RSZ-0036] Found 293 capacitance violations.
    [INFO RSZ-0039] Resized 379 instances.
    [INFO RSZ-0038] Inserted 3409 buffers in 1069 nets.

By the cell that drives each chain, on the final database, the largest
classes are the ring's hops:

=============================  =======  ==============================================
Driver of the chain            Buffers  Nets
=============================  =======  ==============================================
NOR2x1                         1,440    chi terms whose consumer XOR lies in the next
                                        stage's region, 40 to 70 um away
SDFHx1 (scan flop)             1,279    stage registers into theta and chi, and the
                                        exit registers to the result logic (80 to
                                        140 um)
INVx2                          473      inverted hop nets
BUFx2, BUFx3                   788      port buffers and control fan-out
BUFx16f                        160      scan enable and test mode trees
Other                          309
=============================  =======  ==============================================

A typical hop: the exit tag register u_ring.exit_tag[3] (SDFHx1) drives
31.8 fF to five gates 110 um away, and its pins read 458 ps of slew at SS
before repair. Repair put three BUFx6f at about 30 um spacing on it. The
length limit did not cause this: rsz::find_max_wire_length gives 147 um,
and an explicit limit of 400 um gave the same 3,409 buffers. Barring BUFx2
and BUFx3 from the repair gave 3,292, barring every buffer up to BUFx5 gave
3,312 (run S12.3). The x1 driver is the cause. Scan flops could not be
sized at all, because every SDF cell is barred from the flow
(DONT_USE_CELLS keeps them from synthesis), and repair_design sized a
driver up in only 379 cases.

The global-route stage adds 995 more, 660 of them behind scan flops and
169 behind NOR2x1 gates, where the route detours around the ring's crowded
vertical tracks: a NOR2x1 at (206.8, 70.7) um feeding two XOR gates 48 um
south was routed east to x = 264 um and back, with three BUFx6f on the way.

3. Hold buffers by cause
========================

scripts/hold_classes.tcl counts the hold misses after the tree, before any
hold repair, by path class (placement parasitics, fast corner; run S12.2 on
S11.1's tree stage)::

    hold: 1688 endpoints under 0 ps at FF after the tree, before repair
    from         to                 leaves        ends   mean_ps  worst_ps
    register     SRAM addr_in       other leaf      13     -15.7     -27.6
    register     SRAM wd_in         other leaf     485     -17.1     -56.1
    register     register D         other leaf      15     -14.6     -21.7
    register     register SI        other leaf     383     -17.0     -47.7
    input port   register D         -              777     -10.6     -27.7
    input port   register SI        -               15     -25.6     -34.5

No register pair on one clock leaf misses hold. The classes are:

* Input ports into port registers (777, the ingress skid registers and bus
  stage 1): the port budget's minimum input delay of 0 ps counts from the
  register mean, so every port register clocked later than the mean needs
  a delay on its input. This is set by the budget and the port-register
  skew (43.0 ps of the allowed 46.9 ps in S11.1).
* Registers into SRAM inputs (498): the macros need about 50 ps of hold at
  every corner. The ring's exit registers feed the node queues' write data
  (321), the ingress the sibling FIFO and the index queue (164).
* Scan hops between leaves (398): the chains are ordered by leaf after the
  tree (commit 42817ab), after this count; 247 hold chains end on SI pins in
  the final database.

On the final database the 3,780 hold chains end on 2,283 gate inputs (mostly
the port registers' input muxes and the SRAM write-data muxes), 752
register D pins, 288 SRAM write-data pins, 247 scan inputs and 23 SRAM
address and enable pins. 565 chains start at an input port.

4. Fixes and trials
===================

4.1 Drivers sized before electrical repair
-------------------------------------------

flow/drive_size.tcl tries, for each driver of a net over the slew or
capacitance limit, the larger sizes of its own cell in order of area, and
keeps the first that brings every pin of the net within 288 ps; scan flops
may go to SDFHx2 to SDFHx4 in repair (REPAIR_FLOP_CELLS in flow/config.mk).
On S11.1's scan placement (run S12.3)::

    repair: 676 of 1094 drivers of nets over the slew or capacitance limit sized up, 418 left to buffering, 0 not found by name
    [INFO RSZ-0038] Inserted 1276 buffers in 455 nets.
    timing: 3_3_repair clk_core WNS 0.0 ps TNS 0.0 ps, 0 failing endpoints

The placed design fell from 53,635 to 51,494 cells with setup met. At the
tree stage (run S12.4, the clean build of commit dc6b975 stopped there) the
hold repair placed 3,204 hold buffers against 3,773, and setup read +4.6 ps
against +11.6 ps. The workload estimate (scripts/power_estimate.tcl with
S11.1's activity) rose from 104.95 to 106.24 mW: the larger drivers' own
energy and input capacitance (SDFHx2 +0.87 mW against -0.50 on SDFHx1,
inverters +0.34, NOR2 +0.22, buffers +0.19 mW) outweigh the 2,007 buffers
removed (-0.10 mW), since the wire that those buffers drove switches as
before. The fix trades 1.3 mW for about 2,100 cells.

4.2 Drivers sized at the global route (not in the flow)
-------------------------------------------------------

The same sizing on global-route parasitics, ahead of that stage's repair,
sized 434 of 436 drivers on S11.1's route (run S12.5). Every form of it
stopped repair_design inside the incremental route::

    [ERROR EST-0104] inconsistent parasitics state

with the wires estimated again inside the incremental route, without any
estimate, and after routing the whole design again first. It is not in the
flow.

4.3 XOR sizes on global-route parasitics
----------------------------------------

flow/xor_size.tcl takes every XNOR2x2 and XOR2x2 with more than 100 ps of
slack to xp5 and puts back, pass by pass, each so sized gate whose output
then reads under 40 ps, and each whose net then misses the slew or
capacitance limit. On S11.1's first global route (run S12.5)::

    xor: pass 1, 1994 of 17153 sized gates under 40 ps go back to x2
    xor: pass 2, 2 of 15159 sized gates under 40 ps go back to x2
    xor: pass 3, 0 of 15157 sized gates under 40 ps go back to x2
    xor: 13510 XOR gates with over 100 ps of slack on global-route parasitics taken to xp5, 1647 kept at x2 for slew or capacitance
    slack: 6_1_xor        clk_core  setup  slow     -521.5    -71013.9    733

Setup stayed at -521.5 ps. Placed ahead of the stage's repair it stopped
repair_design with EST-0104 as in 4.2, so the flow takes the sizes after
the stage's repairs, on its final route (commit 68fd158).

4.4 Delay cells for hold (not in the flow)
------------------------------------------

The HB delay cells were made available to the hold repair after the tree
(run S12.5): it still placed 3,775 BUFx2_ASAP7_75t_R and no delay cell.
Why was not established; the resizer may keep the buffer list that it made
at the session's first repair. The trial went no further.
Release 1.1's trial of delay cells (S9.2) had cut the hold buffers after the
tree from 3,773 to 1,638, but a delay cell on a 30.8 fF routed net cost
389 ps of setup. Most hold chains are a single buffer (3,368 of the 4,274
sink pins behind hold buffers sit one buffer deep, run S12.2), so a delay
cell in place of a BUFx2 saves a cell only on the longer chains.

5. Builds
=========

Four builds were made from clean checkouts with
``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record``. Their figures are
listed below.

======  ========  ====================================  ==========  ==========  =========================================
Run     Commit    Flow                                  Global      Detailed    End
                                                        route WNS   route WNS
======  ========  ====================================  ==========  ==========  =========================================
S12.1   4d13e90   release 1.2                           -130.2 ps   -73.1 ps    ECO round 2 crashed (signal 11)
S12.8   9361a7b   S12.1 from its detailed route, ECO    as S12.1    as S12.1    four ECO rounds, setup and hold met in
                  setup repair without buffer removal                           both modes, views and own checks passed,
                                                                                sign-off run not finished
S12.4   dc6b975   drivers sized, larger scan flops      n/a         n/a         stopped at the tree stage
S12.6   68fd158,  drivers sized, larger scan flops,     -74.6 ps    -63.2 ps    ECO rounds 1 and 2 at -32.8 and -41.6 ps,
        9361a7b   XOR sizes at global route                                     round 3 not finished
======  ========  ====================================  ==========  ==========  =========================================

S12.1 is release 1.2's flow on a clean checkout. Its first ECO round left
shift-mode hold at -23.9 ps, and the second crashed the resizer in its
setup repair::

    Signal 11 received
    ... rsz::Resizer::stitchTrees
    ... rsz::UnbufferMove::doMove

Commit 9361a7b runs the ECO setup repair with -skip_buffer_removal. S12.8
repeated S12.1's ECO stage from its detailed route with only that change.
Its four rounds ended with setup and hold met in both modes. The finish
stage, the views and the own checks passed (gds-layers, scan, reset and
the others), but the sign-off run was stopped before it ended,
so S12.8 has no verdict.

S12.4 built the driver sizing and the larger scan flops (commit dc6b975)
and was stopped at the tree stage (section 4.1). S12.6 built commit
68fd158, with all three fixes on, and moved to commit 9361a7b during its
global route, since the two differ only in the ECO script and checks. Its
placement repair sized 676 of 1,094 drivers and left 51,494 cells. The
hold classes after the tree had 1,551 endpoints (port to register 806 at
-20.6 ps mean, SRAM write data 290, scan input 414). Global route read
-74.6 ps against S12.1's -130.2 ps, and the XOR step then sized 14,271
gates with setup unchanged. Detailed route read -63.2 ps on 69 clk_core
endpoints, and +5.5 ps on clk_noc.

Its ECO rounds missed setup on one ingress path, from u_ingress.depth[5]
to the status register fail_status[0]: -32.8 ps after round 1 and
-41.6 ps after round 2, where the repair's own estimate had read +16.6 ps.
The path has an OA21x2 driving 28.4 fF with 64 ps of wire delay. This is
the class of release 1.2's run S11.4 (the ECO's estimate against the
extraction on the ingress nets). The run was stopped in round 3, so
whether more rounds close it is not known.

6. Outcome
==========

The causes of the repair cells are in sections 1 to 3, and each fix is
measured in section 4. None is proven by a closed build, so the flow's
defaults are release 1.2's:

====================  ===========================  ========  ===========================
Setting               Fix                          Default   Measured
====================  ===========================  ========  ===========================
DRIVE_SIZE_SLEW_PS    Drivers sized before         empty     3,409 to 1,276 buffers,
                      placement repair                       +1.3 mW (S12.3, S12.4)
REPAIR_FLOP_CELLS     SDFHx2 to SDFHx4 in repair   empty     with the line above
XOR_GR_SLACK_PS       XOR sizes on the final       empty     13,510 to 14,271 gates,
                      global route                           setup unchanged (S12.5,
                                                             S12.6)
====================  ===========================  ========  ===========================

The ECO setup repair without buffer removal stays in the flow, since the
crash in S12.1 ended a build of the default flow. The power goal (95 mW)
and the placed-cell goal (55,200) stay open at release 1.2's figures,
108.48 mW and 60,913 cells.
