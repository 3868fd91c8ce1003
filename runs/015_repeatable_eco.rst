.. ----------------------------------------------------------------------------
.. 015_repeatable_eco.rst  Route repeatability, ECO rounds, scan order
.. ----------------------------------------------------------------------------

=================================================================
Runs S9.0 to S9.8: route repeatability, ECO rounds and scan order
=================================================================

1. The release build did not repeat its hold figure (S9.0)
==========================================================

A clean-checkout build of commit 26da648 on another host (run S9.0,
``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record``, 7 h 8 min, reported
with this job) ended::

    SIGNOFF FAIL mpv (not signed off): 26 passed; failed: slack; open: ir
    fail hold/func/FF: -0.009469 ns (at least 0), u_result.compare_root[221]$_DFF_P_/QN to u_ingress.batch_id[11]$_DFFE_PP_/SI; 11 of 19497 endpoints miss
    fail hold/shift/FF: -0.009469 ns (at least 0), same path; 11 of 19499 endpoints miss

Its synthesis, placement, tree and global route gave the slack lines of
S8.1 to the figure (-116.1 ps setup after the global route), but its
detailed route read -117.0 ps extracted against -118.3 ps in S8.1. Each of
its three ECO rounds then destroyed every wire and routed the whole design
again from the guides, clock nets included, so hold moved on paths that no
round had touched (shift hold +5.8 to -20.6 ps across round 2's route), and
the finish stage wrote the GDS and views from a route whose own extraction
read -10.1 ps on 17 endpoints. Release 1.1's hold figure (+5.5 ps at FF,
S8.1) is therefore the figure of one route, not of its commit.

2. What repeats (S9.1, S9.3, S9.4)
==================================

Run S9.1 is ``make signoff NUM_THREADS=8`` from a clean clone of 26da648 on
this host. It repeated S8.1 to the figure through the global route (-216.3,
-156.9 and -116.1 ps), and its detailed route read -119.7 ps extracted, a
third figure for the same global route::

    S8.1  slack: 6_2_droute  clk_core setup slow  -118.3
    S9.0  slack: 6_2_droute  clk_core setup slow  -117.0
    S9.1  slack: 6_2_droute  clk_core setup slow  -119.7   hold fast -58.1 (306 endpoints)

Run S9.3 routed S9.1's global-route database a second time on the same host
at 8 threads, while other routes loaded the machine. The router's log
matched line for line (24,585 markers after the first pass, 1,055,233 um of
wire), and the routed database was bit-identical (SHA-256 8a89034e... for
both). A detailed route therefore repeats exactly on one host at a fixed
thread count, whatever the load, and differs between hosts. The
synthesis-to-global-route stages gave equal slack lines on three hosts; no
database of the other hosts was kept, so it is not known whether they were
bit-identical too. Run S9.4 repeated S9.3 with the processor's FMA and
AVX2 features hidden from the C library
(``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA``), which selects other
versions of the math routines that the router links to (exp, log, pow). Its
database was again bit-identical to S9.1's, so those routines are not the
cause. What makes the hosts differ was not found: the other hosts' tool
builds, libraries and processors were not available to compare.

The cause cannot be removed in the flow, since the router is the
installed tool. The flow is instead made to end with its own extracted
timing met, whatever route comes out, or to fail (sections 3 and 4).

3. ECO rounds that reroute only what they change
================================================

The ECO stage (commit 2f41f29) writes the placement and pins of every
cell and net before its first edit, and routes again only the nets that
are new, whose pins changed, or that reach a new, moved or resized cell.
The resizer had already removed their wires, so the router routes those
nets from their new guides and leaves every other wire, clock nets
included. A pin whose access point a kept wire takes (DRT-1231 in trials
S6.1 to S6.3) would free the wires around its cell and route again; it did
not occur in S9.6 (S9.7 below). Every round's route is extracted and timed in func
and shift at SS, TT and FF (``flow/timing_gate.tcl``). While a check
misses, another round repairs that route on its own extraction, up to five
rounds, and the flow stops if the fifth still misses. The finish stage
times the filled database again and removes the final database, DEF,
netlist and SPEF on a miss, so that no GDS or view follows.

Run S9.6 ran this ECO on S9.1's detailed route. The rounds are listed below
(worst func and shift hold over the corners, from the gate).

=====  ============================================  =============  ==================  ====================
Round  Edits                                         Nets rerouted  Func hold (ends)    Shift hold (ends)
=====  ============================================  =============  ==================  ====================
1      2 clock drivers moved, 130 drivers sized up,  658            -33.8 ps FF (194)   -2.3 ps FF (2)
       46 slew buffers, setup -119.7 to +15.6 ps,
       hold repair; 288 cells changed
2      3 late leaves hung on clknet_3_2_0, 28 cells  67             -63.5 ps FF (292)   -29.9 ps FF (7)
3      the 3 leaves hung back on net4316, 9 cells    23             -12.1 ps FF (30)    -3.1 ps FF (4)
4      4 leaves hung on clknet_3_2_0, no other edit  2              -40.5 ps FF (220)   -11.3 ps FF (3)
5      the 4 leaves hung back on net4316             2              -13.1 ps FF (34)    -1.8 ps FF (4)
=====  ============================================  =============  ==================  ====================

After the fifth round the script stopped::

    route: extracted timing still missed after 5 ECO rounds

