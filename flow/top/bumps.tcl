# Bump feed points for the IR analysis

# Read the gridded top
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(LEVEL_OUT)/$::env(BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Collect the M9 straps of each supply
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "bumps: no $net_name net"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net_name [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {[llength [dict get $straps $net_name]] == 0} {
    error "bumps: $net_name has no M9 strap"
  }
}

# Place the bumps
# Bumps stand on a 50 um grid from (25, 25) over the whole block, VDD and VSS alternating like a checkerboard. A bump
# lands on every M9 strap of its own net under its 20 um pad, so it is given as points every 2 um along each of
# those straps. A single point per bump put its whole current through one M9 node, and the drop beside the bumps read
# over 100 mV.
set pitch 50.0
set pad_half_width 10.0
set point_step 2.0
set points [dict create VDD {} VSS {}]
set column 0
for {set x 25.0} {$x < $die_width} {set x [expr {$x + $pitch}]} {
  set row 0
  for {set y 25.0} {$y < $die_height} {set y [expr {$y + $pitch}]} {
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set straps_under 0
    foreach box [dict get $straps $net_name] {
      lassign $box x0 y0 x1 y1
      set centre [expr {($x0 + $x1) / 2.0}]
      if {abs($centre - $x) > $pad_half_width || $y < $y0 || $y > $y1} continue
      for {set offset -$pad_half_width} {$offset <= $pad_half_width} {set offset [expr {$offset + $point_step}]} {
        set point_y [expr {$y + $offset}]
        if {$point_y < $y0 || $point_y > $y1} continue
        dict lappend points $net_name [format {["M9", %.3f, %.3f]} $centre $point_y]
      }
      incr straps_under
    }
    if {!$straps_under} {
      error [format "bumps: no %s strap under the bump at (%.1f, %.1f)" $net_name $x $y]
    }
    incr row
  }
  incr column
}
foreach net_name {VDD VSS} {
  dict set points $net_name [lsort -unique [dict get $points $net_name]]
}

# Write the sources
set out [open $::env(BUMP_TOML) w]
puts $out "# Bump feed points of the top, written by flow/top/bumps.tcl from the gridded top (make bumps-top)"
puts $out [format "# Die %.3f x %.3f um, bumps at a %.0f um pitch from (25, 25), VDD and VSS alternating, %.0f um pads" \
  $die_width $die_height $pitch [expr {2 * $pad_half_width}]]
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  puts $out "sources.$net_name = \["
  foreach point [dict get $points $net_name] {
    puts $out "  $point,"
  }
  puts $out "\]"
  puts "bumps: $net_name [llength [dict get $points $net_name]] feed points"
}
close $out
puts "bumps: wrote $::env(BUMP_TOML)"
