.. ----------------------------------------------------------------------------
.. 013_clean_release.rst  Slew and clock fixes, clean-checkout release runs
.. ----------------------------------------------------------------------------

===============================================================
Runs S7.1 to S7.11: slew and clock fixes, clean-checkout builds
===============================================================

1. Slew at its cause in the routed ECO (S7.2)
=============================================

The 53 slew misses of S6.7 at SS had two causes (section 1 of the record
of runs S6.1 to S6.9). The 25 constant result bits shared one TIELOx1, and
their BUFx2 port buffers were placed beside it, 297 to 309 um from their
pins. The other nets pass on their Steiner trees, which is what
repair_design judges, and miss only on the detoured route. The ECO's
repair_design found 27 such nets in S6.9 and inserted 8 buffers, and the
misses stayed.

The routed ECO now makes two edits before its repair, both in
flow/eco_setup.tcl. Each port buffer of a constant output that stands more
than 20 um from its pin moves to the pin and takes a tie cell of its own
there. Then, in up to three passes on the extracted parasitics, the driver
of each net over the slew limit at any corner takes the smallest size of
its cell with twice the drive (BUFx2 to BUFx4, SDFHx1 to SDFHx2, NOR2x1 to
NOR2x2), and a driver already at eight times the unit drive, or without a
larger size, gets a buffer half way to each load over the limit. The four
ring clock gates' SE pins on the test_mode net, driven by a BUFx16f, got
such buffers. The resizer's insert_buffer stopped on parasitics
that are part estimate and part SPEF (EST-0104), so the buffers are made in
the database, and the estimate and the SPEF are read again without the
changed nets before repair_design.

S7.2 ran these edits as a fourth ECO round on the route of S6.9, outside
the flow (6 threads), then the finish stage and ``signoff run --only
slack,electrical,clocks``::

    FAIL  electrical   11 of 13 items passed, 258 s
            fail slew/func/SS: 1 pins over; worst _49844_/A1 0.332 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 259 s

The remaining pin is on a net that the round's own reroute lengthened. The
flow's extraction read it at 332 ps too, so the slew report in the ECO now
takes its limit 10% under the 320 ps (288 ps), as repair_design's margin
does. With that margin the next round (S7.5) passed electrical.

=====================================  ============  ============  ============
Figure                                 S6.7          S7.2          S7.5
=====================================  ============  ============  ============
ECO rounds                             2             4             5
Slew misses at SS / TT / FF            53 / 18 / 5   1 / 0 / 0     0 / 0 / 0
Worst slew at SS                       596 ps        332 ps        under 320 ps
Setup, clk_core, SS                    +5.0 ps       +12.0 ps      +7.0 ps
Hold at FF                             -1.3 ps       +2.2 ps       +5.3 ps
=====================================  ============  ============  ============

2. Port registers of the result interface
=========================================

Nine result registers (result_batch_id) reach the clk_core mean 67 to 68 ps
late at SS, against 46.9 ps. Their leaf buffers (clkbuf_leaf_20 to 22) hang
on a BUFx24 repeater (wire4333) that drives nine leaves over a 26 by 27 um
area, and the repeater sits 48 um from the branch buffer that drives it
(clkbuf_3_2_0). On the extracted route the repeater alone adds 81 ps and its
input slews at 113 ps at TT. The first round of the ECO had moved this
repeater from the source end of its net to the centre of its loads (S6.6),
which took the offset from 91.7 to 65.2 ps. The tree's own balancing pass
(flow/cts.tcl) gave early port registers a buffer of their own and moved late
clock gates to earlier taps, but it had no remedy for a late free-running
leaf, so it left these leaves at +43.9 ps after the tree.

S7.3 gave the balancing pass that remedy: a free-running leaf whose port
registers land more than 20 ps late is hung on an earlier tap. On the
placed database of S7.1 the tree stage moved the three leaves (one to
clknet_3_2_0, two to clknet_3_3_0), and after the post-tree repair the
port registers lay between -28.4 and +18.6 ps of the mean (from +46.8 ps),
with setup at +9.5 ps instead of +13.1 ps. Its global route ran at 2
threads against the flow's 8, so its figures (-384.6 ps before repair,
-8.6 ps after the setup repair, against -216.3 and -156.9 ps in S7.1)
cannot be told apart from the effect of the thread count, and the run was
stopped during hold repair. This change is not in the flow.

S7.5 tried the same remedy after routing, as a fifth ECO round on the
route of S7.2 (outside the flow, 6 threads). The three leaves moved to
clknet_leaf_24, the earliest tap within reach, and the port registers came
nearer the mean, but that tap is itself a leaf net, and its registers'
clock edges slowed::

    fail port_skew/func/SS/clk_core: 0.057923 ns (at most 0.046875), u_result.result_batch_id[8]$_DFFE_PP_/CLK at 0.4072, mean 0.3493; 9 of 585 port registers over
    fail slew/func/TT: 95.114 ps (at most 60), u_ingress.root_slot[5]$_DFFE_PP_/CLK; 1 of 9154 pins over

