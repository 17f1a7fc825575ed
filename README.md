# rstore: BF16 stochastic-rounding reduction store

`rstore` accumulates FP32 partial sums from a tensor array into a 64 KB gradient buffer held as BF16, rounding each
sum stochastically, and reads the buffer out to a DMA. It takes one packet of sixteen FP32 elements per cycle at
1.2 GHz in ASAP7. The block is one hardened slice, `rstore_slice` (a collision tracker with 64 parked groups, a
replay buffer, four data-bank SRAMs and eight rounding lanes), placed four times, and a top, `rstore`, with the
ingress FIFO, the distribution, the drain and an AXI4-Lite register port. 45 SRAMs in all.

![The routed block: four slices in a row, the centre column with the FIFO SRAMs, the north band above and the south band below](runs/rstore_route.png)

**Status: the slice is signed off; the block is not.** The slice's whole sign-off run ends SIGNOFF PASS (29 checks
passed, 18 minutes, run at commit `84fb318` on the layout built with the flow of commit `f4af574`). Since that
layout was built, only the SRAM wrappers' assertions have changed in the RTL (they now start at the first reset,
because the core reset reaches a slice two clock edges after power-up), and the run checks the RTL, the layout and
their equivalence. The top is routed on that slice (flow of commit `ca4d2c2`): its detailed route
took 6 hours 14 minutes and left 3 markers at the slices' edges, and its ECO's incremental route did not finish. The
whole sign-off run of the routed top without its ECO (final stage and run at commit `71fa718`) ended SIGNOFF FAIL
with setup -122.1 ps, hold -44.6 ps, static IR drop 1.56% / 1.85% against 1.5%, and 530 pins over the slew limit on
the test control trees; its gate-level, LVS and DRC failures came from the power-up assertions and from the GDS
stage, both now fixed, and sign-off's gatesim, lvs and drc pass on them (`runs/top-rebuild.rst`). Every miss stands in
`signoff/pending` with its figure and cause. The routed slice is in `runs/rstore_slice_route.png`.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput, packets 257 to 320 of a uniform random run | 64 cycles | 64 cycles | `rstore_tb +test=workload` (signoff bench) |
| Group latency, slice input to write-back | 10 cycles | 9 cycles | `rstore_slice_tb +test=latency` (signoff bench) |
| Setup at the slow corner, routed, func / mbist | no violation | slice +2.2 / +2.2 ps; top -122.1 / -122.1 ps (routed, without its ECO) | whole sign-off runs, `runs/slice-signoff-pass.rst`, `runs/top-rebuild.rst` |
| Hold at every corner, routed, every mode | no violation | slice +4.3 ps at FF, +14.2 ps at TT, +28.4 ps at SS in every mode; top -44.6 ps at FF in func and mbist, -12.6 ps at FF in shift (without its ECO) | same |
| Slice port register skew | at most 41.7 ps | 29.6 ps | slice sign-off run |
| Clock slew at the typical corner | at most 60 ps | slice 50.0 ps; top 79.3 ps | sign-off runs |
| Slice insertion delay, slow corner | at most 300 ps | 250.4 ps (181.4 to 250.4, mean 216.3 ps) | `scripts/layout_figures.sh` on the routed slice |
| Size as placed (taps and fillers left out) | about 118,000 instances and 45 SRAMs (first estimate) | slice 41,344 cells, top 41,804, 207,180 cells and 45 SRAMs in all; the specification, section Lanes and size, gives the reason | `scripts/layout_figures.sh` |
| Starting utilization of the slice | 53% | 53.0% | `scripts/layout_figures.sh` |
| Channels between slices | at most 12 um | 10.37 um (both) | `scripts/layout_figures.sh` on the routed top |
| SLVT share of instances | at most 32% | slice 9.5%, top 10.4% of its own cells, block 9.7% | `scripts/layout_figures.sh` |
| Static IR drop at peak power | slice 0.9%, top 1.5% (3% at 1.25 x peak together) | slice 0.85% (5.93 mV, 63.7 mW); top 1.56% on VDD and 1.85% on VSS (at 363.2 mW) | sign-off runs; the map in `runs/rstore_ir_map.png` is the second pass's |
| Idle standard-cell power | 15% of full load | 6.8% (7.05 of 104.0 mW), second pass | `scripts/power_figures.sh` |
| Partial-load power | 40% of full load | 24.1% (36.7 of 152.0 mW), second pass | `scripts/power_figures.sh` |
| Peak workload power | reported | 152.0 mW (104.0 mW standard cells, 47.9 mW SRAMs), second pass | `scripts/power_figures.sh` |
| Sign-off workload power | reported | slice 63.7 mW (93.5 mW before the SRAM clock gates) | slice sign-off run; `runs/power-figures.rst` |
| DRC, LVS, antennas | clean | slice clean; top: 3 routing markers left by the detailed route, DRC and LVS clean on the new GDS stage; no antenna rules in the kit | sign-off runs |
| Line and branch coverage | 90% | slice 99.55 / 99.09%, top 99.0 / 98.63% | slice sign-off run; top `signoff run --only coverage,mutants` after the RTL change |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | slice 30 / 18, top 29 / 19 | same |
| Scan shift through every chain | every chain | 8 slice chains and the top's 40 chains pass on the routed netlists, in their restitched order | `scripts/scan_shift_sim.sh` |
| Four-state simulation, control outputs after reset | none unknown | both levels pass | `scripts/four_state_sim.sh` |
| Hand-off views read back against the routed netlist | within 5 ps (the project's tolerance) | slice: abstract and models read back; every input arc within 2.7 ps, 158 of 163 outputs within 5 ps, five outputs on long internal wires 5.0 to 12.4 ps early; a trial layout with the flow's new output buffers agrees within 1.62 ps at every port | `scripts/view_check.sh`, `runs/views-check.rst`, `runs/top-rebuild.rst` |
| Flat timing across the hierarchy | no violation | routed top without its ECO: setup -122.1 ps (the core reset into slice 3 -90.5 ps), hold -44.6 ps at FF in func, -24.4 ps at FF in shift (into slice 0) | `scripts/flat_timing.sh` |

The power figures of the whole block and the top's IR map (`runs/rstore_ir_map.png`) are from the top's second pass,
before the SRAM clock gates; `runs/power-figures.rst` sets the sign-off power against the project's own peak part by
part.

## What is closed and what is open

Closed: the specification, the interface and the review table; two Murphi models; a bit-exact reference model; the
RTL with its SRAM clock gates, reviewed before it was written (findings SG1 to SG5 in the review table); both
testbenches, coverage and mutants; constraints for `func`, `shift` and `mbist` at both levels; the physical flow from
synthesis to GDS at both levels, with a restitch stage for the scan chains and an ECO stage that repairs the routed
database; and the hand-off views (`make handoff`).

Open, each in `signoff/pending`: the whole top. The top's detailed route takes over six hours on 8 threads, most of it in passes that wait on one or two slow
workers, which leaves no room in a working session for its ECO and sign-off, and the ECO's incremental route leaves
1,313 markers after its first pass; both are the next work. On the routed top without its ECO, setup misses by
122.1 ps (FIFO read data into the centre registers), hold by 44.6 ps, port register skew is 47.7 ps against 41.7 ps,
the upper levels of the test control trees break the slew limit, and the static drop is 1.56% / 1.85% against the
top's 1.5% share; a stronger grid (`runs/top-grid-ir.rst`) is not yet in the flow. The signed-off slice's timing views differ
from its routed netlist by more than the project's 5 ps at five outputs on long wires, which the flow now buffers at
the pin; the slice has not yet been rebuilt with that change. `make signoff` has not yet
been run in one piece from a clean checkout.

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
- `doc/integration.rst`: integration notes for the chip team (outline, pins, power hook-up, clocks, resets, budgets, test procedures, open items)
- `tb/README.rst`: the testbench runs
- `model/README.rst`: the protocol models
- `runs/runs.rst`: the table of runs, with a record of each run that decided something
