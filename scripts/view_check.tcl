# Read-back check of a level's views

set step $::env(VIEW_CHECK_STEP)
set design $::env(VIEW_CHECK_DESIGN)
set level_out $::env(VIEW_CHECK_LEVEL_OUT)
set out $::env(VIEW_CHECK_OUT)
set corner $::env(VIEW_CHECK_CORNER)
puts "view_check: $step step of $design at $corner"

# Quiet the kit's output-pin timing groups
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}

# Read the kit's LEF
proc read_kit_lefs {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    if {[file tail $lef] ne "$::design.lef"} {
      read_lef $lef
    }
  }
}

# Read the corner's kit and macro views
# A parent reads its child's view of the same corner, as the views stage does.
proc read_corner_libs {} {
  foreach lib [concat $::env(VIEW_CHECK_LIBS) $::env(ADDITIONAL_LIBS)] {
    if {$::corner in {fast typical}} {
      regsub {_slow\.lib$} $lib "_$::corner.lib" lib
    }
    read_liberty $lib
  }
}

# Time an input port
# The requirement is taken against the external input delay, before the driving cell, as write_timing_model sees
# it. Paths to output ports are skipped because the model's checks come from its registers and gates only.
proc input_requirement {port side} {
  set ends [find_timing_paths -from $port -path_delay $side -group_path_count 50 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set found 0
  foreach end $ends {
    if {[$end is_output_delay] || [$end is_unconstrained]} continue
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set clock_delay [sta::time_sta_ui [$end target_clk_delay]]
    set margin [sta::time_sta_ui [$end margin]]
    set pin [$end pin]
    set found 1
    break
  }
  if {!$found} {
    return ""
  }

  # Find the external delay in the path report
  # The report searches again and frees every path end found above, so nothing of them is used below.
  sta::redirect_string_begin
  report_checks -from $port -to $pin -path_delay $side -format full -digits 3
  set text [sta::redirect_string_end]
  set pattern {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]?\s*input external delay\s*\n\s*(-?[\d.]+)\s}
  if {![regexp -line $pattern $text -> increment external drive]} {
    puts "view_check: FAIL no input external delay in the path from [get_full_name $port]"
    incr ::failures
    return ""
  }
  set data_delay [expr {$arrival - $external}]
  if {$side eq "max"} {
    return [list [expr {$data_delay - $clock_delay + $margin}] $drive]
  }
  return [list [expr {$clock_delay - $data_delay + $margin}] $drive]
}

# Time an output port from the launching clock edge
proc clock_to_output {port side} {
  foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 1] {
    set path [$end path]
    set start [$path start_path]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$start tag] -> clock mark]} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set launch [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
    return [expr {[sta::time_sta_ui [$end data_arrival_time]] - $launch}]
  }
  return ""
}

# Print one figure per port
proc report_ports {label} {
  set output_side [expr {$::corner eq "fast" ? "min" : "max"}]
  set inputs [lsort -dictionary [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
  set outputs [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]]
  foreach name $inputs {
    set port [get_ports $name]
    set line "$label input $name"
    foreach side {max min} kind {setup hold} {
      lassign [input_requirement $port $side] requirement drive
      if {$requirement eq ""} {
        append line " $kind none drive_$side none"
      } else {
        append line [format " %s %.2f drive_%s %.2f" $kind $requirement $side $drive]
      }
    }
    puts $line
  }
  foreach name $outputs {
    set delay [clock_to_output [get_ports $name] $output_side]
    puts [format "%s output %s clock_to_output_%s %s" $label $name $output_side \
      [expr {$delay eq "" ? "none" : [format %.2f $delay]}]]
  }
}

set failures 0

# Abstract against the database
if {$step eq "abstract"} {
  read_db $level_out/final.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [$block getDefUnits]
  set die_width [expr {double([$die dx]) / $units}]
  set die_height [expr {double([$die dy]) / $units}]
  set terminals {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend terminals [$bterm getName]
    }
  }
  puts [format "ABSTRACT die %.3f %.3f" $die_width $die_height]
  puts "ABSTRACT terminals [llength $terminals]"

  # Read the abstract as a library beside the block
  if {[catch {read_lef -library $level_out/$design.lef} message]} {
    puts "view_check: FAIL read_lef $level_out/$design.lef: $message"
    exit 1
  }
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    puts "view_check: FAIL $design.lef has no macro $design"
    exit 1
  }
  set lef_units [[$master getLib] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $lef_units}]
  set height [expr {double([$master getHeight]) / $lef_units}]
  set pins {}
  set layers [dict create]
  set pin_list [open $out/abstract_pins.txt w]
  foreach mterm [$master getMTerms] {
    puts $pin_list "[$mterm getName] [string tolower [$mterm getIoType]] [$mterm getSigType]"
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend pins [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  close $pin_list
  puts [format "ABSTRACT macro %s size %.3f %.3f class %s" $design $width $height [$master getType]]
  puts "ABSTRACT pins [llength $pins]"
  puts "ABSTRACT layers [dict keys $layers]"
  dict for {layer count} $layers {
    puts "ABSTRACT layer $layer shapes $count"
  }

  # Compare size and pins
  if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    puts [format "view_check: FAIL macro size %.3f x %.3f is not the die %.3f x %.3f" $width $height $die_width $die_height]
    incr failures
  }
  set missing [lmap name $terminals { expr {$name in $pins ? [continue] : $name} }]
  set extra [lmap name $pins { expr {$name in $terminals ? [continue] : $name} }]
  if {[llength $missing] || [llength $extra] || [llength $pins] != [llength $terminals]} {
    puts "view_check: FAIL abstract pins [llength $pins], block terminals [llength $terminals]"
    puts "view_check: not in the abstract: [lrange $missing 0 9]"
    puts "view_check: not in the block: [lrange $extra 0 9]"
    incr failures
  } else {
    puts "ABSTRACT match size and [llength $pins] pins"
  }
  puts "view_check: abstract done, $failures failures"
  exit [expr {$failures != 0}]
}

