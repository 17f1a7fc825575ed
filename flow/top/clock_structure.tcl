# Top clock structure

# Clock gates, roots and trunks are set up here on the placed top, before the tree builder runs. The tree builder
# starts every gated branch at its gate and builds it over all of the gate's registers. A synthesis gate whose
# registers spread over 250 um of the north band, behind the band's unit gate, then put its registers 700 ps after
# the root, and the root gates, placed beside the slices, drove the slices' clock pins through long wires.
set clock_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
set split_diameter [expr {int($::env(CTS_GATE_DIAMETER) * [$block getDbUnitsPerMicron])}]

# Place a cell at a point and mark it placed
proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Centre of a list of instance terms
proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Cut a list of sinks in halves along its longer side until each part fits the diameter
proc split_sinks {iterms diameter} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] < 2 || ($width <= $diameter && $height <= $diameter)} {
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
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $diameter] \
    [split_sinks [lrange $sorted $half end] $diameter]]
}

# Sinks of a gate's output, without the gate itself
proc gate_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Put the clock gates and muxes on the tree's threshold voltage
# Synthesis maps them to RVT, whose delay shrinks more from the slow to the fast corner than the SLVT tree's. A leaf
# behind two RVT gates, balanced at the slow corner, was then 78 ps early at the fast one, against a leaf behind one.
proc to_slvt {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_(R|L)$} $name _SL name]} {
    return 0
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr swapped [to_slvt $inst]
  }
}
puts "clock_structure: $swapped clock gates moved to SLVT"

# Find the clock gates
# A root gate drives a block's clock pin and stays at the root. Every other gate is split by location, the gates
# nearest the registers first, so that a gate that clocks other gates sees their final places.
set root_gates {}
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm GCLK] getNet] eq "NULL"} continue
  set drives_block 0
  foreach iterm [gate_sinks $inst] {
    if {[[[$iterm getInst] getMaster] getName] in $::env(CTS_BLOCKS)} {
      set drives_block 1
    }
  }
  if {$drives_block} {
    lappend root_gates $inst
  } else {
    lappend gates $inst
  }
}
set pending $gates
set done {}
set clones 0
while {[llength $pending]} {
  set next {}
  foreach gate $pending {
    set waits 0
    foreach iterm [gate_sinks $gate] {
      set sink [$iterm getInst]
      if {[string match ICG* [[$sink getMaster] getName]] && $sink ni $done} {
        set waits 1
      }
    }
    if {$waits} {
      lappend next $gate
      continue
    }

    # Split the gate, keep the first part on it and give each other part a copy
    set parts [split_sinks [gate_sinks $gate] $split_diameter]
    set output [[$gate findITerm GCLK] getNet]
    place_at $gate {*}[centre_of [lindex $parts 0]]
    set index 0
    foreach part [lrange $parts 1 end] {
      incr index
      set name [$gate getName]_part$index
      regsub -all {[^A-Za-z0-9_]} $name _ name
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $net
      }
      place_at $copy {*}[centre_of $part]
      lappend done $copy
      incr clones
    }
    lappend done $gate
  }
  if {[llength $next] == [llength $pending]} {
    error "clock_structure: clock gates drive each other in a loop"
  }
  set pending $next
}
puts "clock_structure: [llength $gates] clock gates split into [expr {[llength $gates] + $clones}] by location"

# Place the root
# The root, the clock mux that test_mode switches to scan_clk, stands in the centre column on the slices' north
# edge, between the slices' clock pins and the bands. A port buffer drives the column from the clk pin.
set root_port [$block findBTerm $::env(CTS_ROOT_PORT)]
set port_net [$root_port getNet]
set root_mux ""
foreach iterm [$port_net getITerms] {
  if {![$iterm isOutputSignal]} {
    set root_mux [$iterm getInst]
  }
}
if {$root_mux eq ""} {
  error "clock_structure: $::env(CTS_ROOT_PORT) drives no cell"
}
set dbu [$block getDbUnitsPerMicron]
set port_box [$root_port getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set north_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(CTS_BLOCKS)} {
    set north_edge [expr {max($north_edge, [[$inst getBBox] yMax])}]
  }
}
set root_y [expr {$north_edge + 2 * $dbu}]
place_at $root_mux $root_x $root_y
set port_buffer [odb::dbInst_create $block $clock_buffer clock_port_buffer]
set column_net [odb::dbNet_create $block clock_port_column]
$column_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $column_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $column_net
place_at $port_buffer $root_x [expr {[$port_box yMax] + $dbu}]
puts [format "clock_structure: root %s at (%.1f, %.1f)" [$root_mux getName] [expr {$root_x / double($dbu)}] \
  [expr {$root_y / double($dbu)}]]

