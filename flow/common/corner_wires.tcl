# Wires of each corner
# The kit's extraction rules hold one set of values, the nominal wires.
# Sign-off times the slow corner with the capacitance 12% above them and the
# fast corner 12% below, and keeps the resistance. A view of one corner is
# written from a parasitics file whose capacitance unit says the same, so
# that the views, and the parasitics handed off with them, time the wires as
# sign-off does.
array set ::corner_capacitance_scale {slow 1.12 typical 1.0 fast 0.88}

# Rewrites the capacitance unit of a parasitics file written in picofarads
proc scale_spef_capacitance {spef corner} {
  if {![info exists ::corner_capacitance_scale($corner)]} {
    error "no wire scale for corner $corner"
  }
  set scale $::corner_capacitance_scale($corner)
  set input [open $spef]
  set output [open $spef.scaled w]
  set found 0
  while {[gets $input line] >= 0} {
    if {!$found && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      set line "*C_UNIT $scale PF"
      set found 1
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$found} {
    file delete $spef.scaled
    error "$spef: no line '*C_UNIT 1 PF' to scale"
  }
  file rename -force $spef.scaled $spef
  puts "wires of the $corner corner: capacitance x $scale in $spef"
}

# Estimates of each corner's wires
# Reads the kit's per-layer values from its wire script and sets them again
# for each corner with the capacitance scaled, so that placement, the tree
# and the repairs on estimated wires see the slow corner's heavier and the
# fast corner's lighter wires, as sign-off does.
proc set_corner_wire_estimates {rc_script} {
  set file [open $rc_script]
  set lines [split [read $file] "\n"]
  close $file
  set layers 0
  foreach line $lines {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer r c]} {
      foreach corner {slow fast} {
        set_layer_rc -corner $corner -layer $layer -resistance $r \
          -capacitance [expr {$c * $::corner_capacitance_scale($corner)}]
      }
      incr layers
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> kind r c]} {
      foreach corner {slow fast} {
        set_wire_rc $kind -corner $corner -resistance $r -capacitance [expr {$c * $::corner_capacitance_scale($corner)}]
      }
    }
  }
  if {$layers < 4} {
    error "$rc_script: found $layers layers' values, expected the kit's routing layers"
  }
}

# Extracted wires of each corner
# The routed wires are extracted once with the kit's rules, written out and
# read back for each corner with its scaled capacitance.
proc read_corner_parasitics {rules spef} {
  extract_parasitics -ext_model_file $rules -for_timing
  write_spef $spef
  foreach corner {slow fast} {
    file copy -force $spef $spef.$corner
    scale_spef_capacitance $spef.$corner $corner
    read_spef -corner $corner $spef.$corner
  }
}
