# Layout figures of one level

# Read the kit at the slow corner
# The top's reader mends the clock gates' Liberty, so that a gate held open still passes the clock.
source $::env(FLOW_DIR)/top/read_views.tcl
set database $::env(FIGURES_DB)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
set failures 0
puts "layout_figures: $level from $database"

# Print one figure and judge it
# An empty value means that the figure could not be measured, which fails like a missed limit.
proc figure {name value unit {limit ""} {sense max}} {
  if {$value eq ""} {
    puts "FIGURE $name unmeasured"
    puts "layout_figures: FAIL $name could not be measured"
    incr ::failures
    return
  }
  set text [format "FIGURE %s %.4g" $name $value]
  if {$limit eq ""} {
    puts "$text $unit (no limit)"
    return
  }
  set met [expr {$sense eq "max" ? $value <= $limit : abs($value - [lindex $limit 0]) <= [lindex $limit 1]}]
  set bound [expr {$sense eq "max" ? "at most $limit" : "[lindex $limit 0] within [lindex $limit 1]"}]
  puts "$text $unit ([expr {$met ? "met" : "MISSED"}], $bound)"
  if {!$met} {
    incr ::failures
  }
}

# Tell physical-only cells from logic
# Taps, fillers and decaps have no signal pin, so they are left out of every cell count.
proc is_physical {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# Read the constraints and parasitics
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)
if {[info exists ::env(FIGURES_SPEF)] && $::env(FIGURES_SPEF) ne ""} {
  read_spef $::env(FIGURES_SPEF)
  puts "layout_figures: parasitics from $::env(FIGURES_SPEF)"
} else {
  estimate_parasitics -placement
  puts "layout_figures: parasitics estimated from placement"
}
set_propagated_clock [all_clocks]

# Gather clk arrivals at the sinks
# Arrivals are the late ones, derated as the SDC says and driven as its clock port is. Clock gates are no sinks, and
# macro clock pins are kept apart: the bank and replay SRAMs, and at the top the FIFO SRAMs and the slices.
set registers {}
set memories {}
set slices {}
set clock [lindex [get_clocks -quiet clk] 0]
if {$clock eq ""} {
  puts "layout_figures: FAIL the constraints declare no clock clk"
  incr failures
}
set buffered 0
set drivers [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $inst ref_name]]} continue
  if {[lsearch -exact [get_property $pin clocks] $clock] < 0} continue
  lappend registers [get_property $pin arrival_max_rise]

  # Note whether a buffer of a tree drives the pin
  # Each net is looked up once, because an unbuffered clock net has thousands of pins.
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $drivers $net]} {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    dict set drivers $net [expr {[llength $driver] &&
      [regexp {^(BUF|INV|CLK|HB)} [get_property [get_cells -of_objects $driver] ref_name]]}]
  }
  incr buffered [dict get $drivers $net]
}

# Gather the macro clock pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock] || [lsearch -exact [get_property $pin clocks] $clock] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[$master getName] eq "rstore_slice"} {
      lappend slices $arrival
    } else {
      lappend memories $arrival
    }
  }
}

# Judge the tree only where it is built
# Before clock tree synthesis most registers hang on a gate or the port, and their arrivals are those of one
# unbuffered net, so they are printed but not taken as figures.
set built [expr {[llength $registers] && $buffered > [llength $registers] / 2}]
puts "layout_figures: $buffered of [llength $registers] register clock pins driven by a tree buffer"

# Report insertion and skew per group of sinks
# The busy path back to the root gate loses the slice's own insertion, so every slice sink is held to 300 ps.
set insertion_limit [expr {$level eq "rstore_slice" ? 300 : ""}]
foreach {group arrivals} [list registers $registers srams $memories slices $slices] {
  if {$group eq "slices" && $level eq "rstore_slice"} continue
  if {![llength $arrivals]} {
    if {$group eq "registers"} {
      figure clock_insertion_max_ps_registers "" ps
    } else {
      puts "layout_figures: no $group on clk"
    }
    continue
  }
  set sorted [lsort -real $arrivals]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts "layout_figures: clk reaches [llength $arrivals] clock pins of $group"
  if {!$built} {
    puts [format "layout_figures: without a tree, %s arrivals %.0f to %.0f ps, mean %.0f ps" $group $low $high $mean]
    figure clock_insertion_max_ps_$group "" ps
    continue
  }
  figure clock_insertion_min_ps_$group $low ps
  figure clock_insertion_mean_ps_$group $mean ps
  figure clock_insertion_max_ps_$group $high ps $insertion_limit
  figure clock_skew_ps_$group [expr {$high - $low}] ps
}

