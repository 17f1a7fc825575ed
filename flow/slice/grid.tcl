# Slice grid

# Cell rails and straps
# The supply pins stay on M6, where the top joins them from M7.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# SRAM supplies
# The macros bring VDD and VSS as M4 bars across their width. With only the slice's M5 straps at 5.4 um above them,
# replay SRAM 1 had the slice's worst drop (1.92%), so straps three times as dense on M5 and twice on M6 cover
# every macro, each M5 strap with a via array on every bar that it crosses.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_64x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.9
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Straps at the cut row ends
# Rows end at each macro's keep-out. Where an end falls just short of a regular M5 strap, the end of the row is fed
# over up to 5.4 um of M1 and M2 rail alone, and a clock buffer placed there had the slice's worst drop (7.15 mV,
# 1.02%). Each cut end gets a strap pair of its own just inside the row.
set block [ord::get_db_block]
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
  add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [format %.3f $offset] \
    -number_of_straps 1 -snap_to_grid
}
puts "grid: M5 strap pairs at [llength [lsort -real -unique $ends]] cut row ends"
