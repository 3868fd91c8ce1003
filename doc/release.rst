.. ----------------------------------------------------------------------------
.. release.rst  Release 1.2 of mpv
.. ----------------------------------------------------------------------------

=========================================
Ribwort-MPV verifier slice: release 1.2
=========================================

1. Release
==========

Release 1.2 of ``mpv`` is the full-size design, synthesized from the RTL
frozen at commit 1bbacb2 with the SRAM clock gates of commit defdb1a, and
placed, clocked, routed and repaired by the flow of commit d316cf6. The
release build was made by ``make signoff NUM_THREADS=8
SIGNOFF_ARGS=--record`` from a clean checkout of that commit with no build
folder (run S11.1, runs/017_power_at_causes.rst). The block is not signed
off: the static IR drop and the own power goal stay open.

What changed since release 1.1 (run S8.1, commit af82af0):

* Routed ECO: each round routes again only the nets that it changes, the
  rounds repeat on their own extraction until setup and hold are met in
  both modes at every corner (at most five), and the flow fails instead of
  writing a GDS or view when the last round misses (runs/015). Late clock
  leaves move in round 1 only; a route that stops on DRT-1231 is tried
  again with the named pins' nets and their neighbours' wires removed; the
  nets of markers that a route leaves are routed again (runs/016). In
  S11.1 the rounds met extracted timing after two rounds.
* Scan chains are ordered by clock leaf after the tree, and setup is
  repaired at global route with a 10 ps margin.
* The final database carries the kit's wire and cut resistance, which
  signoff's drop check reads; release 1.1's drop had taken the flow's
  fitted estimate (section 5).

Release 1.2 against release 1.1:

==============================  ==========================  ==========================
Figure                          Release 1.1 (S8.1)          Release 1.2 (S11.1)
==============================  ==========================  ==========================
Verdict of ``make signoff``     OPEN: ir                    OPEN: ir, goals
Setup, worst, SS                +16.6 ps                    +12.5 ps
Hold, worst, FF                 +5.5 ps                     +2.1 ps
Port-register skew, SS          34.8 ps clk_core            43.0 ps clk_core
Clock slew at register pins     23.7 ps                     40.9 ps
Workload power, TT              108.6 mW                    108.48 mW
Drop, VDD / VSS                 7.13% / 7.01% (fitted R)    6.26% / 6.17% (kit's R)
Placed logic cells              62,109                      60,913
Wire length                     1.05 m                      1.05 m
Own checks                      all pass                    all pass
==============================  ==========================  ==========================

The power goal (power_mw at most 95 mW) was added to the configuration
after release 1.1, so release 1.1 had no goals item open.

2. Hand-off
===========

``make views`` writes the hand-off into build/mpv/views from the final
routed database of the last ECO round (the second in run S11.1). The files are listed below, and
the integration notes give how each is made and read.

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
(run S11.1).

3. Verdict
==========

The outcome of the release runs is listed below. Both read the build of
run S11.1.

======  ============================================  ==============================================
Run     Command                                       Outcome
======  ============================================  ==============================================
S11.1   ``make signoff NUM_THREADS=8                  SIGNOFF OPEN: 26 checks pass, ir and goals
        SIGNOFF_ARGS=--record`` from a clean          are open; every own check passes
        checkout of d316cf6
S11.8   ``signoff run signoff/mpv.toml --release``    SIGNOFF FAIL: 27 checks pass (the record
                                                      check among them), and ir and goals fail
                                                      under the release bars
======  ============================================  ==============================================

4. Open items
=============

The open items are listed below with their figures from run S11.1 and
what limits them.

===========  ==========================================  ==================================================
Check        Figure                                      Cause
===========  ==========================================  ==================================================
ir           6.26% on VDD, 6.17% on VSS at 108.5 mW      Feeds only at the north and south strap ends,
             against 3%, worst at wire1723 at the        with M7 at 23.15% of its tracks; the ring draws
             ring's west edge (185.8, 77.0) um           its power over the full height between them.
                                                         Four attempts are recorded (runs/011, runs/017):
                                                         the M7 left under the 25% cap takes about a
                                                         tenth off the drop, so 3% needs about half the
                                                         power or feeds inside the die.
goals        power_mw 108.48 mW against the own goal     SRAMs 42.1 mW (36 of them the specification's
             of 95 mW                                    fixed 4 mW each), registers 20.1, logic 27.1,
                                                         clock tree 9.2, wire buffers 7.4, hold buffers
                                                         2.3 (runs/016). Two fixes after the release
                                                         (clock leaves, XOR sizes) are in runs/017.
===========  ==========================================  ==================================================

The select mutant of load_right (mutant 100) has no test that catches it:
it differs only on a pair job with its sibling on the left, which no
bench run takes (the pair-shape checker, run S8.3). The property proof on
smtbmc and z3 (make check-formal, run S9.5) holds to depth 16, but its
induction was undecided after 30 minutes, so it is not proven equivalent.

5. Corrections to release 1.1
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

6. What was not run
===================

The DRC deck ran on its 87 sampled windows of 435. The clean checkout of
run S11.1 lay beside the locked limits, and the lock check passed there.
The asap7 kit has no LVS deck: signoff traced the GDS's metal and vias to
the cells' pins and extracted no device. The abstract and
the timing models were not tried in a top-level flow, and the timing
models hold the functional mode only. Figures that rest on the SRAM views
(their timing, power and the IR drop) are estimates, since those views are
typical only.
