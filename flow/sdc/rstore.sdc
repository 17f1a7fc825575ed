# Reduction store top constraints

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  error "rstore.sdc: SIGNOFF_MODE is not set (func, shift or mbist)"
}
if {$mode ni {func shift mbist}} {
  error "rstore.sdc: unknown mode $mode"
}

# Clocks
# axi_clk is clk divided by two outside the block with its edges on clk's, so it is declared at exactly twice
# clk's period (1666.6 ps, under the 1666.7 ps limit) to keep the two waveforms aligned for ever.
# In shift the test muxes hand every register to scan_clk, and the functional clocks are not declared.
if {$mode eq "shift"} {
  create_clock -name scan_clk -period 5000.0 [get_ports scan_clk]
  set core_clock scan_clk
  set axi_clock scan_clk
} else {
  create_clock -name clk -period 833.3 [get_ports clk]
  create_clock -name axi_clk -period 1666.6 [get_ports axi_clk]
  set core_clock clk
  set axi_clock axi_clk
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The FIFO SRAM view exists only at the typical corner, so its delays carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Test mode
# test_mode selects scan_clk in every clock mux and opens every clock gate, so it is 1 only while shifting.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# Scan enable
# scan_en selects the scan input of every swapped flop, so it is 1 in shift and 0 whenever the block computes.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# BIST select
# Each FIFO SRAM wrapper steers its macro from the March engine while bist_sel_q is 1. func holds the select at 0 and
# times only the functional paths into the macros. mbist leaves it free: it rises at the edge at which the engine
# starts, and the engine's first write crosses the steering muxes to the macro pins and the gate enables in the next
# cycle, so mbist times that one-cycle path at clk with the engine's own paths. The value goes on the flop's output,
# because synthesis feeds the steering muxes from copies of it and not from the kept net.
if {$mode eq "func"} {
  set bist_select [get_cells {*.bist_sel_q$*}]
  if {[llength $bist_select] != 9} {
    error "rstore.sdc: expected 9 bist_sel_q flops, found [llength $bist_select]"
  }
  foreach pin [get_pins -of_objects $bist_select -filter "direction == output"] {
    if {[get_property $pin lib_pin_name] eq "QN"} {
      set_case_analysis 1 $pin
    } else {
      set_case_analysis 0 $pin
    }
  }
}

# Port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# The hand-off timing views are read with TIMING_VIEW set and leave the clocks undriven, because
# write_timing_model would fold the driver's delay into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set data_ports [all_inputs -no_clocks]
  foreach port [all_inputs] {
    if {$port ni $data_ports} {
      set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $port
    }
  }
}
set_load 10 [all_outputs]

# Port budgets
# Budgets count from the registers' mean clock arrival. While shifting, the functional ports only need to be
# stable around scan_clk, so each side gets 40% of its period.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set axi_outside [at_mean_arrival $axi_clock]
if {$mode eq "shift"} {
  set ingress_delay 2000
  set credit_delay 2000
  set drain_delay 2000
  set ready_delay 2000
  set axi_delay 2000
} else {
  set ingress_delay 420
  set credit_delay 420
  set drain_delay 335
  set ready_delay 420
  set axi_delay 750
}

# Ingress and credits
set ingress [get_ports {ing_valid ing_addr[*] ing_mask[*] ing_data[*]}]
set_input_delay {*}$core_outside -max $ingress_delay $ingress
set_input_delay {*}$core_outside -min 0 $ingress
set_output_delay {*}$core_outside -max $credit_delay [get_ports crd_return]
set_output_delay {*}$core_outside -min 0 [get_ports crd_return]

# Drain
set drain [get_ports {drn_valid drn_data[*] drn_last}]
set_output_delay {*}$core_outside -max $drain_delay $drain
set_output_delay {*}$core_outside -min 0 $drain
set_input_delay {*}$core_outside -max $ready_delay [get_ports drn_ready]
set_input_delay {*}$core_outside -min 0 [get_ports drn_ready]

# Register port
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
  s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
  s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_outside -max $axi_delay $axi_in
set_input_delay {*}$axi_outside -min 0 $axi_in
set_output_delay {*}$axi_outside -max $axi_delay $axi_out
set_output_delay {*}$axi_outside -min 0 $axi_out

# Scan chains
# The tester drives scan_in and samples scan_out one register away from the west edge. 40% of the scan period on
# each side leaves 1000 ps, after uncertainty, for the 800 um to the far slice's chain ends.
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
if {$mode eq "shift"} {
  set_input_delay {*}$core_outside -max 2000 $scan_in
  set_input_delay {*}$core_outside -min 0 $scan_in
  set_output_delay {*}$core_outside -max 2000 $scan_out
  set_output_delay {*}$core_outside -min 0 $scan_out
} else {
  # scan_en holds every scan flop on its functional input in func and mbist, so the chain ends carry nothing
  # that a functional clock samples. Both ends keep only the shift budget as a bound, without a hold check.
  set_max_delay 2000 -from $scan_in
  set_false_path -hold -from $scan_in
  set_max_delay 2000 -to $scan_out
  set_false_path -hold -to $scan_out
}

# Asynchronous resets
# rst_n and axi_rst_n enter only the reset synchronisers, which clear at once and release on their own clock.
# Their arrival is bounded to one core cycle from the pin, and their hold check is dropped because release is
# retimed by the synchroniser.
foreach reset {rst_n axi_rst_n} {
  set_max_delay 833.3 -ignore_clock_latency -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}
