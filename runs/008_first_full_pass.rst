.. ----------------------------------------------------------------------------
.. 008_first_full_pass.rst  Placement to GDS and the first whole sign-off
.. ----------------------------------------------------------------------------

==============================================
Runs S2.6 to S2.10: first pass to the GDS
==============================================

The committed flow ran from the floorplan to the GDS on the frozen RTL
(commit 1bbacb2 netlist, 49,362 cells): the root table on the north edge,
placement density 0.45, port buffers and the scan_en tree, one clock tree per
clock, and the routing adjustments of run S2.5 (flow of commit 0cde028, with
the finish stage of this record's commit).

Placement and global route (S2.6)
=================================

Placed timing at the slow corner with ideal clocks met on both clocks (WNS
0.0 ps). Global route of the placed database, 30 congestion iterations at
8 threads (86 minutes)::

    Layer    Resource   Demand     Usage    Overflow
    M2       534,664    277,945    51.98%   563
    M4       903,693    496,229    54.91%   1,381
    M6       827,609    345,130    41.70%   3,808
    Total    4,646,941  2,191,716  47.16%   5,958

Twenty more iterations took the overflow only from 6,793 (S2.5, ten
iterations) to 5,958. What is left lies in one column, x 160 to 183 um, over
the whole height: over node queue 1's high half, where only M6 crosses the
macro, and in the band below it, where the ring's stages that the placer put
under the node queues meet the rest of the ring. Both carry the ring's
east-west hops.

Clock tree (S2.7)
=================

Trials on the S2.6 placement, each from the same database (build/s2/K1 to
K4), relative to the clk_core register mean at the slow corner:

=====  ================================================  ==============  ==============  ================  ===========
Trial  Tree                                              Registers (ps)  Port regs (ps)  SRAM pins (ps)    Slew > 60
=====  ================================================  ==============  ==============  ================  ===========
S2.7   72 um region buffers, SRAM buffers on clk_core    -40 to +106     -35 to +106     +19 to +189       1 pin
K1     one tree, SRAM buffers on clk_core                -53 to +54      -46 to +32      -17 to +58        3 pins
K4     one tree, SRAM buffers hung on chosen taps after  -45 to +46      -18 to +46      +18 to +65        98 pins
=====  ================================================  ==============  ==============  ================  ===========

K1 was run before the root table's channel was widened (commit 0cde028); on
the final placement the same script gave registers -49 to +66 ps, port
registers -49 to +60 ps and SRAM pins -15 to +136 ps, so the tree builder's
balancing of the SRAM branches changes from one placement to the next. K4
(the SRAM pins off the net while the tree is built, then each behind a
BUFx12 on the tap whose arrival lands nearest the mean) gives the best
spread and keeps every port register within 5% of the period, but its taps
lie far from the SRAMs and 98 pins break the 60 ps slew limit. It is the
next step, with the buffers driven harder and taps nearer the pins.

Post-tree repair at placement parasitics:

=================  =====  ======  ======  ========  ====
Stage              Clock  Check   Corner  WNS (ps)  Ends
=================  =====  ======  ======  ========  ====
5_2 before repair  core   setup   slow    -45.9     21
5_2 before repair  core   hold    fast    -119.1    2292
5_2 after repair   core   setup   slow    -5.6      6
5_2 after repair   core   hold    fast    -67.3     89
5_2 after repair   noc    setup   slow    +53.2     0
5_2 after repair   noc    hold    fast    +9.7      0
=================  =====  ======  ======  ========  ====

The hold that repair_timing left (RSZ-0064, 298 buffers inserted) is on the
root table's address (-67.3 ps) and on scan inputs near it. The root table
is clocked 128 ps after the register mean, so its 50 ps hold needs 178 ps
from the address flops.

Routing, first attempt (S2.8)
=============================

The first attempt ran global and detailed routing in one script from the
repaired tree (build/mpv/logs/6_droute.log). Global route took 95 minutes
for 30 congestion iterations and left 8,069 overflow (M6 5,295, M4 1,721,
M2 709). Its timing with global-route parasitics is not meaningful here::

    slack: 6_1_groute     clk_core  setup  slow    -1465.5   -283869.7   1702
    slack: 6_1_groute     clk_core  hold   fast     -279.5   -224301.9   3255

The detailed router then took 16 to 17 minutes a pass::

    [INFO DRT-0199]   Number of violations = 73005.    (pass 0)
    [INFO DRT-0199]   Number of violations = 35049.    (pass 1)
        Completing 80% with 35204 violations.          (pass 2)

At that rate it could not converge within the session, so the run was
stopped in its third pass. Stopping make also deleted the global route's
database, which the same rule had written. The flow now keeps global and
detailed routing in stages of their own, and the first pass to the GDS
runs five congestion iterations and one detailed routing pass
(GROUTE_ITERATIONS and DROUTE_END_ITER in flow/config.mk), so that the whole
sign-off can run on a complete, if dirty, layout.

Routing, first pass (S2.9)
==========================

Five congestion iterations took 4 minutes, against 95 for thirty, and left
10,937 overflow (M6 5,196, M4 4,985, M2 540). The late iterations had
detoured nets so far that the global-route timing of S2.8 was off by a
nanosecond; after five it reads::

    slack: 6_1_groute     clk_core  setup  slow     -123.2     -4127.2    196
    slack: 6_1_groute     clk_core  hold   fast     -117.3    -14109.4    926
    slack: 6_1_groute     clk_noc   setup  slow      -67.9      -648.6     27
    slack: 6_1_groute     clk_noc   hold   fast      -19.6     -1941.8    159

Detailed routing stopped after its passes 0 and 1 (24 minutes at 8
threads), as set for this pass::

    [INFO DRT-0199]   Number of violations = 59616.    (pass 0)
    [INFO DRT-0199]   Number of violations = 26912.    (pass 1)
    route: 26912 router violations after detailed route, 0 antenna rounds

Every net has wires, so the layout is complete enough for fill, the GDS and
a whole sign-off run, but it is not a clean route.

Finish stage timing with its own extraction (build/mpv/logs/6_3_final.log)::

    slack: final          clk_core  setup  slow     -182.1    -21056.8    602
    slack: final          clk_core  hold   fast     -128.9    -24607.5   1242
    slack: final          clk_noc   setup  slow     -121.9     -1375.9     43
    slack: final          clk_noc   hold   fast      -15.0     -1019.9    154

Whole sign-off (S2.10)
======================

``make signoff SIGNOFF_ARGS=--record`` ran ``signoff run signoff/mpv.toml``
in both modes at every corner on the final database, DEF, netlist and GDS of
S2.9, then the own checks (build/signoff/mpv, 20 minutes for signoff at 8
cores). Its verdict was FAIL, and every failure but the open items below was
a pending row left from the placed-design stage for a check that now passes:
gatesim, equiv, rtl, structure, crossings, placement, macros, grid, antenna,
power, corners and parasitics passed on their own, and those rows are gone.
The record check wrote runs/signoff.csv. The open items, now in
signoff/pending:

==========  =====================================================================
Check       Figure
==========  =====================================================================
routing     26,552 router markers, 6,808 shorts
drc         1,427 markers in 12 rules that stock blocks do not break (87 of 435 windows)
lvs         487 shorts
slack       setup -182.1 ps at SS (645 endpoints), hold -126.8 ps at FF (1,229)
clocks      port registers up to 92.0 ps from the clk_core mean at SS (bar 46.9)
electrical  845 pins over the 320 ps slew limit at SS, worst 731 ps
ir          7.80% on VDD, 7.63% on VSS (bar 3%)
==========  =====================================================================

Figures from the run: 62,257 placed cells, 9,520 um2 of cell area, 51.6%
utilization with the macros, 1,178,933 um of signal wire, 134.1 mW at the
workload (63.2 mW in the SRAMs, 10.7 mW of clock), cycles_per_node 6.1554,
node_interval_ratio 1.026. The DRC markers, the shorts and most slew misses
lie in the congested column of S2.6, where the route is not finished.

The drop is over twice the 3% bar. The grid was sized for a uniform 71 mW
(runs/003 and the plan's section 11); the workload draws 134.1 mW, and the
worst point is in node queue 1's pin channel (156.5, 100.7 um), 41 um from
the north feeds, where the placer put part of ring stage 3 under the 9.72
um strap pitch of a macro column. With every strap share near its cap
(M7 24.1%), the ways left are to keep the ring out of the macro columns and
give the logic band under the node queues the ring's 3.6 um pitch.

Next
====

* Clock tree: the K4 scheme with stronger SRAM buffers and near taps.
* Routing: keep ring cells out of the node queue channels and the column
  over node queue 1 (a soft blockage or a fence for the ring), then let the
  detailed router converge; then the routed ECO stage for hold.
* IR: strap pitch by the current each column carries at 134 mW.

Bench and mutants
=================

With the bench judging outputs only once each reset has acted (commit
0134a9f), gatesim passes all 12 runs on the synthesized and the final
netlist from three random starts and from all ones. Mutants stay at 29 of
30 and 19 of 20. The survivors are ingress index_write with
``!batch_failed`` stuck at 0 (runs/002) and select load_right with
``!current_pair`` stuck at 1. The second loads the right half of the absorb
register with the first node read of a node pair, and the second read of
the pair writes the same half again before the job is issued, so no output
can show it and no test can catch it; it surfaced in place of the merge
push_valid survivor of run S1.2.

Random-start RTL simulations outside signoff stop at time 0 on the
immediate assertions in mpv_queue_ctrl, which are guarded by the
synchronized reset output and so see the unreset state before the first
reset. signoff's RTL runs start from zero and do not hit this; the guard is
a weakness of the assertions, not of the design.

Own checks (S2.10)
==================

The own checks of ``make signoff`` on the final files::

    floorplan      PASS  check_floorplan: all passed
    vt-share       PASS  vt_share: PASS SLVT 0.10% of 62257 logic cells
    gds-layers     PASS  gds_layers: PASS build/mpv/final.gds: 950161 shapes on 38 mapped layers, none above M7
    scan           PASS  scan_shift: PASS 16 chains shift 9150 flops with the expected delay and inversion
    reset          PASS  reset_4state rtl: PASS no unknown control output after reset, batches checked
    reset-netlist  FAIL  reset_4state final: FAIL unknowns not resolved (20 errors remain, ...)
    latency        PASS  latency_probe: PASS merge decision every 1 cycle, node latency 28 cycles (limit 30)

The four-state run on the final netlist failed because every scan flop's SI
is unknown before reset, so the proven-fixed captures had two unknown inputs
and the check found no single input to force. Commit c8b0cdf counts an
unknown input only where the next state depends on it (SI drops out while
SE is low). The final netlist then passes with 9 proven forces, the
synthesized netlist still passes, and the netlist with result_valid's reset
removed still fails.

Second signoff run (S2.11)
==========================

With the stale rows removed (commit 4f4ef4e), ``signoff run`` on the same
final files gave the same figures and the verdict::

    SIGNOFF OPEN mpv (not signed off): 22 passed; open: routing, ir, drc, lvs,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

so every miss stands in signoff/pending. The check record compared the run
with runs/signoff.csv and passed.

make signoff again (S2.12)
==========================

``make signoff`` at commit ce415a3, on the same final files, ended with
exit status 0 (runs/excerpts/s2_12_own_checks.txt and
s2_12_signoff_verdicts.txt)::

    floorplan      PASS  check_floorplan: all passed
    vt-share       PASS  vt_share: PASS SLVT 0.10% of 62257 logic cells
    gds-layers     PASS  gds_layers: PASS build/mpv/final.gds: 950161 shapes on 38 mapped layers, none above M7
    scan           PASS  scan_shift: PASS 16 chains shift 9150 flops with the expected delay and inversion
    reset          PASS  reset_4state rtl: PASS no unknown control output after reset, batches checked
    reset-netlist  PASS  reset_4state final: PASS no unknown control output after reset, batches checked
    latency        PASS  latency_probe: PASS merge decision every 1 cycle, node latency 28 cycles (limit 30)
    signoff        SIGNOFF OPEN mpv (not signed off): 22 passed; open: routing, ir, drc, lvs,
                   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