Each incremental route took 16 to 20 minutes (954 to 1,186 s), against
about 45 minutes for a whole route. Round 1 met setup (+13.0 ps at SS)
and held it in every later round. The data-path repairs converge: round
2's 194 hold misses at the sibling FIFO's write data were repaired on the
extraction by 28 cells. The clock edits do not. The late-leaf move of
commit fe20a14 runs in every round, judges the moved leaf on placement
parasitics, and its routed arrival then differs by tens of ps: the three
leaves read +63.4 ps late behind the repeater, +67.4 ps on the earlier tap
after round 2's route, +37.5 ps on the repeater's input net after round
3's, and back again in rounds 4 and 5, so each round moved them again and the SRAM write-data hold behind
them moved with them. The rounds therefore do not settle while the leaf
move may act in every round, and the flow stops, as it must, rather than
write a GDS. Moving a leaf once only, or judging the move on the routed
leaf net, is the next change; it was not tried in this session.

4. Scan chains by clock leaf
============================

The chains were stitched at global placement by location alone. After the
tree most hops joined flops on different clock leaves, and the compare
register into the ingress batch id above is such a hop. The post-tree stage
now orders each chain by leaf (``flow/scan_order.tcl``). On S9.1's tree,
timed with placement parasitics in shift mode at FF::

    scan: 16 chains reordered by clock leaf, 7481 scan inputs moved, hops between leaves 4921 before and 1191 after, 8 idle buffers removed, hop length 23286 um before and 19812 um after
    scan inputs under 15 ps of hold: 118 before, 41 after; under 5 ps: 8 before, 4 after (scan-in ports and one hop inside the ingress unit)
    [INFO RSZ-0032] Inserted 3773 hold buffers.     (4,664 without the reorder, run S9.1)

A first form that ordered the leaves by their mean position doubled the
hop wire (23.3 to 43.6 mm) and was replaced by the median form above.

5. Delay cells for hold (S9.2, reverted)
========================================

Run S9.2 (commit a2a6574, from S9.1's placement) let hold repair use the
kit's delay cells HB1xp67 to HB4xp67, which the platform bars with the other
xp67 cells. After the tree this placed 1,614 HB4xp67 and 24 buffers (166
um2) in place of 3,773 BUFx2 (275 um2) with setup still met on placement
parasitics. On routed wires it failed::

    slack: 6_1_before  clk_core setup slow  -329.3   (S9.1 -216.3)
    slack: 6_1_groute  clk_core setup slow  -347.1   (S9.1 -116.1)
    slack: 6_2_droute  clk_core setup slow  -338.7   (S9.1 -119.7)
         1   30.8  730.6  388.8 1221.0 ^ hold4908/Y (HB4xp67_ASAP7_75t_R)

The worst path (ingress skid register to the sibling FIFO's write data)
ran through five delay cells, one of which drove a 30.8 fF repair net with
731 ps of slew and 389 ps of delay. A delay cell has the drive of an xp67
gate, and the hold repair placed them on repair-buffer nets whose routed
load far exceeded the placement estimate. The change was reverted (commit
73d91a6). Its ECO round also stopped in the resizer with GRT-0703.

6. Global-route setup margin and the flow of commit d257050 (S9.7)
==================================================================

The global-route repair margin came down from 60 to 10 ps, since the
fitted layer RC reads the worst setup path within 1 to 4 ps of its
extraction (-116.1 ps against -118.3, -117.0 and -119.7 ps). With 60 ps
that repair found 171 endpoints and resized 162 cells (S9.1), so the
margin was not a large cost in power. Run S9.7 builds commit d257050 (scan
order, 10 ps margin, the ECO of section 3) from S9.1's placement. Timed
before any ECO round, against S9.1:

=============================================  ==================  ==================
Figure                                         S9.1 (26da648)      S9.7 (d257050)
=============================================  ==================  ==================
Post-tree hold buffers                         4,664               3,773
Global route, clk_core setup / hold            -116.1 / -70.5 ps   -130.2 / -28.5 ps
Global route, clk_noc setup / hold             -26.6 / +10.2 ps    -94.8 / -27.7 ps
Detailed route, clk_core setup / hold          -119.7 / -58.1 ps   -79.9 / -16.7 ps
  (extracted, endpoints under 0)               (22 / 306)          (12 / 14)
Detailed route, clk_noc setup / hold           +16.5 / +8.3 ps     -44.6 / -7.5 ps
=============================================  ==================  ==================

Its first ECO round sized up 371 cells, met setup (+10.7 ps) and hold
(+5.1 ps) on the extraction with moved clock drivers, changed 377 cells and
811 nets, and its route then stopped::

    [ERROR DRT-1231] Pin u_ring.g_stage\[2\].state_q\[538\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_ring.g_stage\[2\].state_q\[1497\]$_DFF_P_/SE does not have access point
    Error: eco_route.tcl, 39 route: detailed route failed: DRT-1231

The retry that frees the wires around such a pin did not act, because the
error that the session receives holds the message code alone, and the pin
names stand only in the log. The stage failed, so no later stage ran. The
retry must take the pins from the router's report instead.

7. What was not run
===================

* Release 1.1's own route was not rebuilt, so no power report of it by
  instance exists on this host: S9.1 was stopped in its first ECO round,
  with three detailed routes at about 14 GB each on the machine, to keep
  memory for S9.3 and S9.6. The split of the 108.6 mW by cause (review row
  R33) was not made, and no power figure of the new flow was measured.
* The S5.5 state of commit f3f0972 was rebuilt through its global route
  (run S9.8) and stopped there for memory, so the lost drop (review row
  R31) was not analysed.
* The fourth grid attempt (review row R32) was not started.
* No clean-checkout build of the new flow ran, and release 1.2 was not
  made.
