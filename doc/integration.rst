.. ----------------------------------------------------------------------------
.. integration.rst  Views, timing, power and test of mpv
.. ----------------------------------------------------------------------------

=========================================
Ribwort-MPV verifier slice: integration
=========================================

1. Design
=========

The slice ``mpv`` verifies batched Merkle multiproofs. Sorted leaves and
proof siblings arrive on a 256-bit AXI4-Stream, every parent is hashed with
SHA3-256 in a ring of four Keccak-f[1600] round stages, and the top digest is
compared with a committed root to give one 64-bit result word per batch. The
node, index and sibling queues and the root table are held in nine
single-port SRAM macros. A 288-bit bus of the neighbouring fabric crosses the
slice from west to east through two clk_noc register stages and takes no part
in the verification. Ports, packets, result codes and the behaviour of the
resets are given in the interface specification (:doc:`interface`).

The slice is hardened flat on ASAP7 with M8 and M9 removed. Signals route on
M2 to M7, and the power grid ends on M7. clk_core runs at 937.5 ps and is
timed at the SS corner (0.63 V, 100 C) with 5% OCV. The block is not signed
off, and its open items are given in section 10.

2. Outline and pins
===================

The outline is final. Its corners are listed below in um, with the origin at
the lower left corner of the die.

=====  ============  ==================  ================
Area   Lower left    Upper right         Size (um)
=====  ============  ==================  ================
Die    (0, 0)        (287.28, 143.64)    287.28 x 143.64
Core   (2.16, 2.16)  (285.12, 141.48)    282.96 x 139.32
=====  ============  ==================  ================

The core holds 516 rows of the asap7sc7p5t site. The LEF abstract obstructs
M1 to M7 over the whole block, and no chip wire can cross it. The fabric bus
crosses as pt_in and pt_out instead.

Pins are placed by interface on the south, west and east edges. The north
edge carries supply pins only (section 8). The stretches are listed below, in
um from the west end of the south edge and from the south end of the west and
east edges. Bits are placed in ascending order, and pt_out[i] is level with
pt_in[i], so that slices abut bit for bit. Each scan pair sits near the strip
of flops that its chain serves.

=====================================================  ======  =====  =====  =====
Ports                                                  Edge    Layer  From   To
=====================================================  ======  =====  =====  =====
scan_in[14:0], scan_out[14:0], in pairs                south   M5     17.2   272.9
in_tdata, in_tuser, in_tlast, in_tvalid, in_tready     south   M5     79.0   133.6
clk_core, rst_core_n, test_mode, scan_en               south   M5     135.0  140.8
res_tdata, res_tvalid, res_tready                      south   M5     176.7  189.6
clk_noc, rst_noc_n, scan_in[15]                        west    M4     48.8   51.0
pt_in[287:0]                                           west    M4     51.7   91.9
scan_out[15]                                           east    M4     48.8   51.0
pt_out[287:0]                                          east    M4     51.7   91.9
=====================================================  ======  =====  =====  =====

The exact position of every pin is in the LEF abstract, and the order in the
pin order file (section 3).

3. Views
========

The views are written into build/mpv/views/ from the final database of the
flow. ``make views`` first brings that database up to date through
``make finish``, routed ECO stage included. It then runs one OpenROAD session
per corner, one after another, and each session holds a single corner. Every
view is read with the seven-layer technology files that ``make stack`` writes.
The views are listed below.

================  ==================================  ==========================================  ==========================================
View              Files                               Contents                                    Made by
================  ==================================  ==========================================  ==========================================
Technology        build/stack/asap7_tech_7m.lef,      Technology LEF, routing tracks and layer    ``make stack``, which runs
                  build/stack/make_tracks.tcl,        RC of the kit with M8, M9 and their vias    ``tclsh flow/stack.tcl build/stack``
                  build/stack/setRC.tcl               removed
Layout            mpv.gds                             Layout with fill, M1 to M7, the macros      ``make finish`` streams final.gds with
                                                      as empty cells (section 9)                  KLayout, and ``make views`` copies it
Abstract          mpv.lef                             Signal pins, the VDD and VSS feed pins,     ``make views``, in the TT session
                                                      and M1 to M7 obstructed
Netlist           mpv.v                               Timing netlist, without supply pins         ``make finish`` writes final.v, and
                                                                                                  ``make views`` copies it
Power netlist     mpv_lvs.v                           Power-connected netlist, VDD and VSS on     ``make views``, in the session of the
                                                      every cell and macro                        abstract
