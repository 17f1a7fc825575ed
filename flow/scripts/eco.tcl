# Timing ECO on the routed database, one mode per run

source $::env(FLOW_DIR)/scripts/read_corners.tcl
source $::env(FLOW_DIR)/scripts/level_checks.tcl
source $::env(FLOW_DIR)/scripts/parasitics.tcl
source $::env(FLOW_DIR)/scripts/eco_route.tcl
read_db $::env(LEVEL_OUT)/$::env(ECO_FROM)
rename_instance_nets
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time the routed wires
# The parasitics come from a session of their own, because extraction would drop the router's patches here.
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
report_worst_slack -max
report_worst_slack -min

# Read the worst slack and the hold TNS over both corners
proc worst_slack {min_max} {
  set worst 1e30
  foreach corner {slow fast} {
    set worst [expr {min($worst, 1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $min_max])}]
  }
  return $worst
}

proc hold_tns {} {
  set total 0.0
  foreach corner {slow fast} {
    set total [expr {$total + 1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]}]
  }
  return $total
}

proc endpoint_slack {pin} {
  return [expr {1e12 * [[lindex [find_timing_paths -to $pin -path_delay max] 0] slack]}]
}

# Find the faster threshold flavours of a master, fastest first
proc faster_masters {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base flavour]} {
    return {}
  }
  set faster [dict get {R {SL L} L {SL} SL {}} $flavour]
  set masters {}
  foreach name [lmap f $faster {string cat $base $f}] {
    set dont_use 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} { set dont_use 1 }
    }
    set candidate [[ord::get_db] findMaster $name]
    if {!$dont_use && $candidate ne "NULL"} {
      lappend masters $candidate
    }
  }
  return $masters
}

# List the cells on the worst path to an endpoint, slowest stage first
proc path_cells {pin} {
  set path_end [lindex [find_timing_paths -to $pin -path_delay max] 0]
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  set stages {}
  set previous ""
  foreach point [lsort -real -index 1 $points] {
    lassign $point point_pin arrival
    if {[get_property $point_pin direction] eq "output" && $previous ne ""} {
      set name [get_full_name $point_pin]
      lappend stages [list [string range $name 0 [string last / $name]-1] [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return [lmap stage [lsort -real -decreasing -index 1 $stages] {lindex $stage 0}]
}

# Swap threshold flavours on the failing setup paths
# The flavours of a cell differ only in their implant layers, so a swap keeps every wire and its parasitics. The
# swaps are made through odb before the global router is set up, because a swap under the router's incremental
# callbacks destroys the wires of every net on the cell. A swap is kept when its endpoint gains, the worst setup and
# hold slacks of the mode get no worse than their margins, and no hold path gets worse below zero.
# Both margins are 2 ps unless set, because extracting the rerouted nets moved the hold slack by up to 0.6 ps from
# the global router's estimate.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN_PS)] ? $::env(ECO_SETUP_MARGIN_PS) : 2}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 2}]
set swapped 0
set attempts 0
for {set pass 1} {$pass <= 5} {incr pass} {
  # Take the pins at once, because the next search frees its path ends
  set failing [lmap path_end [find_timing_paths -path_delay max -group_path_count 10000 -slack_max $setup_margin \
    -sort_by_slack] {$path_end pin}]
  if {$failing eq ""} break
  set gained 0
  foreach pin $failing {
    foreach name [path_cells $pin] {
      set slack [endpoint_slack $pin]
      if {$slack >= $setup_margin} break
      set inst [$block findInst $name]
      set original [$inst getMaster]
      foreach master [faster_masters $original] {
        set setup_before [worst_slack max]
        set hold_before [worst_slack min]
        set hold_tns_before [hold_tns]
        $inst swapMaster $master
        incr attempts
        set setup_after [worst_slack max]
        set hold_after [worst_slack min]
        if {[endpoint_slack $pin] > $slack + 0.1
            && $setup_after >= min($setup_before, $setup_margin)
            && $hold_after >= min($hold_before, $hold_margin) && [hold_tns] >= $hold_tns_before - 0.01} {
          incr swapped
          set gained 1
          break
        }
        $inst swapMaster $original
      }
    }
  }
  puts "eco: pass $pass, $swapped flavour swaps kept of $attempts tried, setup [format %.2f [worst_slack max]] ps"
  if {!$gained} break
}

# Record each cell's master ahead of the repair, then set up the router on the routed nets
set masters [eco_record_masters]
eco_start_router
eco_free_worker_edge_pins

# Repair what the swaps left
# The router destroys the wires of every net that a repair touches, and only those nets are routed again below.
# Slew and load come first, because the routed wires can leave a driver just over the limit that its estimate met.
repair_design
# Size up the drivers that the extraction still reads over the slew limit
# repair_design judges the routed nets on the resizer's own parasitics, which this session lacks, so it left long
# nets over the limit (the scan input port buffers to the slices, 339 ps, and gates driving long legs, up to 362 ps,
# at the slow corner). Each driver takes the next wider master of its family and flavour that is not barred. The
# router reroutes the nets of each resized cell.
proc wider_master {master} {
  if {![regexp {^(.+?)x[0-9p]+(f|DC)?_ASAP7_75t_(R|L|SL)$} [$master getName] -> family variant flavour]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^[string map {. \\.} $family]x\[0-9p\]+(f|DC)?_ASAP7_75t_${flavour}\$" $name]} continue
      if {[$candidate getWidth] <= [$master getWidth]} continue
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} { set barred 1 }
      }
      if {$barred} continue
      if {$best eq "" || [$candidate getWidth] < [$best getWidth]} {
        set best $candidate
      }
    }
  }
  return $best
}
sta::with_output_to_variable report { report_check_types -max_slew -violators }
set sized {}
foreach {match pin_name limit slew} [regexp -all -inline -line {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)} $report] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if {[llength $pin] != 1} continue
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || $inst in $sized || [[$inst getMaster] isBlock]} continue
  # Two steps where the slew is more than a tenth over
  set target [wider_master [$inst getMaster]]
  if {$target ne "" && $slew > 1.1 * $limit && [wider_master $target] ne ""} {
    set target [wider_master $target]
  }
  if {$target eq ""} {
    puts "eco: [$inst getName] [[$inst getMaster] getName] drives a pin over the slew limit and has no wider master"
    continue
  }
  puts "eco: [$inst getName] [[$inst getMaster] getName] drives a pin over the slew limit, sized to [$target getName]"
  $inst swapMaster $target
  lappend sized $inst
}
puts "eco: [llength $sized] drivers sized up for slew"