# Take the root gates off the tree and build their trunks
# Each root gate stands beside the root, and its clock pin is left open until the tree is built. Its trunk runs along
# the north band to the block's clock pin, with a buffer every CTS_TRUNK_STEP um.
set step [expr {$::env(CTS_TRUNK_STEP) * $dbu}]
set offset 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates] {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  set gate_x [expr {$root_x + ($offset % 2 ? 1 : -1) * (1 + $offset / 2) * 2 * $dbu}]
  incr offset
  place_at $gate $gate_x $root_y
  set sink [lindex [gate_sinks $gate] 0]
  set pin_box [$sink getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set distance [expr {abs($pin_x - $gate_x)}]
  set count [expr {max(1, int(ceil($distance / double($step))))}]
  set net [[$gate findITerm GCLK] getNet]
  set name [$gate getName]
  regsub -all {[^A-Za-z0-9_]} $name _ name
  $sink disconnect
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create $block $clock_buffer ${name}_trunk$k]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_trunk$k]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    place_at $buffer [expr {$gate_x + ($pin_x - $gate_x) * $k / double($count)}] $root_y
  }
  $sink connect $net
  puts [format "clock_structure: %s drives %s/%s through %d buffers over %.1f um" [$gate getName] \
    [[$sink getInst] getName] [[$sink getMTerm] getName] $count [expr {$distance / double($dbu)}]]
}

# Run the scan clock to the root
# scan_clk enters on the west edge, and after its port buffer an AND gate with test_mode feeds each clock mux. The
# root mux's gate moves beside the root, and its scan clock input gets a trunk buffered like the slices' trunks. The
# clock balance later delays the scan clock at the other gates, so that shift sees the skew between the clocks that
# func sees.
set scan_port [$block findBTerm $::env(CTS_SCAN_PORT)]
set scan_net [$scan_port getNet]
set port_sinks {}
foreach iterm [$scan_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend port_sinks $iterm
  }
}
set scan_start [[$scan_port getBBox] xMax]
if {[llength $port_sinks] == 1 && [string match BUF* [[[[lindex $port_sinks 0] getInst] getMaster] getName]]} {
  set port_buffer_inst [[lindex $port_sinks 0] getInst]
  set scan_net [[$port_buffer_inst findITerm Y] getNet]
  set scan_start [lindex [$port_buffer_inst getLocation] 0]
}
set scan_pin ""
foreach input [$root_mux getITerms] {
  if {[$input isOutputSignal] || [$input getNet] eq "NULL"} continue
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm getNet] eq $scan_net && ![$iterm isOutputSignal]} {
      set scan_pin $iterm
    }
  }
}
if {$scan_pin eq ""} {
  error "clock_structure: $::env(CTS_SCAN_PORT) does not reach the root mux through one gate"
}
set scan_gate [$scan_pin getInst]

# Give every other mux a gate of its own
# Synthesis shares one gate between the muxes, which would send the other muxes' scan clock from the root back out.
set gate_output [[$scan_gate getFirstOutput] getNet]
set others {}
foreach iterm [$gate_output getITerms] {
  if {![$iterm isOutputSignal] && [$iterm getInst] ne $root_mux} {
    lappend others $iterm
  }
}
if {[llength $others]} {
  set copy [odb::dbInst_create $block [$scan_gate getMaster] scan_clock_gate_copy]
  foreach iterm [$scan_gate getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  set copy_net [odb::dbNet_create $block scan_clock_gate_copy]
  [$copy findITerm [[[$scan_gate getFirstOutput] getMTerm] getName]] connect $copy_net
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $copy_net
  }
  place_at $copy {*}[centre_of $others]
  puts "clock_structure: [llength $others] other clock muxes take the scan clock through a copy of [$scan_gate getName]"
}
place_at $scan_gate [expr {$root_x - 2 * $dbu}] [expr {$root_y + $dbu}]
set muxes [list $root_mux $scan_gate]
if {[llength $others]} {
  lappend muxes $copy
  foreach iterm $others {
    lappend muxes [$iterm getInst]
  }
}
foreach inst $muxes {
  to_slvt $inst
}
set distance [expr {$root_x - $scan_start}]
set count [expr {max(1, int(ceil($distance / double($step))))}]
set net $scan_net
$scan_pin disconnect
for {set k 0} {$k < $count} {incr k} {
  set buffer [odb::dbInst_create $block $clock_buffer scan_clock_trunk$k]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block scan_clock_trunk$k]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  place_at $buffer [expr {$scan_start + $distance * $k / double($count)}] $root_y
}
$scan_pin connect $net
puts [format "clock_structure: %s reaches the root mux through %d buffers over %.1f um" $::env(CTS_SCAN_PORT) $count \
  [expr {$distance / double($dbu)}]]
