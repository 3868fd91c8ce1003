# Ribwort-MPV verifier slice

`mpv` is one slice of a batched Merkle multiproof verifier. Sorted leaves and
proof siblings arrive on a 256-bit AXI4-Stream; every parent is hashed with
SHA3-256 in a ring of four Keccak-f[1600] round stages, level by level
through node, index and sibling queues held in nine single-port SRAM macros,
and the top digest is compared with a committed root to give one 64-bit
result word per batch. A 288-bit fabric bus crosses the slice through two
clk_noc register stages. The block is hardened flat on ASAP7 with M8 and M9
removed, at 937.5 ps (1.0667 GHz, SS, 0.63 V, 100 C), in the project's own
make-driven Yosys and OpenROAD flow.

![Routed design](doc/mpv_routed.png)

The picture is the routed design of release 1.1 (run S8.1), written by
`flow/finish.tcl`: node queues upright against the north edge, the root
table north of the sibling FIFO, the sibling FIFO against the south edge,
index queues in the west corners, the permutation ring east of the macros,
M7 straps in pink. Its placement, coloured by unit with the macros labelled
and the grid shown, is in doc/mpv_placed.png (run S7.6, whose placement
S8.1 repeats). The VDD drop map in doc/mpv_ir.png is that of run S10.4
(6.27%, with the kit's wire resistance; see below).

**Status: release 1.1, SIGNOFF OPEN, not signed off.** Release 1.1 is the
build that `make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record` made from a
clean checkout of commit af82af0 with an empty build folder (run S8.1,
4 h 11 min). It ended SIGNOFF OPEN: 26 checks pass and one is open, the
static IR drop (7.13% on VDD and 7.01% on VSS at 108.6 mW against 3%),
which stays in signoff/pending with its figure and its three attempts.
Setup, hold, port-register skew, clock slew, slew, capacitance and fanout
are met at every corner in both modes, and bench, gatesim, coverage,
mutants, equivalence, structure, crossings, routing, LVS, DRC (on the
deck's 87 sampled windows), grid, power, macros, goals and the constraint
checks pass. Every own check passes. `signoff run --release` on the same
build fails only on the drop (run S8.2). The release record is
doc/release.rst, and the integration notes for the chip team are
doc/integration.rst.

**Correction to release 1.1.** Its hold figure holds for the build of
S8.1 only. A second clean-checkout build of af82af0's flow on another host
(run S9.0) came out with a different detailed route, and its three ECO
rounds, which routed every net again, left hold at -9.5 ps at FF on 11
endpoints in both modes: SIGNOFF FAIL on slack, with ir open. The finish
stage still wrote its GDS and views. Its drop figure took the flow's
fitted wire resistance, which stood in the final database; the kit's
resistance gives about 6.28% on such a database (run S10.3).

**Work since release 1.1 (not a release).** The flow of commit d257050 and
later reroutes only the nets that an ECO round changes, repeats the rounds
until its own extraction meets setup and hold in both modes at every
corner (at most five), and fails instead of writing a GDS or view when the
last round or the filled database still misses. It also orders each scan
chain by clock leaf after the tree and repairs setup at global route with
a 10 ps margin. Commit 42817ab moves late clock leaves in the first ECO
round only (moved in every round, they kept hold from settling, run S9.6)
and retries an ECO route that stops on DRT-1231 with the named pins' nets
freed (run S9.7). Commit a89cfb9 routes once more the nets of any marker
that an ECO route leaves. Commit 7965d10 writes the kit's wire resistance
into the final database: the flow's fitted estimate had stood there, and
signoff's drop check read it, which alone took the drop from 6.28% to
7.13% on the same database (run S10.3, review row R31).

Run S10.1 took the detailed route of S9.7 (same host, same inputs but two
comment lines) through the ECO rounds of commit 42817ab, the finish stage
and views of 7965d10 and `make signoff`: the rounds met extracted timing
after four (FF hold -30.5, -2.6, -1.1, +5.0 ps), and signoff ended
`SIGNOFF FAIL: 24 passed; failed: routing; open: ir, goals`. The routing
miss is one M3 spacing marker at node queue 1's macro pin that all four
rounds left. Run S10.4 applied commit a89cfb9's marker step to that
database by hand and signed it off again: `SIGNOFF OPEN: 26 passed;
open: ir, goals` (lock not applicable in a clone without the locked
limits beside it). Setup +11.7 ps, hold +5.0 ps at FF, drop 6.27% on VDD
and 6.17% on VSS, 108.5 mW, router markers 0, and in S10.1 every own
check passes. Neither is a
clean-checkout build, and release 1.2 is not made. Records are in
runs/016_eco_convergence_power.rst.

**Repeatability.** On one host, at a fixed `NUM_THREADS`, every stage
repeats exactly: two detailed routes of the same global route gave a
bit-identical database (run S9.3). Between hosts, synthesis, placement,
the tree and the global route gave the same slack lines in S8.1, S9.0 and
S9.1, but the detailed routes of that global route differed (-118.3,
-117.0 and -119.7 ps of extracted setup). Hiding FMA and AVX2 from the C
library changed nothing on this host (run S9.4), so the cause is not the
math routines' processor dispatch, and it was not found. Figures after
detailed routing are therefore those of the host that made them.

**RTL.** The RTL was frozen at commit 1bbacb2. One change followed, justified
by the power report of run S4.13: each SRAM clock is gated by its chip
enable (commit defdb1a), which took the SRAM power from 63 to 42.1 mW.
Assertions that no queue entry is written without a push for it were added
at commit 0c7ee05. The outline is final: die 287.28 x 143.64 um
(41,265 um2), core 282.96 x 139.32 um, 45.95% starting utilization.

## Targets

Each figure names the run that made it; the runs are listed in
[runs/runs.rst](runs/runs.rst). S8.1 is `make signoff` from a clean
checkout of commit af82af0, whose three routed ECO rounds size up the
drivers of detoured nets, give each constant output its own tie cell and
hang late free-running clock leaves on an earlier tap. S8.2 is `signoff
run --release` on the same build.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at SS with 5% OCV, both clocks, both modes | WNS >= 0 | +16.6 ps (clk_core, ring stage 3 to stage 0) | S8.1, af82af0 | met |
| Hold at SS, TT and FF, both modes | WNS >= 0 | +5.5 ps at FF, +12.5 ps at TT, +24.0 ps at SS; -9.5 ps at FF in another build of the same flow | S8.1; S9.0 | met in S8.1 only |
| Port registers near the mean clock arrival | 5% of the period (46.9 ps clk_core, 41.7 ps clk_noc) | 34.8 ps clk_core, 21.4 ps clk_noc at SS; 0 of 585 and 0 of 576 over | S8.1 | met |
| Clock slew at register and macro clock pins, TT | 60 ps | 23.7 ps | S8.1 | met |
| Slew, capacitance, fanout at every corner | no miss | no miss; worst slew 307.4 ps at SS against 320 ps | S8.1 | met |
| Global-route overflow | 0 | 0 on the clocked design | S8.1 | met |
| Routing | clean | no router marker after each route | S8.1 | met |
| DRC | clean | the deck clean on 87 of the 435 windows (default draw) | S8.1 | met on the sampled windows |
| LVS | clean | passes | S8.1 | met |
| Workload power | at most 95 mW (own goal) | 108.6 mW at TT; 108.5 mW, split by cause in runs/016 | S8.1; S10.4, S10.2 | open |
| Static IR drop per rail | at most 3% | 7.13% VDD, 7.01% VSS at 108.6 mW, read with the flow's fitted wire resistance; 6.27% VDD, 6.17% VSS at 108.5 mW with the kit's (not a release); three attempts recorded (runs/011) | S8.1; S10.3, S10.4 | open |
| Starting utilization | 46% | 45.95% | S6.4, ccb1d82 | met |
| Power straps, share of tracks | at most 25% each of M6 and M7 | M6 7.26%, M7 23.15% | S8.1 | met |
| Scan shift through all 16 chains | pass | 16 chains, 9,150 flops, on the final netlist | S8.1 (`make own-checks`) | met |
| Four-state reset, no unknown control output | pass | RTL and final netlist pass | S8.1 | met |
| Merge decision | one cycle | 1 cycle a decision | S8.1 (`make check-latency`) | met |
| Node latency, no contention | at most 30 cycles | 28 cycles | S8.1 | met |
| Throughput, node interval against the plan | at most 1.05 | 1.0259 | S8.1 | met |
| Bench, coverage, mutants | pass | 16 of 16 items, 99.80% lines, 99.22% branches, 29/30 and 19/20 mutants (survivors 13 and 110; mutant 100 set aside by signoff's rule) | S8.1 | pass |
| Surviving mutants caught by a test | every survivor | 13 (ingress index_write) and 110 (merge push_valid) stop the bench on an assertion; mutant 100 (select load_right) differs only on a pair job with its sibling on the left, which no bench run takes (5,931 pair jobs checked); a property proof on smtbmc and z3 holds to depth 16 but its induction is undecided after 30 minutes | S8.3, 3f516e0 (`make check-assertions`); S9.5 (`make check-formal`) | met for 13 and 110; 100 not caught, not proven equivalent |
| Hand-off views agree on ports, edges and layers | pass | 941 signal ports and 2 supplies agree in LEF, both netlists, three Liberty models and the pin order | S8.1 (`make check-views`) | met |
| Synthesized cells, planned about 48,000 | within signoff's size ratio | 49,327 (47,815 without buffers and ties) | S8.1 | met |

Open items and their figures also stand in [signoff/pending](signoff/pending).

## Required tools

The flow and checks use the tools of the machine image, read in place:

- `signoff` (the project's sign-off command; only its SIGNOFF PASS signs the
  design off)
- Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and
  its Python module
- z3 (the SMT solver program, Debian package `z3`), for the netlist run of
  the four-state reset check
- Python 3 (standard library and the klayout module), GNU make, Tcl
- The ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`

## Test command

```
make ci
```

It runs the stack QA test, the model's self-test, a check that the committed
cases equal the generator's output, the ring's unit bench, the assertions
against the surviving mutants (`make check-assertions`), `signoff run
--only lock,design,bench,coverage,mutants`, the flow through detailed
placement, a check that the committed feed points equal the grid's, the
floorplan and scan target check on the placed database, the own checks on
bad inputs (`make check-own-faults`) and `signoff run --early` on the placed
database, and prints `N passed, N failed`.

`make finish` runs the flow to the final database, netlist and GDS, with
the routed ECO rounds until the extracted timing is met, and fails if the
fifth round or the filled database still misses. `make views` builds the hand-off views in
build/mpv/views from it (GDS, LEF abstract, netlists for LVS and timing,
SPEF and a Liberty model at SS, TT and FF, the SDC of each mode, the pin
order and the stack set-up script), and `make check-views` checks that
they agree. `make signoff` brings the views up to date, from synthesis on
if need be, runs the whole signoff configuration in both modes and then
every own check on the final files. `make stack` writes the seven-layer
technology files alone; run by hand, `PLATFORM_DIR=$FLOW_HOME/platforms/asap7
tclsh flow/stack.tcl build/stack` does the same.
Other targets: `make synth`, `make floorplan`, `make place`, `make
groute`, `make cts`, `make route`, `make eco`, `make picture`, `make
own-checks`, `make check-reset`, `make check-latency`, `make check-scan`,
`make check-assertions`, `make check-formal` (the pair-job property at the
select unit, which fails today because its proof is undecided).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | Plain single-port models of the three macro types |
| tb/ | Top-level self-checking testbench |
| model/ | Reference model (Python) and the case generator |
| tests/ | Generated cases, unit bench, own checks |
| constraints/ | mpv_func.sdc and mpv_shift.sdc |
| flow/ | Stack set-up, synthesis, floorplan, grid, placement, routing scripts |
| scripts/ | Own target checks |
| signoff/ | Sign-off configuration, locked limits, pending list |
| doc/ | Plan, interface specification, integration notes, design review, release record |
| runs/ | Run table and records |