Timing models     mpv_slow.lib, mpv_typical.lib,      Timing models at SS, TT and FF, func mode   ``make views``, one session per corner
                  mpv_fast.lib
Parasitics        mpv_slow.spef, mpv_typical.spef,    Parasitics of the routed design at SS, TT   ``make views``, in the session of the
                  mpv_fast.spef                       and FF                                      corner
Model SDC         mpv_func_model_slow.sdc,            func constraints without the port driver,   ``make views``, in the session of the
                  mpv_func_model_typical.sdc,         from which each timing model is built       corner
                  mpv_func_model_fast.sdc
Constraints       mpv_func.sdc, mpv_shift.sdc         Constraints of the two modes (section 4)    ``make views`` copies them
Model check       model_check_slow.txt,               One input arc, one output arc and the       ``make views``, in the session of the
                  model_check_typical.txt,            clock pin capacitance of the model against  corner
                  model_check_fast.txt                the block's own timing report
Pin order         mpv.pins                            Pin order by edge and layer                 ``make views`` copies it
Stack set-up      stack.tcl                           The script that writes the technology       ``make views`` copies it
                                                      files above
================  ==================================  ==========================================  ==========================================

The kit has one set of extraction rules, which serves every corner. Both SDC
files source the sign-off tool's at_mean_arrival procedure
(/opt/signoff/sdc.tcl), which must be present wherever they are read. The
views of release 1.3 were written by ``make views`` within ``make signoff``
in run S14.1.

An integrator runs three targets. ``make stack`` writes the technology files.
``make views`` writes the views above. ``make signoff`` runs the whole
sign-off configuration in both modes at every corner and then the project's
own checks on the final database, netlist and GDS. It counts an OPEN verdict
as done, because every miss behind it stands in the list of open items.

4. Clocks and modes
===================

Each clock enters at its own port and has one tree from that port. The clocks
are listed below with their uncertainty. Both modes apply 5% OCV, early and
late.

==========  ====================  ======================================  =====  =====
Clock       Period                Origin                                  Setup  Hold
==========  ====================  ======================================  =====  =====
clk_core    937.5 ps, 1.0667 GHz  One eighth of the 8,533 MT/s LPDDR5X    28 ps  8 ps
                                  rate of the proof store
clk_noc     833.3 ps, 1.2 GHz     Fabric clock                            25 ps  8 ps
Scan        10 ns, 100 MHz        Shift clock on both clock ports         28 ps  8 ps
==========  ====================  ======================================  =====  =====

clk_core and clk_noc are asynchronous to each other. No functional path
crosses between them, and only the two reset synchronizers take asynchronous
inputs. The func constraints declare no clock group on purpose, so that a
crossing added by mistake shows up as a timed path instead of being hidden.
Setup is timed at SS, and hold at SS, TT and FF.

Two modes are signed off. Their settings are listed below, and both are held
by case analysis on test_mode and scan_en.

=====  =========  =======  ===========  ===================  ==============
Mode   test_mode  scan_en  Clock gates  Reset synchronizers  Constraints
=====  =========  =======  ===========  ===================  ==============
func   0          0        By enable    In use               mpv_func.sdc
shift  1          1        Forced open  Bypassed             mpv_shift.sdc
=====  =========  =======  ===========  ===================  ==============

test_mode drives the test enable of every clock gate, those of the nine SRAM
clocks included, and the bypass of both reset synchronizers. scan_en reaches
only the scan flops. No capture mode is constrained or signed off.

5. Port budgets
===============

Budgets are the delays outside the block, counted from the mean arrival of
their clock at the block's registers. The func budgets are listed below.
Every minimum delay is 0, every input is driven by BUFx4_ASAP7_75t_R and every
output is loaded with 4 fF.

=============  ================================  ================  ========  ===========
Interface      Inputs                            Outputs           Clock     Budget (ps)
=============  ================================  ================  ========  ===========
Ingress        in_tdata[255:0], in_tuser[1:0],   in_tready         clk_core  420
               in_tlast, in_tvalid
Result         res_tready                        res_tdata[63:0],  clk_core  375
                                                 res_tvalid
Pass-through   pt_in[287:0]                      pt_out[287:0]     clk_noc   415
Scan, core     scan_in[14:0]                     scan_out[14:0]    clk_core  281.25
Scan, fabric   scan_in[15]                       scan_out[15]      clk_noc   250
=============  ================================  ================  ========  ===========

