# Standard-cell power of one level over a simulated window

set run $::env(RUN)
set level $::env(LEVEL)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach library $::env(LIBS) {
  read_liberty $library
}

# Final netlist of one level with its built tree and extracted parasitics,
# the tile once for each of its instances
read_verilog $::env(NETLIST)
if {$level eq "tile"} {
  link_design rotation_tile
  set instances {u_tile0 u_tile1 u_tile2 u_tile3}
} else {
  link_design sunflower_pca
  set instances {{}}
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Every driver must have its parasitics.
source flow/common/annotation.tcl
lassign [unannotated_drivers] unannotated partial
if {$unannotated || $partial} {
  error "$::env(SPEF): $unannotated drivers without parasitics and $partial with only a part"
}

# Net activity of the window, by instance path
# The simulator writes every net's time at 0, 1 and X and its toggle count.
# Names lose their escapes, as the timer's full names carry none.
set time_unit {fs 1e-6 ps 1e-3 ns 1.0 us 1e3}
set activity {}
set path {}
set duration_ns 0.0
set channel [open $::env(SAIF)]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> net zero one unknown toggles]} {
    dict set activity [join [lrange $path 0 end-1] /] [string map {\\ {}} $net] [list $zero $one $unknown $toggles]
  } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
    lappend path [string map {\\ {}} $name]
  } elseif {$line eq "(NET"} {
    lappend path NET
  } elseif {$line eq ")"} {
    set path [lrange $path 0 end-1]
  } elseif {[regexp {^\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)$} $line -> scale unit]} {
    set tick_ns [expr {$scale * [dict get $time_unit $unit]}]
  } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> ticks]} {
    set duration_ns [expr {$ticks * $tick_ns}]
  } elseif {![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VENDOR|PROGRAM_VERSION|DATE|DIVIDER) ?} $line]} {
    error "$::env(SAIF): unread line: $line"
  }
}
close $channel
if {$duration_ns <= 0.0} {
  error "$::env(SAIF): no duration"
}
puts [format "window %.1f ns" $duration_ns]

# Every driven net takes its toggle rate and its share of time at 1 from the
# window, set on its drivers, from which the timer carries it to the loads.
proc annotate {nets} {
  global duration_ns
  set driven 0
  set annotated 0
  set unknown 0
  foreach net [get_nets *] {
    set drivers {}
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[$pin is_driver]} {
        lappend drivers $pin
      }
    }
    $iterator finish
    if {![llength $drivers]} {
      continue
    }
    incr driven
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $nets $name]} {
      continue
    }
    lassign [dict get $nets $name] zero one unknown_time toggles
    if {$unknown_time > 0} {
      incr unknown
    }
    set duty [expr {$zero + $one > 0 ? double($one) / ($zero + $one) : 0.5}]
    foreach pin $drivers {
      set_power_activity -pins $pin -density [expr {$toggles / $duration_ns}] -duty $duty
    }
    incr annotated
  }
  list $driven $annotated $unknown
}

# Files of this run, named in the report with their digests
proc digest {file} {
  lindex [exec sha256sum $file] 0
}
puts [format "POWER %s %s from netlist %s %s parasitics %s %s library %s activity %s" $run $level \
  $::env(NETLIST) [digest $::env(NETLIST)] $::env(SPEF) [digest $::env(SPEF)] \
  [file tail [lindex $::env(LIBS) 0]] $::env(SAIF)]

# Report
# Standard-cell power leaves out the macro and pad groups: the memories and,
# at the top, the tiles.
set scope $::env(SAIF_SCOPE)
foreach instance $instances {
  set instance_path [string trimright "$scope/$instance" /]
  if {![dict exists $activity $instance_path]} {
    error "$::env(SAIF): no activity for $instance_path"
  }
  lassign [annotate [dict get $activity $instance_path]] driven annotated unknown
  puts "$instance_path: $annotated of $driven driven nets annotated, $unknown of them unknown for a while"
  report_power
  set power [sta::design_power [sta::cmd_scene]]
  set total [lindex $power 3]
  set macro [lindex $power 19]
  set pad [lindex $power 23]
  set name [expr {$instance eq "" ? "top" : $instance}]
  puts [format "POWER %s %s %.4f mW, nets %d driven %d annotated %d unknown" $run $name \
    [expr {1e3 * ($total - $macro - $pad)}] $driven $annotated $unknown]
}