if {[worst_slack max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}
if {[worst_slack min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
}

# Delay the hardened blocks' inputs to a hold margin of their own
# Flat timing with the slices' netlists read hold at the slice inputs up to 7.3 ps worse than the top timed on the
# slices' views (slice 3's in_data[183]: +3.9 ps on the view, -3.4 ps flat). Each block input under the margin gets
# buffers ahead of its pin, at most three, while its setup slack stays above 100 ps.
if {[info exists ::env(ECO_BLOCK_HOLD_MARGIN_PS)]} {
  set block_margin $::env(ECO_BLOCK_HOLD_MARGIN_PS)
  set delayed 0
  set delay_buffers 0
  proc pin_slack {pin min_max} {
    set slack [get_property $pin slack_$min_max]
    return [expr {[string is double -strict $slack] ? $slack : 1e30}]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(CTS_BLOCKS)} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set before [pin_slack $pin min]
      set count 0
      while {[pin_slack $pin min] < $block_margin && [pin_slack $pin max] > 100 && $count < 3} {
        insert_buffer -buffer_cell $::env(ECO_BLOCK_HOLD_BUFFER) -load_pins [get_full_name $pin] -buffer_name eco_block_hold \
          -net_name eco_block_hold_net
        set buffer ""
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set buffer [$other getInst]
          }
        }
        lassign [$iterm getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr count
        incr delay_buffers
      }
      if {$count > 0} {
        incr delayed
        puts [format "eco: %s hold %.2f ps, %d buffers, now %.2f ps" [get_full_name $pin] $before $count \
          [pin_slack $pin min]]
      }
    }
  }
  puts "eco: $delayed block inputs delayed by $delay_buffers buffers to a hold margin of $block_margin ps"
}

# Legalize new and resized cells only, and free the nets at the routed database's violations
lassign [eco_legalize $masters] swaps_kept resized added
incr swapped $swaps_kept
set markers_before [eco_free_marker_nets $::env(ECO_FROM)]
global_route -end_incremental

# Count the nets to route again
set nets [eco_unrouted_nets]
puts "eco: $swapped cells swapped in flavour, $resized resized, $added added, [llength $nets] nets to route"
report_worst_slack -max
report_worst_slack -min

# Route the touched nets
# The routing violation count is the check of the ECO, so the route also runs after flavour swaps alone.
if {$swapped + $resized + $added > 0 || [llength $nets] > 0} {
  set violations [eco_detail_route $::env(ECO_TO) $markers_before]
  puts "eco: [llength $nets] nets routed again, $violations routing violations"
} else {
  puts "eco: nothing to repair in $::env(SIGNOFF_MODE), the routed database is kept as it is"
}
write_db $::env(LEVEL_OUT)/$::env(ECO_TO)
