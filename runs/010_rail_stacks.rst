.. ----------------------------------------------------------------------------
.. 010_rail_stacks.rst  Rail via stacks under the M7 straps
.. ----------------------------------------------------------------------------

=======================================================
Runs S4.1 to S4.14: the last overflow and a clean route
=======================================================

Diagnosis
=========

The 181 overflows of run S3.16 (committed flow of 87e235e, 30 congestion
iterations) were all horizontal, in gcells at x 168 to 184 um over node
queue 1 high, most in its east third (x 176 to 184 um), and 87 of them in
gcells at full capacity (8 tracks of M6, the only horizontal layer over a
macro). The nets through those gcells, traced through the repair buffers
to their drivers and sinks on the placed database (a script outside the
repository, build/s4), were of four kinds::

    nets wholly east of the macro, mostly vertical       154
    digest bits to node queue 1's write-data pins        110
    digest and state bits with sinks further west        110
    pass-through bus bits                                 26

The first kind decided it: vertical nets of the ring, up to 37 um east of
the macro (for example a stage 3 register at (221, 117) um to stage 0 logic
at (221, 39) um), had been detoured west onto M5 over node queue 1 high,
which no pin uses, and each detour paid for its two jogs on M6 at the
macro's east edge, where the digest and the bus cross. The ring's west
part, where stage 3 lies and the stage 3 to stage 0 hop runs south, had
too little vertical capacity.

Under every M7 strap the grid joins each rail of its net by a stack of
vias (M2 to M7, one every 0.54 um along the strap). pdngen gave each level
a 1 x 7 array of cuts, the strap's full width, so each pad of the stack was
about 0.5 um wide (read from the grid database)::

    VIA23_1_7_78_78   M2 0.496 x 0.018   M3 0.486 x 0.028
    VIA34_1_7_78_78   M3 0.496 x 0.034   M4 0.508 x 0.024
    VIA45_1_7_78_78   M4 0.514 x 0.024   M5 0.492 x 0.046
    via6_7_..._1_7    M6 0.522 x 0.032   M7 0.544 x 0.054

Pads every 0.54 um close the vertical M3 and M5 tracks beneath them over
the strap's whole length: about 14 M3 and 10 M5 tracks a strap, which at
the ring's 3.6 um pair pitch is 28% of its vertical tracks.

Fix
===

The core grid's rail connection now takes at most two cuts a level
(add_pdn_connect -max_columns 2 in flow/pdn.tcl), which makes the pads
about 0.1 um wide (VIA23_1_2: M3 0.096 x 0.028; VIA45_1_2: M5 0.102 x
0.046). The macro stacks and the M6 to M7 vias are unchanged. A rail stack
carries at most about 40 uA, and the two-cut levels add about 20 ohm to
it, so the drop it adds is about 1 mV.

Trials
======

From the committed macro database (commit 87e235e flow), the committed
placement, scan, repair and detailed placement scripts, then ten
congestion iterations of global route (build/s4/VARIANT, 3 or 4
threads)::

    run    trial                                        M3 resource  M5 resource  overflow
    S3.11  old stacks (9c8f48a flow, 10 iterations)     813,810      891,587      201
    S4.1   two-cut stacks, M3 and M5 adjustments        1,075,487    1,037,279    0
           lowered to 0.2 and 0.1
    S4.2   two-cut stacks, committed adjustments        967,587      1,018,034    2
    S4.5   three-cut stacks, committed adjustments      930,238      995,910      3
    S4.6   four-cut stacks, committed adjustments       896,483      973,472      34

Global route does count the pads: at the same adjustments the derated M3
resource rose 18.9% and M5 14.2% (S4.2 against the flow of S3.16). S4.2
alone leaves 2 overflows (M6, after ten iterations), so the adjustments
stay as they were and only the stacks change. Three and four cuts a level
(S4.5, S4.6) leave 3 and 34 overflows, so the flow takes two. The grid's
own drop estimate (flow/grid_ir.tcl, 35 mW of logic) on the placed
databases of S4.2 and S4.6 reads 4.25% and 4.16% on VDD: the two-cut
levels cost about 0.6 mV at the worst point. Two further trials were
stopped before a result once S4.1 and S4.2 had finished, and decided
nothing: M6 straps cut over the node queues (its first version, cut over
every tall macro, failed the grid's connectivity check, since OpenROAD's
check then found the east half joined to the rest only through the
straps), and one placement region per round stage in strips.

Committed flow (S4.3)
=====================

