# Timing ECO on the routed database, one mode per run

source $::env(FLOW_DIR)/scripts/read_corners.tcl
source $::env(FLOW_DIR)/scripts/level_checks.tcl
source $::env(FLOW_DIR)/scripts/parasitics.tcl
read_db $::env(LEVEL_OUT)/$::env(ECO_FROM)
rename_instance_nets
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time the routed wires
# The parasitics come from a session of their own, because extraction would drop the router's patches here.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
read_spef $::env(LEVEL_OUT)/[file rootname $::env(ECO_FROM)].spef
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

# Record each cell's master ahead of the repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [$inst getMaster] [[$inst getMaster] getWidth]]
}

# Set up the global router on the routed nets
# repair_timing makes the router reroute each net that it touches, and the router dereferences its own table of
# nets in that callback. A session that has not routed has no such table and crashes on the first change
# (grt::GlobalRouter::addDirtyNet), so the incremental start comes first and builds it from the routed wires.
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_SIGNAL_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental

# Route again the wires that stop on a worker edge inside a pin
# The detailed router's incremental pass opens its first workers every 7 global cells from the grid origin. A wire
# that the first route left ending on such an edge inside a cell pin makes the worker on the other side take the pin,
# and when none of the pin's access points lies in that worker the router stops with DRT-1231 (slice mbist ECO,
# s1_payload_q[137]/SE, 5 nm of pin across the edge), also on nets that the ECO did not touch. Reconnecting a pin of
# such a net hands the net to the global router, which drops its wires, so it is routed afresh below. Clock nets and
# macro pins are left alone.
set grid [$block getGCellGrid]
set edges_x [dict create]
set edges_y [dict create]
foreach {axis coordinates} [list x [$grid getGridX] y [$grid getGridY]] {
  for {set index 0} {$index < [llength $coordinates]} {incr index 7} {
    dict set edges_$axis [lindex $coordinates $index] 1
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[dict exists $edges_x $x] || [dict exists $edges_y $y]} {
        lappend points $x $y
      }
    }
  }
  if {$points eq ""} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set box [$iterm getBBox]
    set inside 0
    foreach {x y} $points {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set inside 1
      }
    }
    if {$inside} {
      $iterm disconnect
      $iterm connect $net
      lappend rerouted "[$net getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      break
    }
  }
}
puts "eco: [llength $rerouted] nets end on a worker edge inside a pin and are routed again"
foreach entry $rerouted {
  puts "    $entry"
}

# Repair what the swaps left
# The router destroys the wires of every net that a repair touches, and only those nets are routed again below.
# Slew and load come first, because the routed wires can leave a driver just over the limit that its estimate met.
repair_design
if {[worst_slack max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}
if {[worst_slack min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
}

# Legalize new and resized cells only
# Every cell that kept its footprint is locked, so no kept wire loses its pin.
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    continue
  }
  lassign [dict get $masters $name] master width
  if {[[$inst getMaster] getWidth] != $width} {
    incr resized
    continue
  }
  if {[$inst getMaster] ne $master} {
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_legal

# Free the nets of the markers that the router left
# Each net named in the routed database's own violation report is routed again with the touched ones.
set freed [dict create]
set marker_report $::env(LEVEL_OUT)/reports/[file rootname $::env(ECO_FROM)]_drc.rpt
set markers_before 0
if {[file exists $marker_report]} {
  set report [open $marker_report]
  set text [read $report]
  close $report
  set markers_before [regexp -all -line {^\s*violation type:} $text]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: net $name of $marker_report not found"
    }
    dict set freed [$net getName] $net
  }
}
set wired 0
dict for {name net} $freed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
}
puts "eco: wires of $wired nets at the routed database's $markers_before violations removed"
global_route -end_incremental

# Count the nets to route again
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    lappend nets [$net getName]
  }
}
puts "eco: $swapped cells swapped in flavour, $resized resized, $added added, [llength $nets] nets to route"
report_worst_slack -max
report_worst_slack -min

# Route the touched nets
# The router keeps every existing wire and routes only the nets without one, then checks the whole layout. Its
# violation count is the check of the ECO, so it also runs after flavour swaps alone. When it still stops on a pin
# without access (DRT-1231), that pin's net loses its wires too and the route is run again, at most three times.
# Violations that the routed database already had may stay, but the ECO may add none.
if {$swapped + $resized + $added > 0 || [llength $nets] > 0} {
  file mkdir $::env(LEVEL_OUT)/reports
  set drc_report $::env(LEVEL_OUT)/reports/[file rootname $::env(ECO_TO)]_drc.rpt
  set log_file $::env(LEVEL_OUT)/logs/$::env(LOG_NAME).log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} break
    set log [open $log_file]
    set pins [lsort -unique [regexp -all -inline {DRT-1231\] Pin \S+ does not} [read $log]]]
    close $log
    if {$attempt >= 3 || $pins eq ""} {
      error "eco: detailed route stopped on attempt $attempt: $message"
    }
    global_route -start_incremental
    foreach line $pins {
      regexp {Pin (\S+) does not} $line -> pin_name
      set pin_name [string map {\\ ""} $pin_name]
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 $slash-1]]
      set iterm [$inst findITerm [string range $pin_name $slash+1 end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "eco: pin $pin_name has no net"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: wires of [$net getName] removed for pin access at $pin_name"
      }
    }
    global_route -end_incremental
  }
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  if {$violations > $markers_before} {
    error "eco: $violations routing violations left, $markers_before before the ECO, see $drc_report"
  }
  if {![design_is_routed]} {
    error "eco: nets left unrouted"
  }
  if {$violations > 0} {
    puts "eco: $violations routing violations left, $markers_before in the routed database, see $drc_report"
  }
  puts "eco: [llength $nets] nets routed again, $violations routing violations"
} else {
  puts "eco: nothing to repair in $::env(SIGNOFF_MODE), the routed database is kept as it is"
}
write_db $::env(LEVEL_OUT)/$::env(ECO_TO)
