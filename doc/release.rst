.. ----------------------------------------------------------------------------
.. release.rst  Release 1.1 of mpv
.. ----------------------------------------------------------------------------

=========================================
Ribwort-MPV verifier slice: release 1.1
=========================================

1. Release
==========

Release 1.1 of ``mpv`` is the full-size design, synthesized from the RTL
frozen at commit 1bbacb2 with the SRAM clock gates of commit defdb1a, and
placed, clocked, routed and repaired by the flow of commit af82af0. The
release build was made by ``make signoff NUM_THREADS=8
SIGNOFF_ARGS=--record`` from a clean checkout of that commit with no build
folder (run S8.1). It differs from release 1.0 (run S7.6, commit 8a4fbbd)
in the routed ECO of commit fe20a14, which hangs late free-running clock
leaves on an earlier tap and so closes the port-register skew, and in the
pending list, which holds only the drop. The commits after af82af0 change
the assertions run, the documents, the records and the pending reasons,
none of the flow's inputs; no clean build of them was made. The block is
not signed off, because the static IR drop stays open.

2. Hand-off
===========

``make views`` writes the hand-off into build/mpv/views from the final
routed database of the third ECO round. The files are listed below, and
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
(run S8.1).

3. Verdict
==========

The outcome of the release runs is listed below. Both read the build of
run S8.1.

======  ============================================  ==============================================
Run     Command                                       Outcome
======  ============================================  ==============================================
S8.1    ``make signoff SIGNOFF_ARGS=--record`` from   SIGNOFF OPEN: 26 checks pass and ir is open;
        a clean checkout of af82af0                   every own check passes
S8.2    ``signoff run signoff/mpv.toml --release``    SIGNOFF FAIL: 27 checks pass (the record
                                                      check among them), and ir fails under the
                                                      release bars
======  ============================================  ==============================================

4. Open items
=============

The open item is listed below with its figure from run S8.1 and what
limits it.

===========  ==========================================  ==================================================
Check        Figure                                      Cause
===========  ==========================================  ==================================================
ir           7.13% on VDD, 7.01% on VSS at 108.6 mW      Feeds only at the north and south strap ends,
             against 3%, worst in the ring at            with M7 at 23.15% of its tracks. Three attempts
             (185.8, 77.0) um                            are recorded, and 3% needs about half the power,
                                                         half the M7 tracks or feeds inside the die.
===========  ==========================================  ==================================================

The select mutant of load_right (mutant 100) has no test that catches it:
it differs only on a pair job with its sibling on the left, which no
bench run takes (the pair-shape checker, run S8.3), and signoff set it
aside by rule in S8.1. This rests on the bench runs, not on a proof.

5. Correction: the build does not repeat its hold figure
=========================================================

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

The DRC deck ran on its 87 sampled windows of 435. The lock check found
no locked limits beside the clean checkout, which lies outside the
project's working folder, so it was not applicable there. The abstract and
the timing models were not tried in a top-level flow, and the timing
models hold the functional mode only. Figures that rest on the SRAM views
(their timing, power and the IR drop) are estimates, since those views are
typical only.
