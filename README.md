# rstore: BF16 stochastic-rounding reduction store

`rstore` accumulates FP32 partial sums from a tensor array into a 64 KB gradient buffer held as BF16, rounding each
sum stochastically, and reads the buffer out to a DMA. It takes one packet of sixteen FP32 elements per cycle at
1.2 GHz in ASAP7. The block is one hardened slice, `rstore_slice` (a collision tracker with 64 parked groups, a
replay buffer, four data-bank SRAMs and eight rounding lanes), placed four times, and a top, `rstore`, with the
ingress FIFO, the distribution, the drain and an AXI4-Lite register port. 45 SRAMs in all.

![The routed block: four slices in a row, the centre column with the FIFO SRAMs, the north band above and the south band below](runs/rstore_route.png)

**Status: the slice is signed off; the top is not.** The BIST select's one-cycle path into every SRAM is timed in
`mbist` at both levels, and the register port no longer hangs when write data and a read address are taken before
the write address. Both levels were laid out again for these changes with the RTL of commit `989c7d4`. The slice
(flow of commit `ee599f8`) ended its whole sign-off run with SIGNOFF PASS. The top was laid out a second time on that
slice with the flow of commit `e634996`; its whole sign-off run meets setup and hold in every mode and corner and
passes DRC, LVS and every other check except three, each a few pins or one spot: the slew of 2 pins (511.9 ps at
`_21252_/B`, a net routed around slice 1 on the lower metals with no buffer, against 320 ps), the clock slew at 4
registers on one leaf (109.1 ps against 60 ps at the typical corner) and the VSS drop (1.57% against 1.5%) at the
trunk buffer after slice 2's clock gate (`runs/rebuild-bist-axi.rst`, section Top, second layout). The run's verdict
was SIGNOFF FAIL only because the pending rows of the first layout's timing misses had nothing left to fail under;
they are removed. The power workloads send random FP32 gradients onto a filled buffer, and the power figures and IR
drops below come from them. Every known miss stands in `signoff/pending` with its figure and cause.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput, packets 257 to 320 of a uniform random run | 64 cycles | 64 cycles | `rstore_tb +test=workload` (signoff bench) |
| Group latency, slice input to write-back | 10 cycles | 9 cycles | `rstore_slice_tb +test=latency` (signoff bench) |
| Setup at the slow corner, routed, func / mbist | no violation | slice +3.9 / +3.9 ps; top +2.8 / +2.8 ps (+81.9 ps at TT, +108.5 ps at FF) | whole sign-off runs of both levels (`runs/rebuild-bist-axi.rst`) |
| Hold at every corner, routed, every mode | no violation | slice +3.8 ps at FF, +15.2 ps at TT, +20.8 ps at SS in every mode; top +2.2 ps at FF, +5.3 ps at TT, +7.6 ps at SS in every mode | same |
| Port register skew | at most 41.7 ps | slice 28.6 ps; top within the limits for `clk` and `axi_clk` (at most 83.3 ps) in every mode and corner, the run's summary giving no figure | sign-off runs |
| Clock slew at the typical corner | at most 60 ps | slice 47.4 ps; top 109.1 ps at 4 pins of one leaf (`balance_leaf_3348`, registers 50 to 57 um from its driver) | sign-off runs |
| Slice insertion delay, slow corner | at most 300 ps | 249.7 ps at registers (174.6 to 249.7, mean 207.2 ps), 214.6 ps at SRAMs | `scripts/layout_figures.sh` on the signed-off slice |
| Size as placed (taps and fillers left out) | about 118,000 instances and 45 SRAMs (first estimate) | slice 40,918 cells; top 42,577, so 206,249 cells and 45 SRAMs in all; the specification, section Lanes and size, gives the reason | `scripts/layout_figures.sh` on the final databases |
| Starting utilization of the slice | 53% | 53.0% | `scripts/layout_figures.sh` |
| Channels between slices | at most 12 um | 10.21 um (both) | `scripts/layout_figures.sh` on the final top |
| SLVT share of instances | at most 32% | slice 8.9%; top 12.6% of its own cells, 9.6% of the block | `scripts/layout_figures.sh` on the final databases |
| Static IR drop at peak power | slice 0.9%, top 1.5% (3% at 1.25 x peak together) | slice 0.58% on VDD and 0.67% on VSS (4.69 mV at 63.7 mW, map in `runs/rstore_slice_ir_map.png`); top 1.24% on VDD (8.67 mV) and 1.57% on VSS (11.0 mV at the trunk buffer after slice 2's clock gate in the centre column), at 370.8 mW (map in `runs/rstore_ir_map.png`) | sign-off runs |
| Idle standard-cell power | 15% of full load | 5.9% (7.0 of 117.5 mW) | `scripts/power_figures.sh` on the final top and the signed-off slice, with gradient data (`runs/rebuild-bist-axi.rst`) |
| Partial-load power | 40% of full load | 23.7% (39.2 of 165.4 mW) | same |
| Peak workload power | reported | 165.4 mW (117.5 mW standard cells, 47.9 mW SRAMs; clock network 39.3 mW) | same |
| Sign-off workload power | reported | slice 63.7 mW (93.5 mW before the SRAM clock gates); top 370.8 mW with its four slices | sign-off runs; `runs/power-figures.rst` explains the difference to the peak |
| DRC, LVS, antennas | clean | both levels DRC, LVS and routing clean on their whole runs; no antenna rules in the kit | sign-off runs |
| Line and branch coverage | 90% | slice 99.56 / 99.10%, top 99.01 / 98.65% | whole sign-off runs |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | slice 30 / 18, top 29 / 19 | same |
| Scan shift through every chain | every chain | 8 slice chains and the top's 40 chains pass on the final netlists, in their restitched order | `scripts/scan_shift_sim.sh` |
| Four-state simulation, control outputs after reset | none unknown | both levels pass | `scripts/four_state_sim.sh` |
| Hand-off views read back against the routed netlist | within 5 ps (the project's tolerance) | signed-off slice: abstract and models read back; every input arc within 4.2 ps, 162 of 163 outputs within 5 ps, `evt_group` 33.8 ps early at SS because its output buffer hangs on the `done_valid` port net | `scripts/view_check.sh` on the rebuilt slice (`runs/rebuild-bist-axi.rst`) |
| Flat timing across the hierarchy | no violation | final top: setup -12.6 ps at the slow corner in func and mbist (`core_rst_n` into slice 3's `rst_n_q`, which the slice's timing model meets) and -9.2 ps at four of the top's clock gate enables; hold passes in every mode (+0.5 ps); inside each slice both pass | `scripts/flat_timing.sh` (`runs/rebuild-bist-axi.rst`) |

The workload power figures rest on the typical-only SRAM views and are estimates; `runs/rebuild-bist-axi.rst` gives
their parts, and `runs/power-figures.rst` sets the sign-off power against the project's own peak part by part.

## What is closed and what is open

Closed: the specification, the interface and the review table; two Murphi models; a bit-exact reference model; the RTL
with its SRAM clock gates, reviewed before it was written (findings SG1 to SG5 in the review table); both testbenches,
coverage and mutants, a lint and a proof that the clock root's own reset changes no clock; constraints for `func`,
`shift` and `mbist` at both levels; the physical flow from synthesis to GDS at both levels, with a restitch stage for
the scan chains and an ECO stage that repairs the routed database; the hand-off views (`make handoff`); and the
slice's sign-off (SIGNOFF PASS).

Open (each miss also stands in `signoff/pending`):

- The top's three sign-off misses (`runs/rebuild-bist-axi.rst`, section Top, second layout). `_21252_/B` sees
  511.9 ps of slew: its net runs 308 um from a BUFx24 in the south band to the north band, 305 um of it on M2 to M4
  around slice 1 instead of 136 um across it on M7, with no buffer, and the ECO can only size the driver;
  `input641/Y` (slice 1's `scan_in[4]`, 266 um of M6) is at 337.8 ps at SS. The clock leaf `balance_leaf_3348`
  reaches 109.1 ps at 4 registers 50 to 57 um east of its driver, because the fix stage buffered only its farthest
  sinks, on the west, and the leaf runs 69 of its 139 um on M2. The VSS drop peaks at 1.57% at the trunk buffer after slice 2's clock gate, where that slice's
  delay chain stands. The fixes belong in the fix stage (a buffer at the middle of such a net's route, a second look
  at each leaf that it buffers) and in the centre column's grid or placement; none is laid out yet.
- The flat timing across the hierarchy reads setup -12.6 ps at the slow corner from `core_rst_n` into slice 3's
  `rst_n_q`, which the slice's timing model meets in sign-off, and -9.2 ps at four of the top's clock gate enables.
- The routed ECO's detailed route is slow at the top: in the `mbist` pass (207 nets, 1 h 57 min) one worker ran
  alone for most of each of the passes 3 to 6; which net it held was not found.
- One slice output (`evt_group`) whose timing model is 33.8 ps earlier than the routed netlist at the slow corner,
  because its output buffer is fed from the `done_valid` port's own net; the fix is a buffer of its own at a later
  placement of the slice.
- The register port's wait for the core while a core reset arrives (`rtl/rstore_axi.sv`, the `waiting` branch of the
  response) is reached by no testbench run, although the interface gives its outcome.
- OpenROAD's power gives wrong sequential and clock power on some runs (8.4e17 mW, -3.0e34 mW and -1.9e18 W on a
  database that other runs measure at 21.9 mW); `scripts/power_figures.sh` fails on such a figure.
- `make signoff` has not been run in one piece from a clean checkout. The slice takes 88 minutes from synthesis to
  views and 11 minutes to sign off; the top takes about 5 hours from synthesis to GDS (its second layout: 49 minutes
  of detailed route, then 4 hours for the routed fix stage, the three ECO passes and the GDS) and 38 minutes to sign
  off.
- The hand-off items of the release (IR maps and views of the final databases) wait for the top's last misses.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs (below) |
| `make model` | the two Murphi protocol models (rumur, outside CI, about 2.5 minutes) |
| `make bench-slice`, `make bench-top` | every run of a testbench, with a summary |
| `make lint` | Verilator lint of the RTL with the rules for undriven and unused signals and pins |
| `make proof` | the SymbiYosys proof that the clock root's own reset changes no clock (`tb/README.rst`) |
| `make place-slice`, `make place-top` | synthesis, floorplan, power grid and placement of a level |
| `make check-floorplan-slice`, `make check-floorplan-top` | the floorplan and scan target check of a placed level |
| `make final-slice`, `make final-top` | a level through clock tree, routing, fill and GDS (the top needs `make abstract-slice`) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at each level and the project's own scripts |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and per-mode SDC of both levels in `build/handoff` |

`make test` runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the four-state simulation,
the lint and the clock root proof, the slice flow through placement with
its checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, the floorplan
and scan check, a shift simulation through every slice chain, and `signoff run --early` at both levels (the slice on
its placed database, the top on its netlist). It takes about 20 minutes on 15 cores.

The project needs these tools: OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5,
Icarus Verilog, SymbiYosys with ABC, Python 3, rumur for the models, and `signoff`, the project's sign-off command, which judges every
level against the limits in `signoff/`. Only its verdict SIGNOFF PASS is a sign-off; the slice has it and the top not yet.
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
