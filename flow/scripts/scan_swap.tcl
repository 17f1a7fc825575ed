# Scan flop swap

source $::env(FLOW_DIR)/scripts/read_views.tcl
read_db $::env(LEVEL_OUT)/2_1_floorplan.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan controls
set scan_enable [$block findNet scan_en]
set test_mode [$block findNet test_mode]
if {$scan_enable eq "NULL" || $test_mode eq "NULL"} {
  error "scan_swap: scan_en or test_mode net missing"
}

# Swap plain flops for scan flops of the same drive and threshold
# odb swaps only masters with the same pins, so each flop is rebuilt under its own name on the same nets.
# SI sits on scan_en until flow/scan/stitch.tcl links the chains after global placement.
# Only flops without a reset are swapped. The reset synchronisers' two stages reset asynchronously, which no scan
# flop can, so they stay plain and off every chain.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped"

# Move the test input of inferred clock gates to test_mode
# Synthesis ties it low, which would stop every gated register while shifting.
set moved 0
set released {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_input [$inst findITerm SE]
  set net [$test_input getNet]
  if {$net eq $test_mode} continue
  if {$net ne "NULL" && $net ni $released} {
    lappend released $net
  }
  $test_input disconnect
  $test_input connect $test_mode
  incr moved
}
puts "scan_swap: $moved clock gates moved to test_mode"

# Remove tie cells left without a load
foreach net $released {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  foreach tie $ties {
    puts "scan_swap: removed unloaded [$tie getName]"
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# Refuse a plain flop left behind
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    error "scan_swap: [$inst getName] is still a plain flop"
  }
}

write_db $::env(LEVEL_OUT)/2_2_scan.odb
