# rstore: BF16 stochastic-rounding reduction store

`rstore` accumulates FP32 partial sums from a tensor array into a 64 KB gradient buffer held as BF16, rounding each
sum stochastically, and reads the buffer out to a DMA. It takes one packet of sixteen FP32 elements per cycle at
1.2 GHz in ASAP7. The block is one hardened slice, `rstore_slice` (a collision tracker with 64 parked groups, a
replay buffer, four data-bank SRAMs and eight rounding lanes), placed four times, and a top, `rstore`, with the
ingress FIFO, the distribution, the drain and an AXI4-Lite register port. 45 SRAMs in all.

![The routed block: four slices in a row, the centre column with the FIFO SRAMs, the north band above and the south band below](runs/rstore_route.png)

**Status: the slice is signed off; the top is not.** The slice, rebuilt from the committed RTL and flow with a strap
pair at every row end cut by an SRAM keep-out and with slew repair in its routed ECO, ended its whole sign-off run
with SIGNOFF PASS (layout routed with the flow of commit `b30d374`, ECO, views and GDS with the flow of commit
`5dd1bff`; `runs/slice-rebuild.rst`). The top has been rebuilt on the signed-off slice with the flow of commit
`798ee1d` and routed with no violation, and its routed ECO ended clean in mbist (`runs/top-density.rst`); its
shift and func ECO, final stage and sign-off run have not yet run. The top's sign-off figures below are therefore still those of the top routed on the
previous slice layout (flow of commit `ca4d2c2`, run at commit `71fa718`), which ended SIGNOFF FAIL. Every miss
stands in `signoff/pending` with its figure and cause.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput, packets 257 to 320 of a uniform random run | 64 cycles | 64 cycles | `rstore_tb +test=workload` (signoff bench) |
| Group latency, slice input to write-back | 10 cycles | 9 cycles | `rstore_slice_tb +test=latency` (signoff bench) |
| Setup at the slow corner, routed, func / mbist | no violation | slice +9.2 / +9.2 ps; top -122.1 / -122.1 ps (previous top, routed, without its ECO) | whole sign-off runs, `runs/slice-rebuild.rst`, `runs/top-rebuild.rst` |
| Hold at every corner, routed, every mode | no violation | slice +3.3 ps at FF, +13.8 ps at TT, +18.7 ps at SS in every mode; previous top -44.6 ps at FF in func and mbist, -12.6 ps at FF in shift (without its ECO) | same |
| Slice port register skew | at most 41.7 ps | 28.8 ps | slice's sign-off run |
| Clock slew at the typical corner | at most 60 ps | slice 48.0 ps; previous top 79.3 ps | sign-off runs |
| Slice insertion delay, slow corner | at most 300 ps | 249.8 ps at registers (174.1 to 249.8, mean 207.5 ps), 215.5 ps at SRAMs | `scripts/layout_figures.sh` on the signed-off slice |
| Size as placed (taps and fillers left out) | about 118,000 instances and 45 SRAMs (first estimate) | slice 40,823 cells (signed-off slice); previous layouts: slice 41,344, top 41,804, 207,180 cells and 45 SRAMs in all; the specification, section Lanes and size, gives the reason | `scripts/layout_figures.sh` |
| Starting utilization of the slice | 53% | 53.0% | `scripts/layout_figures.sh` |
| Channels between slices | at most 12 um | 10.37 um (both) | `scripts/layout_figures.sh` on the routed top |
| SLVT share of instances | at most 32% | slice 9.0% (signed-off slice); top 10.4% of its own cells, block 9.7% (previous layouts) | `scripts/layout_figures.sh` |
| Static IR drop at peak power | slice 0.9%, top 1.5% (3% at 1.25 x peak together) | slice 0.58% on VDD and 0.67% on VSS (4.70 mV at 63.7 mW, map in `runs/rstore_slice_ir_map.png`); previous top 1.56% on VDD and 1.85% on VSS (at 363.2 mW) | sign-off runs; the map in `runs/rstore_ir_map.png` is the second pass's |
| Idle standard-cell power | 15% of full load | 6.8% (7.05 of 104.0 mW), second pass | `scripts/power_figures.sh` |
| Partial-load power | 40% of full load | 24.1% (36.7 of 152.0 mW), second pass | `scripts/power_figures.sh` |
| Peak workload power | reported | 152.0 mW (104.0 mW standard cells, 47.9 mW SRAMs), second pass | `scripts/power_figures.sh` |
| Sign-off workload power | reported | slice 63.7 mW (93.5 mW before the SRAM clock gates) | slice's sign-off run; `runs/power-figures.rst` |
| DRC, LVS, antennas | clean | slice clean; previous top: 3 routing markers left by the detailed route, DRC and LVS clean on the new GDS stage; the top routed on the signed-off slice has no router violation (sign-off not yet run); no antenna rules in the kit | sign-off runs, `runs/top-density.rst` |
| Line and branch coverage | 90% | slice 99.55 / 99.09%, top 99.0 / 98.63% | slice sign-off run; top `signoff run --only coverage,mutants` after the RTL change |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | slice 30 / 18, top 29 / 19 | same |
| Scan shift through every chain | every chain | 8 slice chains and the top's 40 chains pass on the routed netlists, in their restitched order | `scripts/scan_shift_sim.sh` |
| Four-state simulation, control outputs after reset | none unknown | both levels pass | `scripts/four_state_sim.sh` |
| Hand-off views read back against the routed netlist | within 5 ps (the project's tolerance) | signed-off slice: abstract and models read back; every input arc within 4.6 ps, 162 of 163 outputs within 5 ps, `evt_group` 33.8 ps early at SS because its output buffer hangs on the `done_valid` port net | `scripts/view_check.sh` at commit `106723d` |
| Flat timing across the hierarchy | no violation | routed top without its ECO: setup -122.1 ps (the core reset into slice 3 -90.5 ps), hold -44.6 ps at FF in func, -24.4 ps at FF in shift (into slice 0) | `scripts/flat_timing.sh` |

The power figures of the whole block and the top's IR map (`runs/rstore_ir_map.png`) are from the top's second pass,
before the SRAM clock gates; `runs/power-figures.rst` sets the sign-off power against the project's own peak part by
part.

## What is closed and what is open

Closed: the specification, the interface and the review table; two Murphi models; a bit-exact reference model; the
RTL with its SRAM clock gates, reviewed before it was written (findings SG1 to SG5 in the review table); both
testbenches, coverage and mutants; constraints for `func`, `shift` and `mbist` at both levels; the physical flow from
synthesis to GDS at both levels, with a restitch stage for the scan chains and an ECO stage that repairs the routed
database; the hand-off views (`make handoff`); and the slice's sign-off (SIGNOFF PASS).

Open, each in `signoff/pending`:

- One slice output (`evt_group`) whose timing model is 33.8 ps earlier than the routed netlist at the slow corner,
  because its output buffer is fed from the `done_valid` port's own net; the fix is a buffer of its own at the
  slice's next placement.
- The whole top. Its cells are now placed at a target density of 0.35 and routability driven, which took them out
  of the packed strips under the ingress pins and at the foot of the north band. Rebuilt on the signed-off slice,
  its detailed route ended with no violation in 3 h 05 min on 12 threads, against 6 h 14 min before
  (`runs/top-density.rst`). The routed top read -53.9 ps setup and -20.6 ps hold in mbist; its routed ECO
  (setup, hold, slew and load on the extracted wires, mode by mode) repaired mbist and rerouted its 161 nets with
  no violation in 1 h 12 min. The shift and func ECO, the final stage and the sign-off run are the next work. On the previous routed top without its ECO, setup missed by 122.1 ps (FIFO read data into the
  centre registers), hold by 44.6 ps, port register skew was 47.7 ps against 41.7 ps, the upper levels of the
  test control trees broke the slew limit, and the static drop was 1.56% / 1.85% against 1.5%. The flow now caps
  placement fanout, buffers the test control trees' long legs, repairs slew and load as well as timing in the
  routed ECO and builds the stronger grid of `runs/top-grid-ir.rst`; these have not yet been read by sign-off on
  a routed top. The repair on the top's global route is off, because the router's incremental 3D maze routing
  stopped (GRT-0183) or stalled in it on the previous placement; on the new placement it ran without error in a
  trial and can be switched on at the next rebuild.
- `make signoff` has not been run in one piece from a clean checkout. Both levels' flows together, with the
  top's ECO and the sign-off runs, still take longer than a working session.
- The hand-off items of the release (workload power figures, IR maps and views of the final databases) wait for the
  routed top.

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