The scan budgets are 30% of the period. A scan flop times its scan input
whatever scan_en is, and the chain ends therefore keep a budget in operation.

rst_core_n and rst_noc_n have no budget. Each is asynchronous, its path from
the pin to the first synchronizer flop is bounded to one period of its clock,
and it has no hold requirement. test_mode and scan_en are constant in each
mode and are not timed.

In shift mode every port has 3,000 ps in and out, 30% of the scan period.
Ingress, result, rst_core_n and chains 0 to 14 count from clk_core, and the
bus, rst_noc_n and chain 15 from clk_noc. With the synchronizers bypassed the
reset ports are timed as synchronous inputs.

Each clock's budgets count from one register, the one nearest the mean
clock arrival (at_mean_arrival), chosen from the arrivals that the timing
session has when the SDC is read. A session that times the block from its
netlist therefore reads the block's SPEF at every corner before the SDC,
and again after it so that the SDC's set_load reaches the nets. Read after
the SDC, the SPEF left the reference on unextracted wires, and on the
layout of run S13.3 pt_in hold at FF read 11 ps better than sign-off's
(runs/020).

6. Resets
=========

Each reset is active low and enters only the first of two flops of its own
synchronizer, which sample it on the rising edge of its own clock. Assertion
and release are therefore both synchronized and counted in clock edges. The
synchronizer flops have no asynchronous reset, and the clock must therefore
run while the reset is asserted. The resets are listed below.

==========  ========  =================  =======================  ==========================================
Reset       Clock     Synchronizer       Minimum assertion        Clears
==========  ========  =================  =======================  ==========================================
rst_core_n  clk_core  u_core_reset_sync  4 rising clk_core edges  Every control flop of the core. The root
                                                                  table keeps its contents.
rst_noc_n   clk_noc   u_noc_reset_sync   4 rising clk_noc edges   Both bus stages, and pt_out reads zero
==========  ========  =================  =======================  ==========================================

The four edges are two for the synchronizer, one for the clear, and one of
margin for a first synchronizer stage that settles late.

rst_core_n also reaches in_tready and res_tvalid through one AND gate each,
so both handshakes are low while it is low, from power-up on, alone and in
mid-traffic, and fall within the gate's delay of its assertion. A result
sink may therefore run with res_tready high while the slice is held in
reset, and a source may offer beats from the first cycle. The pin reaches
no register besides the synchronizer. Its paths to the two ports are bounded
to one clk_core period in the SDC, with no hold requirement. A transfer at
an edge that the reset's assertion precedes by less than the setup time
may or may not be seen by the other side. The slice may take that edge as
the first of the reset or as the last before it, so a result word is gone
either way and a root beat may still be written. After power-up pt_out is
undefined until the first clear of the bus stages. The two resets are
independent, may overlap in any way and need no order. The edges at which
transfers stop, the core is cleared and in_tready rises again are given in
the interface specification, section 6. With test_mode high both
synchronizers are bypassed, and each reset port acts directly as the
synchronous clear of its domain.

7. Scan
=======

Scan uses 16 chains of SDFHx1 flops, each within one clock domain, with
9,413 flops in all. The four reset synchronizer flops are in no chain. Chain
n runs from scan_in[n] to scan_out[n]. The chains are listed below, with the
lengths of the scan report of the release build (run S14.1).

===============================  ========  ==========================  ==========
Chains                           Clock     Route                       Flops each
===============================  ========  ==========================  ==========
0 to 6, 8 to 13                  clk_core  South edge and back         589
7, 14                            clk_core  South edge and back         590
15                               clk_noc   West edge to east edge      576
===============================  ========  ==========================  ==========

Chains 0 to 14 cut the clk_core flops into 15 strips of equal count from west
to east, in the order of their pins. Chain 15 holds the bus flops. SDFHx1 has
only an inverted output, and a chain inverts at every flop. A bit shifted
through 589 flops arrives inverted, and through 590 or 576 flops it arrives
true.

The chains are stitched after placement by location, and the RTL ties
scan_out low. The order of the flops can change with every placement, and
test patterns must be generated from the final netlist. Equivalence with the RTL is
checked with test_mode and scan_en low only.

8. Power grid and IR drop
=========================

8.1 Grid
--------

The block has one supply pair, VDD and VSS. Rails on M1 and M2 follow the
rows, and strap pairs run horizontally on M6 and vertically on M7. Each rail
joins every M7 strap of its net through a via stack of two cuts a level, and
each macro's M4 supply stripes join the M7 straps above it. The straps are
listed below.

