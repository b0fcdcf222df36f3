# Metal-only change of a released routed level on its spare cells

set base $::env(ECO_BASE)
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
set summary [open $reports/metal_eco.rpt w]
proc note {line} {
  puts $line
  puts $::summary $line
}

# Release digest
# The base must be the released layout, so its GDS is held to the line of the
# release's manifest that names it (digest, size and path in the hand-off).
set manifest_entry $::env(ECO_MANIFEST_ENTRY)
if {$::env(ECO_MANIFEST) eq ""} {
  error "no release manifest given (ECO_MANIFEST)"
}
set file [open $::env(ECO_MANIFEST)]
set listed ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^([0-9a-f]{64})\s+([0-9]+)\s+(\S+)\s*$} $line -> sum size path] && $path eq $manifest_entry} {
    set listed $sum
  }
}
close $file
if {$listed eq ""} {
  error "$::env(ECO_MANIFEST) lists no $manifest_entry"
}
set digest [lindex [exec sha256sum $base/final.gds] 0]
if {$digest ne $listed} {
  error "$base/final.gds has the digest $digest, but the release's manifest gives $manifest_entry as $listed"
}
note "base: $base, $manifest_entry $digest as in $::env(ECO_MANIFEST)"
note "patch: $::env(ECO_PATCH)"

read_db $base/final.odb
source flow/common/kit.tcl
source flow/common/constraints.tcl
read_constraints_after_tree $::env(SDC)
source flow/common/corner_wires.tcl
if {[info exists ::env(CORNER_WIRES)] && $::env(CORNER_WIRES)} {
  set_corner_wire_estimates $::env(KIT_DIR)/setRC.tcl
}

set block [ord::get_db_block]

# Names
# A patch names cells and nets as the netlist prints them, with bare
# brackets; the database keeps the brackets of a bus bit escaped.
proc database_name {name} {
  string map {\\\[ \[ \\\] \]} $name
}
proc find_inst {name} {
  foreach form [list $name [string map {\[ \\\[ \] \\\]} $name]] {
    set inst [$::block findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}
proc find_net {name} {
  foreach form [list $name [string map {\[ \\\[ \] \\\]} $name]] {
    set net [$::block findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

# Timing of a layout on its own extracted wires, at both corners
proc worst_slacks {spef} {
  read_corner_parasitics $::env(KIT_DIR)/rcx_patterns.rules $spef
  set slacks {}
  foreach corner {slow fast} {
    foreach side {max min} {
      dict set slacks $corner $side [sta::worst_slack -$side -scene $corner]
    }
  }
  return $slacks
}

# Cells, and each net's pins
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set found [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    lappend found {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set pins [$net getName] [lsort $found]
  }
  return $pins
}
set places_before [cell_places]
set pins_before [net_pins]

# Patch
# Lines, with # starting a comment:
#   spare CELL             takes a spare cell, which must be free
#   net NAME               declares a new net
#   connect CELL/PIN NET   moves the pin onto the net
#   disconnect CELL/PIN    leaves the pin open
set kinds {
  dff sg13g2_sdfrbpq_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 inv sg13g2_inv_1
  mux sg13g2_mux2_1 xor sg13g2_xor2_1 xnor sg13g2_xnor2_1 aoi sg13g2_a22oi_1
  oai sg13g2_o21ai_1 buf sg13g2_buf_2 diode sg13g2_antennanp cg sg13g2_slgcp_1
}
set patch $::env(ECO_PATCH)
set file [open $patch]
set lines [split [read $file] "\n"]
close $file

set rejected {}
proc reject {number message} {
  lappend ::rejected "$::patch:$number: $message"
}

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      return 1
    }
  }
  return 0
}

# Whether a clock net is the named net or hangs below it on clock buffers,
# which the tree builder adds
proc gated_by {net name} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[$net getName] eq $name} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# The first load of a net other than a scan input, seen through the hold
# buffers that shift paths get; empty when there is none
proc scan_load {net {depth 0}} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SCD"} {
      continue
    }
    set inst [$load getInst]
    set name "[$inst getName]/[[$load getMTerm] getName]"
    if {$depth < 4 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      set further [scan_load [$output getNet] [expr {$depth + 1}]]
      if {$further ne ""} {
        return "$name, then $further"
      }
      continue
    }
    return $name
  }
  return ""
}