# Count standard cells and SLVT cells of a block
proc flavours {block} {
  set cells 0
  set physical 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[is_physical $master]} {
      incr physical
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt $physical]
}

# Judge the SLVT share of this level
lassign [flavours $block] cells slvt physical
puts "layout_figures: $slvt SLVT among $cells standard cells; $physical taps and fillers not counted"
figure slvt_share_pct [expr {$cells ? 100.0 * $slvt / $cells : ""}] % 32

# Judge the SLVT share of the whole block
# The top holds the slices as abstracts, so each copy adds the cells of the slice's own database.
if {$level eq "rstore"} {
  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rstore_slice"} { incr copies }
  }
  set slice_path $::env(FIGURES_SLICE_DB)
  set slice_db [odb::dbDatabase_create]
  if {![file exists $slice_path] || [catch {odb::read_db $slice_db $slice_path}]} {
    puts "layout_figures: cannot read $slice_path"
    figure slvt_share_block_pct "" %
  } else {
    lassign [flavours [[$slice_db getChip] getBlock]] slice_cells slice_slvt
    odb::dbDatabase_destroy $slice_db
    set all [expr {$cells + $copies * $slice_cells}]
    puts "layout_figures: block of the top and $copies slices from [file tail $slice_path]:\
      [expr {$slvt + $copies * $slice_slvt}] SLVT among $all standard cells"
    figure slvt_share_block_pct [expr {100.0 * ($slvt + $copies * $slice_slvt) / $all}] % 32
  }
}

# Measure the plain channels between slices
# A gap that holds another macro is the centre column, not a channel.
if {$level eq "rstore"} {
  set boxes {}
  set others {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
    if {[[$inst getMaster] getName] eq "rstore_slice"} {
      lappend boxes $entry
    } else {
      lappend others $entry
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  if {[llength $boxes] != 4} {
    puts "layout_figures: FAIL found [llength $boxes] slices, expected 4"
    incr failures
  }
  set channels 0
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes [expr {$i - 1}]] west_x0 west_x1 west_y0 west_y1 west
    lassign [lindex $boxes $i] east_x0 east_x1 east_y0 east_y1 east
    set inside 0
    foreach other $others {
      lassign $other x0 x1 y0 y1
      if {$x0 < $east_x0 && $x1 > $west_x1 && $y0 < max($west_y1, $east_y1) && $y1 > min($west_y0, $east_y0)} {
        incr inside
      }
    }
    if {$inside} {
      puts "layout_figures: $west to $east holds $inside macros, so it is no plain channel"
      continue
    }
    incr channels
    figure channel_um_${west}_$east [expr {($east_x0 - $west_x1) / double($dbu)}] um 12
  }
  if {!$channels} {
    figure channel_um "" um
  }
}

# Measure the starting utilization
# Each floorplan database is read into a database of its own, beside the one that is timed. The first one, written
# before the scan swap, holds exactly the synthesized cells and sets the figure. The finished floorplan is printed
# beside it, because the scan flops that it holds are larger than the flops that sized the core.
proc utilization {path} {
  set floorplan [odb::dbDatabase_create]
  if {![file exists $path] || [catch {odb::read_db $floorplan $path}]} {
    puts "layout_figures: cannot read $path"
    return ""
  }
  set block [[$floorplan getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [is_physical $master]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
    if {[string match SDFH* [$master getName]]} {
      incr scan_flops
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  puts [format "layout_figures: %s: cells %.1f um2 (%d scan flops), macros %.1f um2, core %.1f um2, taps left out" \
    [file tail $path] $cell_area $scan_flops $macro_area $core_area]
  odb::dbDatabase_destroy $floorplan
  return [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
}

if {$level eq "rstore_slice"} {
  set floorplan_dir [file dirname $::env(FIGURES_FLOORPLAN_DB)]
  figure starting_utilization_pct [utilization $::env(FIGURES_FLOORPLAN_DB)] % {53 0.5} target
  set after_scan [utilization $floorplan_dir/2_floorplan.odb]
  if {$after_scan ne ""} {
    figure floorplan_utilization_after_scan_pct $after_scan %
  }
}

if {$failures} {
  puts "layout_figures: $failures figures missed or unmeasured"
  exit 1
}
puts "layout_figures: every figure within its limit"
