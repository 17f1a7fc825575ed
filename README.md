# rstore: BF16 stochastic-rounding reduction store

`rstore` accumulates FP32 partial sums from a tensor array into a 64 KB gradient buffer held as BF16, rounding each
sum stochastically, and reads the buffer out to a DMA. It takes one packet of sixteen FP32 elements per cycle at
1.2 GHz in ASAP7. The block is one hardened slice, `rstore_slice` (a collision tracker with 64 parked groups, a
replay buffer, four data-bank SRAMs and eight rounding lanes), placed four times, and a top, `rstore`, with the
ingress FIFO, the distribution, the drain and an AXI4-Lite register port. 45 SRAMs in all.

![The routed block: four slices in a row, the centre column with the FIFO SRAMs, the north band above and the south band below](runs/rstore_route.png)

**Status: not signed off.** Both levels have been carried from placement to GDS and through a whole `signoff run` in
every mode (`func`, `shift`, `mbist`) at the slow, typical and fast corners. The slice's figures are from its first
full pass (layout of commit `ee2e4ed`, run at `a9f659c`), and it ends SIGNOFF OPEN. The top's are from its second
pass, with a rebuilt clock structure and power grid on the same slice (layout and run at commit `bf470e4`), and it
ends SIGNOFF OPEN. Every miss stands in `signoff/pending` with its figure and cause. The RTL is frozen at commit
`d8d52da` (see the specification, section RTL freeze). The routed slice is in `runs/rstore_slice_route.png`.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput, packets 257 to 320 of a uniform random run | 64 cycles | 64 cycles | `rstore_tb +test=workload` (signoff bench) |
| Group latency, slice input to write-back | 10 cycles | 9 cycles | `rstore_slice_tb +test=latency` (signoff bench) |
| Setup at the slow corner, routed, func / mbist | no violation | slice -51.4 / -51.4 ps, top -421.7 / -421.7 ps (883 endpoints) | whole sign-off runs, `runs/slice-route.rst`, `runs/top-clock-grid.rst` |
| Hold at every corner, routed, every mode | no violation | slice -15.1 ps (scan paths), top -111.9 ps (shift, fast corner) | same |
| Slice insertion delay, slow corner | at most 300 ps | 458.1 ps (mean 343.8 ps) | `scripts/layout_figures.sh` on the routed slice |
| Starting utilization of the slice | 53% | 53.0% | `scripts/layout_figures.sh` |
| Channels between slices | at most 12 um | 10.04 um (both) | `scripts/layout_figures.sh` on the routed top |
| SLVT share of instances | at most 32% | slice 10.6%, top 11.5% of its own cells, 11% of the whole block | `scripts/layout_figures.sh` |
| Static IR drop at 1.25 x peak power | 3% per rail (slice 0.6%, top 1.8% at peak) | slice 1.92%, top 3.10% (VDD) and 3.06% (VSS) | sign-off runs; map in `runs/rstore_ir_map.png` |
| Idle standard-cell power | 15% of full load | 6.8% (7.05 of 104.0 mW), routed, extracted wires | `scripts/power_figures.sh` |
| Partial-load power | 40% of full load | 24.1% (36.7 of 152.0 mW), routed, extracted wires | `scripts/power_figures.sh` |
| Peak workload power | reported | 152.0 mW (104.0 mW standard cells, 47.9 mW SRAMs), routed, extracted wires | `scripts/power_figures.sh` |
| DRC, LVS, antennas | clean | both levels clean (the top's deck on 286 of its 1,428 windows, second pass), no antenna rules in the kit | sign-off runs |
| Line and branch coverage | 90% | slice 99.1 / 98.6%, top 99.0 / 98.6% | whole sign-off runs |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | slice 30 / 18, top 29 / 19 | whole sign-off runs |
| Scan shift through every chain | every chain | 8 slice and 40 top chains pass on the routed netlists | `scripts/scan_shift_sim.sh` |
| Four-state simulation, control outputs after reset | none unknown | both levels pass | `scripts/four_state_sim.sh` |
| Flat timing across the hierarchy | no violation | slow corner: setup -421.7 ps, hold -33.5 ps (func, mbist); fast corner: setup -97.5 ps, hold -73.2 ps, and -111.9 ps in shift | `scripts/flat_timing.sh` |

The IR map of the top at peak load is `runs/rstore_ir_map.png`. The coverage, throughput and latency figures are from
the whole sign-off runs as well. The three workload figures are measured on the routed databases of both levels
with extracted wires, from the top's second pass; the first pass's estimates from the placed databases (peak
112.6 mW, idle ratio 0.034, partial ratio 0.210) left out the routed clock trees.

## What is closed and what is open

Closed: the specification, the interface and the review table; two Murphi models; a bit-exact reference model; the
RTL, frozen; both testbenches, coverage and mutants, the BIST's failing-SRAM report included (a stuck-at cell in the
SRAM models); constraints for `func`, `shift` and `mbist` at both levels; the physical flow from synthesis to GDS at
both levels (floorplan, power grid, scan insertion and stitching, placement, clock trees, per-mode repair, global and
detailed routing, fill, extraction, GDS, views); the hand-off views (`make handoff`); and a whole sign-off run of
each level. At the slice, routing, DRC, LVS, equivalence, gate-level simulation of every bench run (the BIST
included), crossings and power pass. At the top, routing, DRC, LVS, equivalence, gate-level simulation, coverage,
mutants, the bench and power pass, and the channels and the SLVT share meet their targets.

