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

The picture is the routed design of run S4.10 (flow of commit 253185f),
written by `flow/finish.tcl`: node queues upright against the north edge,
the root table north of the sibling FIFO, the sibling FIFO against the south
edge, index queues in the west corners, the permutation ring held east of
the macros during global placement, select and merge in the band under the
node queues, M7 straps in pink. The placed design of run S4.3 (flow of
commit 13b1b01) is in doc/mpv_placed.png, and the congestion map of its
global route, which has no overflow, in doc/mpv_congestion.png.

**Status: not signed off (SIGNOFF OPEN).** The full-size design goes through
the whole flow to a GDS, and `make signoff` runs end to end in both modes.
In the latest whole run (S4.13, on the files that `make finish` wrote with
the flow of commit 253185f) it ended SIGNOFF OPEN: 24 checks pass, among
them routing, DRC (on the deck's sampled windows), LVS, bench, gatesim,
coverage, mutants, equivalence, structure, crossings, power, grid, macros
and the constraint checks; slack, clocks, electrical and IR are open, each
listed in signoff/pending with its figure. The detailed router runs until it
converges, and the route is clean. The placement milestone's bars are met:
placed timing within 5% of each period (0.0 ps on both clocks) and global
route of the placed design without overflow (run S4.3).

**RTL freeze.** The RTL is frozen at commit 1bbacb2 (ROUND_STAGES 4,
49,362 synthesized cells). The outline that 46% starting utilization gives
is final: die 287.28 x 143.64 um (41,265 um2), core 282.96 x 139.32 um
(39,422 um2), 45.95% starting utilization. Any later RTL change needs a
reason from a report, a review or a failing test.

## Targets

Each figure names the run that made it; the runs are listed in
[runs/runs.rst](runs/runs.rst). S4.13 is the whole signoff run on the
final files of run S4.10, which `make finish` wrote with the flow of commit
253185f; S4.11 is `make signoff` on the same files (own checks).

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| clk_core setup at SS, 5% OCV | WNS >= 0 | -127.7 ps (476 endpoints), ring stage 3 to stage 0; 0.0 ps placed, +0.8 ps after the tree | S4.13, 253185f; S4.3, S4.4 | open |
| clk_noc setup at SS | WNS >= 0 | +41.7 ps in the finish stage's own extraction; signoff reports setup by mode and corner, not by clock | S4.10, 253185f | met in the flow's timing |
| Placed timing at SS, ideal clocks (placement milestone) | WNS >= -47 ps on clk_core, >= -42 ps on clk_noc | 0.0 / 0.0 ps after repair and detailed placement; -58.8 / 0.0 ps with global-route parasitics | S4.3, 13b1b01 | met |
| Hold at SS, TT and FF, both modes | 0 | -57.8 ps at SS (207 endpoints), -53.6 ps at FF (295 endpoints) | S4.13, 253185f | open |
| Port registers near the mean clock arrival | 5% of the period | 74.2 ps from the clk_core mean at SS (bar 46.9), 73 of 588 | S4.13, 253185f | open |
| Clock slew at registers, TT | 60 ps | 80.2 ps at 1 of 9,154 pins | S4.13, 253185f | open |
| Global-route overflow | 0 | 0 on the placed design (from the 13th of 30 iterations) and 0 on the clocked design; 181 and 246 before | S4.3, S4.4, 13b1b01; S3.16, S3.17 | met |
| Routing and DRC | clean | no router marker; the deck clean on three draws of 87 of the 435 windows of 10 um (the default seed, seeds 1 and 2) | S4.13, 253185f; S4.14 | met on the sampled windows |
| LVS | clean | no short or open; ports and wells pass | S4.13, 253185f | met |
| Static IR drop per rail | at most 3% | 7.08% VDD, 7.25% VSS at 127.5 mW | S4.13, 253185f | open |
| Starting utilization | 46% | 45.95% | S4.13, 253185f | met |
| SLVT share of cells | at most 35% | 0.07% of 57,489 cells | S4.11, 253185f (`make own-checks`) | met |
| Power straps, share of tracks | at most 25% each of M6 and M7 | M6 7.26%, M7 23.15% | S4.3, 13b1b01 | met |
| No shape above M7 | none | none of 809,407 shapes, 38 layers | S4.11, 253185f (`make own-checks`) | met |
| Scan shift through all 16 chains | pass | 16 chains, 9,150 flops, on the final netlist | S4.11, 253185f (`make own-checks`) | met |
| Four-state reset, no unknown control output | pass | RTL and final netlist pass, 9 proven forces on the final netlist | S4.11, 253185f (`make own-checks`) | met |
| Merge decision | one cycle | 1 cycle a decision | S1.2, 1bbacb2 (`make check-latency`) | met |
| Node latency, no contention | at most 30 cycles | 28 cycles | S1.2, 1bbacb2 (`make check-latency`) | met |
| Throughput, node_interval_ratio | at most 1.05 | 1.026 (cycles_per_node 6.1554) | S4.13, 253185f | met |
| Bench, gatesim, coverage, mutants in signoff | pass | 12/12 runs, gatesim on both netlists, 99.8% lines, 99.2% branches, 29/30 and 19/20 mutants | S4.13, 253185f | pass |
| Equivalence, RTL match, structure, crossings, grid, power, corners, constraints | pass | pass; antenna is not applicable, since the kit has no antenna rules | S4.13, 253185f | pass |
| Synthesized cells, planned about 48,000 | nearest 48,000 of sizes 3, 4, 6 | 49,362 at ROUND_STAGES 4; 57,489 placed | S4.13, 253185f | met |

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
