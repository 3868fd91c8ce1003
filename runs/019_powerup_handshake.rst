.. ----------------------------------------------------------------------------
.. 019_powerup_handshake.rst  Power-up handshake mend and release 1.3
.. ----------------------------------------------------------------------------

====================================================================
Runs S13.1 to S13.5: power-up handshake mend and release 1.3 build
====================================================================

1. Defect
=========

At power-up no register has a defined value, and only the rst_core_n port
does. in_tready was the AND of ready_q and the synchronized core reset, and
res_tvalid the AND of result_valid and the same reset. The synchronizer's
flops and both registers are cleared only at edge E + 2, so in the first two
clk_core edges of the power-up reset the handshakes followed the power-up
state. A sink that already held res_tready high took a result word that no
batch had made. The bench did not see it, because its monitors judged the
streams from edge E + 2 of the power-up reset and it held res_tready low
until release.

2. Mend
=======

Each handshake output is now also ANDed with the rst_core_n port (commit
953c5ae), so both are low while the port is low, from the first edge of the
power-up reset. Three forms were built in turn:

=======  ========  ===================================  ==========================================
Run      Commit    Form                                 Crossings (func mode, placed netlist)
=======  ========  ===================================  ==========================================
S13.1    953c5ae   Push and handover from the gated     278 unlisted, rst_core_n to core registers
                   ports
S13.2    cbfde67   Push and handover from the           288 unlisted, the same registers
                   synchronized terms, root write one
                   cycle after the take
S13.3    35a358b   As S13.2, gates as AND2x2 kit        pass: rst_core_n reaches the synchronizer
                   cells                                only
=======  ========  ===================================  ==========================================

In S13.1 the pin reached the skid buffer, the result register and,
through them, 277 registers of the ingress, merge, ring and result units,
among them the root table's write address. An assertion inside a
register's setup window could leave that state partly updated at edge E,
and a root written at E + 1 could then be wrong. So the core keeps the
synchronized terms, and the pin acts on the ports only. At edges E and
E + 1 the core may then still take a beat that the port shows as not taken;
everything so taken is cleared at E + 2, except a root write. The root
table is therefore written from a register one cycle after the take, and
only while the synchronized reset is high in that cycle, so a beat that
enters the skid buffer at E or later is never written.

S13.2 still failed the crossing check. The path read by OpenSTA with
test_mode at 0::

    rst_core_n (in)
    input550/Y (BUFx2_ASAP7_75t_L)
    _70622_/Y (OAI21x1_ASAP7_75t_L)
    _70648_/Y (OA21x2_ASAP7_75t_L)
    ...
    u_result.result_valid$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)

Synthesis had merged the new AND with the reset synchronizer's test-mode
bypass mux, and the case analysis no longer cut the pin from the core's
clear. With the two gates as AND2x2_ASAP7_75t_L cells in the RTL, the
crossing check passes on the floorplan of commit 35a358b::

    PASS  crossings    6 of 6 items passed, 44 s
    func  rst_core_n  asynchronous  u_core_reset_sync.sync_stage1  clk_core  reset/rst_core_n

The root write register added 263 flops (9,413 scan flops against 9,150),
and the floorplan then solved one row more than the frozen outline. The
outline is now set by CORE_ROWS = 516 (die 287.28 x 143.64 um), at 46.18%
starting utilization.

3. Tests
========

The bench, the random-start run and the four-state reset check were run on
the RTL before the mend and after it (run S13.4):

==========================  ===========================================  ==============
Check                       Before the mend                              After
==========================  ===========================================  ==============
Bench, 12 runs              4 runs fail                                  12 pass
make check-powerup, 20      16 fail                                      20 pass
runs
make check-reset (RTL)      fail, 2 errors                               pass
make check-reset-netlist    fail, 2 errors after X resolution            pass
(synthesized netlist)
==========================  ===========================================  ==============