======  ==========  =======================  ===============  ======================================
Layer   Direction   Width (um)               Pair pitch (um)  Where
======  ==========  =======================  ===============  ======================================
M1, M2  horizontal  0.018                    One row          Every row
M6      horizontal  0.16                     10.8             Across the core, over the macros too
M6      horizontal  0.16                     2.16             Across each index queue, to 20 um
                                                              east of it
M7      vertical    0.544, VDD to VSS 0.072  2.7              Over the index queues
M7      vertical    0.544, VDD to VSS 0.072  9.72             Over the other macros and the logic
                                                              between them
M7      vertical    0.544, VDD to VSS 0.072  3.6              Over the ring, east of the macros
======  ==========  =======================  ===============  ======================================

M7 carries the current to the feeds, and M6 only spreads it sideways. An M6
pair is left out where no height near its nominal row keeps the kit's M6
spacing to the via stack pads, so the grid has 23 M6 pairs. The shares of M6
and M7 tracks that the straps take are given in section 10.

8.2 Feed points
---------------

There is no layer above M7. The chip grid can reach the block only where the
M7 straps end at the north and south die edges. Each strap end is a pin of
its net, 0.544 um wide and 1.0 um deep on M7. The 50 straps of each net give
100 feed points per net, 50 on each edge. They are the VDD and VSS pins of the
LEF abstract, and sign-off takes them as ideal sources. The block's IR figure
holds only if every one of them is tied to the chip grid.

8.3 IR budget
-------------

In a hierarchy the static drops of the levels add. A cell in the block sees
the drop of the chip grid up to the feed points plus the block's own drop
from the feed points. The block's limit is 3% of 0.7 V, 21 mV on each rail.
Its own drop was taken by sign-off with ideal supplies at the feed points and
the power of the workload run, and both are given in section 10.

The block alone exceeds this budget on both rails, before any drop of the
chip grid is added, and leaves the chip no share of it. The worst point is
in the middle of the ring, where the current is furthest from both feed
edges. The grid was sized for a load of 71 mW and the M7 straps already stand
close to their 25% cap. With edge feeds, 3% needs about half the power, about
half of the M7 tracks, or feeds inside the die, which need a layer above M7
(design specification, section 11.4).

Release 1.1's drop figures (7.13% and 7.01%) took the flow's fitted wire
resistance, which stood in its final database, in place of the kit's
sheet resistance (run S10.3). Since release 1.2 the kit's resistance is
written into the final database. Release 1.3 reads 6.40% on VDD and 6.19%
on VSS at 108.08 mW (run S14.1): 44.8 mV, about twice the block's 21 mV
(release 1.2: 6.26% and 6.17%, run S11.1). A fourth
grid attempt, the M7 pairs that the cap leaves put over the ring, was
estimated a tenth lower and is not in the flow (run S11.7). The chip grid
should therefore plan for the block's own drop of about 44 mV at the
workload, or for less power: the drop goes with the power, and 3% needs
about 52 mW with this grid.

9. Memories
===========

The nine macros are listed below. Each is single-ported, and each wrapper
holds its macro as ``u_macro``. Each macro's clock is gated by its chip
enable through an integrated clock gate, which test_mode holds open.

====================  ===============  ==============================================
Use                   Macro            Wrappers
====================  ===============  ==============================================
Node queues 0 and 1   fakeram_256x128  u_node_q0_lo, u_node_q0_hi, u_node_q1_lo,
                                       u_node_q1_hi
Sibling FIFO          fakeram_256x128  u_sib_fifo_lo, u_sib_fifo_hi
Index queues 0 and 1  fakeram7_256x32  u_index_q0, u_index_q1
Root table            fakeram7_64x256  u_root_table
====================  ===============  ==============================================

The macros' Liberty views exist only at the typical corner. Both SDC files use
them at every corner with their cell delays derated by 10%, early and late.
Every figure that rests on them is therefore an estimate. This covers the
timing of paths to and from the macros, the hold at their inputs, the power
and the IR drop, and the block's own timing models inherit it. Sign-off adds
4 mW to each macro on top of the power that its Liberty view gives.

The kit's simulation models OR a write into the old word and return X after
an idle clock, and fakeram7_64x256 ships no model. The block's bench and
gate-level simulation use the project's own models of the three macro types,
with the kit's pin names, and chip-level simulation needs the same models.

The GDS holds each macro as an empty cell named after its master, to be
replaced by the macro's layout at chip assembly. DRC and LVS took the macros
as their LEF pins.

