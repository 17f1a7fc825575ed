# Clock balance between the clocks, with the blocks' latency reported

# Hang the root gates on the root net
# The tree is built without them, so that they take the clock straight from the root mux.
if {[info exists ::env(CTS_STRUCTURE)]} {
  set root_net ""
  foreach iterm [[$block findNet clock_port_column] getITerms] {
    if {![$iterm isOutputSignal]} {
      set root_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} continue
    [$inst findITerm CLK] connect $root_net
    puts "balance: [$inst getName] on the root net [$root_net getName]"
  }
}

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
set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set delay_step $::env(CTS_DELAY_STEP_PS)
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

# Put a given buffer in front of one input pin
proc insert_delay_master {iterm buffer} {
  global block
  set net [$iterm getNet]
  set buffered [odb::dbNet_create $block [$buffer getName]_clk]
  $iterm disconnect
  $iterm connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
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

# Bring one branch to a target arrival
# The count is rounded from the delay buffer's first estimate and corrected once.
proc balance_branch {iterm label target} {
  set registers [registers_below [$iterm getInst]]
  for {set pass 0} {$pass < 2} {incr pass} {
    set mean [mean_arrival $registers]
    if {$mean eq ""} {
      puts "balance: $label has no timed registers below it"
      return
    }
    set count [expr {int(floor(($target - $mean) / $::delay_step + 0.5))}]
    if {$count <= 0} break
    insert_delay $iterm $count
    estimate_parasitics -placement
  }
  puts [format "balance: %-48s %4d registers, mean %.1f ps against %.1f ps" $label [llength $registers] \
    [mean_arrival $registers] $target]
}

# Balance the leaves of the root clock
# Gated branches pass one or two clock gates more than the registers on the free clock, which the tree builder
# does not balance. Each leaf whose registers are clocked well before most of the top's gets a chain of small
# buffers between its net and its registers, which leaves the rest of the net, and any branch below it, alone.
# The last buffer of a chain is a clock buffer that drives the leaf's registers.
# The chain is lengthened once from the delay that its first buffers gave.
if {[info exists ::env(CTS_LEAF_BALANCE)]} {
  set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_BALANCE_BUFFER)]
  set leaf_driver [[ord::get_db] findMaster $::env(CTS_LEAF_DRIVE_BUFFER)]

  # Root instance of a clock net, through buffers and clock gates
  proc clock_root {net} {
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        return [$inst getName]
      }
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      set net [$input getNet]
      if {$net eq "NULL"} {
        return ""
      }
    }
  }

  # Register clock pins on a net
  proc register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
        lappend pins $iterm
      }
    }
    return $pins
  }

  # Mean arrival at a list of instance terms
  proc mean_of_iterms {iterms} {
    set pins {}
    foreach iterm $iterms {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    return [mean_arrival $pins]
  }

  # Group the root clock's registers by leaf
  foreach iterm [[$block findNet clock_port_column] getITerms] {
    if {![$iterm isOutputSignal]} {
      set root_mux [$iterm getInst]
    }
  }
  set leaves {}
  set arrivals {}
  foreach net [$block getNets] {
    set pins [register_pins $net]
    if {![llength $pins] || [clock_root $net] ne [$root_mux getName]} continue
    lappend leaves $net
    foreach iterm $pins {
      set arrival [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
      if {[string is double -strict $arrival]} {
        lappend arrivals $arrival
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  set leaf_target [lindex $arrivals [expr {int([llength $arrivals] * $::env(CTS_LEAF_BALANCE) / 100.0)}]]
  puts [format "balance: %d root clock registers on %d leaves from %.1f to %.1f ps, leaves brought to %.1f ps" \
    [llength $arrivals] [llength $leaves] [lindex $arrivals 0] [lindex $arrivals end] $leaf_target]

  # Put a chain in front of each early leaf's registers
  set chains [dict create]
  set total 0
  foreach net $leaves {
    set pins [register_pins $net]
    set mean [mean_of_iterms $pins]
    if {$mean >= $leaf_target - $::env(CTS_LEAF_TOLERANCE_PS)} continue
    set count [expr {max(1, int(floor(($leaf_target - $mean) / $::env(CTS_LEAF_BUFFER_PS) + 0.5)))}]
    lassign [centre_of $pins] x y
    set chain_net [odb::dbNet_create $block balance_leaf_[incr delay_count]]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $chain_net
    }
    set first ""
    for {set k 0} {$k < $count} {incr k} {
      set master [expr {$k == 0 ? $leaf_driver : $leaf_master}]
      set buffer [odb::dbInst_create $block $master balance_[incr delay_count]]
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      if {$first eq ""} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $chain_net
        set first $buffer
      } else {
        insert_delay_master [$first findITerm A] $buffer
      }
    }
    dict set chains [$chain_net getName] [list $first $count $mean]
    incr total $count
  }
  estimate_parasitics -placement
  puts "balance: $total leaf delay buffers on [dict size $chains] leaves"

  # Lengthen each chain from the delay that it gave
  set total 0
  dict for {name entry} $chains {
    lassign $entry first count before
    set pins [register_pins [$block findNet $name]]
    set mean [mean_of_iterms $pins]
    set step [expr {max(5.0, ($mean - $before) / $count)}]
    set more [expr {int(floor(($leaf_target - $mean) / $step + 0.5))}]
    if {$more <= 0} continue
    lassign [$first getLocation] x y
    for {set k 0} {$k < $more} {incr k} {
      set buffer [odb::dbInst_create $block $leaf_master balance_[incr delay_count]]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      insert_delay_master [$first findITerm A] $buffer
    }
    incr total $more
  }
  estimate_parasitics -placement
  set arrivals {}
  foreach net $leaves {
    foreach iterm [register_pins $net] {
      lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
    }
  }
  foreach name [dict keys $chains] {
    foreach iterm [register_pins [$block findNet $name]] {
      lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  puts [format "balance: %d more leaf delay buffers, root clock registers now from %.1f to %.1f ps" $total \
    [lindex $arrivals 0] [lindex $arrivals end]]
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

# Bring the blocks' registers to the top's registers
# A block whose registers are clocked before the top's gets delay buffers at the start of its trunk, so that paths
# across its ports see the same clock at both ends. A block that is later is reported.
set top_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} {
    lappend top_pins [get_pins [$inst getName]/CLK]
  }
}
set top_mean [mean_arrival $top_pins]
puts [format "balance: top registers at %.1f ps on average, blocks' registers at %.1f ps" $top_mean $target]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $block_latency $master]} continue
  set pin [$inst findITerm $::env(CTS_BLOCK_CLOCK_PIN)]
  set trunk_start $pin
  set driver [[$pin getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set trunk_start [[$driver getInst] findITerm A]
    set driver [[$trunk_start getNet] getFirstOutput]
  }
  for {set pass 0} {$pass < 2} {incr pass} {
    set arrival [expr {[get_property [get_pins [$inst getName]/$::env(CTS_BLOCK_CLOCK_PIN)] arrival_max_rise] + \
      [dict get $block_latency $master]}]
    set count [expr {int(floor(($top_mean - $arrival) / $delay_step + 0.5))}]
    if {$count <= 0} break
    insert_delay $trunk_start $count
    estimate_parasitics -placement
  }
  set arrival [expr {[get_property [get_pins [$inst getName]/$::env(CTS_BLOCK_CLOCK_PIN)] arrival_max_rise] + \
    [dict get $block_latency $master]}]
  puts [format "balance: %s registers at %.1f ps against the top's %.1f ps" [$inst getName] $arrival $top_mean]
}

# Port behind a net
# Placement repair can put buffers on the long wire from a clock port to its mux, so the walk passes them.
proc port_behind {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Balance the other clocks to the registers that they meet
foreach {clock_name reference} $::env(CTS_BALANCE_CLOCKS) {
  set reference_pins [get_pins -hierarchical $reference.*/CLK]
  set reference_mean [mean_arrival $reference_pins]

  # The clock's port drives its test mux, through repair buffers, and the tree starts after the mux
  # A port that also feeds logic as data has a buffer beside the mux, so the one gate among its sinks is the mux.
  set net [[$block findBTerm $clock_name] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set roots {}
    set gates {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend roots $iterm
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend gates $iterm
        }
      }
    }
    if {[llength $gates] == 1} {
      set roots $gates
      break
    }
    set first [[lindex $roots 0] getInst]
    if {[llength $roots] != 1 || ![string match BUF* [[$first getMaster] getName]]} break
    set net [[$first findITerm Y] getNet]
  }
  set mux [[lindex $roots 0] getInst]
  set tree_net [[$mux findITerm Y] getNet]
  foreach iterm [$tree_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    balance_branch $iterm "$clock_name to $reference" $reference_mean
  }

  # Balance the tree builder's copies of the mux
  # The tree builder copies a mux for far registers (cts::TritonCTS::cloneClockGaters), feeds the copy from the
  # port's repair buffers and gives its net no tree: 34 registers sat 312 ps before the rest of axi_clk. Each copy
  # drives its sinks through a root buffer with delay buffers ahead of it, behind the copy rather than on its clock
  # input, since in shift the scan clock reaches those registers through the copy too.
  set clock_pin [[[lindex $roots 0] getMTerm] getName]
  foreach inst [$block getInsts] {
    if {[$inst getName] eq [$mux getName] || [[$inst getMaster] getName] ne [[$mux getMaster] getName]} continue
    set input [$inst findITerm $clock_pin]
    if {[$input getNet] eq "NULL" || [port_behind [$input getNet]] ne $clock_name} continue
    set copy_net [[$inst findITerm Y] getNet]
    set sinks {}
    foreach iterm [$copy_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
    if {![llength $sinks]} continue
    set name root_[$inst getName]
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block $root_master $name]
    lassign [centre_of $sinks] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set short [odb::dbNet_create $block ${name}_in]
    [$inst findITerm Y] disconnect
    [$inst findITerm Y] connect $short
    [$buffer findITerm A] connect $short
    [$buffer findITerm Y] connect $copy_net
    estimate_parasitics -placement
    balance_branch [$buffer findITerm A] "$clock_name to $reference at [$inst getName]" $reference_mean
  }
}

