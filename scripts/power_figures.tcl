# Standard-cell power of the three bench runs against the specification's ratios

set idle_share 15.0
set quarter_share 40.0
set least_annotated 95.0
set most_unknown 5.0
set runs {workload quarter idle}
set parts {top u_tile0 u_tile1 u_tile2 u_tile3}

set failed 0
proc fail {message} {
  global failed
  set failed 1
  puts "FAIL $message"
}

# Figures of each run, one line a level or tile instance, and the files
# that each level was timed with
foreach file $argv {
  set channel [open $file]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[regexp {^POWER (\S+) (tile|top) from (netlist \S+ \S+ parasitics \S+ \S+ library \S+ activity \S+)$} $line \
          -> run level files]} {
      set sources($run,$level) $files
      continue
    }
    if {![regexp {^POWER (\S+) (\S+) ([0-9.]+) mW, nets (\d+) driven (\d+) annotated (\d+) unknown$} $line \
          -> run part milliwatts driven annotated unknown]} {
      error "$file: unread line: $line"
    }
    set power($run,$part) $milliwatts
    if {$driven == 0 || 100.0 * $annotated / $driven < $least_annotated} {
      fail "$run $part: $annotated of $driven driven nets have simulated activity, less than $least_annotated%"
    }
    if {$annotated > 0 && 100.0 * $unknown / $annotated > $most_unknown} {
      fail "$run $part: $unknown of $annotated nets are unknown for part of the window, more than $most_unknown%"
    }
  }
  close $channel
}
foreach run $runs {
  foreach part $parts {
    if {![info exists power($run,$part)]} {
      error "no power figure for $part in the $run run"
    }
  }
  foreach level {tile top} {
    if {![info exists sources($run,$level)]} {
      error "the $run run names no files of the $level"
    }
  }
}

# Bench runs and files
# Each run's bench log lies beside its figures, and its first line names the
# test, seed and clock period.
foreach file $argv {
  set run [file rootname [file tail $file]]
  set log [file rootname $file].log
  set channel [open $log]
  set bench [split [string trim [read $channel]] "\n"]
  close $channel
  set window {}
  foreach edge {from to} {
    set line [lsearch -inline -regexp $bench "^FIGURE ${run}_${edge}_ns "]
    if {$line eq ""} {
      error "$log: no FIGURE ${run}_${edge}_ns"
    }
    lappend window [lindex $line 2]
  }
  if {"BENCH PASS" ni $bench} {
    error "$log: no BENCH PASS"
  }
  puts [format "run %s: bench %s (%s), window %s to %s ns" $run $log [lindex $bench 0] {*}$window]
  foreach level {tile top} {
    puts "run $run $level: $sources($run,$level)"
  }
}
puts ""

# Table, in mW
puts [format "%-10s %9s %9s %9s %9s %9s %9s %9s" run top u_tile0 u_tile1 u_tile2 u_tile3 tiles design]
foreach run $runs {
  set tiles 0.0
  foreach part [lrange $parts 1 end] {
    set tiles [expr {$tiles + $power($run,$part)}]
  }
  set power($run,tiles) $tiles
  set power($run,design) [expr {$tiles + $power($run,top)}]
  puts [format "%-10s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $run {*}[lmap part $parts {set power($run,$part)}] \
    $tiles $power($run,design)]
}

# Ratios against full load
# The limits hold for the design, and for the four tiles alone, since the
# tile is signed off on its own.
foreach whole {design tiles} {
  foreach {run limit} [list idle $idle_share quarter $quarter_share] {
    set share [expr {100.0 * $power($run,$whole) / $power(workload,$whole)}]
    set text [format "%s %s/workload: %.1f%%, limit %.0f%%" $whole $run $share $limit]
    if {$share > $limit} {
      fail $text
    } else {
      puts "PASS $text"
    }
  }
}
exit $failed