S7.7 repeated S7.5 on the same route with the taps limited to nets that
drive buffers only. Two leaves moved to clknet_3_2_0 (the branch buffer
ahead of the repeater) and one to net4316, and every clocks item passed::

    PASS  clocks       16 of 16 items passed, 639 s
    PASS  electrical   13 of 13 items passed, 230 s
    fail hold/func/FF: -0.001158 ns (at least 0), u_ingress.batch_id[2]$_DFFE_PP_/QN to u_ingress.batch_id[14]$_DFFE_PP_/SI; 2 of 19497 endpoints miss, by 0.001947 ns in all

The two hold misses are scan hops between registers on the moved leaves,
which the round repaired on estimated clock wires. S7.8 ran one more round
on that route. It mended both, and clocks and electrical passed again, but
its reroute left one new miss at an SRAM input, 8.7 ps short at FF::

    fail hold/func/FF: -0.008663 ns (at least 0), u_ingress.g_skid[0].data_q[143]$_DFF_P_/QN to u_sib_fifo_hi.u_macro/wd_in[15]; 1 of 19497 endpoints miss, by 0.008663 ns in all

Each round repairs hold with a 5 ps margin on the parasitics of the route
before it, and its own reroute moves the sibling FIFO's inputs by more
than that (section 8 of the record of runs S6.1 to S6.9 saw the same). The
remedy is in the routed ECO from commit fe20a14 on, and was not in the
clean-checkout builds S7.1 and S7.6.

=====================================  ============  ============  ============
Figure                                 S7.2          S7.5          S7.7
=====================================  ============  ============  ============
Port registers from the mean, SS       68.0 ps       57.9 ps       36.2 ps
Port registers from the mean, TT       59.5 ps       49.6 ps       34.0 ps
Port registers from the mean, FF       56.1 ps       45.5 ps       32.9 ps
Clock slew at register pins, TT        23.4 ps       95.1 ps       24.1 ps
Setup, clk_core, SS                    +12.0 ps      +7.0 ps       +7.7 ps
Hold at FF                             +2.2 ps       +5.3 ps       -1.2 ps
Hold at FF, next round (S7.8)                                      -8.7 ps
=====================================  ============  ============  ============

3. Runs that stopped
====================

* S7.4, ``make signoff`` from a clean checkout of commit c2165fd, was
  stopped during its global route. The first attempt at S7.5 had shown
  that its ECO rounds after the first would stop on ODB-0440: each round
  is a new session, so the buffer counter started again and named a
  buffer that the first round had made. Commit 8a4fbbd takes the first
  unused name instead, and its clean run is S7.6.
* The first attempt at S7.5 stopped on that error in its repair; the run
  in section 2 is its second attempt.

4. Run S7.1: make signoff from a clean checkout of a06757e
==========================================================

S7.1 cloned commit a06757e (two routed ECO rounds of run S6.7 and the
third round of S6.9 in the flow) into a new folder with no build folder,
and ran ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record``. It reached
the end of every stage in 3 hours 39 minutes, from synthesis to the own
checks. The stage times are listed below.

==========================  ==========
Stage                       Time
==========================  ==========
Synthesis                   30 s
Floorplan, macros, grid     2.7 min
Placement, scan, repair     3.2 min
Tree and post-tree repair   5.0 min
Global route and repair     44.1 min
Detailed route              27.8 min
ECO rounds 1, 2 and 3       33.1, 31.7, 32.7 min
Fill, GDS and views         6.5 min
Signoff                     about 20 min
Own checks                  6 min
==========================  ==========