# A spare is free while it stands as the spare stage left it: a gate with its
# inputs tied and its output open, an open diode, a flop with D tied,
# clocked by its cluster's gated clock and driving only scan inputs (through
# hold buffers too), or a clock gate held shut by its cluster's idle enable
# (a flop kept in reset, since the timer takes a tied enable for a stopped
# clock).
proc spare_use {inst cluster kind} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$kind eq "diode"} {
      if {$net ne "NULL"} {
        return "its pin $pin is on net [$net getName]"
      }
      continue
    }
    if {$kind eq "dff"} {
      switch -- $pin {
        D -
        RESET_B {
          if {$net eq "NULL" || ![tie_driven $net]} {
            return "its input $pin is off its tie net"
          }
        }
        CLK {
          if {![gated_by $net spare_${cluster}_gclk]} {
            return "its clock is not the cluster's gated clock spare_${cluster}_gclk"
          }
        }
        Q {
          set load [scan_load $net]
          if {$load ne ""} {
            return "its output Q drives $load"
          }
        }
      }
      continue
    }
    if {$kind eq "cg"} {
      if {$pin eq "GATE" && ($net eq "NULL" || ([$net getName] ne "spare_${cluster}_enable" && ![tie_driven $net]))} {
        return "its enable GATE is off the cluster's idle enable spare_${cluster}_enable"
      }
      continue
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return "its output $pin is on net [$net getName]"
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![tie_driven $net])} {
      return "its input $pin is off its tie net"
    }
  }
  return ""
}

set spares {}
set refused {}
set new_nets {}
set edits {}
set number 0
foreach line $lines {
  incr number
  set comment [string first "#" $line]
  if {$comment >= 0} {
    set line [string range $line 0 [expr {$comment - 1}]]
  }
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set command [lindex $words 0]
  switch -- $command {
    spare {
      if {[llength $words] != 2} {
        reject $number "spare takes one cell: $line"
        continue
      }
      set name [database_name [lindex $words 1]]
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        reject $number "no cell $name"
        continue
      }
      if {![regexp {^spare_(c[0-9]+)_(cg|[a-z]+)[0-9]*$} $name -> cluster kind] || ![dict exists $kinds $kind]} {
        reject $number "$name is not a spare cell (spare_<cluster>_<kind><n>)"
        continue
      }
      if {[[$inst getMaster] getName] ne [dict get $kinds $kind]} {
        reject $number "$name is a [[$inst getMaster] getName], not the spare $kind cell [dict get $kinds $kind]"
        continue
      }
      if {[dict exists $spares $name]} {
        reject $number "$name is taken twice"
        continue
      }
      set use [spare_use $inst $cluster $kind]
      if {$use ne ""} {
        reject $number "$name is occupied: $use"
        lappend refused [$inst getName]
        continue
      }
      dict set spares $name $kind
    }
    net {
      if {[llength $words] != 2} {
        reject $number "net takes one name: $line"
        continue
      }
      set name [database_name [lindex $words 1]]
      if {[find_net $name] ne "NULL" || $name in $new_nets} {
        reject $number "net $name exists already"
        continue
      }
      lappend new_nets $name
    }
    connect -
    disconnect {
      set count [expr {$command eq "connect" ? 3 : 2}]
      if {[llength $words] != $count} {
        reject $number "$command takes [expr {$count - 1}] words: $line"
        continue
      }
      set target [database_name [lindex $words 1]]
      if {![regexp {^(.+)/([^/]+)$} $target -> name pin]} {
        reject $number "$target is not CELL/PIN"
        continue
      }
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        reject $number "no cell $name"
        continue
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        reject $number "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
        continue
      }
      if {[$iterm getSigType] in {POWER GROUND}} {
        reject $number "$name/$pin is a supply pin"
        continue
      }
      if {[$inst getName] in $refused} {
        continue
      }
      if {[string match spare_* [$inst getName]] && ![dict exists $spares [$inst getName]]} {
        reject $number "[$inst getName] is changed but not taken (spare [$inst getName])"
        continue
      }
      if {[$inst isDoNotTouch] && ![dict exists $spares [$inst getName]]} {
        reject $number "[$inst getName] is dont_touch"
        continue
      }
      set net_name ""
      if {$command eq "connect"} {
        set net_name [database_name [lindex $words 2]]
        if {[find_net $net_name] eq "NULL" && $net_name ni $new_nets} {
          reject $number "no net $net_name (a new net needs a net line first)"
          continue
        }
        set net [find_net $net_name]
        if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
          reject $number "$net_name is a supply net"
          continue
        }
      }
      lappend edits [list $number $iterm $net_name]
    }
    default {
      reject $number "unknown command $command"
    }
  }
}
if {[llength $rejected]} {
  foreach message $rejected {
    puts "patch rejected: $message"
  }
  error "patch rejected: [lindex $rejected 0]"
}

