# Rotation tile views for the top, one corner a session

read_db $::env(BUILD_DIR)/$::env(VIEW_SOURCE).odb
foreach lib $::env(LIBS) {
  read_liberty $lib
}
source $::env(KIT_DIR)/setRC.tcl
source flow/common/constraints.tcl
read_constraints $::env(SDC)

estimate_parasitics -global_routing
write_timing_model -library_name rotation_tile_$::env(CORNER) \
  $::env(VIEW_DIR)/rotation_tile_$::env(CORNER).lib

# The outline, pins and blockages do not depend on the corner
# Metal5 carries only the supply straps, which are pins, so its blanket
# obstruction is taken out and the top may route Metal5 between the straps.
if {$::env(CORNER) eq "slow"} {
  set lef $::env(VIEW_DIR)/rotation_tile.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obstruction 0
  set skip 0
  foreach line $lines {
    set word [lindex $line 0]
    if {$word eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $word eq "END"} {
      set in_obstruction 0
      set skip 0
    } elseif {$in_obstruction && $word eq "LAYER"} {
      set skip [expr {[lindex $line 1] eq "Metal5"}]
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}
