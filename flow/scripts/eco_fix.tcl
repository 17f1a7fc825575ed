# Electrical, clock and supply fixes on the routed database

source $::env(FLOW_DIR)/scripts/read_corners.tcl
source $::env(FLOW_DIR)/scripts/level_checks.tcl
source $::env(FLOW_DIR)/scripts/parasitics.tcl
source $::env(FLOW_DIR)/scripts/eco_route.tcl
read_db $::env(LEVEL_OUT)/$::env(ECO_FROM)
rename_instance_nets
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the routed wires
# The timing ECO repairs slew on the resizer's own parasitics, which a session that reads a SPEF lacks (EST-0027),
# so it took long test control legs for repaired. This stage reads the pins over the limit on the extraction first.
# The port budgets count from the registers' mean clock arrival when the SDC is read, so the wires come first, as in
# sign-off; read before them, the top's budgets counted from a register 15 ps earlier. The SPEF is read again after
# the SDC's loads.
set ::clock_tree_built 1
source $::env(SET_RC_TCL)
set spef $::env(LEVEL_OUT)/[file rootname $::env(ECO_FROM)].spef
read_corner_spef $spef
read_constraints
set_propagated_clock [all_clocks]
read_corner_spef $spef
check_annotation

proc slew_violators {} {
  sta::with_output_to_variable report { report_check_types -max_slew -violators -corner slow }
  return [regexp -all -line {\(VIOLATED\)} $report]
}
puts "eco_fix: [slew_violators] pins over the slew limit at the slow corner on the extracted wires"

# Find the clock nets whose sinks see a slow edge
# The tree builder copies a clock mux for far registers (cts::TritonCTS::cloneClockGaters) and the copy's net
# gets no tree of its own, and the copy's scan clock input hangs on the original's net across the block. A net
# whose sinks farther than ECO_CLOCK_REACH_UM from its driver see the slow edge gets a buffer halfway to them that
# drives them; a net whose sinks are all near gets a buffer at their centre that drives them all.
# Slews read in the constraints' unit, ps.
set slew_limit $::env(ECO_CLOCK_SLEW_PS)
set leaf_limit $::env(ECO_LEAF_SLEW_PS)
set reach [expr {$::env(ECO_CLOCK_REACH_UM) * $dbu}]
set clock_buffer [lindex $::env(CTS_BUFFERS) end]
proc pin_slew {name} {
  set pin [get_pins $name]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || $loads eq "" || [[[$driver getInst] getMaster] isBlock]} continue
  set worst 0.0
  set limit $slew_limit
  foreach iterm $loads {
    set worst [expr {max($worst, [pin_slew [iterm_name $iterm]])}]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(S?DFF|SDF|DLL)} [$master getName]]} {
      set limit $leaf_limit
    }
  }
  if {$worst > 0.75 * $limit} {
    puts [format "eco_fix: clock net %s, %d sinks, %.1f ps at the slowest" [$net getName] [llength $loads] $worst]
  }
  if {$worst > $limit} {
    lappend clock_nets [list $net $driver $loads $worst]
  }
}

# Set up the router on the routed nets
set masters [eco_record_masters]
eco_start_router
eco_free_worker_edge_pins

# Repair slew, load and fan-out on the global routes
# The incremental start rebuilt the router's routes from the wires, so these parasitics follow the routed layers and
# lengths. They read 10 to 40% slower than the extraction at the worst pins, which leaves margin.
estimate_parasitics -global_routing
puts "eco_fix: [slew_violators] pins over the slew limit at the slow corner on the global routes"
repair_design
puts "eco_fix: [slew_violators] pins over the slew limit at the slow corner after repair"

# Repair the test control nets as well
# The mode holds test_mode and scan_en by case analysis, and the resizer skips constant nets, while sign-off checks
# their slew in every mode.
unset_case_analysis [get_ports $::env(FANOUT_NETS)]
repair_design
puts "eco_fix: [slew_violators] pins over the slew limit at the slow corner after repairing the test control nets"
report_check_types -max_slew -violators -corner slow

