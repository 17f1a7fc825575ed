# Workload power of one level

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "power_figures: $name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file isfile $path]} {
    error "power_figures: missing $path"
  }
}

proc first_register {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[dict exists $::register_clocks [get_full_name $pin]]} {
      return [list $pin]
    }
  }
  return {}
}

proc report_probes {label} {
  foreach pin $::probes {
    lassign [get_property $pin activity] density duty origin
    puts [format "power_figures: %s: %s toggles %.4g/ns, high %.3f, from %s, transition %.1f ps" $label \
      [get_full_name $pin] [expr {1e-9 * $density}] $duty $origin [get_property $pin slew_max]]
  }
}

set step [setting POWER_STEP]
set odb [setting POWER_ODB]
need_file $odb

# Write the netlist for simulation
if {$step eq "netlist"} {
  read_db $odb
  set netlist [setting POWER_NETLIST]
  write_verilog $netlist
  puts "power_figures: wrote $netlist ([llength [[ord::get_db_block] getInsts]] instances)"
  exit 0
}
if {$step ne "measure"} {
  error "power_figures: unknown step $step"
}

# Read the typical corner
# The SRAMs and the slice are left without Liberty views, so that they stay black boxes. OpenSTA propagates traced
# activity only from inputs and register outputs, and with their views read every pin fed by a macro output had no
# activity (15% of the top's pins). Their power is counted elsewhere, and their input pins' load is added below.
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $kit_libs/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "power_figures: expected one TT Liberty file of $family $vt, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}

# Read the constraints with the clock ports undriven
# The constraints leave the clock ports undriven for the timing views as well. A port cell would have to drive a
# whole unbuffered clock net and give its pins a transition of several ns.
read_db $odb
set ::env(SIGNOFF_MODE) func
set ::env(SLICE_VIEW) 1
set ::env(TIMING_VIEW) 1
read_sdc [setting POWER_SDC]
set keep_clocks [expr {[setting POWER_KEEP_CLOCKS 0] eq "1"}]
set spef [setting POWER_SPEF none]

# Collect the standard-cell pins
set counted_pins {}
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin net] ne "NULL"} {
      lappend counted_pins $pin
    }
  }
}

# Find the clock network
set clock_ports {}
set min_period 1e30
foreach clock [all_clocks] {
  set min_period [expr {min($min_period, [get_property $clock period])}]
  foreach source [get_property $clock sources] {
    lappend clock_ports $source
  }
}
if {[llength $clock_ports] == 0} {
  error "power_figures: the constraints define no clock"
}
set clock_loads {}
set clock_gates {}
set clock_muxes {}
foreach pin $counted_pins {
  if {[llength [get_property $pin clocks]] == 0} continue
  if {[get_property $pin direction] eq "input"} {
    lappend clock_loads $pin
    continue
  }
  set inst [get_cells -of_objects $pin]
  set clock_input ""
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    if {[llength [get_property $input clocks]]} {
      set clock_input $input
    }
  }
  if {[get_property $inst is_clock_gate]} {
    lappend clock_gates [list $inst [get_property $clock_input lib_pin_name] [get_property $pin lib_pin_name]]
  } else {
    lappend clock_muxes [list $pin $clock_input]
  }
}
puts "power_figures: clocks on [join [lmap port $clock_ports {get_full_name $port}]],\
  [llength $clock_loads] clock pins, [llength $clock_gates] clock gates, [llength $clock_muxes] clock muxes"

# Move the loads of each clock mux onto its clock input
# Before CTS the mux drives up to a thousand pins on its own, with a transition of about 4 ns. OpenSTA limits a pin
# to one toggle per transition time, which cut the free-running clock below the muxes to 15% of its rate. The test
# input that the mux selects on is held low in every run.
if {!$keep_clocks && $spef eq "none"} {
  foreach entry $clock_muxes {
    lassign $entry output input
    set from [sta::sta_to_db_net [get_nets -of_objects $output]]
    set to [sta::sta_to_db_net [get_nets -of_objects $input]]
    set moved 0
    foreach iterm [$from getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $to
      incr moved
    }
    puts "power_figures: moved $moved loads of [get_full_name $output] onto [$to getName]"
  }
}

