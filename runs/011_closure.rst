.. ----------------------------------------------------------------------------
.. 011_closure.rst  Gated SRAM clocks, clock structure and routed closure
.. ----------------------------------------------------------------------------

===========================================================
Runs S5.1 to S5.9: gated SRAM clocks and the routed closure
===========================================================

1. Load at its cause
====================

The power report of run S4.13 charged each macro about 2.9 mW of clock-pin
power at 1.0667 GHz whether or not ce_in was asserted, and signoff adds
4 mW to each macro on top, so 63 of the 127.5 mW were SRAM. Each SRAM
wrapper now gates its macro clock with the chip enable through
mpv_clock_gate (commit defdb1a). The macro does nothing in a cycle without
ce_in, so the gate changes no behaviour.

Run S5.1 is signoff's function levels on the new RTL (``signoff run
--only lock,design,bench,coverage,mutants``): all pass, 12 of 12 bench runs,
99.80% of lines and 99.21% of branches, 29 of 30 and 19 of 20 mutants.
gatesim was left out of S5.1, since it needs the final netlist; it ran in
S5.5. The two survivors (ingress index_write, merge push_valid) only write
entries that the next batch rewrites before reading, so no port shows them.
Two assertions in the RTL now stop the bench on each (make
check-assertions)::

    PASS none: +test=directed passes
    PASS index_write: +test=faults +seed=11 stops on [4803000] %Error: mpv_ingress.sv:400: Assertion failed
    PASS push_valid: +test=directed stops on [18000] %Error: mpv_merge.sv:284: Assertion failed

signoff's mutant count reads the RTL without assertions, so it still lists
both as survivors (29/30, 19/20, within its bars).