``make place`` and ``make groute`` at 8 threads with the flow of commit
13b1b01. Placement is unchanged by the grid (clk_core and clk_noc
WNS 0.0 ps after repair, as in S3.16). Global route of the placed design
reached no overflow in its 13th congestion iteration of 30 (6 minutes,
against 40 for S3.16)::

    Layer    Resource   Demand     Usage    Overflow
    M2       534,589    190,142    35.57%   0
    M3       967,587    397,984    41.13%   0
    M4       903,693    324,255    35.88%   0
    M5       1,018,034  332,276    32.64%   0
    M6       952,274    357,217    37.51%   0
    M7       688,242    114,792    16.68%   0
    Total    5,064,419  1,716,666  33.90%   0

Wire length fell from 1,127 mm (S3.16) to 1,089 mm. Timing with
global-route parasitics (ideal clocks): clk_core WNS -58.8 ps, TNS -478.6
ps, 24 endpoints; clk_noc 0.0 ps; S3.16 read -296.3 ps (652 endpoints)
and -207.2 ps there, since its late iterations detoured nets. The
placed-timing target (placement parasitics) is
met at 0.0 ps on both clocks.

The M6 supply share fell from 11.37% to 7.26% (pads count in it); M7 stays
23.15%. The grid's own drop estimate on the placed database reads 4.25%
VDD and 4.19% VSS (35 mW of logic, offset taken out; scripts of
flow/grid_ir.tcl).

Clocked design (S4.4)
=====================

The tree and post-tree repair are the same as in S3.17 (the placement is
unchanged): clk_core registers -56.5 to +25.9 ps from the mean at the slow
corner, post-tree setup +0.8 ps and hold +7.6 ps at FF. Global route of
the clocked design (``make finish``, 30 iterations allowed) also ends
with no overflow, in 10 minutes. With global-route parasitics clk_core
reads setup -92.3 ps (206 endpoints) and hold -46.0 ps at FF (204
endpoints), clk_noc +43.5 ps and -1.5 ps; S3.17 read -374.2, -48.1,
-168.8 and -6.8 ps (runs/excerpts/s4_3_groute_congestion.txt).

Route and whole sign-off (S4.7, S4.8)
=====================================

``make finish`` (DROUTE_END_ITER 2, 8 threads) on the same flow: the
detailed router's passes 0 to 2 left 26,992, 7,196 and 6,671 violations
(S3.20: 55,102, 20,087 and 19,401). Pass 0 had 1,733 shorts on M3 against
7,783 (runs/excerpts/s4_7_route_final.txt). Finish-stage timing with its
own extraction: clk_core setup -124.7 ps (464 endpoints), hold -50.8 ps
at FF; clk_noc +41.0 ps and -4.6 ps.

``make signoff SIGNOFF_ARGS=--record`` (S4.8) ended SIGNOFF OPEN with 21
checks passing and the same seven open
(runs/excerpts/s4_8_signoff_verdicts.txt):

==========  ===================================  ===================================
Check       S3.21 (flow of 87e235e)              S4.8 (flow of 13b1b01)
==========  ===================================  ===================================
routing     18,948 markers, 5,788 shorts         6,330 markers, 1,163 shorts
drc         1,933 markers, 19 rules              1,160 markers, 18 rules
lvs         315 shorts                           160 shorts
slack       setup -390.1 ps, hold -51.1 ps       setup -124.7 ps, hold -58.7 ps
clocks      port registers 87.3 ps, slew 65.2    port registers 73.3 ps, slew 80.2
electrical  1,883 slew misses, 31 cap misses     663 slew misses, no cap miss
ir          6.86% VDD, 7.06% VSS at 130.5 mW     7.08% VDD, 7.26% VSS at 127.4 mW
==========  ===================================  ===================================

