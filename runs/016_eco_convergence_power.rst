.. ----------------------------------------------------------------------------
.. 016_eco_convergence_power.rst  ECO convergence, power by cause, lost drop
.. ----------------------------------------------------------------------------

===================================================================
Runs S10.1 to S10.3: ECO convergence, power by cause and lost drop
===================================================================

1. ECO rounds: one leaf move, and the DRT-1231 retry (commit 42817ab)
======================================================================

Two faults of the ECO rounds were found in runs S9.6 and S9.7 and are
fixed in commit 42817ab:

* The late-leaf move (rehang_late_leaves) ran in every round. It judged
  each leaf on the placement estimate of the net that the previous round
  had just given it, whose routed arrival came 30 to 60 ps off, so three
  leaves swung between two taps and the SRAM write-data hold behind them
  never settled (S9.6). The move now runs in round 1 only; eco_rounds.sh
  passes ECO_ROUND to eco.tcl, and later rounds log
  ``clock: round N moves no clock leaf``.
* An ECO route that stopped on DRT-1231 was not retried, because the Tcl
  error holds only the code. The route's messages are now captured
  (utl::teeStringBegin and utl::teeStringEnd, while they still go to the
  log), each pin without an access point is read from them, and the wires
  of that pin's net and of the nets around its cell are removed before the
  route is tried again, over 3, 8 and 20 um.

2. Run S10.1: the ECO rounds on S9.7's detailed route
=====================================================

