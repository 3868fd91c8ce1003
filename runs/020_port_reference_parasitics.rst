.. ----------------------------------------------------------------------------
.. 020_port_reference_parasitics.rst  Port budgets timed on the routed parasitics
.. ----------------------------------------------------------------------------

========================================================================
Runs S14.0 to S14.3: port budgets timed on the routed parasitics
========================================================================

1. Cause of the hold miss of run S13.3
======================================

Run S13.3 met the flow's timing gate (hold +0.6 ps at FF) and failed
sign-off's hold at FF by 1.6 ps on four pt_in bits into bus stage 1, in
both modes. The two reports of pt_in[70] differ in the register that the
input delay counts from (run S14.0, the flow's report read on S13.3's final
database in an analysis session)::

    sign-off  launch  u_passthru.bus_stage1[183]/CLK  214.3 ps  capture 253.3 ps  slack -1.6 ps
    flow      launch  u_passthru.bus_stage1[103]/CLK  220.0 ps  capture 247.3 ps  slack +9.6 ps

Each port budget of the SDC counts from a reference register, the one
nearest the mean clock arrival (at_mean_arrival in the sign-off helper),
and the register is chosen from the arrivals that the session has when the
SDC is read. Sign-off reads its SPEF first. The flow's routed sessions read
the SDC first and the SPEF after it, so their reference registers came from
placement estimates. A second difference: the flow read its SPEF without
-corner in a session of three corners, which left the fast corner's clock
arrivals 6 ps earlier than in a session of that corner alone (the mean of
clk_noc at FF 217.6 ps against 223.4 ps).

Four analysis sessions on S13.3's final database (pt_in[70], fast corner):

==========================================  ===============  ========  ========
Session                                     Reference        Launch    Slack
==========================================  ===============  ========  ========
Three corners, SPEF after the SDC,          bus_stage1[103]  220.0 ps  +9.6 ps
without -corner (the flow of S13.3)
Fast corner alone, SPEF after the SDC       bus_stage1[127]  221.3 ps  +5.3 ps
Fast corner alone, SPEF before the SDC      bus_stage1[183]  214.3 ps  -1.6 ps
Three corners, SPEF at each corner before   bus_stage1[183]  214.3 ps  -1.6 ps
and after the SDC (commit 68d1839)
==========================================  ===============  ========  ========

The last form gave -1.61, -1.12, -0.75 and -0.12 ps on the four endpoints
that sign-off failed (-1.6, -1.1, -0.7, -0.1 ps), and setup +10.82 ps
against sign-off's +10.8 ps.

2. Mend
=======

flow/parasitics.tcl reads a SPEF at each corner (read_spef -corner), and
reads the constraints of a routed session on the SPEF: the SPEF first, the
SDC, and the SPEF again, since a set_load in the SDC reaches a net's
reduced model only through a new read (commit 68d1839). The ECO's
functional repair, its shift-mode hold repair (with the placement estimate
for the nets that the SPEF leaves out), the timing gate and the extraction
and final reports use it.

The timing gate so written was run on S13.3's final database (run S14.0)
and failed where sign-off did::

    gate: final        func  hold   fast         -1.6 ps      4 ends  pt_in[70] to u_passthru.bus_stage1[70]$_SDFF_PN0_/D
    gate: final func misses at 1 checks
    gate: final        shift hold   fast         -1.6 ps      4 ends  pt_in[70] to u_passthru.bus_stage1[70]$_SDFF_PN0_/D
    gate: final shift misses at 1 checks

3. Builds
=========

S14.1 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` on S13.3's
build folder with the checkout moved to commit 68d1839. The stage stamps
hash their inputs' content, and only the extraction and later stages had
changed inputs, so the run restarted at extraction on S13.3's detailed
route. The functional repair now saw clk_noc hold at -0.9 ps at FF before
repair and left it at +5.0 ps; the ECO round met the gate at once::

    slack: 6_4_before     clk_noc   hold   fast       -0.9        -1.4      2
    slack: 6_4_repaired   clk_noc   hold   fast        5.0         0.0      0
    gate: 6_4_eco1     func  setup  slow         10.6 ps      0 ends
    gate: 6_4_eco1     func  hold   fast          1.1 ps      0 ends
    gate: 6_4_eco1     shift hold   fast          4.7 ps      0 ends
    route: extracted timing met after 1 ECO rounds

S14.2 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of commit 68d1839 with an empty build folder.

S14.1 finished the views and the sign-off run::

    PASS  slack        36 of 36 items passed
    OPEN  ir           0 of 2 items passed
    OPEN  goals        3 of 5 items passed
    SIGNOFF OPEN mpv (not signed off): 26 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  =====================  =====================
Figure                          S13.3                  S14.1
==============================  =====================  =====================
Setup, worst, SS                +10.8 ps               +10.6 ps
Hold, worst, FF                 -1.6 ps (4 endpoints)  +1.1 ps
Hold, TT / SS                   +12.6 / +25.3 ps       +12.7 / +25.3 ps
Port-register skew, SS, func    37.0 ps clk_core       37.4 ps clk_core
Clock slew at register pins     21.4 ps                21.9 ps
Workload power, TT              108.06 mW              108.08 mW
Drop, VDD / VSS                 6.40% / 6.19%          6.40% / 6.19%
Placed cells                    60,310                 60,299
Router markers, DRC windows     0, clean on 87         0, clean on 87
==============================  =====================  =====================

The worst hold at FF is now the skid buffer into the sibling FIFO's write
data (g_skid[0].data_q[69] to u_sib_fifo_lo wd_in[69]), which the flow's
gate read as +1.1 ps too. signoff's port_skew_ns figure (48.5 ps) is the
shift mode's, whose limit is 500 ps; the func mode's port registers lie
within 37.4 ps of the mean against 46.9 ps. Every own check passed
(runs/excerpts/s14_1_own_checks.txt); the sign-off lines are in
runs/excerpts/s14_1_signoff.txt, the gate of S14.0 in
runs/excerpts/s14_0_gate_on_s13_3.txt, and runs/signoff.csv holds S14.1's
record. doc/mpv_routed.png and doc/mpv_ir.png are S14.1's.

S14.3 is ``signoff run signoff/mpv.toml --release --out`` (a folder of its
own) on S14.1's build and checkout::

    PASS  record       18 of 18 items passed
    SIGNOFF FAIL mpv (not signed off): 27 passed; failed: ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars the open items ir and goals fail, as in release
1.2's run S11.8; every other check passes, the record check among them
(runs/excerpts/s14_3_release_verdicts.txt).

S14.2, the clean build, repeated S13.3's stage lines through detailed
routing and S14.1's ECO lines, gate and final report (setup +10.6 ps, hold
+1.1 ps at FF), and its final.def and final.v have the same md5 sums as
S14.1's (2467119c2b6379c1583443c944221585 and
b8290a303558fbf455ca2eea882ca586). So the restart of S14.1 gave the layout
that a clean checkout of 68d1839 gives on this host at eight threads.

S14.2's sign-off run ended as S14.1's did, ``SIGNOFF OPEN mpv (not signed
off): 26 passed; open: ir, goals``, its --record wrote the same
runs/signoff.csv, and every own check passed
(runs/excerpts/s14_2_signoff_verdicts.txt, s14_2_own_checks.txt).