# Pick the pins to report
# These are each clock port, a register on each port's net and a register below the first clock gate.
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [get_full_name $pin] 1
}
set probes $clock_ports
foreach port $clock_ports {
  lappend probes {*}[first_register [get_nets [get_full_name $port]]]
}
if {[llength $clock_gates]} {
  lassign [lindex $clock_gates 0] inst from to
  set gated [get_nets -of_objects [get_pins -of_objects $inst -filter "lib_pin_name == $to"]]
  lappend probes {*}[first_register $gated]
}

# Load parasitics
# Before routing there is no SPEF, so the wires are estimated from the placement with the platform's layer RC. The
# clock nets get no wire at all, since their wires and buffers only exist after CTS.
if {$spef ne "none"} {
  need_file $spef
  read_spef $spef
  set parasitics spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {!$keep_clocks} {
    set_wire_rc -clock -resistance 0 -capacitance 0
  }
  estimate_parasitics -placement
  set parasitics placement
}
puts "power_figures: parasitics from $parasitics"

# Show the clock pins with the constraints' clocks
foreach {workload scope saif} [setting POWER_RUNS] {
  if {$workload eq "idle"} {
    need_file $saif
    read_saif -scope $scope $saif
    report_probes "idle $scope with clocks"
    break
  }
}

# Remove the clocks
# OpenSTA gives a clock pin the clock's full rate unless its activity propagation reaches the pin, and it never
# reaches the pins fed straight from a clock port. Before CTS each gate output also has to be cut from its clock
# input, or the gate would drive its unbuffered net with a transition of up to 2 ns, which again limits the rate. The
# gate output still takes its toggles from the trace.
if {!$keep_clocks} {
  if {$spef eq "none"} {
    foreach gate $clock_gates {
      lassign $gate inst from to
      set_disable_timing -from $from -to $to $inst
    }
  }
  delete_clock [all_clocks]
}

# Check the clock pin transitions
# A full-rate clock toggles twice per period, so every clock pin must switch in under a quarter of the period.
set failures {}
set slew_limit [expr {0.25 * $min_period}]
set slowest 0.0
set slow_pins 0
foreach pin $clock_loads {
  set slew [get_property $pin slew_max]
  if {$slew > $slew_limit} {
    incr slow_pins
  }
  set slowest [expr {max($slowest, $slew)}]
}
puts [format "power_figures: slowest clock pin transition %.1f ps (limit %.1f ps)" $slowest $slew_limit]
if {$slow_pins} {
  lappend failures "$slow_pins clock pins switch slower than [format %.1f $slew_limit] ps"
}

# Collect the SRAM pins
# An access is a cycle with an enable high: ce_in of a bank SRAM, ren_in and wen_in of a register file.
# The kit's views give every SRAM input 5 fF and every SRAM clock 25 fF, which the drivers' switching must include.
set sram_enables {}
set sram_loads {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  switch $master {
    fakeram_256x128 { set enables {ce_in} }
    fakeregfile_64x64 { set enables {ren_in wen_in} }
    default { continue }
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[$pin net] eq "NULL"} continue
    set name [get_property $pin lib_pin_name]
    if {$name in $enables} {
      lappend sram_enables [list [get_full_name $inst] $master $name $pin]
    }
    lappend sram_loads [list $pin [expr {$name in {clk rclk wclk} ? 25e-15 : 5e-15}]]
  }
}
puts "power_figures: [llength $counted_pins] cell pins, [llength $sram_enables] SRAM enables,\
  [llength $sram_loads] SRAM inputs"
if {[llength $sram_enables] == 0} {
  error "power_figures: no SRAM enables found"
}

# Take the supply of the TT views
set supply 0.7