set base_slacks [worst_slacks $out/base.spef]

# Edits
# The incremental session of the global router follows each change of a
# pin. Spare gates are dont_touch, which the database holds against any
# change of their pins, so that mark is lifted while they are wired.
global_route -start_incremental
foreach net_name $new_nets {
  odb::dbNet_create $block $net_name
}
set held {}
dict for {name kind} $spares {
  set inst [find_inst $name]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
foreach edit $edits {
  lassign $edit number iterm net_name
  if {[$iterm getNet] ne "NULL"} {
    set old [$iterm getNet]
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend held $old
    }
    $iterm disconnect
  }
  if {$net_name ne ""} {
    set net [find_net $net_name]
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
    $iterm connect $net
  }
}
foreach object $held {
  $object setDoNotTouch 1
}

# Nets whose pins changed
set pins_after [net_pins]
set changed {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend changed $name
  }
}
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name]} {
    lappend changed $name
  }
}

# Every changed net must have exactly one driver if anything reads it. A
# net that nothing reads any more goes, and its driver's output is left open
# as a spare's output stands, so that no driver is left without parasitics.
# A tie cell keeps its net, without wires, since a cell with no pin on a net
# counts as removed from the netlist.
set faults {}
set removed {}
set unloaded_ties {}
foreach name $changed {
  set net [find_net $name]
  if {$net eq "NULL"} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1} {
    lappend faults "net $name has $drivers drivers"
  } elseif {$drivers == 0 && $loads > 0} {
    lappend faults "net $name has $loads loads and no driver"
  } elseif {$loads == 0 && [llength [$net getBTerms]] == 0 && [tie_driven $net]} {
    lappend unloaded_ties $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  } elseif {$loads == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch $kept
    }
    odb::dbNet_destroy $net
  }
}
if {[llength $faults]} {
  error "patch leaves faults: [join $faults {; }]"
}

note "spares taken: [dict size $spares]"
dict for {name kind} $spares {
  note "  $name ($kind)"
}

# Routes of the changed nets
# The router keeps the wires that it finds, so each changed net loses its
# wires first and is routed again from its new pins.
set rerouted [open $reports/metal_eco_nets.txt w]
set routed_again 0
foreach name [lsort $changed] {
  set net [find_net $name]
  if {$net eq "NULL"} {
    puts $rerouted $name
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $rerouted [$net getName]
  incr routed_again
}
close $rerouted
note "nets with changed pins, routed again: $routed_again"
note "nets removed, with no load left: [expr {[llength $removed] ? [join $removed {, }] : {none}}]"
note "tie nets left without loads: [expr {[llength $unloaded_ties] ? [join $unloaded_ties {, }] : {none}}]"

set top_layer $::env(ROUTING_TOP_LAYER)
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer $top_layer \
  -output_drc $reports/metal_eco_drc.rpt -verbose 1

# Checks of the change
# The router may cure an antenna with a cell of its own, which a metal-only
# change can't take, so every cell must stand as before. Antennas left over
# take a spare diode in the patch.
set cells_after [cell_places]
set moved {}
dict for {name place} $cells_after {
  if {![dict exists $places_before $name]} {
    lappend moved "$name added"
  } elseif {[dict get $places_before $name] ne $place} {
    lappend moved "$name changed from [dict get $places_before $name] to $place"
  }
}
dict for {name place} $places_before {
  if {![dict exists $cells_after $name]} {
    lappend moved "$name removed"
  }
}
if {[llength $moved]} {
  error "cells changed: [join [lrange $moved 0 9] {; }]"
}
if {[file size $reports/metal_eco_drc.rpt] > 0} {
  error "the router left violations, listed in $reports/metal_eco_drc.rpt"
}
set antennas [check_antennas -report_file $reports/metal_eco_antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations, listed in $reports/metal_eco_antenna.rpt: wire a spare diode to each net"
}
check_placement -verbose

# Layout and netlist
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/final.v

# Timing against the base
set eco_slacks [worst_slacks $out/final.spef]
note [format "%-22s %9s %9s %9s" "worst slack (ns)" base change eco]
foreach corner {slow fast} {
  foreach side {max min} {
    set before [dict get $base_slacks $corner $side]
    set after [dict get $eco_slacks $corner $side]
    note [format "%-22s %9.3f %+9.3f %9.3f" "[expr {$side eq "max" ? "setup" : "hold"}], $corner" \
      $before [expr {$after - $before}] $after]
  }
}
close $summary

source flow/common/stages.tcl
report_stage metal_eco
