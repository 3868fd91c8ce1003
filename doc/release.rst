.. ----------------------------------------------------------------------------
.. release.rst  Release 1.0 of mpv
.. ----------------------------------------------------------------------------

=========================================
Ribwort-MPV verifier slice: release 1.0
=========================================

1. Release
==========

Release 1.0 of ``mpv`` is the full-size design, synthesized from the RTL
frozen at commit 1bbacb2 with the SRAM clock gates of commit defdb1a, and
placed, clocked, routed and repaired by the flow of commit 8a4fbbd. The
release build was made by ``make signoff`` from a clean checkout of that
commit with no build folder (run S7.6). The release commit, 7f9369d, adds
the records, these documents and the pending list that matches the build.
Between the two, commit 0ee953a rewrote the views script with identical
output apart from the SPEF date line (checked on the views of run S6.7), and
commit fe20a14 added the late-leaf move to the routed ECO, which the release
build does not contain. No clean build of the release commit itself was
made. The block is not signed off, because clocks and IR stay open.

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
(run S7.6).

3. Verdict
==========

The outcome of the release runs is listed below. All three read the build
of run S7.6.

======  ============================================  ==============================================
Run     Command                                       Outcome
======  ============================================  ==============================================
S7.6    ``make signoff SIGNOFF_ARGS=--record`` from   SIGNOFF FAIL: 23 checks pass, ir and clocks
        a clean checkout of 8a4fbbd                   open, and slack and electrical fail only on
                                                      their pending rows, which the commit still
                                                      held although every item passed; every own
                                                      check passes
S7.10   ``signoff run signoff/mpv.toml --record``     SIGNOFF OPEN: 25 checks pass, ir and clocks
        with the release's pending list               open
S7.9    ``signoff run signoff/mpv.toml --release``    SIGNOFF FAIL: 26 checks pass, and ir and
        with the release's pending list               clocks fail under the release bars
======  ============================================  ==============================================

4. Open items
=============

Each open item is listed below with its figure from run S7.6 and what
limits it.

===========  ==========================================  ==================================================
Check        Figure                                      Cause
===========  ==========================================  ==================================================
clocks       Port registers 65.7 ps from the clk_core    Nine result registers hang on leaves behind a
             mean against 46.9 ps                        repeater 48 um from its branch buffer. The ECO of
                                                         commit fe20a14 hangs such leaves on an earlier
                                                         tap and brought them within 36.2 ps on a trial
                                                         route (run S7.7), but it is not in this release.
ir           7.13% on VDD, 7.01% on VSS at 108.7 mW      Feeds only at the north and south strap ends,
             against 3%                                  with M7 at 23.15% of its tracks. Three attempts
                                                         are recorded, and 3% needs about half the power,
                                                         half the M7 tracks or feeds inside the die.
===========  ==========================================  ==================================================

5. What was not run
===================

The DRC deck ran on its 87 sampled windows of 435. The lock check found
no locked limits beside the clean checkout, which lies outside the
project's working folder, so it was not applicable there. The abstract and
the timing models were not tried in a top-level flow, and the timing
models hold the functional mode only. Figures that rest on the SRAM views
(their timing, power and the IR drop) are estimates, since those views are
typical only. No clean build has been made with the ECO of commit fe20a14.