# Measure each run
set report [open [setting POWER_REPORT] w]
puts $report "# parasitics $parasitics"
foreach {workload scope saif} [setting POWER_RUNS] {
  need_file $saif
  puts "power_figures: $workload, scope $scope"
  read_saif -scope $scope $saif
  report_probes "$workload $scope"

  # Count the pins whose activity is traced
  set traced 0
  set clocked 0
  foreach pin $counted_pins {
    switch [lindex [get_property $pin activity] 2] {
      saif { incr traced }
      clock { incr clocked }
    }
  }
  set pins [llength $counted_pins]
  set share [expr {100.0 * $traced / max(1, $pins)}]
  if {$clocked} {
    lappend failures "$workload $scope takes the activity of $clocked pins from a clock"
  }

  # Add the switching of the SRAM inputs
  set sram_input_power 0.0
  set untraced_sram 0
  foreach entry $sram_loads {
    lassign $entry pin cap
    lassign [get_property $pin activity] density duty origin
    if {$origin ni {saif constant}} {
      incr untraced_sram
    }
    set sram_input_power [expr {$sram_input_power + 0.5 * $cap * $supply * $supply * $density}]
  }
  if {$untraced_sram} {
    lappend failures "$workload $scope has $untraced_sram SRAM inputs without traced activity"
  }

  # Add the switching of the clock port nets
  # A port has no driving cell, so OpenSTA counts nothing for the pins that it drives.
  set port_power 0.0
  foreach port $clock_ports {
    set net [get_nets [get_full_name $port]]
    set cap [$net pin_capacitance [sta::cmd_scene] max]
    set density [lindex [get_property $port activity] 0]
    set port_power [expr {$port_power + 0.5 * $cap * $supply * $supply * $density}]
  }

  # Keep the standard cells, which are every cell with a Liberty view
  lassign [sta::design_power [sta::cmd_scene]] \
    total_internal total_switching total_leakage total \
    seq_internal seq_switching seq_leakage sequential \
    comb_internal comb_switching comb_leakage combinational \
    clock_internal clock_switching clock_leakage clock
  set stdcell [expr {$total + $sram_input_power + $port_power}]

  # Check the power groups
  # On some runs this OpenROAD build returns figures such as 8.4e17 mW or -3.0e34 mW for the sequential and clock
  # groups of a database that other runs measure at 21.9 mW, so each figure must be finite, not negative, and the
  # same when computed again.
  set again [lindex [sta::design_power [sta::cmd_scene]] 3]
  foreach value [list $total $sequential $combinational $clock $again] {
    if {![string is double -strict $value] || $value < 0 || $value > 1e3} {
      error "power_figures: $workload $scope gives a power group of $value W"
    }
  }
  if {abs($again - $total) > 1e-3 * $total} {
    error "power_figures: $workload $scope gives $total W and then $again W"
  }
  puts $report [format "power\t%s\t%s\t%.6f\t%.6f\t%.6f\t%.6f\t%.6f\t%.2f\t%.6f\t%.6f" $workload $scope \
    [expr {1e3 * $stdcell}] [expr {1e3 * $sequential}] [expr {1e3 * $combinational}] [expr {1e3 * $clock}] \
    [expr {1e3 * $total_leakage}] $share [expr {1e3 * $sram_input_power}] [expr {1e3 * $port_power}]]
  puts [format "power_figures: %s %s standard cells %.3f mW (%.3f mW into SRAM inputs, %.3f mW on clock ports),\
    activity on %.1f%% of %d pins (%d traced, %d clock)" $workload $scope [expr {1e3 * $stdcell}] \
    [expr {1e3 * $sram_input_power}] [expr {1e3 * $port_power}] $share $pins $traced $clocked]

  foreach entry $sram_enables {
    lassign $entry name master enable pin
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "saif"} {
      error "power_figures: $workload gives no activity for $name/$enable"
    }
    puts $report [format "sram\t%s\t%s\t%s\t%s\t%s\t%.6f" $workload $scope $name $master $enable $duty]
  }
}
close $report

foreach failure $failures {
  puts "power_figures: FAIL: $failure"
}
if {[llength $failures]} {
  error "power_figures: [llength $failures] checks of the clock model failed"
}
