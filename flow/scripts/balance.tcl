# Clock balance between the clocks, with the blocks' latency reported

# Buffer the clock muxes
# Synthesis maps each test clock mux to a one-drive AO21, and the tree starts after it, so the mux drove the wire to
# the tree's root: 290 ps of delay and 360 ps of slew in a trial. A root buffer now stands beside each mux.
set root_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
set muxes 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_0_* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set source [$driver getInst]
  if {[regexp {^(BUF|INV|CKINV|ICG)} [[$source getMaster] getName]]} continue
  set name root_[$source getName]
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set buffer [odb::dbInst_create $block $root_master $name]
  lassign [$source getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set short [odb::dbNet_create $block ${name}_in]
  $driver disconnect
  $driver connect $short
  [$buffer findITerm A] connect $short
  [$buffer findITerm Y] connect $net
  incr muxes
  puts "balance: [$source getName] ([[$source getMaster] getName]) now drives $name"
}
puts "balance: $muxes clock muxes buffered"

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
set delay_count 0

# Mean clock arrival at a list of clock pins
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Register clock pins below an instance
# The walk follows buffers, inverters and clock gates, and stops at registers.
proc registers_below {inst} {
  set pins {}
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        set master [[$sink getMaster] getName]
        if {[regexp {^S?DFF|^SDF} $master]} {
          lappend pins [get_pins [$sink getName]/[[$iterm getMTerm] getName]]
        } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
          lappend pending $sink
        }
      }
    }
  }
  return $pins
}

# Insert delay buffers in front of one clock input pin
proc insert_delay {iterm count} {
  global block delay_master delay_count
  lassign [[$iterm getInst] getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set net [$iterm getNet]
    set name balance_[incr delay_count]
    set buffer [odb::dbInst_create $block $delay_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block ${name}_clk]
    $iterm disconnect
    $iterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
  }
}

# Bring one branch to a target arrival
# A delay buffer of the tree's root type adds about 19 ps, so the count is rounded from that and corrected once.
proc balance_branch {iterm label target} {
  set registers [registers_below [$iterm getInst]]
  for {set pass 0} {$pass < 2} {incr pass} {
    set mean [mean_arrival $registers]
    if {$mean eq ""} {
      puts "balance: $label has no timed registers below it"
      return
    }
    set count [expr {int(floor(($target - $mean) / 19.0 + 0.5))}]
    if {$count <= 0} break
    insert_delay $iterm $count
    estimate_parasitics -placement
  }
  puts [format "balance: %-48s %4d registers, mean %.1f ps against %.1f ps" $label [llength $registers] \
    [mean_arrival $registers] $target]
}

# Read the blocks' own latency from their slow views
# The mean of a block's shortest and longest clock tree paths stands for the mean arrival at its registers.
set block_latency [dict create]
foreach lib $::env(SLOW_MACRO_LIBS) {
  set stream [open $lib r]
  set text [read $stream]
  close $stream
  if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell] || $cell ni $::env(CTS_BLOCKS)} continue
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "balance: no $kind in $lib"
    }
    lappend paths $value
  }
  dict set block_latency $cell [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
  puts [format "balance: %s clock tree paths %.1f to %.1f ps" $cell {*}$paths]
}

# Find where the blocks' registers are clocked
# The blocks' registers see the arrival at their clock pin plus their own latency.
set block_arrivals {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $block_latency $master]} continue
  set arrival [get_property [get_pins [$inst getName]/$::env(CTS_BLOCK_CLOCK_PIN)] arrival_max_rise]
  lappend block_arrivals [expr {$arrival + [dict get $block_latency $master]}]
  puts [format "balance: %s clock pin at %.1f ps" [$inst getName] $arrival]
}
set target [expr {[tcl::mathop::+ {*}$block_arrivals] / [llength $block_arrivals]}]
puts [format "balance: blocks' registers at %.1f ps on average" $target]

# Report the top's registers against the blocks'
# The root gates' enable registers must stay at the root, and the tree builder keeps every top register together
# with them, so the top's registers are not delayed to the blocks. The port budgets carry the difference.
set top_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} {
    lappend top_pins [get_pins [$inst getName]/CLK]
  }
}
puts [format "balance: top registers at %.1f ps on average, %.1f ps before the blocks' registers" \
  [mean_arrival $top_pins] [expr {$target - [mean_arrival $top_pins]}]]

# Balance the other clocks to the registers that they meet
foreach {clock_name reference} $::env(CTS_BALANCE_CLOCKS) {
  set reference_pins [get_pins -hierarchical $reference.*/CLK]
  set reference_mean [mean_arrival $reference_pins]
  set roots {}
  foreach iterm [[[$block findBTerm $clock_name] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend roots $iterm
    }
  }

  # The clock's port drives its test mux, and the tree starts after it
  set mux [[lindex $roots 0] getInst]
  set tree_net [[$mux findITerm Y] getNet]
  foreach iterm [$tree_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    balance_branch $iterm "$clock_name to $reference" $reference_mean
  }
}
puts "balance: $delay_count delay buffers inserted"
