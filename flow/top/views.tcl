# Routed top views for chip integration
# VIEW_STEP=write makes one corner's views in a session of its own, since with
# several corners loaded every view gets the slow corner's clock to output.
# VIEW_STEP=check reads them all back in a fresh session.

if {$::env(VIEW_STEP) eq "write"} {
  read_db $::env(BUILD_DIR)/final.odb
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  source $::env(KIT_DIR)/setRC.tcl

  # Parasitics of this corner's wires
  source flow/common/corner_wires.tcl
  set corner $::env(CORNER)
  set spef $::env(VIEW_DIR)/sunflower_pca_$corner.spef
  extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
  write_spef $spef
  scale_spef_capacitance $spef $corner
  read_spef $spef
  source flow/common/annotation.tcl
  lassign [unannotated_drivers] unannotated partial
  if {$unannotated || $partial} {
    error "$spef: $unannotated drivers without parasitics and $partial with only a part"
  }

  source flow/common/constraints.tcl
  read_constraints_after_tree $::env(SDC)

  write_timing_model -library_name sunflower_pca_$corner $::env(VIEW_DIR)/sunflower_pca_$corner.lib
  report_worst_slack -max
  report_worst_slack -min
}

# Abstract, netlist and constraints, which do not depend on the corner
# The abstract blocks Metal1 to Metal5 over the die. Its obstructions on
# TopMetal1, which holds only the supply straps (pins), and on TopMetal2, the
# chip's layer, are dropped. The keep-out stays open on every layer for the
# monitor's lines to the pads.
if {$::env(VIEW_STEP) eq "write" && $corner eq "slow"} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set keep_out {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "TopMetal2"} {
      set keep_out [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($edge) / $microns}
      }]
    }
  }
  if {[llength $keep_out] != 4} {
    error "no keep-out obstruction on TopMetal2 in the final database"
  }
  lassign $keep_out keep_left keep_bottom keep_right keep_top
  set die [$block getDieArea]
  set die_right [expr {double([$die xMax]) / $microns}]
  set die_top [expr {double([$die yMax]) / $microns}]
  set die_rect [format "RECT %g %g %g %g ;" 0 0 $die_right $die_top]
  set open_rects [list \
    [list 0 0 $die_right $keep_bottom] \
    [list 0 $keep_bottom $keep_left $die_top] \
    [list $keep_right $keep_bottom $die_right $die_top]]

  set lef $::env(VIEW_DIR)/sunflower_pca.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file

  # Each whole-die rectangle of the obstruction is split around the keep-out.
  set kept {}
  set obstruction 0
  set layer ""
  set blocked {}
  foreach line $lines {
    set words [string trim $line]
    switch -- [lindex $words 0] {
      OBS {set obstruction 1}
      END {set obstruction 0; set layer ""}
      LAYER {set layer [lindex $words 1]}
    }
    if {$obstruction && $layer in {TopMetal1 TopMetal2}} {
      continue
    }
    if {$obstruction && [lindex $words 0] eq "RECT"} {
      if {[format "RECT %g %g %g %g ;" {*}[lrange $words 1 4]] ne $die_rect} {
        error "$lef: the obstruction on $layer is not the whole die: $words"
      }
      foreach open $open_rects {
        lappend kept [format "        RECT %g %g %g %g ;" {*}$open]
      }
      lappend blocked $layer
      continue
    }
    lappend kept $line
  }
  if {$blocked ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    error "$lef: blocked layers are {$blocked}, not Metal1 to Metal5"
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "abstract: $blocked blocked outside the keep-out $keep_out"

  # Antenna figures of the pins, from this database and the LEFs of the
  # cells, memories and tile
  source scripts/lef_antenna.tcl
  add_antenna_figures $lef $::env(ANTENNA_LEFS)

  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
    $::env(VIEW_DIR)/sunflower_pca.v
  write_sdc $::env(VIEW_DIR)/sunflower_pca.sdc
}

# Views read back
# One instance of the abstract, linked against each corner's model, shows
# that the LEF and every Liberty load and agree on the pins, and that the
# clock to output grows from the fast corner to the slow one.
if {$::env(VIEW_STEP) eq "check"} {
  set corners {fast typical slow}
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_lef $::env(VIEW_DIR)/sunflower_pca.lef
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::env(VIEW_DIR)/sunflower_pca_$corner.lib
  }
  set wrapper $::env(VIEW_DIR)/check/sunflower_pca_view.v
  file mkdir [file dirname $wrapper]
  set file [open $wrapper w]
  puts $file "module sunflower_pca_view;\n  sunflower_pca u_view ();\nendmodule"
  close $file
  read_verilog $wrapper
  link_design sunflower_pca_view

  set master [[ord::get_db] findMaster sunflower_pca]
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$mterm getName]
    }
  }
  set lef_pins [lsort $lef_pins]
  puts [format "abstract: %.2f x %.2f um, %d signal pins" [expr {[$master getWidth] / 1000.0}] \
    [expr {[$master getHeight] / 1000.0}] [llength $lef_pins]]
  set failed 0
  foreach corner $corners {
    set cell [get_lib_cells sunflower_pca_$corner/sunflower_pca]
    set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
    set lib_pins [lsearch -all -inline -not -regexp $lib_pins {^(VDD|VSS)$}]
    if {$lib_pins ne $lef_pins} {
      puts "FAIL $corner: the Liberty's pins differ from the abstract's"
      set failed 1
    }
    puts [format "%s: area %.0f um2, %d pins" $corner [get_property $cell area] [llength $lib_pins]]
  }

  # Clock to output at each corner, the least and the most over the outputs
  foreach clock {clk reg_clk} {
    set vertex [lindex [[get_pins u_view/$clock] vertices] 0]
    set edges [$vertex out_edge_iterator]
    set delays {}
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "Reg Clk to Q"} {
        continue
      }
      foreach arc [$edge timing_arcs] {
        foreach {early late} [$edge arc_delays $arc] corner $corners {
          dict lappend delays $corner $late
        }
      }
    }
    $edges finish
    set previous 0
    foreach corner $corners {
      if {![dict exists $delays $corner]} {
        puts "FAIL $corner: no clock-to-output arc from $clock"
        set failed 1
        continue
      }
      set least [expr {1e9 * [tcl::mathfunc::min {*}[dict get $delays $corner]]}]
      set most [expr {1e9 * [tcl::mathfunc::max {*}[dict get $delays $corner]]}]
      puts [format "%s clock to output, %s: %.3f to %.3f ns over %d arcs" $clock $corner $least $most \
        [llength [dict get $delays $corner]]]
      if {$most <= $previous} {
        puts "FAIL $corner: $clock to output is not slower than at the corner before"
        set failed 1
      }
      set previous $most
    }
  }
  if {$failed} {
    exit 1
  }
  puts "VIEWS PASS"
}