# Buffer those clock nets
set buffered 0
foreach entry $clock_nets {
  lassign $entry net driver loads worst
  lassign [iterm_centre $driver] dx dy
  set far {}
  foreach iterm $loads {
    lassign [iterm_centre $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > $reach} {
      lappend far $iterm
    }
  }
  set driven [expr {[llength $far] ? $far : $loads}]
  set sx 0.0
  set sy 0.0
  foreach iterm $driven {
    lassign [iterm_centre $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $driven]}]
  set cy [expr {$sy / [llength $driven]}]
  if {[llength $far]} {
    set cx [expr {($cx + $dx) / 2}]
    set cy [expr {($cy + $dy) / 2}]
  }
  # Keep the buffer out of the macros
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    if {$cx <= [$box xMin] || $cx >= [$box xMax] || $cy <= [$box yMin] || $cy >= [$box yMax]} continue
    set clear [expr {2 * $dbu}]
    set sides [list [list [expr {$cx - [$box xMin]}] [expr {[$box xMin] - $clear}] $cy] \
      [list [expr {[$box xMax] - $cx}] [expr {[$box xMax] + $clear}] $cy] \
      [list [expr {$cy - [$box yMin]}] $cx [expr {[$box yMin] - $clear}]] \
      [list [expr {[$box yMax] - $cy}] $cx [expr {[$box yMax] + $clear}]]]
    lassign [lindex [lsort -real -index 0 $sides] 0] distance cx cy
  }
  incr buffered
  set name eco_clock_buffer_$buffered
  insert_buffer -buffer_cell $clock_buffer -net [$net getName] -load_pins [lmap iterm $driven {iterm_name $iterm}] \
    -buffer_name $name -net_name ${name}_out
  set out_net [[lindex $driven 0] getNet]
  set buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [[$buffer getMaster] getName] ne $clock_buffer} {
    error "eco_fix: no $clock_buffer drives [iterm_name [lindex $driven 0]]"
  }
  set name [$buffer getName]
  $out_net setSigType CLOCK
  $buffer setLocation [expr {int($cx - [[$buffer getMaster] getWidth] / 2)}] [expr {int($cy)}]
  $buffer setPlacementStatus PLACED
  puts [format "eco_fix: clock net %s (driver %s) %.1f ps at its sinks; %s drives %d of %d sinks from (%.1f, %.1f)" \
    [$net getName] [iterm_name $driver] $worst $name [llength $driven] [llength $loads] \
    [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
}
puts "eco_fix: $buffered clock nets buffered"

# Move clock gates and large clock buffers off the unfed ends of the rails
# The follow-pin rails on M1 and M2 reach the grid only where an M5 strap's via stack lands on them. Where a row
# begins or ends short of a strap, its end is fed along the thin rail alone: the FIFO SRAMs' clock gates, placed
# beside their macros' clock pins at the row ends of the centre column, drew their current through 3 to 5 um of
# rail and gave the top's worst static drop. A cell of ECO_RAIL_END_CELLS that drives a clock net and whose centre lies
# more than ECO_RAIL_END_UM beyond the outermost via of either of its rails moves to just inside that via.
set rail_vias [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend rail_vias $y [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set rail_segments [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend rail_segments $y [list [$box xMin] [$box xMax]]
    }
  }
}
set end_limit [expr {$::env(ECO_RAIL_END_UM) * $dbu}]
proc rail_end_target {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set width [expr {[$box xMax] - [$box xMin]}]
  foreach y [list [$box yMin] [$box yMax]] {
    if {![dict exists $::rail_segments $y]} continue
    foreach segment [dict get $::rail_segments $y] {
      lassign $segment x0 x1
      if {$centre < $x0 || $centre > $x1} continue
      set vias {}
      if {[dict exists $::rail_vias $y]} {
        foreach x [dict get $::rail_vias $y] {
          if {$x >= $x0 && $x <= $x1} {
            lappend vias $x
          }
        }
        set vias [lsort -integer $vias]
      }
      if {$vias eq ""} {
        error "eco_fix: the rail at y [expr {$y / 1000.0}] from [expr {$x0 / 1000.0}] has no via to the grid"
      }
      if {$centre < [lindex $vias 0] - $::end_limit} {
        return [lindex $vias 0]
      }
      if {$centre > [lindex $vias end] + $::end_limit} {
        return [expr {[lindex $vias end] - $width}]
      }
    }
  }
  return ""
}
set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED}} continue
  set listed 0
  foreach pattern $::env(ECO_RAIL_END_CELLS) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set listed 1
    }
  }
  if {!$listed} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} continue
  set target [rail_end_target $inst]
  if {$target eq ""} continue
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  $inst setLocation $target $y
  lappend moved [$inst getName]
  puts [format "eco_fix: %s (%s) moved from x %.3f to %.3f, off the rail's unfed end" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$target / double($dbu)}]]
}
puts "eco_fix: [llength $moved] clock cells moved off the rails' unfed ends"

# Legalize, then check that every moved cell stayed off the rails' ends
lassign [eco_legalize $masters $moved] swapped resized added
foreach name $moved {
  set inst [$block findInst $name]
  if {[rail_end_target $inst] ne ""} {
    error "eco_fix: $name was legalized back onto a rail's unfed end"
  }
}
set markers_before [eco_free_marker_nets $::env(ECO_FROM)]
global_route -end_incremental

# Route the touched nets
set nets [eco_unrouted_nets]
puts "eco_fix: $resized resized, $added added, [llength $moved] moved, [llength $nets] nets to route"
set violations [eco_detail_route $::env(ECO_TO) $markers_before]
puts "eco_fix: [llength $nets] nets routed again, $violations routing violations"
write_db $::env(LEVEL_OUT)/$::env(ECO_TO)
