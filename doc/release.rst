.. ----------------------------------------------------------------------------
.. release.rst  Release 1.0 of mpv
.. ----------------------------------------------------------------------------

=========================================
Ribwort-MPV verifier slice: release 1.0
=========================================

1. Release
==========

Release 1.0 of ``mpv`` is the full-size design, synthesized from the RTL
frozen at commit 1bbacb2 with the SRAM clock gates of commit defdb1a,
placed, clocked, routed and repaired by the flow of commit ccb0af3. The
release commit adds only records and documents to that flow. The block is
not signed off: ``make signoff`` on its build ends SIGNOFF OPEN with four
checks open, and ``signoff run --release`` on the same build fails on
those four.

2. Hand-off
===========

``make views`` writes the hand-off into build/mpv/views from the final
routed database of the second ECO round. The files are listed below, and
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
(run S6.7).

3. Verdict
==========

The outcome of the release runs is listed below.

======  ============================================  ==============================================
Run     Command                                       Outcome
======  ============================================  ==============================================
S6.7    ``make signoff SIGNOFF_ARGS=--record``        SIGNOFF OPEN: 24 checks pass, ir, slack,
                                                      clocks and electrical open; every own check
                                                      passes
S6.8    ``signoff run signoff/mpv.toml --release``    SIGNOFF FAIL: 25 checks pass (the record check
                                                      among them, against the figures of S6.7), and
                                                      the four open checks fail under the release bars
======  ============================================  ==============================================

4. Open items
=============

Each open item is listed below with its figure from run S6.7 and what
limits it.

===========  ==========================================  ==================================================
Check        Figure                                      Cause
===========  ==========================================  ==================================================
slack        Hold -1.3 ps at FF on 2 endpoints, in       The second ECO round's full reroute moved the
             both modes; setup +5.0 ps at SS             sibling FIFO's data inputs by a few ps. A third
                                                         round outside the flow passed every slack item
                                                         (run S6.9) but is not in this release.
clocks       Port registers 66.9 ps from the clk_core    Nine result registers sit behind the result clock
             mean against 46.9 ps                        gate's leaves, late after their port buffers.
electrical   53 slew misses at SS, 18 at TT, 5 at FF     The 25 constant result bits share one tie cell,
                                                         whose port buffers stand 300 um from their pins,
                                                         and the test_mode net to the ring's clock gates
                                                         runs across the ring from one buffer. The ECO's
                                                         slew repair leaves nets on ports alone.
ir           7.15% on VDD, 7.00% on VSS at 108.7 mW      Feeds only at the north and south strap ends,
             against 3%                                  with M7 at 23.15% of its tracks. Three attempts
                                                         are recorded, and 3% needs about half the power,
                                                         half the M7 tracks or feeds inside the die.
===========  ==========================================  ==================================================

5. What was not run
===================

``make signoff`` ran in the working build of the session, not from an
empty build folder. Every stage from the floorplan on was rebuilt in that
session from the committed scripts, and synthesis was taken from the
build by its content stamp, unchanged since the RTL change of commit
defdb1a. The DRC deck ran on its 87 sampled windows of 435. The abstract
and the timing models were not tried in a top-level flow, and the timing
models hold the functional mode only. Figures that rest on the SRAM views
(their timing, power and the IR drop) are estimates, since those views are
typical only.
