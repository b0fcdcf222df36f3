# Drivers without parasitics
# A spare cell's output stays open until a metal change takes the cell, and
# a metal change leaves open the outputs of the cells whose loads it took
# over, and tie cells on nets without loads. Such pins drive no wire that
# could carry parasitics and are not counted.
# Returns the number of other unannotated drivers and of partly annotated
# ones.
proc unannotated_drivers {} {
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set log [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
    error "unread annotation report"
  }
  set section ""
  set open_outputs 0
  foreach line [split $log \n] {
    set line [string trim $line]
    if {[string match "Found * partially unannotated drivers*" $line]} {
      set section partial
    } elseif {[string match "Found * unannotated drivers*" $line]} {
      set section unannotated
    } elseif {$section eq "unannotated" && [regexp {^\S+/[A-Z_]+$} $line]} {
      set pin [get_pins -quiet $line]
      if {$pin eq ""} {
        error "unread pin in the annotation report: $line"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] == 1} {
        incr open_outputs
      }
    }
  }
  list [expr {$unannotated - $open_outputs}] $partial
}
