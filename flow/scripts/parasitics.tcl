# Net names and parasitic annotation

# Rename nets that share an instance's name
# The trunk and test control scripts name a buffer and the net that it drives alike. A SPEF reader takes such a
# net's nodes (name:N) for pins of the instance, so the net loses its parasitics. Every session that writes or
# reads a SPEF renames them alike first.
proc rename_instance_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "parasitics: $renamed nets renamed apart from instances"
}

# Read a SPEF for both corners
# Without -corner, read_spef annotates the slow corner alone, and the fast corner then times the routed wires from
# wire loads: the top's routed ECO read +2.9 ps of hold on a path that the fast corner alone reads at -1.7 ps.
proc read_corner_spef {file} {
  foreach corner {slow fast} {
    read_spef -corner $corner $file
  }
}

# Check that the SPEF annotates every driven net
# Only the tree builder's dummy loads may drive no annotated wire, since their outputs have no sink.
proc check_annotation {} {
  sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "parasitics: the annotation report cannot be read"
  }
  set section [lindex [split [string map {"partially unannotated" "\x01"} $report] "\x01"] 0]
  set loaded 0
  foreach line [split $section "\n"] {
    if {[regexp {^ (\S+)$} $line -> pin_name]} {
      set net [get_nets -quiet -of_objects [get_pins $pin_name]]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr loaded
        puts "parasitics: no parasitics on the net of $pin_name"
      }
    }
  }
  puts "parasitics: $unannotated drivers without parasitics ($loaded with loads), $partial partly annotated"
  if {$partial > 0 || $loaded > 0} {
    error "parasitics: the SPEF leaves $partial nets partly and $loaded nets wholly unannotated"
  }
}
