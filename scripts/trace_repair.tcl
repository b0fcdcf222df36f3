# Repair and hold buffers of a routed level by tree and by the stage that made them

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source scripts/cell_causes.tcl
read_synthesized_names $::env(NETLIST)
set block [ord::get_db_block]

# Stage databases
# Each stage's DEF is read as text for its cell names, since one session
# holds only one design.
set stages {01_floorplan 02_scan 03_pdn 04_stitch 05_place 05_spares 06_groute 07_cts 08_global 09_route 10_fill 11_eco}
set last [lsearch -exact $stages $::env(FINAL_STAGE)]
if {$last < 0} {
  error "unknown final stage $::env(FINAL_STAGE)"
}
set stages [lrange $stages 0 $last]

proc def_cell_names {path} {
  set file [open $path]
  set names [dict create]
  set inside 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      set inside [string match "COMPONENTS *" $line]
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {[regexp {^\s*-\s+(\S+)} $line -> name]} {
      dict set names $name 1
    }
  }
  close $file
  if {![dict size $names]} {
    error "no cells in $path"
  }
  return $names
}

foreach stage $stages {
  set present($stage) [def_cell_names $::env(BUILD_DIR)/$stage.def]
}

# The stage that made a cell
# That is the earliest stage after which every stage holds the cell. A name
# that an earlier stage held and then dropped was used again by a later one,
# and is counted.
set reused 0
proc made_in {name} {
  global stages present reused
  set made {}
  for {set index [expr {[llength $stages] - 1}]} {$index >= 0} {incr index -1} {
    set stage [lindex $stages $index]
    if {![dict exists $present($stage) $name]} {
      break
    }
    set made $stage
  }
  if {$made eq ""} {
    error "$name is not in the [lindex $stages end] database; the final DEF is not its copy"
  }
  for {incr index -1} {$index >= 0} {incr index -1} {
    if {[dict exists $present([lindex $stages $index]) $name]} {
      incr reused
      break
    }
  }
  return $made
}

# Cells by cause
set unknown {}
set traced {"timing, slew and fanout repair" "hold buffers"}
foreach inst [$block getInsts] {
  set kind [cell_cause $inst]
  set cause([$inst getName]) $kind
  if {$kind eq "unknown"} {
    lappend unknown [$inst getName]
  }
}
if {[llength $unknown]} {
  error "[llength $unknown] cells neither in the synthesized netlist nor of a known cause:\
    [join [lrange [lsort $unknown] 0 19] {, }][expr {[llength $unknown] > 20 ? ", ..." : ""}]"
}

# The cell or input port that drives a net, as its kind and object
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {none NULL}
}

proc signal_inputs {inst} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

# A name that synthesis or a step numbered, rather than one from the RTL
proc numbered {name} {
  regexp {(^|\.)(_[0-9]+_|net[0-9]+)$} $name
}

# Numbered nets of a module, as one name
proc module_nets {name} {
  if {[regexp {(^|\.)net[0-9]+$} $name]} {
    return [regsub {[0-9]+$} $name *]
  }
  regsub {_[0-9]+_$} $name {_*_}
}

# Tree of a repair cell
# The chain is followed back from the cell's input through buffers and
# inverters of repair and hold to the first other driver. A gate that repair
# restructured has several inputs, so the tree of such a gate and of the
# buffers behind it starts at its output. Returns the tree's net, its name,
# the kind of its driver and the driver's name. A tree that a port buffer
# drives takes the port's name, and one on a numbered register output the
# register's.
proc tree_of {inst} {
  global cause traced
  set steps 0
  while {[incr steps] < 1000} {
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      set net [string map {\\ {}} [[output_net $inst] getName]]
      return [list $net $net "repair gate" [$inst getName]]
    }
    set net [[lindex $inputs 0] getNet]
    set name [string map {\\ {}} [$net getName]]
    lassign [driver_of $net] driver_type driver
    if {$driver_type eq "none"} {
      return [list $name $name undriven -]
    }
    if {$driver_type eq "port"} {
      return [list $name [$driver getName] port [$driver getName]]
    }
    set kind $cause([$driver getName])
    if {$kind in $traced} {
      set inst $driver
      continue
    }
    set driver_name [string map {\\ {}} [$driver getName]]
    switch -- $kind {
      "port buffers" {
        set label $name
        foreach bterm [[[lindex [signal_inputs $driver] 0] getNet] getBTerms] {
          set label [$bterm getName]
        }
        return [list $name $label "port buffer" $driver_name]
      }
      "synthesized logic" {
        if {[$driver findITerm Q] eq "NULL"} {
          return [list $name $name gate $driver_name]
        }
        set label $name
        if {[numbered $label]} {
          regsub {\$.*$} $driver_name {} label
        }
        return [list $name $label register $driver_name]
      }
      default {
        set driver_kind [dict get {
          "tie cells" "tie cell"
          "clock tree buffers and inverters" "clock buffer"
          "scan enable tree buffers" "scan tree buffer"
          "reset tree buffers" "reset tree buffer"
          "spare cells" "spare cell"
          "scan lockup latch" "lockup latch"
          macros macro
        } $kind]
        return [list $name $name $driver_kind $driver_name]
      }
    }
  }
  error "no end to the repair chain through [$inst getName]"
}

