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

The picture is the routed design of run S16.1 (commit b382d81), written by
`flow/finish.tcl`: node queues upright against the north edge, the root
table north of the sibling FIFO, the sibling FIFO against the south edge,
index queues in the west corners, the permutation ring east of the macros,
M7 straps in pink. Its placement, coloured by unit with the macros labelled
and the grid shown, is in doc/mpv_placed.png (run S7.6). The VDD drop map in
doc/mpv_ir.png is that of run S16.1 (6.35%), drawn by scripts/ir_map.py.

**Status: not signed off.** `make signoff NUM_THREADS=8
SIGNOFF_ARGS=--record` from a clean checkout of commit b382d81 with an
empty build folder (run S16.1) ends `SIGNOFF OPEN mpv (not signed off): 26
passed; open: ir, goals`. Setup is met by +20.9 ps at SS and hold by +5.0
ps at FF, and every own check of that commit passes. Main's flow is that of
b382d81; the later commits add the own check spacing and documents. Against
release 1.3 (run S14.1, commit 68d1839), every M6 strap keeps the kit's
spacing to the via pads of its own net (review row R45). Open: the static
IR drop, 6.35% on VDD and 6.17% on VSS against 3%; the own goals, 108.07 mW
of workload power against 95 mW and 60,184 placed cells against 55,200;
and M1 to M3 spacing at short edges, which the deck of sign-off's DRC never
reports, so sign-off's DRC passes it: a 'tool:' row in signoff/pending
stands for it, and the own check spacing, which stands in, finds 25,010
gaps on S16.1's GDS (run S16.2, review row R46). Each stands in signoff/pending with its figure and
cause. The layout is a whole run of the flow, with no ECO patch or hand
edit. The release record, doc/release.rst, holds the releases up to 1.3;
the integration notes for the chip team are doc/integration.rst.

**RTL.** The RTL is that frozen at commit 1bbacb2, with SRAM clock gates on each
macro's chip enable (commit defdb1a), assertions that no queue entry is
written without a push for it (commit 0c7ee05) and the power-up handshake
mend (commits 953c5ae to e2b53cb). Die 287.28 x 143.64 um (41,265 um2),
core 282.96 x 139.32 um, 46.18% starting utilization.

## Targets

Each figure names the run that made it; the runs are listed in
[runs/runs.rst](runs/runs.rst). S16.1 is `make signoff NUM_THREADS=8
SIGNOFF_ARGS=--record` from a clean checkout of commit b382d81 (section
Status above); S16.2 runs the own check spacing on its GDS, and S16.3 is
sign-off's DRC alone on it with seed 4.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at SS with 5% OCV, both clocks, both modes | WNS >= 0 | +20.9 ps (clk_core, ingress depth to fail status) | S16.1, b382d81 | met |
| Hold at SS, TT and FF, both modes | WNS >= 0 | +5.0 ps at FF (ring stage 1 into stage 2), +13.3 ps at TT, +24.5 ps at SS | S16.1 | met |
| Port registers near the mean clock arrival | 5% of the period (46.9 ps clk_core, 41.7 ps clk_noc) | 39.5 ps clk_core, 40.1 ps clk_noc at SS in func; 0 of 584 and 0 of 576 over | S16.1 | met |
| Clock slew at the register clock pins, TT | 60 ps | 22.0 ps over 9,417 pins | S16.1 | met |
| Slew, capacitance, fanout at every corner | no miss | no miss; worst slew 286.9 ps at SS against 320 ps | S16.1 | met |
| Global-route overflow | 0 | 0 on the clocked design | S16.1 | met |
| Routing | clean | no router marker (signoff's own router check) | S16.1 | met |
| DRC | clean | the deck clean on 87 of the 435 windows with the default draw and with seed 4, whose windows hold the M6 gap of review row R45 | S16.1; S16.3 | met on the sampled windows |
| M1 to M3 spacing by edge length (rule manual table 3.12.1), which the deck does not report at short edges | none below the rule | 25,010 gaps over the whole die (M1.S.2 8,505, M1.S.4 6,536, M1.S.5 2,629, M3.S.2 7,340), most at router via pads on cell pins (`make own-spacing`, review row R46) | S16.2, 27c4e84 | open |
| LVS | clean | passes (metal and vias traced to the cells' pins; the kit has no LVS deck) | S16.1 | met |
| Workload power | at most 95 mW (own goal) | 108.07 mW at TT; split by cause in runs/016; 103.49 mW with the two fixes after release 1.2, on a build whose ECO rounds did not close setup (runs/017) | S16.1; S11.4 | open |
| Static IR drop per rail | at most 3% | 6.35% VDD, 6.17% VSS at 108.07 mW; four attempts recorded (runs/011, runs/017) | S16.1; S11.7 | open |
| Starting utilization | 46% | 46.18% at the frozen outline | S16.1 (`make own-checks`) | met |
| Power straps, share of tracks | at most 25% each of M6 and M7 | M6 7.13%, M7 23.15% | S16.1 (`make own-checks`) | met |
| Scan shift through all 16 chains | pass | 16 chains, 9,413 flops, on the final netlist | S16.1 (`make own-checks`) | met |
| Four-state reset, no unknown control output | pass | RTL and final netlist pass, both handshakes low from edge E | S16.1 | met |
| Merge decision | one cycle | 1 cycle a decision | S16.1 (`make check-latency`) | met |
| Node latency, no contention | at most 30 cycles | 28 cycles over 1,114 uncontended jobs | S16.1 | met |
| Throughput, node interval against the plan | at most 1.05 | 1.0259 | S16.1 | met |
| Bench, coverage, mutants | pass | 16 of 16 items, 99.80% lines, 99.23% branches, 29/30 and 19/20 mutants (survivors 13 and 108, the edits that `make check-assertions` stops as index_write and push_valid; mutant 100 set aside by sign-off's rule and redrawn) | S16.1 | pass |
| Surviving mutants caught by a test | every survivor | 13 (ingress index_write) and 110 (merge push_valid) stop the bench on an assertion; mutant 100 (select load_right) differs only on a pair job with its sibling on the left, which no bench run takes (5,931 pair jobs checked); a property proof on smtbmc and z3 holds to depth 16 but its induction is undecided after 30 minutes | S8.3, 3f516e0 (`make check-assertions`); S9.5 (`make check-formal`) | met for 13 and 110; 100 not caught, not proven equivalent |
| Hand-off views agree on ports, edges and layers | pass | 941 signal ports and 2 supplies agree in LEF, both netlists, three Liberty models and the pin order | S16.1 (`make check-views`) | met |
| Synthesized cells, planned about 48,000 | within signoff's size ratio | 49,875 (48,352 without buffers and ties) | S16.1 | met |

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
