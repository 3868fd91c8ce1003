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

The picture is the routed design of run S3.20 (flow of commit 87e235e),
written by `flow/finish.tcl`: node queues upright against the north edge,
the root table north of the sibling FIFO, the sibling FIFO against the south
edge, index queues in the west corners, the permutation ring held east of
the macros during global placement, select and merge in the band under the
node queues, M7 straps in pink. The congestion map of the placed design's
global route (run S3.16) is in doc/mpv_congestion.png, and the placed design
of run S1.5 in doc/mpv_placed.png.

**Status: not signed off (SIGNOFF OPEN).** The full-size design goes through
the whole flow to a GDS, and `make signoff` runs end to end in both modes.
In the latest run (S3.21, flow of commit 87e235e) it ended SIGNOFF OPEN:
21 checks pass, among them bench, gatesim, coverage, mutants, equivalence,
structure, crossings, power, grid, macros and the constraint checks; routing,
DRC, LVS, slack, clocks, electrical and IR are open, each listed in
signoff/pending with its figure. The detailed router is stopped after three
passes (flow/config.mk), so the layout is complete but not clean. Global
route of the placed design still overflows (181, against none).

**RTL freeze.** The RTL is frozen at commit 1bbacb2 (ROUND_STAGES 4,
49,362 synthesized cells). The outline that 46% starting utilization gives
is final: die 287.28 x 143.64 um (41,265 um2), core 282.96 x 139.32 um
(39,422 um2), 45.95% starting utilization. Any later RTL change needs a
reason from a report, a review or a failing test.

## Targets

Each figure names the run that made it; the runs are listed in
[runs/runs.rst](runs/runs.rst). S3.21 is the whole signoff run (`make
signoff`) on the final files of run S3.20, which `make finish` wrote with
the flow of commit 87e235e.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| clk_core setup at SS, 5% OCV | WNS >= 0 | -390.1 ps (1,207 endpoints) on the unfinished route; 0.0 ps placed, +0.8 ps after the tree | S3.21, 87e235e; S3.16, S3.17 | open |
| clk_noc setup at SS | WNS >= 0 | -175.8 ps (19 endpoints) in the finish stage's own extraction; +103.5 ps after the tree | S3.20, 87e235e | open |
| Hold at SS, TT and FF, both modes | 0 | -51.1 ps at FF (575 endpoints) | S3.21, 87e235e | open |
| Port registers near the mean clock arrival | 5% of the period | 87.3 ps from the clk_core mean at SS (bar 46.9), 32 of 588 | S3.21, 87e235e | open |
| Clock slew at registers, TT | 60 ps | 65.2 ps at 1 of 9,154 pins | S3.21, 87e235e | open |
| Global-route overflow | 0 | 181 after 30 iterations (placed), 246 after 30 (clocked); 5,958 before | S3.16, S3.17, 87e235e; S2.6 | open |
| Routing and DRC | clean | 18,948 router markers, 5,788 shorts; 1,933 deck markers in 19 rules | S3.21, 87e235e | open |
| LVS | clean | 315 shorts; opens, ports and wells pass | S3.21, 87e235e | open |
| Static IR drop per rail | at most 3% | 6.86% VDD, 7.06% VSS at 130.5 mW | S3.21, 87e235e | open |
| Starting utilization | 46% | 45.95% | S3.21, 87e235e | met |
| SLVT share of cells | at most 35% | 0.07% of 57,489 cells | S3.21, 87e235e (`make own-checks`) | met |
| Power straps, share of tracks | at most 25% each of M6 and M7 | M6 11.37%, M7 23.15% | S3.16, 87e235e | met |
| No shape above M7 | none | none of 948,001 shapes, 38 layers | S3.21, 87e235e (`make own-checks`) | met |
| Scan shift through all 16 chains | pass | 16 chains, 9,150 flops, on the final netlist | S3.21, 87e235e (`make own-checks`) | met |
| Four-state reset, no unknown control output | pass | RTL and final netlist pass, 9 proven forces on the final netlist | S3.21, 87e235e (`make own-checks`) | met |
| Merge decision | one cycle | 1 cycle a decision | S1.2, 1bbacb2 (`make check-latency`) | met |
| Node latency, no contention | at most 30 cycles | 28 cycles | S1.2, 1bbacb2 (`make check-latency`) | met |
| Throughput, node_interval_ratio | at most 1.05 | 1.026 (cycles_per_node 6.1554) | S3.21, 87e235e | met |
| Bench, gatesim, coverage, mutants in signoff | pass | 12/12 runs, gatesim on both netlists, 99.8% lines, 99.2% branches, 29/30 and 19/20 mutants | S3.21, 87e235e | pass |
| Equivalence, RTL match, structure, crossings, grid, power, corners, constraints | pass | pass; antenna is not applicable, since the kit has no antenna rules | S3.21, 87e235e | pass |
| Synthesized cells, planned about 48,000 | nearest 48,000 of sizes 3, 4, 6 | 49,362 at ROUND_STAGES 4; 57,489 placed | S3.21, 87e235e | met |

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
cases equal the generator's output, the ring's unit bench, `signoff run
--only lock,design,bench,coverage,mutants`, the flow through detailed
placement, a check that the committed feed points equal the grid's, the
floorplan and scan target check on the placed database, the own checks on
bad inputs (`make check-own-faults`) and `signoff run --early` on the placed
database, and prints `N passed, N failed`.

`make finish` runs the flow to the final database, netlist and GDS, and
`make signoff` runs the whole signoff configuration in both modes and then
every own check on the final files. Other targets: `make synth`, `make
floorplan`, `make place`, `make groute`, `make cts`, `make route`, `make
eco`, `make own-checks`, `make check-reset`, `make check-latency`, `make
check-scan`.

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
| doc/ | Plan, interface specification, design review |
| runs/ | Run table and records |