# Trees of one cause
# A tree of fewer than 20 cells on a numbered net joins the other numbered
# nets of its module, and trees whose names differ only in bus indices share
# a row, as long as their drivers are of one kind.
set tree_rows 20
set single_tree_least 20
foreach title {"Timing, slew and fanout repair" "Hold buffers"} kind $traced {
  set members {}
  array unset tree_size
  foreach inst [$block getInsts] {
    if {$cause([$inst getName]) ne $kind} {
      continue
    }
    lassign [tree_of $inst] net label driver_kind driver
    lappend members [list $net $label $driver_kind $driver [made_in [$inst getName]]]
    incr tree_size($net)
  }

  set rows [dict create]
  set drivers [dict create]
  set by_stage [dict create]
  set steps_used {}
  foreach member $members {
    lassign $member net label driver_kind driver stage
    if {[numbered $label] && $tree_size($net) < $single_tree_least} {
      set label [module_nets $label]
    }
    set key [list [regsub -all {\[[0-9]+\]} $label {[*]}] $driver_kind]
    dict incr rows $key
    dict lappend drivers $key $driver
    dict incr by_stage $key,$stage
    dict incr by_stage all,$stage
    if {$stage ni $steps_used} {
      lappend steps_used $stage
    }
  }
  set steps_used [lmap stage $stages {expr {$stage in $steps_used ? $stage : [continue]}}]

  puts ""
  puts "$title: [llength $members] cells in [array size tree_size] trees, [dict size $rows] rows"
  if {![llength $members]} {
    continue
  }

  # Rows, largest first, the rest summed in one
  set ranked [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $rows]]
  set table {}
  set rest_rows 0
  set rest_count 0
  set rest_cells [lmap stage $steps_used {expr 0}]
  set rank 0
  foreach {key count} $ranked {
    lassign $key group driver_kind
    set cells [lmap stage $steps_used {
      expr {[dict exists $by_stage $key,$stage] ? [dict get $by_stage $key,$stage] : 0}
    }]
    if {[incr rank] > $tree_rows} {
      incr rest_rows
      incr rest_count $count
      set rest_cells [lmap sum $rest_cells cell $cells {expr {$sum + $cell}}]
      continue
    }
    set names [lsort -unique [dict get $drivers $key]]
    if {[llength $names] > 1} {
      set driver "[llength $names] ${driver_kind}s"
    } elseif {$driver_kind eq "port"} {
      set driver port
    } else {
      set driver "$driver_kind [lindex $names 0]"
    }
    lappend table [list $group $driver $count {*}$cells]
  }
  if {$rest_rows} {
    lappend table [list "$rest_rows more rows" "" $rest_count {*}$rest_cells]
  }
  lappend table [list all "" [llength $members] {*}[lmap stage $steps_used {dict get $by_stage all,$stage}]]

  set tree_width 4
  set driver_width 6
  foreach row $table {
    set tree_width [expr {max($tree_width, [string length [lindex $row 0]])}]
    set driver_width [expr {max($driver_width, [string length [lindex $row 1]])}]
  }
  set layout "%-${tree_width}s  %-${driver_width}s  %6s[string repeat { %10s} [llength $steps_used]]"
  puts [format $layout Tree Driver Cells {*}$steps_used]
  foreach row $table {
    puts [format $layout {*}$row]
  }
  set idle [lmap stage [lrange $stages [lsearch -exact $stages 04_stitch] end] {
    expr {$stage in $steps_used ? [continue] : $stage}
  }]
  if {[llength $idle]} {
    puts "none made in [join $idle {, }]"
  }
}
puts ""
puts "names that an earlier stage had used and dropped: $reused"
