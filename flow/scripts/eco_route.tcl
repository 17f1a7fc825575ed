# Placement and routing steps shared by the routed ECO stages (eco.tcl, eco_fix.tcl)

# Record each cell's master and width ahead of the edits
proc eco_record_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [list [$inst getMaster] [[$inst getMaster] getWidth]]
  }
  return $masters
}

# Set up the global router on the routed nets
# repair_timing makes the router reroute each net that it touches, and the router dereferences its own table of
# nets in that callback. A session that has not routed has no such table and crashes on the first change
# (grt::GlobalRouter::addDirtyNet), so the incremental start comes first and builds it from the routed wires.
# The routed wires can fill a gcell past its capacity, and an incremental route then stops the session (GRT-0232,
# then EST-0104, at the fifth clock buffer of the top's fix stage), so congestion is allowed: the global routes only
# guide the detailed router, which checks the layout.
proc eco_start_router {} {
  set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)
  set_global_routing_layer_adjustment M2-$::env(TOP_SIGNAL_LAYER) $::env(ROUTE_ADJUSTMENT)
  global_route -start_incremental -allow_congestion
}

# Route again the wires that stop on a worker edge inside a pin
# The detailed router's incremental pass opens its first workers every 7 global cells from the grid origin. A wire
# that the first route left ending on such an edge inside a cell pin makes the worker on the other side take the pin,
# and when none of the pin's access points lies in that worker the router stops with DRT-1231 (slice mbist ECO,
# s1_payload_q[137]/SE, 5 nm of pin across the edge), also on nets that the ECO did not touch. Reconnecting a pin of
# such a net hands the net to the global router, which drops its wires, so it is routed afresh below. Clock nets and
# macro pins are left alone.
proc eco_free_worker_edge_pins {} {
  set block [ord::get_db_block]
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
}

# Legalize new, resized and moved cells only
# Every cell that kept its footprint and its place is locked, so no kept wire loses its pin. Returns the counts of
# flavour swaps, resized, added and moved cells.
proc eco_legalize {masters {moved {}}} {
  set block [ord::get_db_block]
  set swapped 0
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
    if {$name in $moved} continue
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
  return [list $swapped $resized $added [llength $moved]]
}

# Count the violations that the routed database's own report lists
proc eco_count_markers {from} {
  set marker_report $::env(LEVEL_OUT)/reports/[file rootname $from]_drc.rpt
  if {![file exists $marker_report]} {
    return 0
  }
  set report [open $marker_report]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $markers
}

# Free the nets of the markers that the router left
# Each net named in the routed database's own violation report is routed again with the touched ones. Returns the
# number of markers in that report.
proc eco_free_marker_nets {from} {
  set block [ord::get_db_block]
  set freed [dict create]
  set marker_report $::env(LEVEL_OUT)/reports/[file rootname $from]_drc.rpt
  set markers_before [eco_count_markers $from]
  if {[file exists $marker_report]} {
    set report [open $marker_report]
    set text [read $report]
    close $report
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
  return $markers_before
}

# List the nets without wires
proc eco_unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Route the touched nets
# The router keeps every existing wire and routes only the nets without one, then checks the whole layout. Its
# violation count is the check of the ECO: violations that the routed database already had may stay, but the ECO may
# add none. When the route stops on a pin without access (DRT-1231), that pin's net loses its wires, the database is
# written to <to>_retry.odb and the stage fails; the level's makefile then runs eco_retry.tcl, which routes that
# database in a new session. A second route inside the stopped session rerouted the whole top (28,002 violations
# after its first pass, 52 left after 40 passes), because the router keeps the design that it had loaded.
proc eco_detail_route {to markers_before} {
  set block [ord::get_db_block]
  file mkdir $::env(LEVEL_OUT)/reports
  set drc_report $::env(LEVEL_OUT)/reports/[file rootname $to]_drc.rpt
  # The log file holds the router's last lines only after the session ends, so its output is caught here.
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
  set output [utl::redirectStringEnd]
  puts $output
  if {$failed} {
    set pins [lsort -unique [regexp -all -inline {DRT-1231\] Pin \S+ does not} $output]]
    if {$pins eq ""} {
      error "eco: detailed route stopped: $message"
    }
    foreach line $pins {
      regexp {Pin (\S+) does not} $line -> pin_name
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 $slash-1]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} [string range $pin_name 0 $slash-1]]]
      }
      if {$inst eq "NULL"} {
        error "eco: instance of pin $pin_name not found"
      }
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
    set retry $::env(LEVEL_OUT)/[file rootname $to]_retry.odb
    write_db $retry
    error "eco: detailed route stopped on a pin without access; $retry written for a route in a new session"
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
  return $violations
}
