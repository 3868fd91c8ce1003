.. ----------------------------------------------------------------------------
.. design_review.rst  Faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

==============================================
Ribwort-MPV verifier slice: design review
==============================================

1. Findings
===========

The faults found in the plan are listed below, each with its failing case, its
severity, the fix now in the specification and the testbench run or script
that covers it. Rows R16 to R20 were found on a second reading of the plan,
rows R21 to R27 in the first routed signoff, rows R28 to R30 in the
routed ECO runs, rows R31 to R36 in a second clean build of release
1.1, rows R37 to R41 in the repair-cell and power work after release 1.2,
row R42 in a power-up simulation from random and all-ones states, row
R43 in the sign-off of that mend's layout, row R44 in a reading of the
ingress RTL against the interface specification, section 6.1, and rows R45
and R46 in DRC windows of the final layout that sign-off's default draw
leaves out and in a reading of the flow's DRC deck.
Section numbers refer to the design specification unless the interface
specification is named.
A run name is a run of the testbench ``mpv_tb``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A level reads a node-queue entry before its digest has left the ring.
       With leaves 4, 5 and 9 at depth 4, the level-1 job of node 2 reads
       entry 0 of node queue 1 about 21 cycles before the job of leaves 4 and
       5 writes it, so the root never matches. Leaves 0 and 2 at depth 2 fail
       the same way.
     - Serious
     - A written-entry count per node queue. Select reads entry k only when
       the count is above k (section 2.5).
     - directed (both cases, and one to five leaves at depths up to 8),
       random
   * - R2
     - The job tag held only the destination entry. At a level boundary up
       to four digests of level L still in the ring go to the wrong queue or
       to the compare once the merge has moved on to level L + 1.
     - Serious
     - The tag holds the destination entry, the destination queue (as
       decoded write selects) and a last-level bit, and the exit routes by
       the tag alone (section 2.4).
     - directed, random
   * - R3
     - The stage clock gates also held the valid bits. One job in an idle
       ring is copied into every stage and gives four result words, and a
       valid bit set at power-up survives a synchronous reset and gives a
       word that no batch asked for.
     - Serious
     - Valid bits, pass counts and tags are on the free-running clock. Only
       the 1,600 state bits are gated, and every gated bank follows the same
       rule (section 12.1).
     - directed (single-node batches, and the bench fails on any word with
       no batch outstanding), signoff gatesim from random starts, the
       four-state reset simulation (make check-reset).
   * - R4
     - in_tready and res_tvalid fell only at the first edge after the reset
       was asserted, so a beat could be taken and lost, or a word handed
       over, at that edge.
     - Serious
     - Both are ANDed with the synchronized reset, and the edges at which
       transfers stop and resume are specified (interface specification,
       section 6.1). Superseded in part by R18.
     - core_reset, both_resets
   * - R5
     - The ring cannot stall. With res_tready held low, the next batch's
       word overwrote a pending word or was never reported.
     - Serious
     - A top-level job enters the ring only with the result register
       reserved, and reads its root at that moment (section 3).
     - stall (res_tready low for up to 900 cycles across back-to-back
       batches, every word once and in order)
   * - R6
     - Malformed batches hung the slice or shifted every later batch. Cases
       are too few or too many siblings, duplicate, unsorted or out-of-range
       indices, and depth 0.
     - Serious
     - Sibling count header, depth, count, order and range checks, exactly
       one fail word with a status code per bad batch, and a drain and flush
       of the batch (section 3).
     - faults (every status code, each followed by a batch that must pass),
       mixed
   * - R7
     - The next batch's configuration packet overwrote depth, ID and root
       slot while the current batch was still hashing.
     - Serious
     - Batches are serial at the configuration packet, and their parameters
       are latched per batch (section 2.2). Tightened by R16.
     - directed (short batches of another depth, slot and ID straight behind
       long ones), workload
   * - R8
     - The kit's SRAM models OR each write into the old word and return X
       after an idle clock, and fakeram7_64x256 has no model. An index queue
       entry reused across levels reads 5 after 4 and then 1 are written.
     - Serious
     - Plain project models of all three macro types. Every reader captures
       rd_out exactly one cycle after its read (section 6).
     - directed (256 leaves at depth 10, then short batches), random,
       workload
   * - R9
     - The throughput figure left out the ring's idle time during leaf loads,
       so a stream at 1.05 would have reported about 1.02.
     - Minor
     - cycles_per_node counts from the first beat of the workload to its last
       result word (section 2.7).
     - workload (FIGURE lines), signoff goal node_interval_ratio
   * - R10
     - The IR feed points were spread over the block, which a die with
       nothing above M7 cannot provide. Fed only at the strap ends, the
       plan's grid dropped about 17%.
     - Serious
     - The feeds are the M7 strap ends on the north and south edges, and M7
       is sized for IR within the 25% share (section 11). The rotated macros
       of the first fix are replaced by R19.
     - flow/grid_ir.tcl, signoff ir with the same feed points
   * - R11
     - Horizontal capacity through the ring. Via pads under every M7 strap
       block about 40% of M6 and a third of M4, and a 2 x 2 ring sends 3,200
       wires and the bus east to west through its midline.
     - Serious
     - Pads are counted in the strap share, the ring's hops run on the
       vertical layers and the M6 straps stay sparse (sections 10.2 and
       11.1).
     - flow/groute.tcl (congestion and overflow at the first global route),
       scripts/strap_share.tcl
   * - R12
     - Each SRAM clock pin loads 25 fF. Joined plainly to the register tree
       it breaks the 60 ps clock slew limit at all nine macros.
     - Serious
     - A strong buffer beside each SRAM clock pin, balanced into the tree
       (section 12.1).
     - signoff clocks and electrical. Own measurement of the slew at every
       clock tree pin not yet covered.
   * - R13
     - A registered res_tready sends each result word twice when the
       consumer holds ready high.
     - Serious
     - res_tready acts directly on the result register (section 3).
     - directed, workload (res_tready held high with back-to-back words)
   * - R14
     - The strap share left out spacing and via pads (8.6%, not 7%), and the
       hold buffers on the 1,176 macro inputs (up to about 5,900 cells) were
       not counted.
     - Minor
     - The share counts width, spacing and pads. The size parameter is chosen
       on the synthesized count, and hold buffers go in the pin channels
       (sections 6 and 11.1).
     - scripts/strap_share.tcl, and the placed count (57,436) beside the
       synthesized one (49,371) in the run records.
   * - R15
     - Stage 0's clock gate enable counted a just-finished slot as valid.
     - Minor
     - Removed with R3, because the gates now follow the free-running valid
       bits.
     - As R3
   * - R16
     - The next batch's configuration could overwrite the latched batch ID
       while the previous batch's top hash was still in the ring, and a fail
       word could take the result register ahead of that hash's word.
     - Serious
     - The next configuration packet is accepted only when the current word
       is in the result register and the ring is empty. A fail word waits for
       a free result register like any other word (section 3, interface
       specification, section 3.5).
     - stall, mixed (fault batches straight behind valid ones while results
       stall), directed, workload
   * - R17
     - A sibling packet whose length differs from its header hangs the slice
       when it is short, and when it is long its tail is read as part of the
       next batch.
     - Serious
     - in_tlast is checked against the header count (BAD_LENGTH), and the
       top-level hash waits for the packet's end. A count above the need
       fails BAD_SIBLING_COUNT at once at the last level, so a long packet
       cannot fill the sibling FIFO and deadlock (section 2.3).
     - faults (short, long, count 0 running long, too many and too few
       siblings), mixed, directed (300 siblings past the need, beyond the
       256-entry FIFO, with no deadlock).
   * - R18
     - An asynchronously asserted reset reaches hundreds of synchronous
       clears and the ready and valid outputs in the middle of a cycle, and
       can leave the control state partly cleared.
     - Serious
     - Assertion and release both pass two synchronizer flops. The port
       behaviour is specified in clock edges, with a minimum of four edges
       (section 4, interface specification, section 6).
     - core_reset (minimum reset at every cycle of a batch, random resets
       in traffic, a reset first sampled at every edge of two batches),
       noc_reset, both_resets, the four-state reset simulation (make
       check-reset).
   * - R19
     - Rotated macros cannot be built. A 90-degree rotation puts the bit
       cells' fins and gates at right angles to those of the standard cells.
     - Serious
     - Macros only in R0, R180, MX or MY. Tall macros stand upright against
       the feed edges, M7 is sized by column current, and IR is shown below
       3% before the outline is frozen (sections 10.2 and 11.4).
     - scripts/check_floorplan.tcl (orientation), flow/grid_ir.tcl (IR).
       The estimate is still 3.35% on the placed design, so the IR part
       stays open in the pending list.
   * - R20
     - The index queues draw four times an SRAM's power density
       (11.4 W/mm2). Under the normal strap share an index queue column
       drops about 34 mV against a limit of 21 mV.
     - Serious
     - Each index queue stands against a feed edge, clear of other macros,
       with twice the M7 density over its column and local M6 straps, within
       the 25% share (sections 10.2 and 11.4).
     - flow/grid_ir.tcl, scripts/check_floorplan.tcl (placement),
       scripts/strap_share.tcl
   * - R21
     - The SRAM clocks were not gated, although the queues are specified
       with clock gates. The macros' timing model charges about 2.9 mW of
       clock-pin power each at 1.0667 GHz whether or not ce_in is asserted,
       so 63 of the 127.5 mW of the first routed signoff was SRAM.
     - Serious
     - Each SRAM wrapper gates its macro clock with the chip enable through
       mpv_clock_gate. The gates leave the clock while the tree is built and
       are hung beside each macro's clock pin on a tap near the register
       mean (sections 6 and 12.1).
     - Bench, coverage and mutants (run S5.1), the queue-write assertions
       (make check-assertions), signoff power and ir (run S5.5).
   * - R22
     - The grid was sized for 71 mW, and the workload drew 127.5 mW and
       dropped 7.25% on VSS and 7.08% on VDD, worst in the band under node
       queue 0 where the M7 pitch is 9.72 um.
     - Serious
     - The power budget is taken from the measured power by unit, and three
       attempts are recorded: the load cut at its cause (R21), M7 at the
       share cap wherever the voltage map shows current, and the ring's
       current brought nearer the feed edges (section 11).
     - signoff ir on each attempt (runs S5.5, S5.7 and S5.8) and on the
       release build (7.13% VDD at 108.6 mW, run S8.1). Still above 3%, so
       the item stays in the pending list with its best figure.
   * - R23
     - Setup closed at placement (0.0 ps) and failed after routing
       (-127.7 ps, ring stage 3 to stage 0). The placement estimate of the
       wires is optimistic on this seven-layer stack.
     - Serious
     - Setup is repaired on global-route parasitics with a 60 ps margin
       before detailed routing, and again on extracted parasitics in the
       routed ECO stage. The layer RC is fitted against the extracted nets
       of the route (scripts/rc_fit.py).
     - The same paths placed, global-routed and extracted, compared in run
       S5.4; signoff timing, setup +16.6 ps at SS after the routed ECO
       (run S8.1).
   * - R24
     - Port registers were up to 74.2 ps from the clk_core mean (limit
       46.9 ps). The result registers came early, the ingress skid
       registers late, and the late skid clock gave -57.8 ps of hold from
       in_tdata.
     - Serious
     - The skid registers are held beside the in_tdata pins in global
       placement. Early port leaves get a buffer of their own, and late
       port banks move their clock gate to an earlier tap (section 12.1).
       From commit fe20a14 the routed ECO hangs a late free-running leaf
       on an earlier tap that drives buffers only.
     - The flow's clock report (run S5.4), signoff clocks and timing (runs
       S5.5, S7.6 and S8.1). The in_tdata hold miss is gone. Nine result
       registers stayed 65.7 ps from the mean in release 1.0 (S7.6); with
       the ECO of fe20a14 the clean build of release 1.1 has every port
       register within 34.8 ps of the clk_core mean and 21.4 ps of the
       clk_noc mean at SS (S8.1), so the row is closed.
   * - R25
     - 671 pins were over the 320 ps slew limit at SS, and one clock pin
       had 80.2 ps of slew, 40 um from the compare clock gate's leaf
       buffers across node queue 0.
     - Serious
     - Clock gates start their branches at the centre of their registers,
       slow clock edges get a larger driver after the tree, and slew is
       repaired on global-route and extracted parasitics.
     - signoff electrical and clocks (runs S5.5, S7.6 and S8.1). Clock
       slew at register and macro pins is 23.7 ps at worst, and no slew
       miss remains at any corner (S8.1).
   * - R26
     - The routed ECO stage was a trial outside make finish, and the flow's
       own IR estimate subtracted an unexplained offset of up to 5 V.
     - Minor
     - The ECO stage repairs slew, setup and hold on the extracted route
       and feeds the fill and views, so make rebuilds it. The offset was the
       timer's own default-activity power, which the drop solver adds when
       Liberty is loaded; the estimate now loads none.
     - make finish (run S5.4), flow/grid_ir.tcl. The ECO stage ran three
       rounds that reroute every net from the kept guides (runs S7.6 and
       S8.1); since commit 2f41f29 each round reroutes only the nets that
       it changes (R36).
   * - R27
     - The locked size setting stated a planned 96,000 cells.
     - Minor
     - The lock now sets 64,000, so that signoff's ratio of 1.5 bars
       synthesis at 96,000, twice the planned 48,000, and the outline joined
       the lock as a die-area goal.
     - signoff lock and design checks (run S5.5).
   * - R28
     - Slew was repaired for the last time on the first global route. The
       hold repair then added 781 buffers and the design was routed again
       whole, so 281 pins at SS stood over 320 ps at signoff, 107 of 118
       nets on routes over 1.5 times their pins' tree.
     - Major
     - The routed ECO gives each constant output a tie cell of its own at
       its pin, with its port buffer beside it, and sizes up the driver of
       every net over 288 ps on the extracted parasitics (scan flops
       included), or buffers it half way to its far loads.
     - Run record S6 (slew misses of S5.5 by cause), signoff electrical
       check (0 misses at every corner, runs S7.6 and S8.1).
   * - R29
     - The tree's wire repair put a BUFx24 at the source end of a clock net
       with nine loads 26 um away. Routed, all nine inputs read 143 to 164 ps
       of slew, and the port registers behind them 91.7 ps after the mean.
     - Major
     - The ECO moves a buffer driver of two or more clock loads over the
       limit to the centre of its loads before it repairs timing.
     - Signoff clocks check (runs S6.7, S7.6 and S8.1). The moved repeater
       then clocked its leaves through a 48 um input wire, which R24's ECO
       move of fe20a14 bypasses (three leaves moved in S8.1's second
       round).
   * - R30
     - The functional constraints waive hold on the reset ports, which scan
       shift times as synchronous inputs, and the flow repaired only
       func, so rst_noc_n missed hold in shift by 38.5 ps.
     - Minor
     - The ECO repairs hold a second time in shift mode before it routes.
     - Signoff slack check in shift (runs S6.7, S7.6 and S8.1).
   * - R31
     - The drop rose from 6.28% and 6.19% at 108.0 mW (S5.5) to 7.13% and
       7.01% at 108.6 mW (S6.6 on). Half a percent more power cannot
       explain 14% more drop, and the worst point moved from a clk_noc
       branch buffer to a repair buffer at (185.8, 77.0) um, where the ring
       meets node queue 1 and the strap pitch changes.
     - Major
     - Closed at the cause. The drop check takes each layer's resistance
       from the database, since the stack's technology LEF gives none,
       and set_layer_rc had written the flow's fitted estimate into it:
       1.19 to 1.51 times the kit's sheet resistance on M3 to M7. The
       grid, its vias and the power per 20 um square were the same in
       the S5.5 state and the release state. The finish stage now writes
       the kit's resistance into the final database (commit 7965d10).
       The same database then read 6.28% and 6.21% in place of 7.13% and
       7.01% (run S10.3).
     - signoff ir on one database with either resistance, and on the
       rebuilt S5.5 state, which repeated 6.28% and 6.19% (run S10.3).
   * - R32
     - The M7 pitch set by column current read 5.62% against 6.71% on the
       same database (S5.7), but its detailed route stalled on M6 shorts.
     - Major
     - Open. A fourth attempt in flow/pdn.tcl with M6 as committed put
       the three M7 pairs that the 25% cap leaves into the ring (pitch
       3.3 for 3.6 um, M7 24.62%): the drop estimated with each cell's
       power fell by 10% on VDD and 4% on VSS, global route had no
       overflow, and the detailed route left 15 to 26% more markers in
       its first three passes, so it stays out of the flow. Taking M7
       from over the SRAMs moved the worst point onto node queue 0
       (6.70%). The drop is bounded by the feed at the north and south
       strap ends and by the power; mpv:ir stays pending.
     - flow/grid_ir.tcl with IR_POWER_TSV (within 0.08 points of
       signoff's drop on run S10.4), global route and three detailed
       passes of the variant (run S11.7).
   * - R33
     - Nothing says where the 108.6 mW goes beyond the SRAMs' fixed 36 mW,
       and no figure bounds it.
     - Major
     - A goal of 95 mW on signoff's power figure, pending. Delay cells for
       hold (1,638 cells for 3,773 buffers after the tree) were tried and
       reverted, because a delay cell on a routed repair net cost 389 ps
       and setup fell to -338.7 ps (run S9.2). Ordering scan chains by
       clock leaf cut the post-tree hold buffers from 4,664 to 3,773 (run
       S9.7). The split by cause (run S10.2, scripts/power_split.py):
       SRAMs 42.1 mW, registers 20.1 (14.8 of it internal), synthesized
       logic 27.1, clock tree 9.2, wire and slew buffers 7.4 (4,286
       cells), hold buffers 2.3, port buffers 0.5; signal wire takes
       20.7 of the 32.1 mW of switching power, and leakage outside the
       SRAMs is 0.08 mW. Two fixes were built (commit ccf5359; settings,
       off by default since commit df2eb5f):
       clock leaf buffers in BUFx6f, which also cut the hold buffers
       after the tree from 3,773 to 726, and XOR gates with over 150 ps
       of slack in xp5, 17,020 of 19,537 (runs S11.2 and S11.3). At the
       tree stage the estimate fell from 104.95 to 100.34 mW, and the
       routed build read 103.49 mW against 108.48 (run S11.4), but its
       five ECO rounds left setup at -5.3 ps in the ingress, so the goal
       stays pending with release 1.2's 108.48 mW.
     - signoff goals check (power_mw), pending with the figure of S8.1.
   * - R34
     - Run records spoke of a placement milestone, and the view script
       labelled its procedures as helpers.
     - Minor
     - Reworded in the project's own terms (commit dd78d13).
     - Reading of runs 005, 008, 009 and 010 and of flow/views.tcl.
   * - R35
     - The claim that the select mutant of load_right is equivalent rests
       on bench runs.
     - Minor
     - A property at the select unit's input on smtbmc and z3 (make
       check-formal). Its 40 control invariants are proven unbounded; the
       index queues' order, which carries the property, holds to depth 16
       but its induction is undecided after 30 minutes, so the mutant stays
       listed as not caught. A merge edited to give a job its sibling on
       the left fails the bounded check at step 12.
     - make check-formal (run S9.5), which fails until the proof closes.
   * - R36
     - Two clean builds of the same flow gave different detailed routes on
       different hosts, and each ECO round routed every net again, so hold
       moved on paths that no round had touched and the finish stage wrote
       a GDS from a route that missed hold by 10.1 ps (run S9.0).
     - Serious
     - ECO rounds reroute only the nets that they change, repeat on their
       own extraction until setup and hold are met in both modes at every
       corner, at most five times, and the finish stage removes its files
       on a miss. Scan chains are ordered by clock leaf after the tree.
       The late-leaf clock move acts in round 1 only, an ECO route that
       stops on DRT-1231 is tried again with the named pins' nets and
       their neighbours' wires removed, and markers left by a route are
       routed once more (commits 42817ab and a89cfb9). On S9.7's route
       the rounds then went from -30.5 to -2.6 and -1.1 ps of FF hold
       (run S10.1). The router's report of a route again in the same
       session repeated the first route's markers to the marker (1,565
       and 328 in the two rounds of the clean build S11.1), where
       signoff's routing check found none on the final database and a new
       session's route of round 2's database started and ended with none
       (run S11.5); each route again now runs in a session of its own
       (commit 0bda4d1), so that the flow judges a route by a report that
       describes it. The
       late-leaf move does not weigh the load that it adds to a tap: the
       three leaves that it moves read 108 ps of input slew at TT, which
       signoff's clock check, over the register clock pins, does not see
       (run S11.6).
     - The timing gate of every round and of the finish stage (runs S9.6
       and S9.7); the same-host repeat of a detailed route (run S9.3);
       the routing check of runs S11.1 and S11.5.
   * - R37
     - Release 1.2 placed 60,913 cells against about 48,000 planned:
       5,120 hold buffers and 4,511 wire and slew buffers on 49,327
       synthesized cells, with no account of what called for them.
     - Major
     - Repair cells are counted by stage and cause (scripts/repair_cells.tcl,
       scripts/hold_classes.tcl, runs/018 sections 1 to 3). The largest
       wire-buffer classes are the ring's hops behind NOR2x1 gates and x1
       scan flops, which the electrical repair mended with about three
       buffers a net while no scan flop could be sized; drivers are now
       sized first (flow/drive_size.tcl), which took the repair after
       placement from 3,409 to 1,276 buffers. Hold misses after the tree
       come from input ports into port registers (777 endpoints, set by the
       port budget), register to SRAM inputs (498, the macros' 50 ps of
       hold) and scan hops between leaves (398); no register pair on one
       leaf misses. No build with the sizing closed (runs S12.4, S12.6), so
       it is off by default (DRIVE_SIZE_SLEW_PS, REPAIR_FLOP_CELLS) and the
       goal stays open.
     - Runs S12.2, S12.3 and S12.6; signoff goals check (placed_cells).
   * - R38
     - The XOR downsizing of run S11.4 was taken on the tree stage's
       placement estimate, which read the ring's hops about 90 ps better
       than the route, so routed setup fell to -238.8 ps and repair gave
       back part of the saving.
     - Major
     - The XOR sizes are taken on the global-route stage's final route,
       with every sized gate kept at 40 ps of slack or more (flow/xor_size.tcl).
       Script changes ahead of that stage's repair stopped repair_design
       with EST-0104, so the sizes come after it. Run S12.6 sized 14,271
       gates with global-route setup unchanged, but its ECO rounds had not
       closed setup when it ended, so the step is off by default
       (XOR_GR_SLACK_PS). The BUFx6f clock leaves stay out of the flow.
     - Runs S12.5 and S12.6; signoff goals check (power_mw).
   * - R39
     - Main was not the release: commits after release 1.2 changed the
       flow's defaults without a closed build of them.
     - Minor
     - The defaults are release 1.2's, with each later fix behind a setting
       that is off, and release 1.3 is the clean build of main's flow.
     - Run S13.2; the README status paragraph.
   * - R40
     - The README had grown into a release log.
     - Minor
     - The README keeps a short status paragraph above the target table.
       Earlier releases are in the release record, section 5, and the
       corrections to release 1.1 in its section 6; what repeats between
       builds is in the integration notes, section 10, and the
       repeatability study in run record 015.
     - Reading of the README and of the release record.
   * - R41
     - The select mutant of load_right (mutant 100) is neither caught nor
       proven equivalent, because the index queues' order is undecided at
       full size.
     - Minor
     - The pair-job property is proven unbounded on a reduced package (16
       queue entries, 5-bit indices) with the queues' ascending order as a
       proven invariant (make check-formal-small, about 4 minutes), and a
       merge that gives a job its sibling on the left fails it at step 12.
       With all 256 entries it was also proven at 10-bit and 16-bit
       indices; at the real 32 bits the order task is undecided after 30
       minutes. This does not prove the full-size design, so mutant 100
       stays listed as not caught.
     - make check-formal-small (run S12.7); make check-formal, which still
       fails.
   * - R42
     - At power-up no register has a defined value until the core reset's
       first clear, two clk_core edges after rst_core_n is first sampled
       low. in_tready and res_tvalid were the AND of a register and the
       synchronized reset, so in those two edges a result word made by no
       batch could be handed over to a sink already holding res_tready
       high, and a beat could be taken. From random starts words with
       status PASS, 6 and 15 left, and from all ones one left every time.
     - Serious
     - Both handshake outputs are also ANDed with rst_core_n itself, the
       only signal defined at power-up, so neither stream transfers while
       it is low (interface specification, sections 2 and 6.1). The pin
       reaches no register. The root table is written a cycle after the
       ingress takes a root beat and only while the synchronized reset is
       high, so a beat that the core takes at edge E or later, while the
       port shows in_tready low, is never written; one taken at the edge
       before E may be (row R44). pt_out is undefined from power-up until the
       first clear of the bus stages (section 6.2).
     - Every bench run starts with res_tready high and a beat offered from
       the first edge of the power-up reset, and the monitors judge both
       streams from that edge; signoff's gatesim runs them from random and
       all-ones starts on both netlists; make check-powerup runs the RTL
       from random and all-ones starts; the four-state reset check holds
       both outputs at 0 from the first edge (run S13.4).
   * - R43
     - The flow's routed sessions read the SDC before the extracted SPEF,
       so each clock's port budgets counted from a reference register
       chosen on placement estimates, and a SPEF read without -corner left
       the fast corner's clock arrivals 6 ps off. The flow's gate read
       pt_in hold at FF 11 ps better than sign-off, met, and sign-off
       failed it by 1.6 ps on four endpoints (run S13.3).
     - Serious
     - Routed sessions read the SPEF at each corner before the SDC and
       again after it, as sign-off does (flow/parasitics.tcl, commit
       68d1839). The integration notes, section 5, tell a top to read the
       block's SPEF before its SDC.
     - The timing gate so written failed on S13.3's layout with sign-off's
       four endpoints (run S14.0); the ECO of run S14.1 repaired them and
       sign-off's slack check passed.
   * - R44
     - The interface specification, section 6.1, and the integration notes,
       section 6, said that the slice takes an edge that rst_core_n's
       assertion precedes by less than the setup time as the first of the
       reset, discarding the beat. The synchronizer's first register may
       sample the port high at that edge while in_tready at the port has
       already fallen with the pin. The skid buffer push follows the
       synchronized reset, so the core takes the beat; the ingress takes it
       from the buffer at the next edge, which is then E, and a root beat
       is written at E + 1 although the source may hold it as not sent.
     - Minor
     - The behaviour meets the requirements, since the logic behind
       in_tready is not yet in reset at that edge and no transfer is
       accepted while it is, so the logic is unchanged. Both documents now
       say that the slice may take that edge as the first of the reset or
       as the last before it, so a result word is gone either way and a
       root beat may still be written. The ingress RTL comment on the root
       table write, which said that such a beat is never written, now
       names the edge before E.
     - Reading of the ingress and result RTL. No simulation puts the pin
       inside the first register's setup window, which a zero-delay
       simulation cannot do.
   * - R45
     - The grid script drew each M6 strap clear of the other net's via
       stack pads only. Over index queue 0 a VDD strap lay 31 nm above the
       VDD stack pads under three M7 straps, against the kit's 32 nm
       (M6.S.1), and nothing kept any strap from a pad of its own net. Sign-off's DRC reads 87 of the 435 windows
       and its default draw holds none of them; its draw with seed 4 does.
     - Serious
     - An M6 strap keeps 32 nm above or below and 40 nm beside every pad of
       its own net that it does not overlap, and 0.072 um from the other
       net's pads past its ends too (flow/pdn.tcl, commit b382d81); the
       grid keeps 23 strap pairs, and the M6 share is 7.13%.
     - Sign-off's DRC with seed 4 on the rebuilt layout (run S16.3) and
       with the default draw (run S16.1). No own check measures M6.
   * - R46
     - The rule manual sets M1 to M3 spacing by the lengths of the two
       facing edges: 25 nm from an edge of 36 nm or less to a longer one,
       27 to 31 nm between two short ones (table 3.12.1). The flow's deck,
       which sign-off runs, keeps a marker of its 18 nm and 25 nm checks
       only where no edge of the other class touches it, so no gap at a
       short edge is ever reported. The kit LEF lets the router set a via
       pad 18 nm from the side of a cell pin.
     - Serious
     - Open. The own check spacing measures every facing edge pair on
       M1 to M3 over the whole die and finds 25,010 gaps in the final
       layout (run S16.2), most at router via pads on cell pins and on M3.
       A technology LEF with the manual's end-of-line spacing on M1 to M3
       took the flow's stock gcd from 121 gaps to 20 with a clean detailed
       route (run S16.4). On this design (run S16.5) its detailed route left
       4,679 gaps, with setup 235 ps worse than without it, and the first
       ECO crashed in detailed placement, so it is not in the flow. The
       item stands in the pending list with a 'tool:' reason.
     - scripts/gds_spacing.py in make own-checks, seen to fail on a tip
       20 nm from a side and on two 30 nm edges 25 nm apart
       (make check-own-faults).