S10.1 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` in a clean
clone of commit 42817ab whose build folder is a copy of S9.7's (commit
d257050, run from S9.1's placement). Commit 42817ab's synthesis, placement,
tree, global-route and detailed-route inputs equal d257050's except for two
comment lines of flow/route_global.tcl (commit b83553a), so make found the
global-route stamp changed. The stage stamps were left as make rewrote them
and the global-route and detailed-route databases and the SPEF were touched
by hand, so that make took S9.7's route instead of routing again (about 80
minutes). S10.1 is therefore not a clean-checkout build: its route is
S9.7's, and its ECO and later stages are those of commit 42817ab.

The first round's route met DRT-1231 on the same two scan-enable pins as
S9.7, and the retry routed it::

    route: 377 cells and 811 nets changed in the round
    route: no access point on u_ring.g_stage\[2\].state_q\[538\]$_DFF_P_/SE, 307 wires of its net and within 3 um removed
    route: no access point on u_ring.g_stage\[2\].state_q\[1497\]$_DFF_P_/SE, 313 wires of its net and within 3 um removed
    route: 1 router violations after the ECO route
    stage 6_4_eco written in 1444.4 s

The marker left is an M3 spacing between net8611 and the pins of node
queue 1's high macro at (174.89, 57.44) um.

The rounds, each gated on its own extraction in func and shift at SS, TT
and FF (worst slack in ps, with the failing endpoints)::

    round  cells changed  route    func setup SS  func hold TT  func hold FF   shift hold FF
    1      377 (811 nets) 1,444 s  -16.5 (2)      -10.7 (5)     -30.5 (136)    -2.3 (1)
    2      393 (794 nets)   749 s   +8.3          +11.8          -2.6 (4)      +5.4
    3       36 (74 nets)    769 s  +11.7          +12.7          -1.1 (1)      +5.4
    4        1 (2 nets)     719 s  +11.7          +12.7          +5.0          +5.4
    route: extracted timing met after 4 ECO rounds

Without the leaf moves after round 1 the rounds converged, from 136 FF
hold misses at the SRAM write-data inputs to none in three more rounds,
each routing only what it changed. Setup held at +11.7 ps from round 3 on
(ring lane select into stage 0), and clk_noc at +30.1 ps. The finish
stage's own extraction and gate read the same figures (setup +11.7, FF
hold +5.0 ps on clk_core).

The M3 spacing marker stayed through all four rounds: each incremental
route ended with it, and nothing in the flow routed its net again. Commit
a89cfb9 adds that step to the ECO route (the nets that the router's
report names lose their wires and are routed once more). Since S10.1's
rounds had run before it, the same step was run by hand on round 4's
database (``marker_nets`` and ``destroy_wires`` of commit a89cfb9, one
detailed route, 645 s): ``route: 0 router violations after the marker
route``. That database is run S10.4 below.

3. Run S10.2: power by cause
============================

S10.2 is ``signoff run --only power`` on the final netlist and SPEF of
S9.6's fifth ECO round (S9.1's placement and route, which repeated S8.1
through the global route; finish.tcl of commit 42817ab, 4 threads). It
read 108.64 mW, against 108.62 mW for the release build S8.1, so it stands
for the release's power. scripts/power_split.py splits signoff's power by
instance by unit, by kind and by origin, and each driver's switching power
between its wire and its load pins, from the SPEF's wire capacitance and
the pins' Liberty capacitance at TT. Its output is in
runs/excerpts/s10_2_power_split.txt::

    origin                               cells  internal switching  leakage    total  share
    SRAM macros (4 mW each included)         9     40.75      0.19    1.160    42.10  38.7%
    clock tree and gates                  1016      5.28      3.86    0.004     9.15   8.4%
    register banks                        9154     14.77      5.30    0.025    20.09  18.5%
    hold buffers                          6521      1.17      1.07    0.001     2.25   2.1%
    wire and slew buffers                 4286      2.53      4.90    0.008     7.44   6.8%
    setup rebuffering and clones            25      0.00      0.00    0.000     0.00   0.0%
    port buffers and ties                  938      0.20      0.34    0.001     0.54   0.5%
    synthesized logic, own size          39608     10.59     15.95    0.036    26.58  24.5%
    synthesized logic, resized             525      0.04      0.46    0.001     0.51   0.5%
    total (mW)                                     75.34     32.07    1.235   108.64

    switching power into signal wire: 20.70 of 32.07 mW (logic 10.12, wire
    and slew buffers 4.36, registers 3.26, clock 1.41, hold buffers 0.69)

By unit, the four ring stages take 4.0 to 4.8 mW each for their 1,600
registers (3.1 mW of it internal, the registers' clock pins), and the
numbered gates and repair buffers of flat synthesis 37.3 mW. What the
table says:

* The SRAMs take 42.1 mW: the specification's fixed 36 mW and 6.1 mW of
  their Liberty models (1.16 mW of it leakage). The design controls the
  other 66.5 mW, so the 95 mW goal needs a fifth of that.
* Leakage is 0.08 mW outside the SRAMs: a Vt swap on slack would save
  nothing that counts at the workload's TT corner.
* The register banks' internal power, 14.8 mW, is clock-pin power of
  9,154 scan flops. The ring stages, 6,400 of them, already have a clock
  gate each and are busy in the workload; the other gates were read at
  under 0.01 mW each.
* The wire and slew buffers, 4,286 cells and 7.4 mW, are the largest
  share that a repair added, and 4.4 mW of it charges wire. 3,409 of them
  came from the placement stage's repair_design (1,069 slew and 293
  capacitance misses, run S9.1's 3_3_repair log). Traced back through
  buffers in the final netlist, their first drivers are 1,377 NOR2x1 and
  about 1,400 other numbered gates, 827 ring state registers (SDFHx1),
  160 behind the scan-enable port buffer, and the result and select
  registers.
* Hold buffers take 2.25 mW for 6,521 cells after S9.6's five rounds.
* Signal wire takes 20.7 mW of the 32.1 mW of switching power.

No power fix was built or measured in this session; the goal stays
pending with 108.6 mW.

4. Run S10.3: the lost drop (review row R31)
============================================

S10.3 rebuilt the S5.5 state: commit f3f0972 from a clean clone through
its detailed route (8 threads; the global route of S9.8), its finish stage
without an ECO, and ``signoff run --only power,ir``. It read 6.283% on VDD
(worst clkbuf_1_1_0_clk_noc at (186.03, 70.47) um) and 6.186% on VSS at
107.99 mW, S5.5's figures to the hundredth. S10.2's database (108.64 mW)
read 7.129% and 7.006% (worst wire1723 at (185.81, 76.95) um).
scripts/ir_compare.py read the two runs' VDD.current.csv and
VDD.voltage.csv:

* The grid is the same: M2 to M7 and the vias from M2 up have the same
  number of conductors in both (M7 12,703, M6-M7 10,491, M4 1,356 and so
  on); only the M1 pin edges and M1-M2 taps of the cells differ (220,207
  against 220,315 and 385,811 against 385,333), as the cells moved.
* The power per 20 um square differs by at most 0.34 mW, the total by
  0.65 mW.
* Yet the node voltages are 2 to 7 mV lower over the whole core in S10.2,
  not only at the ring's west edge, and the mean drop rose from 23.5 to
  26.9 mV.

A whole-core rise with the same grid and the same power points at the
resistance that the drop check took. signoff's script for the VDD solve
(ir/VDD.tcl) sets each layer's ohms a square, and they differed::

    S10.3 (f3f0972)  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.380  M7 0.401
    S10.2 (26da648)  M2 0.866  M3 0.775  M4 0.652  M5 0.537  M6 0.574  M7 0.453

signoff reads resistance from the project's technology LEF, and where
that gives none, as the stack's seven-layer LEF does not, from the
database. The flow's set-up sources flow/layer_rc.tcl (the RC fitted to
an extracted route, added by commit 0bb350f two commits after S5.5's
f3f0972), and
set_layer_rc writes its per-micron resistance into the database's layers.
The final database therefore carried the fit, which lumps the vias and
detours of signal routes into each micron, in place of the kit's sheet
resistance: 1.19 times the kit's on M3, 1.34 on M4, 1.51 on M6 and 1.13
on M7, the layers of the grid's straps.

The fix (commit 7965d10): the finish stage sets the kit's resistance back
into the database's layers before it writes final.odb
(set_kit_resistance in flow/pnr_setup.tcl, from the stack's copy of the
kit's RC set-up, which flow/grid_ir.tcl now shares). The fitted RC stays
in the sessions' estimates. S10.3's second check wrote S10.2's database
again with the kit's resistance and nothing else changed
(``signoff run --only power,ir``)::

    S10.2 database, fitted RC in the layers   VDD 7.129%  VSS 7.006%  108.64 mW
    same database, kit's resistance            VDD 6.277%  VSS 6.209%  108.64 mW
    S10.3, the S5.5 state (f3f0972)           VDD 6.283%  VSS 6.186%  107.99 mW

So the drop that the release lost came from the resistance that the drop
check took, not from the grid, the ECO reroutes, the repair buffers or
the clock drivers. The worst VDD point stays at wire1723 by the ring's
west edge, now at 43.9 mV. The drop stays above 3%, so mpv:ir stays
pending.

5. Run S10.4: the marker routed, and signoff
============================================

S10.4 is S10.1's fourth-round database after the marker step (section
2), through finish.tcl of commit a89cfb9 (kit resistance written,
``grid: kit resistance in the database, ohms a square: M1 1.268 M2 0.832
M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401``), the timing gate (met in
both modes at every corner), flow/gds.py, and ``signoff run
signoff/mpv.toml -j 6`` without --record. Its verdict lines are in
runs/excerpts/s10_4_signoff_verdicts.txt, those of S10.1 in
s10_1_signoff_verdicts.txt, and S10.1's own checks in
s10_1_own_checks.txt::

    S10.1  SIGNOFF FAIL mpv (not signed off): 24 passed; failed: routing; open: ir, goals
           fail rules/Metal_Spacing/M3: inst:u_node_q1_hi.u_macro and net8611 at 174.861 57.450 um
    S10.4  SIGNOFF OPEN mpv (not signed off): 26 passed; open: ir, goals
           setup_slack_ns=0.011673 hold_slack_ns=0.005183 power_mw=108.5 wire_length_um=1.0511e+06
           drop/VDD 6.2651% at wire1723 (185.814, 76.95); drop/VSS 6.1729% at _49734_ (224.424, 71.28)

Both runs were made in clones outside the project's folder, with no
locked limits beside them, so signoff's lock check was not applicable
there; ``signoff lock`` passes in the project's folder. Every own check
of S10.1 passed (floorplan, Vt share, GDS layers, scan shift of 16 chains
and 9,150 flops, four-state reset of RTL and netlist, latency, views).
S10.4's own checks were not run; its database differs from S10.1's by the
wires of net8611.

6. What stays open
==================

* Section 0 of the job, in part: no clean-checkout build of the current
  flow was made, so its verdict is not yet shown to repeat; S10.1 and
  S10.4 took S9.7's route. Release 1.2 is not made.
* The drop: 6.27% and 6.17% against 3% (mpv:ir pending). The fourth grid
  attempt (review row R32) was not started.
* Power: 108.5 mW against the 95 mW goal (mpv:goals:power_mw pending).
  The split of S10.2 names the causes; no fix was built or measured.
* The clock report of the finish stage lists nine clock pins over 60 ps
  at TT (the three leaves that round 1 moved onto clknet_3_2_0 at 108 ps
  on their inputs, five wire buffers of the tree, and the root table's
  clock pin at 62.0 ps). signoff's clocks check passed in S10.1 and S10.4
  with a clock slew figure of 40.8 ps (S10.4), so its reading at the
  root table's pin differs from the flow's by at least 21 ps; the flow's
  report read 62.0 ps there before the ECO too. The two readings were not
  reconciled in this session, and the leaf inputs at 108 ps show that the
  late-leaf move loads its tap net beyond what the tree built.
