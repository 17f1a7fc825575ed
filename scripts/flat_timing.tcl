# Flat timing across the slices

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set failures 0
puts "flat_timing: $mode at $corner, $::env(FLAT_SOURCE) netlists, $::env(FLAT_ANNOTATION), clocks $::env(FLAT_CLOCKS)"

# Name the level of a pin
proc level_of {pin} {
  if {[regexp {^(u_slice\d)/} $pin -> slice]} {
    return $slice
  }
  return top
}

# Record one failure
proc refuse {text} {
  puts "flat_timing: FAIL $text"
  incr ::failures
}

suppress_msg 1212

# Read the corner's libraries through mended copies
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, because the condition on its falling
# arc disables the default arc. test_mode holds SE at 1 in shift, so the copy drops that condition as sign-off does.
file mkdir $out/liberty
foreach lib $::env(FLAT_LIBS) {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set copy $out/liberty/[file tail $lib]
    if {![file exists $copy] || [file mtime $copy] < [file mtime $lib]} {
      set input [open $lib]
      set text [read $input]
      close $input
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      set output [open $copy.new w]
      puts -nonewline $output $text
      close $output
      file rename -force $copy.new $copy
      puts "flat_timing: [file tail $lib] with $count clock gate conditions dropped"
    }
    set lib $copy
  }
  read_liberty $lib
}

# Read both netlists and link the top
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rstore

# Check that every leaf instance has a timing view
set leaves 0
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  incr leaves
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
foreach slice $slices {
  set found [get_cells -quiet $slice]
  if {![llength $found] || [get_property $found ref_name] ne "rstore_slice" || ![get_property $found is_hierarchical]} {
    refuse "$slice is not a linked instance of rstore_slice"
  }
}
puts "flat_timing: $leaves leaf instances, [llength $unlinked] without a timing view"
foreach entry [lrange $unlinked 0 9] {
  puts "  unlinked $entry"
}
if {[llength $unlinked]} {
  refuse "[llength $unlinked] instances have no timing view"
}

# Read the parasitics of each level
# The slice's parasitics are read once for each copy, under its instance path.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  puts "flat_timing: reading $::env(FLAT_TOP_SPEF) for the top"
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    puts "flat_timing: reading $::env(FLAT_SLICE_SPEF) for $slice"
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
}

