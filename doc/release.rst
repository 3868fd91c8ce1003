.. ----------------------------------------------------------------------------
.. release.rst  Release 1.3 of mpv
.. ----------------------------------------------------------------------------

=========================================
Ribwort-MPV verifier slice: release 1.3
=========================================

1. Release
==========

Release 1.3 of ``mpv`` is the full-size design, synthesized from the RTL
frozen at commit 1bbacb2 with the SRAM clock gates of commit defdb1a and the
power-up handshake mend of commits 953c5ae to e2b53cb, and placed, clocked,
routed and repaired by the flow of commit 68d1839. The release build is run
S14.1: ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` with the
checkout at 68d1839 on the build folder of run S13.3, the clean build of
commit 35a358b. The stage stamps hash their inputs' content, and 68d1839
changed only the inputs of extraction and the later stages, so S14.1
restarted at extraction on S13.3's detailed route (runs/020). Run S14.2 is
the same command from a clean checkout of 68d1839 with an empty build folder
(section 3). The block is not signed off: the static IR drop and the own
goals stay open.

What changed since release 1.2 (run S11.1, commit d316cf6):

* Power-up handshake: in_tready and res_tvalid are ANDed with the rst_core_n
  port through two AND2x2 kit cells, so that no transfer completes while the
  port is low, from the first edge of the power-up reset; the root table is
  written from a register one cycle after the take (review row R42,
  runs/019). The 263 flops of that register are in the scan chains (9,413
  flops), and the outline stays as frozen by CORE_ROWS = 516.
* Routed timing reads the extracted SPEF at each corner before the SDC and
  again after it, as sign-off does. The port budgets count from a reference
  register chosen from the arrivals at the time the SDC is read; chosen on
  placement estimates, the flow's gate read pt_in hold at FF 11 ps
  optimistic, and run S13.3 failed sign-off's hold by 1.6 ps (runs/020).
* The ECO setup repair runs without buffer removal, which crashed the
  resizer in run S12.1 (runs/018). The repair-cell and XOR fixes tried after
  release 1.2 are settings that are off.

Release 1.3 against release 1.2:

==============================  ==========================  ==========================
Figure                          Release 1.2 (S11.1)         Release 1.3 (S14.1)
==============================  ==========================  ==========================
Verdict of ``make signoff``     OPEN: ir, goals             OPEN: ir, goals
Setup, worst, SS                +12.5 ps                    +10.6 ps
Hold, worst, FF                 +2.1 ps                     +1.1 ps
Port-register skew, SS, func    43.0 ps clk_core            37.4 ps clk_core
Clock slew at register pins     40.9 ps                     21.9 ps
Workload power, TT              108.48 mW                   108.08 mW
Drop, VDD / VSS                 6.26% / 6.17%               6.40% / 6.19%
Synthesized cells               49,327                      49,875
Placed logic cells              60,913                      60,299
Scan flops                      9,150                       9,413
Wire length                     1.05 m                      1.05 m
Own checks                      all pass                    all pass
==============================  ==========================  ==========================

2. Hand-off
===========

``make views`` writes the hand-off into build/mpv/views from the final
routed database of the last ECO round (the first in run S14.1). The files
are listed below, and the integration notes give how each is made and read.

========================================  ===========================================================
File                                      Contents
========================================  ===========================================================
mpv.gds                                   Layout with fill on M1 to M7, the macros as empty cells
mpv.lef                                   Abstract: origin, size, pins on M4 and M5, M1 to M7
                                          obstructed, VDD and VSS pins at the M7 strap ends
mpv.v, mpv_lvs.v                          Timing netlist, and the power-connected netlist for LVS
mpv_slow.spef, mpv_typical.spef,          Extracted parasitics (one rule set serves every corner)
mpv_fast.spef
mpv_slow.lib, mpv_typical.lib,            Timing models at SS, TT and FF, func mode, one session a
mpv_fast.lib                              corner
model_check_CORNER.txt                    One input arc, one output arc and the clock pin
                                          capacitance of each model against the block's report
mpv_func.sdc, mpv_shift.sdc               The constraints of each mode, with a header for the top
mpv_func_model_CORNER.sdc                 The constraints that each timing model was written from
mpv.pins, stack.tcl                       Pin order, and the script that writes the seven-layer
                                          technology files
========================================  ===========================================================

``make check-views`` found 941 signal ports and the two supplies in
agreement across the abstract, both netlists, the three models and the
pin order, with every pin on the edge and layer that the pin order gives
(run S14.1).

3. Verdict
==========

The outcome of the release runs is listed below.

======  ============================================  ==============================================
Run     Command                                       Outcome
======  ============================================  ==============================================
S14.1   ``make signoff NUM_THREADS=8                  SIGNOFF OPEN: 26 checks pass, ir and goals
        SIGNOFF_ARGS=--record``, checkout at          are open; every own check passes
        68d1839, restarted at extraction on
        S13.3's build
S14.2   The same from a clean checkout of 68d1839     SIGNOFF OPEN: 26 checks pass, ir and goals
        with an empty build folder                    are open; every own check passes. final.def
                                                      and final.v byte for byte those of S14.1
                                                      (same md5), and the same --record figures
S14.3   ``signoff run signoff/mpv.toml --release``    SIGNOFF FAIL: 27 checks pass (the record
        on S14.1's build                              check among them), and ir and goals fail
                                                      under the release bars
======  ============================================  ==============================================

4. Open items
=============

The open items are listed below with their figures from run S14.1 and
what limits them.

===========  ==========================================  ==================================================
Check        Figure                                      Cause
===========  ==========================================  ==================================================
ir           6.40% on VDD, 6.19% on VSS at 108.08 mW     Feeds only at the north and south strap ends,
             against 3%, worst at wire7754 at the        with M7 at 23.15% of its tracks; the ring draws
             ring's west edge (185.9, 77.5) um           its power over the full height between them.
                                                         Four attempts are recorded (runs/011, runs/017):
                                                         the M7 left under the 25% cap takes about a
                                                         tenth off the drop, so 3% needs about half the
                                                         power or feeds inside the die.
goals        power_mw 108.08 mW against the own goal     SRAMs 42.1 mW (36 of them the specification's
             of 95 mW                                    fixed 4 mW each), registers 20.1, logic 27.1,
                                                         clock tree 9.2, wire buffers 7.4, hold buffers
                                                         2.3 (runs/016, release 1.2's build). Two fixes
                                                         after release 1.2 (clock leaves, XOR sizes) are
                                                         in runs/017 and are off.
goals        placed_cells 60,299 against 55,200          49,875 synthesized cells and about 10,400
                                                         repair and tree cells: port, clock, hold, wire
                                                         and slew buffers (counted by cause on release
                                                         1.2's build in runs/018)
===========  ==========================================  ==================================================

The select mutant of load_right (mutant 100) has no test that catches it:
it differs only on a pair job with its sibling on the left, which no
bench run takes (the pair-shape checker, run S8.3). The property proof on
smtbmc and z3 (make check-formal, run S9.5) holds to depth 16, but its
induction was undecided after 30 minutes, so it is not proven equivalent.

The flow's timing gate, reading the parasitics as sign-off does, gave
the worst hold at FF as +1.1 ps on the skid buffer into the sibling FIFO's
write data, as sign-off did; the ECO's hold margin of 5 ps is the flow's
reading on the placement estimate of the changed nets, and the route took
up to 4 ps of it. Hold at FF has 1.1 ps left.

5. Earlier releases
===================

Release 1.2 (run S11.1, commit d316cf6) ended SIGNOFF OPEN on ir and goals
with setup +12.5 ps and hold +2.1 ps, and its ``--release`` run (S11.8)
failed ir and goals under the release bars. It had the power-up handshake
defect of review row R42: in the first two clk_core edges of the power-up
reset, in_tready and res_tvalid followed the power-up state of their
registers, so a sink that held res_tready high could take a result word
that no batch had made. Release 1.1 (run S8.1, commit af82af0) ended OPEN on
ir alone; it predates the power goal.

6. Corrections to release 1.1
=============================

Release 1.1's verdict is that of one route, not of its commit. A second
clean-checkout build of the same flow on another host (run S9.0) repeated
S8.1 through the global route, but its detailed route came out different,
and its three ECO rounds, which routed every net again, left func and
shift hold at -9.5 ps at FF on 11 endpoints (the compare register into the
ingress batch id), so it ended SIGNOFF FAIL on slack with ir open. Its
finish stage wrote the GDS and views from that route. A detailed route
repeats exactly on one host at a fixed thread count and differs between
hosts (runs S9.1 and S9.3). The hold figure of S8.1 (+5.5 ps at FF)
therefore holds for the build of S8.1 only, and another build of af82af0
can miss hold. The flow after commit 2f41f29 reroutes only the nets that an
ECO round changes, repeats the rounds until its own extraction meets setup
and hold, and fails instead of writing a GDS otherwise (run record
015_repeatable_eco).

The drop figure of release 1.1 (7.13% on VDD, 7.01% on VSS) took the
flow's fitted wire resistance, which set_layer_rc had written into the
final database's layers, in place of the kit's sheet resistance. Read
again with the kit's resistance, the routed database of run S9.6, whose
placement, tree and global route repeat S8.1's, gave 6.28% and 6.21% (run S10.3, run record 016_eco_convergence_power). Release 1.1's
drop is therefore overstated by about 0.85 points; it still exceeds 3%.

7. What was not run
===================

The DRC deck ran on its 87 sampled windows of 435. The checkout of run
S14.1 lay beside the locked limits, and the lock check passed there.
The asap7 kit has no LVS deck: signoff traced the GDS's metal and vias to
the cells' pins and extracted no device. The abstract and
the timing models were not tried in a top-level flow, and the timing
models hold the functional mode only. Figures that rest on the SRAM views
(their timing, power and the IR drop) are estimates, since those views are
typical only.
