# Buffer trees for the test controls

# scan_en and test_mode reach thousands of pins, and every mode holds them constant by case analysis, so
# repair_design leaves them unbuffered. Each gets a tree of its own here: sinks are cut into groups by location,
# each group gets a buffer at its centre, and the buffers are grouped again until a few remain, which a buffer at
# the port drives.
source $::env(FLOW_DIR)/scripts/read_corners.tcl
source $::env(FLOW_DIR)/scripts/level_checks.tcl
read_db $::env(LEVEL_OUT)/$::env(FANOUT_FROM)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster $::env(FANOUT_LEAF_BUFFER)]
set root_master [[ord::get_db] findMaster $::env(FANOUT_ROOT_BUFFER)]

# Cut a list of sinks in halves along its longer side until each part fits the count and the diameter
proc split_group {iterms count diameter} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $count && $width <= $diameter && $height <= $diameter} {
    return [list $iterms]
  }
  if {[llength $iterms] < 2} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $count $diameter] \
    [split_group [lrange $sorted $half end] $count $diameter]]
}

# Build one net's tree
# Each level is a list of count and diameter in um; the last level is repeated until a few buffers remain.
foreach name $::env(FANOUT_NETS) {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "fanout_tree: no port $name"
  }
  set net [$port getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set total [llength $sinks]
  set buffers 0
  set level 0
  set levels $::env(FANOUT_LEVELS)
  while {[llength $sinks] > 4} {
    lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] count diameter
    set next {}
    set index 0
    foreach group [split_group $sinks $count [expr {int($diameter * $dbu)}]] {
      set buffer_name ${name}_tree${level}_$index
      incr index
      set buffer [odb::dbInst_create $block $leaf_master $buffer_name]
      set group_net [odb::dbNet_create $block $buffer_name]
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $group_net
      }
      [$buffer findITerm Y] connect $group_net
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      incr buffers
    }
    set sinks $next
    incr level
  }

  # Drive the tree from a buffer at the port
  set root [odb::dbInst_create $block $root_master ${name}_tree_root]
  set root_net [odb::dbNet_create $block ${name}_tree_root]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $root_net
  set box [$port getBBox]
  $root setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $root setPlacementStatus PLACED
  puts "fanout_tree: $name drives $total pins through [expr {$buffers + 1}] buffers in [expr {$level + 1}] levels"
}

# Buffer the long legs of the upper levels
# Where the upper groups span hundreds of um, as at the top, a leg from one buffer to the next breaks the slew limit
# by far. Repair then runs on the trees' nets alone, without constraints, so that the constant nets have a slew.
# Legs are cut at 100 um: at the slew target alone, a leg of 207 um passed here and reached 354 ps once the hold
# buffers of the later stages had been placed around its ends.
if {[info exists ::env(FANOUT_REPAIR)] && $::env(FANOUT_REPAIR)} {
  source $::env(SET_RC_TCL)
  set tree_nets {}
  foreach name $::env(FANOUT_NETS) {
    foreach net [$block getNets] {
      if {[string match ${name}_tree* [$net getName]]} {
        lappend tree_nets [$net getName]
      }
    }
  }
  set_dont_touch [get_nets *]
  unset_dont_touch [get_nets $tree_nets]
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100
  unset_dont_touch [get_nets *]
}

# Legalize the new buffers
detailed_placement
check_legal
write_db $::env(LEVEL_OUT)/$::env(FANOUT_TO)
