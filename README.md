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

![Placed design](doc/mpv_placed.png)

The picture is the placed design of run S1.5 (commit 1bbacb2), written by
`flow/detail_place.tcl`: node queues upright against the north edge, sibling
FIFO and root table against the south edge, index queues in the west corners,
the permutation ring in the east 100 um, M7 straps in pink.

**Status: not signed off.** The design is placed and meets the placement
timing bar, but global route still overflows, so it has not been routed and
`make signoff` has not run. The clock tree stage has run once on a development
placement. RTL freeze has not been declared.

## Targets

Each figure names the run that made it; the runs are listed in
[runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| clk_core setup at SS, 5% OCV, placed (ideal clock) | WNS >= -47 ps at placement, 0 at sign-off | 0.0 ps (0 failing) | S1.5, 1bbacb2 | met at placement |
| clk_noc setup at SS, placed (ideal clock) | WNS >= -42 ps at placement, 0 at sign-off | 0.0 ps | S1.5, 1bbacb2 | met at placement |
| Hold at SS and FF | 0 | -6.6 ps at FF after a first clock tree on a development placement | S1.8, 4d04c14 | open |
| Global-route overflow | 0 | 110,841 after 10 congestion iterations (M4 58,329, M6 31,209) | S1.6, 1bbacb2 | open |
| Starting utilization | 46% | 45.95% | S1.5, 1bbacb2 | met |
| SLVT share of cells | at most 35% | 0.04% placed | S1.5, 1bbacb2 | met at placement |
| Static IR drop per rail | at most 3% | 3.35% estimated (4 mW a macro, 35 mW logic) | S1.5, 1bbacb2 | open |
| Power straps, share of tracks | at most 25% each of M6 and M7 | M6 11.81%, M7 24.10% | S1.5, 1bbacb2 | met |
| No shape above M7 | none | no GDS yet | | open |
| Merge decision | one cycle | 1 cycle a decision | S1.2, 1bbacb2 (`make check-latency`) | met |
| Node latency, no contention | at most 30 cycles | 28 cycles | S1.2, 1bbacb2 (`make check-latency`) | met |
| Throughput, node_interval_ratio | at most 1.05 | 1.026 (cycles_per_node 6.1554) | S1.2, 1bbacb2 | met |
| Bench, coverage, mutants in signoff | pass | 12/12 runs, 99.8% lines, 99.2% branches, 29/30 and 19/20 mutants | S1.2, 1bbacb2 | pass |
| Synthesized cells, planned about 48,000 | nearest 48,000 of sizes 3, 4, 6 | 49,371 at ROUND_STAGES 4 | S1.1, 1bbacb2 | met |

Open items and their figures also stand in [signoff/pending](signoff/pending).

## Required tools

The flow and checks use the tools of the machine image, read in place:

- `signoff` (the project's sign-off command; only its SIGNOFF PASS signs the
  design off)
- Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout
- Python 3 (standard library only), GNU make, Tcl
- The ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`

## Test command

```
make ci
```

It runs the stack QA test, the model's self-test, a check that the committed
cases equal the generator's output, the ring's unit bench, `signoff run
--only lock,design,bench,coverage,mutants`, the flow through detailed
placement, the floorplan and scan target check on the placed database and
`signoff run --early` on it, and prints `N passed, N failed`.

Other targets: `make synth`, `make floorplan`, `make place`, `make groute`,
`make check-reset`, `make check-latency`, `make check-scan`.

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