The power of the routed design by unit (S5.5, ``scripts/power_by_unit.py``
on signoff's power/instances.tsv) is listed below. Numbered gates have
lost their unit's name in flat synthesis and are summed apart.

==================================  ======  ========  ======
Unit                                Cells   mW        Share
==================================  ======  ========  ======
SRAM macros (4 mW each added)       9       42.10     39.0%
Clock tree and clock gates          987     8.99      8.3%
Ring stages 0 to 3 (registers)      6,407   17.27     16.0%
Bus stages                          576     1.60      1.5%
Other named registers               2,166   1.29      1.2%
Numbered gates and repair buffers   49,600  36.74     34.0%
Total                                       107.99
==================================  ======  ========  ======

The SRAMs fell from 63 to 42.1 mW and the total from 127.5 to 108.0 mW.
Whether every idle round stage and queue bank is held by its gate was not
measured on an idle window; the workload run keeps the ring busy.

2. IR drop: three attempts
==========================

The feeds are the M7 strap ends on the north and south edges, so the drop
grows with the square of the distance to the nearer edge, and the worst
point is the middle of the ring (run S5.5)::

    fail drop/VDD: 6.2831 % (at most 3), 44 mV at clkbuf_1_1_0_clk_noc (186.03, 70.47)
    fail drop/VSS: 6.1861 % (at most 3), 43.3 mV at _51053_ (223.398, 69.66)

The map of VSS is in doc/mpv_ir.png (``scripts/ir_map.py`` on
ir/VSS.voltage.csv). The drop at the worst point fell from 7.25% (S4.13)
to 6.19%, in line with the power (108.0 against 127.5 mW).

The attempts and their figures are listed below.

=======  ==========================================  ======================  =============================
Run      Attempt                                     IR VDD / VSS            Conditions
=======  ==========================================  ======================  =============================
S4.13    none (ungated SRAM clocks)                  7.08% / 7.25%           routed, 127.5 mW
S5.5     1: SRAM clocks gated                        6.28% / 6.19%           routed, 108.0 mW
S5.7     2: M7 at the cap where current flows        5.62% (base 6.71%)      clocked, short route, outside
                                                                             the flow
S5.8     3: ring in two bands, 30 um apart           13.58% / 13.53%         placed, ideal clocks, two
                                                     (base 14.01% / 13.87%)  router passes
=======  ==========================================  ======================  =============================

Attempt 2 (S5.7) set each M7 column's pair pitch by the current that the
voltage map shows it carrying, on a clocked placement of the S5.4 flow with
a short route (build/ir_grid, a variant of the grid script outside the
flow). With M7 at 24.55% and M6 at 13.60% of their tracks it read 5.62%
against 6.71% for the committed grid on the same database (signoff ir at
108.6 and 107.1 mW). Its global route had no overflow, but its detailed
route stalled at 24 to 30 markers (mostly M6 shorts) after 29 passes, where
the committed grid converged in 10, so it is not in the flow. About 0.8 of
the 1.1 points come from keeping the macro stacks within 10 um of the feed
edges, a gain that rests on signoff's model of each macro's supply pins as
one node and would be smaller in the real macro.

Attempt 3 (S5.8, a placement variant outside the flow) split the ring's
region into a south band (stages 0 and 1) and a north band (stages 2 and
3), 30 um apart, so that the hops 0 to 1 and 2 to 3 stay within a band.
It met placement timing and had no global-route overflow, but the ring
drew 12% more power, since the flops of stages 1 and 3 then drive across
the gap, and the drop fell by only 3% of itself. It was not taken into the
flow. Both S5.8 figures come from placed designs without a clock tree and
with two router passes, whose ideal clocks inflate register power, so they
read about twice the routed figure.

The M7 straps already take 23.15% of the M7 tracks (cap 25%), so the grid
can add at most 8% to its M7 conductance die-wide. The drop scales with the
power and with the square of the distance to the nearer feed edge, so 3%
needs either about 52 mW with the present arrangement (108 mW x 3/6.19) or
the ring's current within about 49 um of an edge (70 um x sqrt(3/6.19)).
IR stays open.

The flow's own estimate (flow/grid_ir.tcl) used to subtract an offset of
up to 5 V that it read with no load. Its cause: with Liberty loaded, the
drop solver adds the timer's own power of every instance at default
activity (about 1.8 W on the placed design) to the power that the script
sets. The script now reads no Liberty and subtracts nothing. On a placed
database of the S5.4 flow (build/s5/placeA) it reads 4.34% on VDD and 4.29%
on VSS with the plan's 35 mW of logic and 4 mW a macro. It was not compared
with signoff's ir on the same database at the same power.

3. Setup: placed, global-routed and extracted
=============================================

The same run (S5.4) timed at each stage (clk_core WNS at SS; the stage
reports of the flow)::

    3_4_dpl       placement estimate, after repair       0.0 ps
    5_2_post_cts  placement estimate, after repair      +6.0 ps
    6_1_before    global-route parasitics             -161.8 ps (260 endpoints)
    6_1_setup     after repair with a 60 ps margin     -13.9 ps
    6_1_groute    after hold repair and a new route    -93.2 ps (34 endpoints)
    6_2_droute    extracted, detailed route            -87.2 ps (53 endpoints)

The worst extracted paths, with the same endpoints timed with the
placement estimate on the routed netlist::

    endpoint                                       extracted   placement estimate
    u_merge.refill_entry[2]/D                      -87.2       +134.0
    u_ring.g_stage[0].state_q[1039]/D (from 3)     -80.1       +194.8
    u_ring.g_stage[0].state_q[434]/D  (from 3)     -77.2       +197.3

The layer RC is not the cause. Fitted over 36,378 extracted nets (1,041 mm)
by ``scripts/rc_fit.py``, the layers' capacitance lies within 10% of the
kit's set-up and their resistance 5 to 50% above it (M4 to M7); the route's
average, 0.186 fF/um and 32.1 ohm/um with vias, is within 7% of the
placement estimate. The worst path loses its time in two nets::

    wire4024/Y (BUFx16f)           -> clkbuf_leaf_17/Y   113.9 ps, 171 ps of slew at its input
    u_ingress.drain_left[3]/QN (SDFHx1, 32 fF)            180.9 ps, 309 ps of slew

The first is a clock net (8 pins, x 45 to 75 um) whose route detours
round the sibling FIFO's top edge; it launches drain_left 80 ps late. The
second is a scan flop driving four loads 60 um away. The fitted values now
serve every estimate before routing (flow/layer_rc.tcl, generated by
scripts/rc_fit.py); no run with them was made in this session.

4. Clocks and hold
==================

After the tree (S5.4), the clk_core port registers lie -28.0 to +21.6 ps
from the register mean at SS (was -45.7 to +70.5 in S5.2, before the skid
registers were held at their pins), and five early result leaves got a
buffer of their own. Extracted (S5.5), nine result registers are now
late::

    fail port_skew/func/SS/clk_core: 0.049486 ns (at most 0.046875), u_result.result_batch_id[6]$_DFFE_PP_/CLK

Clock slew at register and macro pins passes (S5.5). The detoured net
above gives 171 ps at four leaf buffers' inputs, which signoff does not
judge but the flow's clock report lists.

Hold at global route before repair improved from -96.3 ps (S5.2) to
-25.5 ps (S5.4), but a second whole global route after the hold repair
moved the clock wires again (-60.9 ps). Extracted (S5.5)::

    fail hold/func/SS: -0.004036 ns, 1 endpoint
    fail hold/func/TT: -0.027811 ns, 110 endpoints
    fail hold/func/FF: -0.051564 ns, u_ingress.g_skid[1].data_q[136]/QN to u_sib_fifo_hi.u_macro/wd_in[8]; 265 endpoints

The SRAM clock gates land 20 to 90 ps after the register mean, since no
free-running tap near the macros is early enough for the gate's 40 ps, so
the macros' data inputs need more hold than before.

5. Electrical
=============

Extracted (S5.5), 281 pins exceed the 320 ps slew limit at SS (671 in
S4.13), 67 at TT and 33 at FF, and one pin its capacitance::

    fail slew/func/SS: 281 pins over; worst wire3304/A 0.8146 ns
    fail capacitance/func/SS: 1 pins over; worst u_ring.g_stage[3].state_q[91]$_DFF_P_/QN 47.46 fF

The global-route stage's repair_design found 322 slew violations on
global-route parasitics and inserted 736 buffers in 323 nets (S5.2); the
rest are nets whose detailed route is longer than their global route, the
kind of the drain_left net above. They were not listed one by one.

6. Whole signoff of the route
=============================

S5.5 ran every check on S5.4's route through a run-time configuration
whose files name build/s5/noeco. It ended::

    SIGNOFF FAIL mpv_noeco (not signed off): 24 passed; failed: ir, slack, clocks, electrical, record

Bench, gatesim (24 of 24, both netlists), coverage, mutants, equivalence,
rtl, structure, crossings, routing, LVS, DRC (87 of the 435 windows, the
default draw), grid, power, macros, corners, parasitics and the constraint
checks pass. record fails only because runs/signoff.csv has no row for the
run-time configuration's name. With the committed configuration the four
open classes are those of signoff/pending. The mutants check drew from the
RTL with the new assertions and passed, with two survivors: 13 (ingress
index_write, caught by make check-assertions) and 100 (select load_right,
'!current_pair' stuck at 1 in 'capture_first && !current_pair'), which S5.1
had set aside as an idle RAM access. An assertion that each capture loads
exactly one half of the absorb register was tried against survivor 100 and
never fired in the directed, random, mixed, workload, faults and stall runs,
since no test reaches a pair job with its sibling on the left. It was not
kept, and survivor 100 has no test that catches it.

7. Runs that failed or were left open
=====================================

* S5.2: hold repair inside the incremental global route placed no buffer
  in 25 minutes (2,951 endpoints, -96.3 ps) and was stopped. Hold is now
  repaired outside it and the design routed again.
* S5.3: the retry stopped with DPL-0036 on three buffers that
  repair_design put over macros; the legalizer may now move a cell 100 um.
* S5.4: the first detailed route was ended by the kernel's out-of-memory
  killer at 22:51 while other routes shared the machine, and was run again
  (same figures: 29,704 violations after the first pass, none after the
  tenth).
* S5.9, the routed ECO stage on S5.4's route: repair_design added 131
  buffers, setup repair resized 9 cells, hold repair added 1,373 buffers,
  and the nets of every cell within 1 um of a changed one, 15,463 nets,
  lost their wires. Its incremental global route then ran single-threaded
  for over an hour; its result is not in this record. The timing that the
  resizer reported there (+4.2 ps) rested on wire-load estimates for the
  new nets (EST-0027) and is not a figure.
* Attempt 2 on IR (S5.7) was run outside the flow and is not yet in
  flow/pdn.tcl.

8. Figures
==========

=====  =========  =================================  ===========  =============  ========  ==========
Run    Stage      WNS clk_core / clk_noc (ps)        Hold (ps)    Slew pins SS   IR        Overflow
=====  =========  =================================  ===========  =============  ========  ==========
S5.2   groute     -184.2 / -15.8 (before repair)     -96.3        n/a            n/a       0
S5.4   placement  0.0 / 0.0                          n/a          n/a            n/a       n/a
S5.4   cts        +6.0 / +106.4                      +3.4         n/a            n/a       n/a
S5.4   groute     -93.2 / +40.8                      -60.9        n/a            n/a       0
S5.4   droute     -87.2 / -11.1 (extracted)          -49.6        n/a            n/a       0 markers
S5.5   signoff    -87.2 (func SS)                    -51.6 (FF)   281            6.28%     n/a
=====  =========  =================================  ===========  =============  ========  ==========
