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

The picture is the routed design of run S5.4 (flow of commit f3f0972),
written by `flow/finish.tcl`: node queues upright against the north edge,
the root table north of the sibling FIFO, the sibling FIFO against the south
edge, index queues in the west corners, the permutation ring east of the
macros, M7 straps in pink. Its placement, coloured by unit with the macros
labelled and the grid shown, is in doc/mpv_placed.png (`make picture`), and
the VSS drop map of its signoff in doc/mpv_ir.png.

**Status: not signed off.** The full-size design goes through the whole
flow to a GDS. The latest whole signoff run (S5.5) judged the detailed
route of run S5.4 without its ECO stage: bench, gatesim, coverage,
mutants, equivalence, structure, crossings, routing, LVS, DRC (on the
deck's 87 sampled windows), grid, power, macros, corners and the constraint
checks pass; slack, clocks, electrical
and IR are open, each in signoff/pending with its figure. The routed ECO
stage is chained into `make finish`, but its run on S5.4 did not finish in
the session (runs/011_closure.rst).

**RTL.** The RTL was frozen at commit 1bbacb2. One change followed, justified
by the power report of run S4.13: each SRAM clock is gated by its chip
enable (commit defdb1a), which took the SRAM power from 63 to 42.1 mW.
Assertions that no queue entry is written without a push for it were added
at commit 0c7ee05. The outline is final: die 287.28 x 143.64 um
(41,265 um2), core 282.96 x 139.32 um, 45.95% starting utilization.

## Targets

Each figure names the run that made it; the runs are listed in
[runs/runs.rst](runs/runs.rst). S5.4 is `make finish` with the flow of
commit f3f0972 up to the detailed route; S5.5 is the whole signoff run on
that route, filled and written by `flow/finish.tcl` without the ECO stage.
The fitted wire RC of flow/layer_rc.tcl came after S5.4 and has not been
run through the flow yet.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| clk_core setup at SS, 5% OCV | WNS >= 0 | -87.2 ps (54 endpoints), drain_left to refill_entry and ring stage 3 to stage 0; 0.0 ps placed, +6.0 ps after the tree | S5.5; S5.4, f3f0972 | open |
| clk_noc setup at SS | WNS >= 0 | -11.1 ps in the flow's extraction (reset synchronizer to bus stage 2) | S5.4, f3f0972 | open |
| Hold at SS, TT and FF, both modes | 0 | -4.0 ps at SS, -27.8 ps at TT, -51.6 ps at FF (265 endpoints); -38.5 ps at SS in shift | S5.5 | open |
| Port registers near the mean clock arrival | 5% of the period (46.9 ps) | 49.5 ps, 9 of 585 (result registers late) | S5.5 | open |
| Clock slew at register and macro clock pins, TT | 60 ps | passes | S5.5 | met |
| Slew, capacitance, fanout at every corner | no miss | 281 slew misses at SS (worst 815 ps), 67 at TT, 33 at FF; 1 capacitance miss | S5.5 | open |
| Global-route overflow | 0 | 0 on the clocked design | S5.4, f3f0972 | met |
| Routing | clean | no router marker after the tenth pass | S5.4, S5.5 | met |
| DRC | clean | the deck clean on 87 of the 435 windows (default draw) | S5.5 | met on the sampled windows |
| LVS | clean | passes | S5.5 | met |
| Static IR drop per rail | at most 3% | 6.28% VDD, 6.19% VSS at 108.0 mW (was 7.25% at 127.5 mW); a grid with M7 set by column current read 5.62% against 6.71% outside the flow, but its detailed route did not converge | S5.5; S5.7 | open |
| Starting utilization | 46% | 45.95% | S5.4 | met |
| Power straps, share of tracks | at most 25% each of M6 and M7 | M6 7.26%, M7 23.15% | S5.4 | met |
| Scan shift through all 16 chains | pass | 16 chains, 9,150 flops, on the final netlist | S4.11, 253185f (`make own-checks`) | met, not rerun on S5 |
| Four-state reset, no unknown control output | pass | RTL and final netlist pass | S4.11, 253185f | met, not rerun on S5 |
| Merge decision | one cycle | 1 cycle a decision | S1.2, 1bbacb2 (`make check-latency`) | met |
| Node latency, no contention | at most 30 cycles | 28 cycles | S1.2, 1bbacb2 (`make check-latency`) | met |
| Bench, coverage, mutants | pass | 12/12 runs, 99.80% lines, 99.21% branches, 29/30 and 19/20 mutants | S5.1, S5.5 | pass |
| Surviving mutants caught by a test | both | both stop the bench on an assertion (`make check-assertions`) | S5.1, 0c7ee05 | met |
| Synthesized cells, planned about 48,000 | within signoff's size ratio | 49,336 | S5.4, f3f0972 | met |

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

`make finish` runs the flow to the final database, netlist and GDS (the
routed ECO stage included), and
`make signoff` runs the whole signoff configuration in both modes and then
every own check on the final files. Other targets: `make synth`, `make
floorplan`, `make place`, `make groute`, `make cts`, `make route`, `make
eco`, `make picture`, `make own-checks`, `make check-reset`, `make
check-latency`, `make check-scan`, `make check-assertions`.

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