# Read the top constraints
# The top SDC counts its own nine BIST select flops with a hierarchical search, which in the flat netlist also finds
# the slices' 36. The search is kept to the top's own cells while the SDC is read, and the slices' flops are held
# below by the slice SDC's rule. Note that the port budgets then count from the mean arrival over every register,
# the slices' included, where the top's own sign-off run counts only the top's registers.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
rename ::get_cells ::flat_get_cells
proc ::get_cells {args} {
  set found [::flat_get_cells {*}$args]
  if {"-hierarchical" ni $args} {
    return $found
  }
  set own {}
  foreach cell $found {
    if {![string match u_slice*/* [get_full_name $cell]]} { lappend own $cell }
  }
  return $own
}
set ::SIGNOFF_MODE $mode
read_sdc flow/sdc/rstore.sdc
rename ::get_cells {}
rename ::flat_get_cells ::get_cells

# Derate the slices' bank SRAMs
# Like the FIFO SRAM, the bank SRAM has only a typical view, so its delays carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Hold the slices' BIST select flops
# Same case analysis as the slice SDC: 0 in func, on the flop's own outputs; free in mbist.
if {$mode eq "func"} {
  foreach slice $slices {
    set bist_select [get_cells -quiet $slice/*.bist_sel_q$*]
    if {[llength $bist_select] != 9} {
      refuse "$slice has [llength $bist_select] bist_sel_q flops, expected 9"
    }
    foreach pin [get_pins -of_objects $bist_select -filter "direction == output"] {
      if {[get_property $pin lib_pin_name] eq "QN"} {
        set_case_analysis 1 $pin
      } else {
        set_case_analysis 0 $pin
      }
    }
  }
}

if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Check the annotation
# A net that crosses a slice edge is annotated from both files, so a partial driver means a level's file is missing.
# OpenSTA also lists drivers whose pin reaches no other pin, such as the outputs of the clock tree builder's dummy
# loads (clkload*), which have no net to annotate. These are listed and left out of the count.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set annotation_file $out/${mode}_${corner}.annotation.txt

  # Read the listed drivers
  # A partially annotated driver is followed by its unannotated loads, indented one step further.
  set found [dict create]
  set listed [dict create unannotated {} partial {}]
  set loads [dict create]
  set unparsed {}
  set kind ""
  set driver ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set kind unannotated
      dict set found $kind $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set kind partial
      set driver ""
      dict set found $kind $count
    } elseif {[string trim $line] eq ""} {
      continue
    } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> driver]} {
      dict lappend listed $kind $driver
    } elseif {$kind eq "partial" && $driver ne "" && [regexp {^  (\S+)$} $line -> load]} {
      dict lappend loads $driver $load
    } else {
      lappend unparsed $line
    }
  }
  set readable [expr {![llength $unparsed]}]
  foreach kind {unannotated partial} {
    if {![dict exists $found $kind] || [dict get $found $kind] != [llength [dict get $listed $kind]]} {
      set readable 0
    }
  }

  # Sort the drivers by the pins they reach
  # A pin that cannot be found is counted, so that nothing unknown is left out.
  set counted [dict create unannotated {} partial {}]
  set excluded {}
  foreach kind {unannotated partial} {
    foreach name [dict get $listed $kind] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        dict lappend counted $kind "$name (pin not found)"
        continue
      }
      set reached 0
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $pin && ![$other is_hierarchical]} {
          incr reached
        }
      }
      $iterator finish
      if {!$reached} {
        lappend excluded $name
        continue
      }
      set entry $name
      set net [$pin net]
      if {$net ne "NULL"} {
        append entry " (net [get_full_name $net])"
      }
      if {[dict exists $loads $name]} {
        append entry ", unannotated loads [llength [dict get $loads $name]]"
      }
      dict lappend counted $kind $entry
    }
  }

  # Write the report with both lists
  set report [open $annotation_file w]
  puts $report $annotation
  puts $report "Left out [llength $excluded] drivers whose pins reach no other pin."
  foreach name $excluded {
    puts $report " $name"
  }
  puts $report "Counted [llength [dict get $counted unannotated]] unannotated drivers of nets with other pins."
  foreach entry [dict get $counted unannotated] {
    puts $report " $entry"
  }
  puts $report "Counted [llength [dict get $counted partial]] partially unannotated drivers of nets with other pins."
  foreach entry [dict get $counted partial] {
    puts $report " $entry"
  }
  close $report

  # Show what was left out, by level
  puts "FIGURE flat_excluded_open_drivers_${mode}_$corner [llength $excluded]"
  puts "flat_timing: left out [llength $excluded] unannotated drivers whose pins reach no other pin, see $annotation_file"
  set levels [dict create]
  set others {}
  foreach name $excluded {
    dict incr levels [level_of $name]
    if {![string match clkload* [lindex [split $name /] end-1]]} {
      lappend others $name
    }
  }
  dict for {level count} $levels {
    puts "flat_timing: left out $count in $level"
  }
  puts "flat_timing: left out clkload outputs [expr {[llength $excluded] - [llength $others]}], other drivers [llength $others]"
  foreach name [lrange $others 0 9] {
    puts "flat_timing: left out $name"
  }

  # Count the drivers of real nets
  if {$readable} {
    set unannotated [llength [dict get $counted unannotated]]
    set partial [llength [dict get $counted partial]]
    puts "FIGURE flat_unannotated_drivers_${mode}_$corner $unannotated"
    puts "FIGURE flat_partially_unannotated_drivers_${mode}_$corner $partial"
    foreach kind {unannotated partial} {
      foreach entry [lrange [dict get $counted $kind] 0 9] {
        puts "flat_timing: $kind $entry"
      }
    }
    if {$unannotated || $partial} {
      refuse "[expr {$unannotated + $partial}] drivers of nets with other pins lack parasitics, see $annotation_file"
    }
  } else {
    foreach line [lrange $unparsed 0 4] {
      puts "flat_timing: unparsed annotation line: $line"
    }
    refuse "the annotation report could not be read"
  }
}

# Report slack over the whole block
set prefix $out/${mode}_$corner
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $prefix.setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $prefix.hold.txt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "FIGURE flat_setup_wns_ps_%s_%s %.1f" $mode $corner $setup_wns]
puts [format "FIGURE flat_setup_tns_ps_%s_%s %.1f" $mode $corner $setup_tns]
puts [format "FIGURE flat_hold_wns_ps_%s_%s %.1f" $mode $corner $hold_wns]
puts [format "FIGURE flat_hold_tns_ps_%s_%s %.1f" $mode $corner $hold_tns]
if {$setup_wns < 0} {
  refuse [format "setup slack %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  refuse [format "hold slack %.1f ps" $hold_wns]
}

# Sort the worst endpoints by the levels they join
foreach side {max min} {
  set worst [dict create]
  set paths [find_timing_paths -path_delay $side -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $paths {
    set start [get_full_name [get_property $path_end startpoint]]
    set key "[level_of $start]->[level_of [get_full_name [$path_end pin]]]"
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  dict for {key slack} $worst {
    puts [format "flat_timing: %s at %s, worst %s among the %d worst endpoints, %s: %.1f ps" $mode $corner $check \
      [llength $paths] $key $slack]
  }
}

# Report the paths through each slice's boundary
# Every slice port is registered on both sides, so these paths run between a band or centre register of the top and
# the slice's port register, and they show whether the two levels' budgets add up.
set report [open $prefix.boundary.txt w]
close $report
foreach slice $slices {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $slice/*] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  foreach {direction pins} [list into $inputs out_of $outputs] {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set paths [find_timing_paths -path_delay $side -through $pins -sort_by_slack]
      if {![llength $paths]} {
        puts "FIGURE flat_boundary_${check}_ps_${mode}_${corner}_${slice}_${direction} none"
        continue
      }
      set path_end [lindex $paths 0]
      set slack [sta::time_sta_ui [$path_end slack]]
      puts [format "FIGURE flat_boundary_%s_ps_%s_%s_%s_%s %.1f (%s -> %s)" $check $mode $corner $slice $direction $slack \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
      report_checks -path_delay $side -through $pins -digits 1 -fields {slew cap} >> $prefix.boundary.txt
    }
  }
}

if {$failures} {
  puts "flat_timing: $failures checks failed"
  exit 1
}
puts "flat_timing: done"
