# Kit views at the slow and fast corners

source $::env(PLATFORM_TCL)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Mend the sequential libraries
# OpenSTA passes no rising edge through an ICG whose ENA is held at 1, because the condition on its falling arc
# disables the default arc. A copy without that condition keeps such gates' registers timed, as sign-off does.
proc mended_liberty {lib} {
  if {![string match *_SEQ_* [file tail $lib]]} {
    return $lib
  }
  file mkdir $::env(LEVEL_OUT)/liberty
  set copy $::env(LEVEL_OUT)/liberty/[file tail $lib]
  set input [open $lib]
  set text [read $input]
  close $input
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  return $copy
}

# Read each corner
# The SRAMs have only a typical view, which both corners share; the SDC derates it by 10%.
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(SLOW_MACRO_LIBS)] {
  read_liberty -corner slow [mended_liberty $lib]
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(FAST_MACRO_LIBS)] {
  read_liberty -corner fast [mended_liberty $lib]
}
