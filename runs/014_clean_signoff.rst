.. ----------------------------------------------------------------------------
.. 014_clean_signoff.rst  Clean-checkout build with the late-leaf ECO
.. ----------------------------------------------------------------------------

=======================================================================
Runs S8.1 to S8.3: clean-checkout build with the late-leaf ECO, release
=======================================================================

1. The pending list before the build
====================================

The clean builds S7.1 and S7.6 ended SIGNOFF FAIL on pending rows whose
items had passed ("nothing fails under the pending row ... remove the
row"). Before S8.1 the list was set to what the evidence gave: the routed
ECO of commit fe20a14, which hangs a late free-running leaf on an earlier
tap, passed clocks, slack and electrical on the release route in two
rounds (run S7.11), so the mpv:clocks row was removed (commit af82af0).
Only mpv:ir and the own row ir_grid stayed. Had clocks failed, the verdict
would have been FAIL on clocks instead of OPEN; it passed.

2. Run S8.1: make signoff from a clean checkout of af82af0
==========================================================

Commit af82af0 was cloned into a fresh folder with no build folder, and
``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` ran from synthesis to
the own checks in 4 h 11 min. The stages up to detailed routing repeat
run S7.6 exactly (the same slack lines at every stage), as the flow inputs
up to them are unchanged; global routing took 3,966 s here against
2,675 s in S7.6 on the same thread count, and detailed routing 2,393 s.
The routed ECO rounds differ from S7.6 only by the late-leaf move.

The flow's clock report on the detailed route, before any ECO round, put
the clk_core port registers from -35.7 to +91.8 ps of the mean at SS.
The three ECO rounds then did this (flow logs 6_4_eco*_func.log):

=====  ========================================================  =================================
Round  Edits                                                     clk_core slack at the round's
                                                                 start and after its repair
=====  ========================================================  =================================
1      30 constant outputs' port buffers moved to their pins     setup -118.3 to +15.7 ps,
       with own ties; the compare clock branch buffer and the    hold -22.2 to +5.0 ps (FF);
       repeater wire4333 moved to the centre of their loads;     shift hold -21.5 to +8.7 ps
       123 drivers sized up and 46 buffers for slew; 277 cells
       legalized
2      7 drivers sized up; three free-running leaves             setup +11.2 ps,
       (clkbuf_leaf_20, 21, 22, port registers up to +41.9 ps)   hold -14.0 to +5.1 ps (FF)
       moved from the repeater's net to the earlier buffer-only
       tap clknet_3_2_0 (arrival 305.4 ps); 31 cells legalized
3      1 driver sized up (a ring stage 3 scan flop); 44 cells    setup +9.1 to +17.8 ps,
       legalized                                                 hold -8.4 to +5.0 ps (FF)
=====  ========================================================  =================================

After the third round the flow's clock report gave the clk_core port
registers -34.8 to +13.8 ps of the mean at SS (from +91.8 ps), and every
ECO route ended with no router violation. Signoff's verdict
(runs/excerpts/s8_1_signoff_verdicts.txt)::

    PASS  electrical   13 of 13 items passed, 298 s
    PASS  slack        36 of 36 items passed, 302 s
    PASS  clocks       16 of 16 items passed, 772 s
    OPEN  ir           0 of 2 items passed, 832 s
            fail drop/VDD: 7.1251 % (at most 3), 49.9 mV at wire1723 (185.814, 76.95)
            fail drop/VSS: 7.0057 % (at most 3), 49 mV at wire9785 (223.398, 71.28)
    SIGNOFF OPEN mpv (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed (runs/excerpts/s8_1_own_checks.txt). The figures
against the release build S7.6:

=====================================  =====================  =====================
Figure                                 S7.6 (8a4fbbd)         S8.1 (af82af0)
=====================================  =====================  =====================
Setup, clk_core, SS                    +14.9 ps               +16.6 ps
Hold at FF / TT / SS                   +2.1 / +11.6 / +23.0   +5.5 / +12.5 / +24.0
Port registers from the mean, SS       65.7 ps (9 of 585)     34.8 ps (0 of 585)
Port registers from the mean, TT / FF  57.5 / 54.2 ps         25.6 / 20.8 ps
clk_noc port registers, SS             under 41.7 ps          21.4 ps
Clock slew at TT, worst pin            under 60 ps            23.7 ps
Worst slew, SS                         under 320 ps           307.4 ps
IR drop VDD / VSS                      7.13% / 7.01%          7.13% / 7.01%
Power, workload at TT                  108.7 mW               108.6 mW
Cell area                              9,656 um2              9,610.5 um2
Placed logic cells                     62,726                 62,109
Synthesized cells                      49,327                 49,327
Signoff verdict                        FAIL (stale rows)      OPEN (ir)
=====================================  =====================  =====================

The worst setup path is ring stage 3 to stage 0 (state_q[151] to
state_q[1103]); the worst hold path at FF ends on the sibling FIFO's data
input wd_in[73], the place where run S7.8 lost hold in a reroute. The
earliest port register is an ingress skid register (data_q[230]) at
-34.8 ps; no result register is late any more.

The routed picture is doc/mpv_routed.png and the VDD drop map doc/mpv_ir.png,
both of this build (``scripts/ir_map.py`` on ir/VDD.voltage.csv with the
final DEF and the three SRAM LEFs). The drop is unchanged from S7.6, since
the grid and the placement are the same, and the three attempts of the
record of runs S5.1 to S5.9 stand.

3. Run S8.2: signoff --release on the build of S8.1
===================================================

``signoff run signoff/mpv.toml --release --out build/signoff/release -j 8``
on the same build (runs/excerpts/s8_2_release_verdicts.txt)::

    FAIL  ir           0 of 2 items passed, 816 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL mpv (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars fail only the drop, the open item. The record check
compared the 18 figures with runs/signoff.csv as written by S8.1 and
passed.

4. Run S8.3: the select mutant of load_right
============================================

Mutant 100 ('!current_pair' stuck at 1 in 'capture_first &&
!current_pair', the logic of u_select.load_right) survived in run S7.6
and in CI. It differs from the design only at the first capture of a pair
job whose sibling is on the left, where it also loads the right half of
the absorb register. No such job exists while indices strictly increase:
two queue heads that share a parent are 2k and 2k + 1, so a pair job's
first node is even. No test can therefore catch the mutant at the ports.
The assertions run (``make check-assertions``, commit 3f516e0) now binds a
checker to the select unit that asserts at every job taken that a pair
job does not carry its sibling on the left, and counts the pair jobs:

    PASS pair_shape: 5931 pair jobs taken over 12 runs, none with its sibling on the left
    PASS pair_shape_fault: +test=directed stops on [91000] %Error: pair_shape.sv:23: Assertion failed in mpv_tb.dut.u_select.u_pair_shape_check: pair_shape: a pair job with its sibling on the left

The fault case edits the merge to give every job its sibling on the left,
and the checker stops it. The count was also seen to fail once: with the
checker's counter disabled the run script reported "1 of 1 runs report
pair jobs, 0 taken in all" and exited 1. This is evidence from the bench
runs, not a proof that no input reaches such a job. In S8.1 and S8.2,
signoff set mutant 100 aside by rule and drew another ("changes only a
RAM's idle pins, unused reads or order of words, or scan mode"); the two
survivors there, 13 (ingress index_write) and 110 (merge push_valid),
each stop the bench on the queue-write assertions in the same run.
CI on a clean clone of 3f516e0 with an empty home ran check-assertions
among its steps: 11 passed, 0 failed (about 16 min).

5. What was not run
===================

The assertions run is not one of the own checks of ``make signoff``; the
pair-shape checker ran on its own (S8.3) and in CI. No clean
build of the later commits was made: they change the assertion script,
the documents, the records and the pending reasons only, none of the
flow's inputs. The DRC deck ran on its 87 sampled windows of 435. The lock
check was not applicable in the clean clone, which has no locked limits
beside it.
