# Top grid

# Remove row slivers
# A channel that snaps to the site grid and the M5 tracks can leave a few sites between the halos of two slices.
# Their rails reach no strap, so the rows and the tap cells on them go.
set block [ord::get_db_block]
set min_width [expr {2 * [$block getDbUnitsPerMicron]}]
set slivers {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < $min_width} {
    lappend slivers [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    odb::dbRow_destroy $row
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
  lassign [$inst getLocation] x y
  foreach sliver $slivers {
    lassign $sliver x_min x_max y_min y_max
    if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "grid: [llength $slivers] row slivers under 2 um and $removed tap cells on them removed"

# Cell rails and low straps
# The M5 and M6 straps match the slice's pitch and stop at the slice outlines, which block M1 to M6.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Straps at the cut row ends
# Rows end at the slices' outlines and the FIFO SRAMs' keep-outs. Where an end falls just short of a regular M5
# strap, the first 5.2 um of the row is fed along its rails alone, and the FIFO SRAMs' clock gates placed there had
# the top's worst drop (1.60%). Each cut end gets a strap pair of its own just inside the row, as in the slice.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$core xMin]} {
    lappend ends [expr {([$box xMin] - [$core xMin]) / double($dbu) + 0.2}]
  }
  if {[$box xMax] < [$core xMax]} {
    lappend ends [expr {([$box xMax] - [$core xMin]) / double($dbu) - 0.55}]
  }
}
foreach offset [lsort -real -unique $ends] {
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [format %.3f $offset] \
    -number_of_straps 1 -snap_to_grid
}
puts "grid: M5 strap pairs at [llength [lsort -real -unique $ends]] cut row ends"

# Straps over the whole block
# M7 runs across the slices and picks up their M6 supply pins. M7 straps must sit on tracks and use a width from
# the layer's table, so the pair spacing and the pitch are whole multiples of the 0.064 um track pitch. At a pitch
# of 10.88 um the slices' supply current crowded into the few M7 straps near their centres.
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set die_x [expr {[[$block getDieArea] xMax] / double($dbu)}]
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
lassign [$tracks getGridPatternX 0] track_origin track_count track_step
set track_origin [expr {$track_origin / double($dbu)}]
set track_step [expr {$track_step / double($dbu)}]
proc snap_to_track {x} {
  return [expr {$::track_origin + round(($x - $::track_origin) / $::track_step) * $::track_step}]
}

# Find the windows over the macros
# The IR solver feeds a macro's supply pins at their middle, on the macro's centre line. The M6 from that point to
# the nearest V6 of the net took up to 4.4 mV of a slice's drop, so a 7.2 um window around each slice's centre line
# and one over each SRAM column take M7 pairs at a 1.28 um pitch in place of the regular pattern.
set windows {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x_min [expr {[$box xMin] / double($dbu)}]
  set x_max [expr {[$box xMax] / double($dbu)}]
  set centre [expr {($x_min + $x_max) / 2.0}]
  switch [[$inst getMaster] getName] {
    rstore_slice { lappend windows [list [expr {$centre - 3.6}] [expr {$centre + 3.6}] $centre] }
    fakeregfile_64x64 { lappend windows [list [expr {$x_min - 1.0}] [expr {$x_max + 1.0}] $centre] }
  }
}
set windows [lsort -unique $windows]

# Lay the regular pairs outside the windows
# pdngen drops a strap that comes within the pair spacing of a strap from another add_pdn_stripe, so the regular
# pairs keep 0.4 um clear of every window.
set runs {}
set run {}
for {set x [snap_to_track [expr {$core_x + 2.568}]]} {$x + 1.0 < $die_x} {set x [expr {$x + 5.44}]} {
  set clear 1
  foreach window $windows {
    lassign $window from to
    if {$x + 0.912 > $from - 0.4 && $x - 0.272 < $to + 0.4} {
      set clear 0
    }
  }
  if {$clear} {
    lappend run $x
  } elseif {[llength $run]} {
    lappend runs $run
    set run {}
  }
}
if {[llength $run]} {
  lappend runs $run
}
foreach run $runs {
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.44 -starts_with GROUND \
    -offset [format %.3f [expr {[lindex $run 0] - $core_x}]] -number_of_straps [llength $run] -snap_to_grid
}

# Lay the pairs in the windows
# A pair straddles each centre line, so both nets have a strap 0.32 um from the middle of their pins.
set pairs 0
foreach window $windows {
  lassign $window from to centre
  set power [snap_to_track [expr {$centre - 0.32}]]
  set first [expr {int(ceil(($from + 0.272 - $power) / 1.28))}]
  set last [expr {int(floor(($to - 0.912 - $power) / 1.28))}]
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 1.28 -starts_with POWER \
    -offset [format %.3f [expr {$power + 1.28 * $first - $core_x}]] -number_of_straps [expr {$last - $first + 1}] \
    -snap_to_grid
  incr pairs [expr {$last - $first + 1}]
}
puts "grid: M7 in [llength $runs] runs of the regular pattern and $pairs pairs in [llength $windows] windows"

# Bump straps
# M8 and M9 carry nothing but supply. M9 straps are 4 um wide and 1 um apart, so every bump's pad covers two straps
# of its own net. With 1.6 um straps at a 25 um pitch, spreading from the bumps alone took about 10 mV.
# M8 carries the current sideways from the bump columns to the macros' centre lines, and at 2 um straps 1 um apart
# it took up to 5.2 mV. Straps under 0.5 um need only 0.04 um between them, so 0.48 um straps give each net 46% of
# the layer instead of 33%.
add_pdn_stripe -grid top -layer M8 -width 0.48 -spacing 0.04 -pitch 1.04 -offset 0.5
add_pdn_stripe -grid top -layer M9 -width 4.0 -spacing 1.0 -pitch 10.0 -offset 1.5

# Vias between the layers
# Cut pitches are set where pdngen's own arrays break the kit's rules: V6 cuts need 45 nm between them, and
# V8 arrays at the default pitch fail the GDS check. The V8 arrays are also thinned to a 0.25 um pitch, since full
# arrays on every crossing of the wide straps would add about three million cuts.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.25 0.25}

# Slice supplies
# Each slice brings VDD and VSS as M6 straps across its width, which the M7 straps cross.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells rstore_slice
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

# FIFO SRAM supplies
# The macros bring VDD and VSS as M4 bars across their width. The block's M5 straps at 5.4 um left up to 2.7 um of
# M4 between a bar's middle and its via, so wider M5 straps at 0.9 um cover every macro. M6 pairs at half the
# block's pitch, in line with the block's, halve the M5 and M7 runs to an M6 strap over the macro. The block's M6
# pattern meets each macro at a different phase, so each macro has a grid of its own.
set m6_phase [expr {[[$block getCoreArea] yMin] / double($dbu) + 0.513}]
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set y_min [expr {[[$inst getBBox] yMin] / double($dbu)}]
  set offset [expr {fmod(fmod($m6_phase - $y_min, 2.7) + 2.7, 2.7)}]

  # Match the escaped name exactly, since pdngen reads -instances as regular expressions
  set pattern "^[regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&}]\$"
  define_pdn_grid -name sram$index -voltage_domains CORE -macro -instances [list $pattern] -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid sram$index -layer M5 -width 0.312 -spacing 0.072 -pitch 0.9 -offset 0.45
  add_pdn_stripe -grid sram$index -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset [format %.3f $offset]
  add_pdn_connect -grid sram$index -layers {M4 M5}
  add_pdn_connect -grid sram$index -layers {M5 M6}
  add_pdn_connect -grid sram$index -layers {M6 M7} -cut_pitch {0.078 0.078}
  incr index
}
