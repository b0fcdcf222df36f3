# Drivers without parasitics
# A spare cell's output stays open until a metal change takes the cell, so
# it has no net to carry parasitics; such pins are not counted. Returns the
# number of other unannotated drivers and of partly annotated ones.
proc unannotated_drivers {} {
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set log [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
    error "unread annotation report"
  }
  set section ""
  set open_spares 0
  foreach line [split $log \n] {
    set line [string trim $line]
    if {[string match "Found * partially unannotated drivers*" $line]} {
      set section partial
    } elseif {[string match "Found * unannotated drivers*" $line]} {
      set section unannotated
    } elseif {$section eq "unannotated" && [regexp {(^|/)spare_[^/]+/[A-Z]+$} $line]} {
      set net [get_nets -quiet -of_objects [get_pins $line]]
      if {$net eq "" || $net eq "NULL"} {
        incr open_spares
      }
    }
  }
  list [expr {$unannotated - $open_spares}] $partial
}