# Match the scan clock at the other clock muxes
# In shift the scan clock replaces every clock at its mux, through a gate with test_mode. Each other gate gets delay
# buffers on its scan clock input, so that the scan clock reaches its mux as much later than the root mux as the
# mux's own clock does in func.
if {[info exists ::env(CTS_SCAN_PORT)]} {
  create_clock -name scan_probe -period 5000 [get_ports $::env(CTS_SCAN_PORT)]
  set_propagated_clock [get_clocks scan_probe]
  set scan_net [[[$block findInst scan_clock_trunk0] findITerm A] getNet]

  # Arrival at an instance term
  proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  }

  # The mux input that a clock port reaches without the scan clock
  proc clock_input {mux scan_port} {
    foreach iterm [$mux getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set port [port_behind [$iterm getNet]]
      if {$port ne "" && $port ne $scan_port} {
        return $iterm
      }
    }
    return ""
  }

  # Offset of the scan clock against a mux's own clock, from the scan gate's input
  proc scan_offset {scan_pin {clock_pin ""}} {
    foreach iterm [[[[$scan_pin getInst] getFirstOutput] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        set mux [$iterm getInst]
      }
    }
    if {$clock_pin eq ""} {
      set clock_pin [clock_input $mux $::env(CTS_SCAN_PORT)]
    }
    if {$clock_pin eq ""} {
      error "balance: [$mux getName] takes the scan clock but no other clock"
    }
    return [expr {[pin_arrival $scan_pin] - [pin_arrival $clock_pin]}]
  }

  set trunks {}
  foreach inst [$block getInsts] {
    if {[string match scan_clock_trunk* [$inst getName]]} {
      lappend trunks [$inst getName]
    }
  }
  set last_trunk [$block findInst [lindex [lsort -dictionary $trunks] end]]
  foreach iterm [[[$last_trunk findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set root_scan_pin $iterm
    }
  }
  foreach iterm [[$block findNet clock_port_column] getITerms] {
    if {![$iterm isOutputSignal]} {
      set root_clock_pin $iterm
    }
  }
  set root_offset [scan_offset $root_scan_pin $root_clock_pin]
  foreach scan_pin [$scan_net getITerms] {
    if {[$scan_pin isOutputSignal] || [string match BUF* [[[$scan_pin getInst] getMaster] getName]]} continue
    for {set pass 0} {$pass < 2} {incr pass} {
      set count [expr {int(floor(($root_offset - [scan_offset $scan_pin]) / $delay_step + 0.5))}]
      if {$count <= 0} break
      insert_delay $scan_pin $count
      estimate_parasitics -placement
    }
    puts [format "balance: scan clock %.1f ps behind the clock at %s, %.1f ps at the root mux" \
      [scan_offset $scan_pin] [[$scan_pin getInst] getName] $root_offset]
  }
}
puts "balance: $delay_count delay buffers inserted"

# Size up clock drivers whose sinks see a slow edge
# The tree builder leaves a few leaves spread over 100 um and more, and the balance drives each leaf from a
# four-drive buffer: one such leaf had 111.6 ps of slew at the slow corner (ack_toggle). Each clock buffer whose
# sinks see more than CTS_SLEW_PS is moved up the list of clock buffers until they don't.
set sizes {BUFx2 BUFx4 BUFx8 BUFx12f BUFx16f}
set resized 0
for {set pass 0} {$pass < [llength $sizes]} {incr pass} {
  estimate_parasitics -placement
  set slow [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $::env(CTS_SLEW_PS)} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst eq "NULL"} continue
      if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} continue
      set next [lsearch $sizes $size]
      if {$next >= 0 && $next < [llength $sizes] - 1} {
        dict set slow [$inst getName] [lindex $sizes [expr {$next + 1}]]$suffix
      }
    }
  }
  if {![dict size $slow]} break
  dict for {name master} $slow {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  incr resized [dict size $slow]
}
puts "balance: $resized clock buffers sized up for a slew of at most $::env(CTS_SLEW_PS) ps"