Synthesis gave 49,336 cells in its own count (49,327 in signoff's), and
the global route reproduced run S6.4's figures exactly (-216.3 ps before
repair, -116.1 ps after). Signoff ended::

    fail pending/* nothing fails under the pending row mpv:slack: remove the row
    fail port_skew/func/SS/clk_core: 0.062246 ns (at most 0.046875), u_result.result_batch_id[6]$_DFFE_PP_/CLK at 0.4117, mean 0.3495; 9 of 585 port registers over
    fail slew/func/SS: 50 pins over; worst _81340_/Y 0.603 ns (at most 0.32), _81338_/Y 0.5923 ns (at most 0.32)
    fail drop/VDD: 7.1541 % (at most 3), 50.1 mV at wire1723 (185.814, 76.95)
    SIGNOFF FAIL mpv (not signed off): 23 passed; failed: slack; open: ir, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every slack item passed (setup +6.4 ps at SS, hold +3.6 ps at FF), so the
slack check failed only on the pending row for slack that the commit
still held. The three open checks are those of S6.7 with their causes
unchanged, since commit a06757e carries neither fix of sections 1 and 2.
Every own check passed (floorplan, SLVT share 0.29%, no shape above M7,
scan shift through 16 chains, four-state reset on the RTL and the final
netlist, latency, views).

5. Run S7.6: make signoff from a clean checkout of 8a4fbbd
==========================================================

S7.6 cloned commit 8a4fbbd (three ECO rounds with the slew edits of
section 1 and the name fix) into a new folder with no build folder, and
ran ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record``. It reached the
end in 3 hours 42 minutes, beside S7.1, S7.5 and S7.7 on the same machine.
The global route reproduced S7.1's figures, and the extracted route read
-112.9 ps of setup and -56.1 ps of hold before the ECO. The rounds'
slew edits are listed below.

=======  ========================  =========  ========  ============
Round    Nets over 288 ps, passes  Resized    Buffers   Constant
                                                        outputs moved
=======  ========================  =========  ========  ============
1        122, 21, 3                126        44        30
2        12, 1, 0                  12         1         0
3        5, 0                      5          0         0
=======  ========================  =========  ========  ============

Every route converged to no marker. Signoff ended::

    fail pending/* nothing fails under the pending row mpv:slack: remove the row
    fail pending/* nothing fails under the pending row mpv:electrical: remove the row
    fail port_skew/func/SS/clk_core: 0.065712 ns (at most 0.046875), u_result.result_batch_id[8]$_DFFE_PP_/CLK at 0.4155, mean 0.3498; 9 of 585 port registers over
    fail drop/VDD: 7.1307 % (at most 3), 49.9 mV at wire1723 (185.814, 76.95)
    SIGNOFF FAIL mpv (not signed off): 23 passed; failed: slack, electrical; open: ir, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every slack and electrical item passed, so both checks failed only on
their pending rows, which the commit still held. Clocks and IR stay open
with the causes of section 2 and of the record of runs S5.1 to S5.9. Every
own check passed: floorplan, SLVT share 0.28%, no shape above M7 (870,042
shapes), scan shift through 16 chains of 9,150 flops, four-state reset on
the RTL and the final netlist, merge and node latency, and the views'
agreement (941 signal ports and 2 supplies).

=====================================  ============  ============  ============
Figure                                 S6.7          S7.1          S7.6
=====================================  ============  ============  ============
Commit                                 ccb0af3       a06757e       8a4fbbd
Clean checkout                         no            yes           yes
ECO rounds                             2             3             3
Setup, clk_core, SS                    +5.0 ps       +6.4 ps       +14.9 ps
Hold at FF                             -1.3 ps       +3.6 ps       +2.1 ps
Port registers from the mean, SS       66.9 ps       62.2 ps       65.7 ps
Slew misses at SS / TT / FF            53 / 18 / 5   50 / 16 / 5   0 / 0 / 0
Power                                  108.71 mW     108.72 mW     108.67 mW
IR drop VDD / VSS                      7.15 / 7.00%  7.15 / 7.01%  7.13 / 7.01%
Placed cells                           n/a           62,627        62,726
Cell area                              9,664 um2     9,656 um2     9,656 um2
=====================================  ============  ============  ============

6. Runs S7.9 and S7.10: the release runs
========================================

The release commit removes the pending rows for slack and electrical,
which S7.6 closed, and brings the rows for clocks and IR to S7.6's
figures. Both runs read the build of S7.6 with that pending list, side by
side at 7 threads each, in their own output folders. S7.10 is
``signoff run signoff/mpv.toml --record``, and S7.9 is ``signoff run
signoff/mpv.toml --release``::

    SIGNOFF OPEN mpv (not signed off): 25 passed; open: ir, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL mpv (not signed off): 26 passed; failed: ir, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Under the release bars nothing may stay open, so ir and clocks fail
there. The record check passed in S7.9 against the 16 figures that S7.6
and S7.10 wrote to runs/signoff.csv, which the release commit carries.
The lock check was not applicable in either run, because the clean
checkout does not stand beside the locked limits that it was copied from,
and the copy in signoff/mpv.limits.toml equals them (checked in the
working folder). The verdict lines of S7.6, S7.9 and S7.10 and the own
checks of S7.6 are in runs/excerpts.

7. Run S7.11: the late-leaf ECO on the release route
====================================================

S7.11 ran two more ECO rounds with the flow of commit fe20a14 on the route
and SPEF of S7.6's third round, outside the flow (8 threads), then the
finish stage and signoff's slack, electrical and clocks checks. The first
round moved the three result leaves to clknet_3_2_0, and the second
repaired the hold misses that the move left (-3.4 ps on 4 endpoints in
the flow's extraction). All three checks passed::

    PASS  electrical   13 of 13 items passed, 348 s
    PASS  slack        36 of 36 items passed, 349 s
    figures: period_ns=0.9375 setup_slack_ns=0.01867 hold_slack_ns=0.005051

The port registers lie within 35.3 ps of the clk_core mean at SS (26.1 ps
at TT, 21.1 ps at FF), and the clock slew at register pins is 24.4 ps at
TT. This is a trial on the release route and not a clean build, so the
release stays open on clocks until a clean build of the current flow
confirms it.