# Flat netlist with the views stage's settings
if {$step eq "flat"} {
  suppress_message ORD 2011
  read_kit_lefs
  read_corner_libs
  read_verilog $level_out/final.v
  link_design $design

  # Read the functional constraints as the views stage does
  # TIMING_VIEW and SLICE_VIEW leave the clock port undriven. The constraints are read before the parasitics,
  # so the budgets' reference register is picked exactly as in the views stage.
  set ::env(TIMING_VIEW) $corner
  set ::env(SLICE_VIEW) $corner
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_CHECK_SDC)
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach macro {fakeram_256x128 fakeregfile_64x64 rstore_slice} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
      set_timing_derate -cell_delay -early 1.0 $cells
      set_timing_derate -cell_delay -late 1.0 $cells
    }
  }
  read_spef $level_out/final.spef
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/flat_$corner.sdc

  report_ports FLAT
  puts "view_check: flat done, $failures failures"
  exit [expr {$failures != 0}]
}

# Model in a wrapper
if {$step eq "model"} {
  read_corner_libs
  set model $level_out/${design}_$corner.lib
  if {[catch {read_liberty $model} message]} {
    puts "view_check: FAIL read_liberty $model: $message"
    exit 1
  }
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {![llength $cell]} {
    puts "view_check: FAIL $model has no cell $design"
    exit 1
  }

  # Count the model's pins and arcs
  set pins 0
  set pin_list [open $out/model_pins_$corner.txt w]
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        puts $pin_list "[$member name] [get_property $member direction]"
        incr pins
      }
      $members finish
    } else {
      puts $pin_list "[$port name] [get_property $port direction]"
      incr pins
    }
  }
  $ports finish
  close $pin_list
  set roles [dict create]
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
    incr arcs [llength [$arc_set timing_arcs]]
  }
  puts "LIBERTY pins $pins"
  puts "LIBERTY arc_sets [llength [$cell timing_arc_sets]] arcs $arcs"
  dict for {role count} $roles {
    puts "LIBERTY role [string map {" " _} $role] $count"
  }

  # Write a wrapper with the level's ports
  set header {}
  set netlist [open $level_out/final.v]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend header [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|endmodule)\b} $line]} {
      break
    }
  }
  close $netlist
  set wrapper $out/wrapper_$corner.v
  set file [open $wrapper w]
  puts $file "module view_check_wrapper ([join [lmap entry $header {lindex $entry 2}] {, }]);"
  foreach entry $header {
    puts $file "  [lindex $entry 0] [lindex $entry 1] [lindex $entry 2];"
  }
  puts $file "  $design u_level ([join [lmap entry $header {format ".%s(%s)" [lindex $entry 2] [lindex $entry 2]}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design view_check_wrapper

  # Apply the flat run's port constraints
  # Budgets that refer to a register inside the level lose that reference, which moves the arrivals but no figure
  # below, because every figure is taken against the port's own external delay. A braced register name may hold
  # brackets, so the reference ends at the closing brace.
  set applied 0
  set constraints [open $out/flat_$corner.sdc]
  while {[gets $constraints line] >= 0} {
    regsub {\s-reference_pin\s+\[get_pins\s+(\{[^\}]*\}|[^\]\s]*)\]} $line {} line
    if {![regexp {^(create_clock|set_clock_uncertainty|set_driving_cell|set_load|set_input_delay|set_output_delay|set_input_transition|set_case_analysis)\s} $line]} continue
    if {[regexp {get_pins|get_cells} $line]} continue
    eval $line
    incr applied
  }
  close $constraints
  puts "view_check: $applied port constraints from flat_$corner.sdc"
  set_propagated_clock [all_clocks]

  report_ports MODEL
  puts "view_check: model done, $failures failures"
  exit [expr {$failures != 0}]
}

puts "view_check: FAIL unknown step $step"
exit 1
