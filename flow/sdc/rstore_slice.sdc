# Reduction store slice constraints

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  error "rstore_slice.sdc: SIGNOFF_MODE is not set (func, shift or mbist)"
}
if {$mode ni {func shift mbist}} {
  error "rstore_slice.sdc: unknown mode $mode"
}

# Clock
# In shift the scan clock reaches the slice on its only clock port, clk.
if {$mode eq "shift"} {
  set clock scan_clk
  set period 5000.0
} else {
  set clock clk
  set period 833.3
}
create_clock -name $clock -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views exist only at the typical corner, so their delays carry 10% instead of 5%.
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# Test mode
# Every clock gate passes the clock on test_mode, so it is held at 1 only while shifting.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# Scan enable
# scan_en selects the scan input of every swapped flop, so it is 1 in shift and 0 whenever the slice computes.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# BIST select
# Each SRAM wrapper steers its macro from the March engine while bist_sel_q is 1. func holds the select at 0 and
# times only the functional paths into the macros. mbist leaves it free: it rises at the edge at which the engine
# starts, and the engine's first write crosses the steering muxes to the macro pins and the gate enables in the next
# cycle, so mbist times that one-cycle path at clk with the engine's own paths. The value goes on the flop's output,
# because synthesis feeds the steering muxes from copies of it and not from the kept net.
if {$mode eq "func"} {
  set bist_select [get_cells -hierarchical {*.bist_sel_q$*}]
  if {[llength $bist_select] != 9} {
    error "rstore_slice.sdc: expected 9 bist_sel_q flops, found [llength $bist_select]"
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
# The timing views are read with SLICE_VIEW set and leave the clock undriven, because write_timing_model would
# fold the driver's delay into every arc.
if {![info exists ::env(SLICE_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# Port budgets
# Inputs come from a band register just outside the north edge, so 30% of the period covers its clock-to-output,
# about 100 um of wire and the skew to the slice's mean arrival.
# Outputs may run as far as the centre column before the top registers them, so they get 40%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]
set input_delay [expr {0.30 * $period}]
set output_delay [expr {0.40 * $period}]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {test_mode scan_en}} {
    lappend data_inputs $port
  }
}

set_input_delay {*}$outside -max $input_delay $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

set plain_outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ne "busy"} {
    lappend plain_outputs $port
  }
}
set_output_delay {*}$outside -max $output_delay $plain_outputs
set_output_delay {*}$outside -min 0 $plain_outputs

# Busy output
# busy is captured beside the slice's root clock gate in the centre column, while the slice's own edge arrives only
# after that gate, the trunk and the slice tree. The top therefore needs the slice insertion cap (300 ps), the trunk
# with its gate (130 ps), about 200 um of wire back to the root (100 ps) and the setup there (20 ps) out of the
# cycle: 550 ps, which leaves 258 ps for the busy register and its route to the pin.
if {$mode eq "shift"} {
  set busy_delay $output_delay
} else {
  set busy_delay 550
}
set_output_delay {*}$outside -max $busy_delay [get_ports busy]
set_output_delay {*}$outside -min 0 [get_ports busy]