10. Sign-off state
==================

The block is not signed off. The build below is the one that ``make
signoff`` made from a clean checkout of commit b382d81 (run S16.1). It
ended SIGNOFF OPEN: 26 checks pass, and ir and the own goals (power, placed
cells) are open; every own check of that commit passes. The own check of
M1 to M3 spacing by edge length, added after it, fails on its GDS (run
S16.2): the layout holds gaps at short edges that the DRC deck of sign-off
does not report, and a chip-level DRC with the rule manual's M1 to M3 rules
will flag them. Release 1.3 (commit 68d1839, run S14.1) breaks M6.S.1 over
index queue 0 as well. The state of every check is listed below with the
run that gave its figure. The runs are described in the run records.

The figures after detailed routing are those of that build and host. A
detailed route repeats exactly on one host at a fixed thread count, but
not between hosts (runs S9.0 and S9.1). The flow repeats its ECO rounds on
its own extraction until setup and hold are met in both modes, and fails
rather than write views from a route that misses them, so a rebuild on
another host ends met or fails; its figures can differ from S16.1's by a
few ps.

=====================================  ==================  ==========================================  ===========  ===========
Check                                  Limit               Figure                                      Run          State
=====================================  ==================  ==========================================  ===========  ===========
Setup, both clocks, both modes         WNS >= 0            +20.9 ps on clk_core at SS                  S16.1        Met
Hold, every corner, both modes         WNS >= 0            +5.0 ps at FF, +13.3 ps at TT, +24.5 ps     S16.1        Met
                                                           at SS
Port registers from the clock mean     46.9 ps clk_core,   39.5 ps clk_core, 40.1 ps clk_noc at SS     S16.1        Met
                                       41.7 ps clk_noc
Clock slew, register clock pins        60 ps at TT         22.0 ps                                     S16.1        Met
Slew, every corner                     320 ps              No miss, worst 286.9 ps at SS               S16.1        Met
Capacitance and fanout                 Liberty limits      No miss                                     S16.1        Met
Workload power                         95 mW (own goal)    108.07 mW at TT                             S16.1        Open
Placed cells                           55,200 (own goal)   60,184                                      S16.1        Open
Static IR drop per rail                3% of 0.7 V         6.35% on VDD and 6.17% on VSS at            S16.1        Open
                                                           108.07 mW, worst at (186.0, 69.9) um
Strap share of tracks                  At most 25% each    M6 7.13%, M7 23.15%                         S16.1        Met
                                       of M6 and M7
Global-route overflow                  0                   0 on the clocked design                     S16.1        Met
Detailed route                         Clean               No marker (signoff's router check)          S16.1        Met
DRC                                    Clean               Clean on 87 of the 435 windows, default     S16.1,       Met on the
                                                           draw and seed 4                             S16.3        sampled
                                                                                                                    windows
M1 to M3 spacing by edge length        None below the      25,010 gaps, most at router via pads on     S16.2        Open
                                       rule manual's       cell pins
                                       (table 3.12.1)
LVS                                    Clean               Passes                                      S16.1        Met
Starting utilization                   46%                 46.18%                                      S16.1        Met
Bench, coverage, mutants               Pass                16 of 16 items, 99.80% of lines, 99.23%     S16.1        Met
                                                           of branches, 29 of 30 and 19 of 20 mutants
Gate-level simulation                  Pass                24 of 24, both netlists                     S16.1        Met
Equivalence with the RTL               Pass                Passes, test_mode and scan_en low           S16.1        Met
Scan shift through all 16 chains       Pass                9,413 flops on the final netlist            S16.1        Met
Four-state reset                       No unknown control  RTL and final netlist pass                  S16.1        Met
                                       output
Merge decision, node latency           1 cycle, 30 cycles  1 cycle, 28 cycles                          S16.1        Met
Throughput ratio                       1.05                1.0259                                      S16.1        Met
Views agree                            Pass                941 signal ports and 2 supplies agree       S16.1        Met
=====================================  ==================  ==========================================  ===========  ===========

The Liberty models leave out the constraints' timing derates. A top that
applies no derate of its own therefore reads the setup and hold checks of
in_tvalid 10 to 22 ps smaller and the clock-to-output arc of res_tvalid 24
to 40 ps shorter than the block's own report, from FF to SS
(model_check_CORNER.txt in the views, run S14.1).
Without the derates on both sides, model and block agree within 0.8 ps.
