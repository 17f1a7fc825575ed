# Clock tree

source $::env(FLOW_DIR)/scripts/read_corners.tcl
source $::env(FLOW_DIR)/scripts/level_checks.tcl
read_db $::env(LEVEL_OUT)/3_place.odb
set_dont_use $::env(DONT_USE_CELLS)
set ::env(SIGNOFF_MODE) func
read_constraints
source $::env(SET_RC_TCL)

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, while M5, where the trunks run, has 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)

# Take the SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well before the registers and costs hold
# buffers on every SRAM input. They are hung on the register tree's nearest leaf instead once it is built.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $::env(CTS_SRAMS)} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the tree"

# Set up the level's own clock structure
if {[info exists ::env(CTS_STRUCTURE)]} {
  source $::env(CTS_STRUCTURE)
}

# Move each clock gate to the registers that it gates
# Placement leaves a gate beside its enable logic, up to 40 um from its registers, and the tree then starts its
# gated branch at the registers. The one-drive gate cannot drive that wire: after global routing its output slew
# reached 300 ps and its delay 170 ps. The enable path has the slack for the distance instead. A gate that clocks a
# block or another gate is a root gate and stays where it is.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  set other 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
      incr other
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {!$sinks || $other} continue
  $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  incr moved
}
detailed_placement
check_legal
puts "cts: $moved clock gates moved to the centre of their registers"

# Build the tree
# A level that holds blocks can keep their views' insertion delay out of the balance (CTS_BLOCK_DELAY = 0).
set buffers $::env(CTS_BUFFERS)
set block_delay {}
if {[info exists ::env(CTS_BLOCK_DELAY)] && !$::env(CTS_BLOCK_DELAY)} {
  set block_delay -no_insertion_delay
}
clock_tree_synthesis -root_buf [lindex $buffers end] -buf_list $buffers \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -apply_ndr none -repair_clock_nets {*}$block_delay \
  {*}[expr {[info exists ::env(CTS_EXTRA_ARGS)] ? $::env(CTS_EXTRA_ARGS) : ""}]

# Collect the leaf nets below a clock net
# A leaf drives flops, never only clock gates. The walk follows the tree's buffers, its delay buffers included,
# and stops at clock gates, since the SRAMs run on the free clock.
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} continue
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Hang each SRAM on the nearest leaf of its own clock
foreach entry $sram_pins {
  lassign $entry iterm name
  set root [$block findNet $name]
  set leaves [leaf_nets $root]
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best $root
  set best_distance -1
  foreach leaf $leaves {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    set location [[$driver getInst] getLocation]
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s (%.1f um from its driver)" [$inst getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / 1000.0}]]
}

# Legalize the tree buffers
detailed_placement
check_legal
write_db $::env(LEVEL_OUT)/4_1_cts.odb