Lines from the runs before the mend::

    ERROR at 93.331 ns, core cycle 100: in_tready high in reset (0 edges after E)
    ERROR at 0.469 ns, core cycle 1: res_tvalid high in reset (0 edges after E), word handed over
    ERROR 4.171 ns: in_tready x res_tvalid x at edge 5, E + 0
    ERROR 5.109 ns: in_tready x res_tvalid x at edge 6, E + 1

check-powerup builds the bench with Verilator's unique X values and runs
five of its runs from three random starts and from all ones. Half of its
runs on the mended RTL stopped at time 0 on an RTL assertion (a queue
control check under a random synchronized reset of 1), which counts only
after the first clear, so the run holds assertions off until just after
edge E + 1 of the power-up reset. The bench's own monitors are on from the
first edge. The check of in_tready at R + 3 after a phase reset cannot fail
on the old RTL, whose release timing is the same, and was seen to fail on a
copy with in_tready delayed by a cycle. The phase-group check at E and E + 1
was not seen failing on its own, because the old RTL reached the bench's
error limit first.

4. Build
========

Run S13.3 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` from a
clean checkout of commit 35a358b with an empty build folder, in the flow's
defaults (release 1.2's, with the ECO setup repair without buffer
removal). Its stage figures::

    slack: 5_2_post_cts   clk_core  setup  slow       14.9         0.0      0
    slack: 6_1_groute     clk_core  setup  slow     -225.2     -3503.9     89
    slack: 6_2_droute     clk_core  setup  slow     -196.9     -2452.2     77
    slack: 6_4_repaired   clk_core  setup  slow       15.8         0.0      0
    gate: final        func  setup  slow         10.8 ps      0 ends
    gate: final        func  hold   fast          0.6 ps      0 ends
    gate: final shift met

The worst routed path ran from a ring stage register (SDFHx1, 62 fF on
four loads, 443 ps to the next XOR input) into the root compare's status
bit. One ECO round met the flow's gate in both modes. The sign-off run
ended::

    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.001611 ns (at least 0), pt_in[70] to u_passthru.bus_stage1[70]$_SDFF_PN0_/D; 4 of 20024 endpoints miss, by 0.0036 ns in all
    SIGNOFF FAIL mpv (not signed off): 25 passed; failed: slack; open: ir, goals

The figures are listed below against release 1.2.

==============================  =====================  =====================
Figure                          Release 1.2 (S11.1)    S13.3
==============================  =====================  =====================
Setup, worst, SS                +12.5 ps               +10.8 ps
Hold, worst, FF                 +2.1 ps                -1.6 ps (4 endpoints)
Port-register skew, SS          43.0 ps clk_core       49.0 ps (limit 46.9)
Clock slew at register pins     40.9 ps                21.4 ps
Workload power, TT              108.48 mW              108.06 mW
Drop, VDD / VSS                 6.26% / 6.17%          6.40% / 6.19%
Synthesized cells               49,327                 49,875
Placed cells                    60,913                 60,310
Wire length                     1.05 m                 1.05 m
Router markers, DRC windows     0, clean on 87         0, clean on 87
==============================  =====================  =====================

The hold miss is on four pt_in bits into bus stage 1, with a minimum input
delay of 0 ps from the clock mean; the flow's own gate read the fast
corner at +0.6 ps on another endpoint. Its cause was found in run S14.0
(runs/020): the flow read the SDC before the extracted SPEF, so the
budgets' reference register was chosen on placement estimates, and the
flow read these endpoints 11 ps better than sign-off. The port-register skew figure is signoff's
port_skew_ns, 49.0 ps, while its clocks check, which judges the port
registers, passed; how the two relate was not read. Every other check passed, crossings and gatesim
among them (the excerpt is runs/excerpts/s13_3_signoff.txt). Every own
check passed (runs/excerpts/s13_3_own_checks.txt): scan shift through 16
chains of 9,413 flops, the four-state reset check on the RTL and the final
netlist with both handshakes low from edge E, latency (28 cycles) and the
views (941 signal ports). The block was
not released from this build; release 1.3 is run S14.1 (runs/020).