Open, each in `signoff/pending`: setup and hold at both levels (at the top, the root gates' enable paths and the
inputs of the two outer slices, whose routed trunks came 150 ps early), the clock trees (the slice's insertion delay
and port skew, the top's port register skew of 63.4 ps against 41.7 ps and a clock slew of 101 ps at the end of one
delay chain), the slice's unbuffered scan enable and the top's tie cell that drives 583 pins, static IR drop at both
levels, and the top's open level, which follows the slice's. The top's second pass (`runs/top-clock-grid.rst`) brought
its latest register from 1,142 ps to 790.6 ps after the root and its port register skew from 307.3 ps to 63.4 ps, its hold
from -419.4 ps to -111.9 ps, and its IR drop from 36% to 3.1%. The ECO stage on the routed database only reports, because threshold
swaps crash `repair_timing` on a routed database in this OpenROAD build and incremental routing of ECO hold buffers
broke the kept wires. The `signoff` command is the project's sign-off; no level has SIGNOFF PASS.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs (below) |
| `make model` | the two Murphi protocol models (rumur, outside CI, about 2.5 minutes) |
| `make bench-slice`, `make bench-top` | every run of a testbench, with a summary |
| `make place-slice`, `make place-top` | synthesis, floorplan, power grid and placement of a level |
| `make check-floorplan-slice`, `make check-floorplan-top` | the floorplan and scan target check of a placed level |
| `make final-slice`, `make final-top` | a level through clock tree, routing, fill and GDS (the top needs `make abstract-slice`) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at each level and the project's own scripts |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and per-mode SDC of both levels in `build/handoff` |

`make test` runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the four-state simulation, the slice flow through placement with
its checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, the floorplan
and scan check, a shift simulation through every slice chain, and `signoff run --early` at both levels (the slice on
its placed database, the top on its netlist). It takes about 20 minutes on 15 cores.

The project needs these tools: OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5,
Icarus Verilog, Python 3, rumur for the models, and `signoff`, the project's sign-off command, which judges every
level against the limits in `signoff/`. Only its verdict SIGNOFF PASS is a sign-off, and no level has it yet.
`make signoff` runs it whole at each level and then the project's own scripts (`scripts/signoff_checks.sh`). It has
not yet been run in one piece from a clean checkout; the first full pass ran its stages one by one, as `runs/`
records.

## Documents

- `doc/spec.rst`: the specification, with its floorplan, clocking and the derivation of its sizes and budgets
- `doc/interface.rst`: ports and registers, fully enough to verify the block from
- `doc/design_review.rst`: the review table
- `tb/README.rst`: the testbench runs
- `model/README.rst`: the protocol models
- `runs/runs.rst`: the table of runs, with a record of each run that decided something
