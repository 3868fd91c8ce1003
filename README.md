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

The picture is the routed design of release 1.0 (run S6.7), written by
`flow/finish.tcl`: node queues upright against the north edge, the root
table north of the sibling FIFO, the sibling FIFO against the south edge,
index queues in the west corners, the permutation ring east of the macros,
M7 straps in pink. Its placement, coloured by unit with the macros labelled
and the grid shown, is in doc/mpv_placed.png, and the VDD drop map of its
signoff in doc/mpv_ir.png.

**Status: release 1.0, not signed off.** `make signoff` on the release
build (run S6.7) ends SIGNOFF OPEN: 24 checks pass, among them bench,
gatesim, coverage, mutants, equivalence, structure, crossings, routing,
LVS, DRC (on the deck's 87 sampled windows), grid, power, macros and the
constraint checks, and every own check passes. Four stay open, each in
signoff/pending with its figure: slack (hold 1.3 ps short at FF on two
endpoints; setup is met), clocks (nine result registers 66.9 ps from the
clk_core mean against 46.9 ps), electrical (53 slew misses at SS) and IR
(7.15% against 3%). `signoff run --release` on the same build fails on
those four (run S6.8). The release record is doc/release.rst, and the
integration notes for the chip team are doc/integration.rst.

**RTL.** The RTL was frozen at commit 1bbacb2. One change followed, justified
by the power report of run S4.13: each SRAM clock is gated by its chip
enable (commit defdb1a), which took the SRAM power from 63 to 42.1 mW.
Assertions that no queue entry is written without a push for it were added
at commit 0c7ee05. The outline is final: die 287.28 x 143.64 um
(41,265 um2), core 282.96 x 139.32 um, 45.95% starting utilization.

## Targets

Each figure names the run that made it; the runs are listed in
[runs/runs.rst](runs/runs.rst). S6.4 is `make` with the flow of commit
ccb1d82 up to the extracted detailed route; S6.7 is `make signoff` on the
release build, whose two routed ECO rounds (commit ccb0af3) start from that
route. S6.8 is `signoff run --release` on the same build.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at SS with 5% OCV, both clocks, both modes | WNS >= 0 | +5.0 ps (clk_core), clk_noc +18.4 ps in the flow's extraction | S6.7, ccb0af3 | met |
| Hold at SS, TT and FF, both modes | WNS >= 0 | met at SS and TT; -1.3 ps at FF on 2 endpoints (skid registers to the sibling FIFO's data inputs); a third ECO round outside the flow met every slack item (+3.3 ps hold at FF) | S6.7; S6.9 | open |
| Port registers near the mean clock arrival | 5% of the period (46.9 ps) | 66.9 ps, 9 of 585 (result registers late) | S6.7 | open |
| Clock slew at register and macro clock pins, TT | 60 ps | passes | S6.7 | met |
| Slew, capacitance, fanout at every corner | no miss | 53 slew misses at SS (worst 596 ps, constant result bits), 18 at TT, 5 at FF; no capacitance or fanout miss | S6.7 | open |
| Global-route overflow | 0 | 0 on the clocked design | S6.4, ccb1d82 | met |
| Routing | clean | no router marker after each route | S6.4, S6.7 | met |
| DRC | clean | the deck clean on 87 of the 435 windows (default draw) | S6.7 | met on the sampled windows |
| LVS | clean | passes | S6.7 | met |
| Static IR drop per rail | at most 3% | 7.15% VDD, 7.00% VSS at 108.7 mW; three attempts recorded (runs/011), the best routed figure 6.19% VSS in S5.5 | S6.7; S5.5 | open |
| Starting utilization | 46% | 45.95% | S6.4 | met |
| Power straps, share of tracks | at most 25% each of M6 and M7 | M6 7.26%, M7 23.15% | S6.4 | met |
| Scan shift through all 16 chains | pass | 16 chains, 9,150 flops, on the final netlist | S6.7 (`make own-checks`) | met |
| Four-state reset, no unknown control output | pass | RTL and final netlist pass | S6.7 | met |
| Merge decision | one cycle | 1 cycle a decision | S6.7 (`make check-latency`) | met |
| Node latency, no contention | at most 30 cycles | 28 cycles | S6.7 | met |
| Bench, coverage, mutants | pass | 16 of 16 items, 99.80% lines, 99.21% branches, 29/30 and 19/20 mutants | S6.7 | pass |
| Surviving mutants caught by a test | both | both stop the bench on an assertion (`make check-assertions`) | S5.1, 0c7ee05 | met |
| Hand-off views agree on ports, edges and layers | pass | 941 signal ports and 2 supplies agree in LEF, both netlists, three Liberty models and the pin order | S6.7 (`make check-views`) | met |
| Synthesized cells, planned about 48,000 | within signoff's size ratio | 49,327 | S6.7 | met |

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

`make finish` runs the flow to the final database, netlist and GDS (both
routed ECO rounds included). `make views` builds the hand-off views in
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
`make check-assertions`.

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