The own checks on the same files all pass: floorplan, SLVT 0.07%, no
shape above M7 (801,792 shapes), scan shift through 16 chains (9,150
flops), four-state reset on the RTL and the final netlist (9 proven
forces), merge 1 cycle and node latency 28 cycles
(runs/excerpts/s4_8_own_checks.txt). The output setup miss at res_tvalid
is gone. Signal wire fell from 1,127
to 1,028 mm. The worst drop stays at (81.1, 54.8) um in the band under
node queue 0 and rose by 0.2 points, part of it the two-cut stacks (about
0.1 point in the grid's own estimate, S4.6) and part the route.

What is left:

* Setup: ring paths from stage 3 to stage 0 (u_ring.g_stage[3].state_q to
  u_ring.g_stage[0].state_q), 464 endpoints.
* Hold at SS: in_tdata to the ingress skid registers (port budget paths,
  211 endpoints); at FF the scan inputs of the compare registers
  (u_result.compare_root), whose clock comes late: the tree put the
  driver of their 13 leaf buffers (clkbuf_1_0__f_u_result.compare_clk at
  (97.6, 85.6) um) 40 um east of them across node queue 0, and the route
  of that net set 164 ps of slew at the leaf buffers in the finish
  stage's extraction (80.2 ps at the registers in signoff). The same
  branch makes the clock slew miss.
* Port registers: the result registers come early (-73.3 ps), and the
  ingress skid registers late at TT and FF.
* DRC: the markers gather at x 188 to 232 um, y 48 to 58 um, where the
  absorb bus from the band under the node queues enters the ring.
* The detailed router stopped after pass 2 (S4.9 below).

Detailed route to convergence (S4.9)
====================================

The committed detailed-route script with DROUTE_END_ITER empty, on the
clocked global route of S4.4 (build/s4/DRfull, 6 threads), converged::

    pass        0       1      2     3    4    5    6    7    8    9
    violations  26,992  7,196  6,671  496  40   20   11   10   10   0

in 46 minutes. Passes 0 to 2 gave the same counts as the 8-thread run of
S4.7; the router's third pass, with its changed costs, took 6,671 to 496.
Its finish stage read clk_core setup -127.7 ps (476 endpoints), hold
-50.7 ps at FF, clk_noc +41.7 and -4.3 ps, and the same clock figures as
S4.7 (compare clock leaf buffers at 163.7 ps of slew). The flow now lets
the router run until it converges (commit 253185f).

Committed route to convergence and sign-off (S4.10, S4.11, S4.13)
=================================================================

``make finish`` with the flow of commit 253185f (8 threads) reran only the
detailed route and the finish stage, and gave the same pass counts as
S4.9, ending with no violation after the tenth pass (35 minutes), and the
same finish-stage timing: clk_core setup -127.7 ps (476 endpoints), hold
-50.7 ps at FF; clk_noc +41.7 and -4.3 ps
(runs/excerpts/s4_10_route_final.txt).

``make signoff SIGNOFF_ARGS=--record`` on those files (S4.11) found
routing, drc and lvs clean, and so ended SIGNOFF FAIL on the three pending
rows that no longer had a miss under them; every own check passed
(runs/excerpts/s4_11_own_checks.txt). With the three rows removed, the
whole signoff run again (S4.13, ``signoff run signoff/mpv.toml --record``
into build/signoff/mpv2, 6 threads) ended SIGNOFF OPEN
(runs/excerpts/s4_13_signoff_verdicts.txt):

==========  ===================================  ===================================
Check       S4.8 (three router passes)           S4.13 (router to convergence)
==========  ===================================  ===================================
routing     6,330 markers, 1,163 shorts          pass
drc         1,160 markers, 18 rules              pass on the deck's sample windows
lvs         160 shorts                           pass
slack       setup -124.7 ps, hold -58.7 ps       setup -127.7 ps, hold -57.8 ps
clocks      port registers 73.3 ps, slew 80.2    port registers 74.2 ps, slew 80.2
electrical  663 slew misses                      671 slew misses
ir          7.08% VDD, 7.26% VSS                 7.08% VDD, 7.25% VSS
==========  ===================================  ===================================

signoff's drc runs the KLayout deck on a fifth of the die's 10 um windows
(87 of 435), drawn by a seed; runs with other seeds are in S4.14.

Routed timing repair, trial S4.12
=================================

flow/eco.tcl (the trial stage beside the chain, ``make eco``) on the
converged route of S4.9 (build/s4/DRfull, 6 threads). It now reads the
finish stage's SPEF, since an extraction in its own session would drop the
router's patches before the database is written; it locks every unchanged
cell around legalization and routes again the nets of new, resized and
moved cells; it extracts and reports after writing its database. Three
attempts:

* The repair met setup and hold in the resizer's estimate: setup -127.7
  ps (476 endpoints) to +0.2 ps with 75 cells resized (19 up, 56 to a
  faster threshold voltage); hold -50.7 ps to +5.0 ps with 136 hold
  buffers. 630 cells changed and 1,211 nets lost their wires. The detailed
  route then stopped in pass 0 with DRT-1231: the scan-enable pin of
  u_ring.g_stage[0].state_q[1307], a register that the repair had
  resized, had no access point among the kept wires.
* The same with one site of padding for the legalized cells stopped at the
  same pin.
* With every register kept from resizing, the hold repair stopped with
  RSZ-3009 (insert_buffer failed on a hold buffer's output).

The committed stage keeps the first form (the padding and the register
guard are taken out again). Next: destroy the wires of the nets near each
resized cell as well, or let the repair resize only combinational cells
without breaking the hold repair.

DRC windows (S4.14)
===================

signoff's drc check runs the deck on a fifth of the die's 10 um windows.
``signoff run signoff/mpv.toml --only drc --seed N`` on the files of S4.10
(build/signoff/drc_seedN, 2 threads, about 35 minutes each) drew 87 other
windows for seed 1 and for seed 2, and both pass (66,463 and 69,749
markers in the rules that stock blocks break too are not judged). A run
with seed 3 was stopped unfinished at the end of the session. How far the
three draws overlap was not measured, and the rest of the die has not
been run through the deck.

