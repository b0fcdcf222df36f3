# Flat timing across the hierarchy, against each level alone
# SCOPE=tile or top times one level alone; SCOPE=flat times the top's final
# netlist with the routed tile's netlist in every tile instance. Each writes
# its figures to OUTPUT. SCOPE=summary (in tclsh) tabulates them.

if {$::env(SCOPE) ne "summary"} {
  set scope $::env(SCOPE)
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

  # Inputs
  set inputs [concat $::env(LIBS) $::env(SDC) $::env(TILE_NETLIST) $::env(TILE_SPEF) $::env(TOP_NETLIST) \
    $::env(TOP_SPEF) $::env(TILE_LIB) $::env(BASELINES)]
  foreach file $inputs {
    if {![file isfile $file]} {
      error "missing input: $file"
    }
  }

  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  switch $scope {
    tile {
      read_verilog $::env(TILE_NETLIST)
      link_design rotation_tile
      set spefs [list {} $::env(TILE_SPEF)]
    }
    top {
      read_liberty $::env(TILE_LIB)
      read_verilog $::env(TOP_NETLIST)
      link_design sunflower_pca
      set spefs [list {} $::env(TOP_SPEF)]
    }
    flat {
      read_verilog $::env(TILE_NETLIST)
      read_verilog $::env(TOP_NETLIST)
      link_design sunflower_pca
      set spefs [list {} $::env(TOP_SPEF)]
      foreach tile $tiles {
        lappend spefs $tile $::env(TILE_SPEF)
      }
    }
  }

  # Parasitics, each tile instance from its own copy of the tile's file
  # A warning while reading, such as a net that the netlist lacks, stops the
  # run, since the timer would go on without that part. Two tied pins of a
  # tile may share one tie cell at the top, so their two nets inside the tile
  # become one net here: the reader then sums their entries (STA-3280) and
  # counts a capacitor between them at both ends (STA-3493), which is right
  # for one net. Those two warnings pass on nets that a tie cell drives.
  proc tied {net} {
    if {$net eq ""} {
      return 0
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
        return 1
      }
    }
    return 0
  }
  foreach {path spef} $spefs {
    utl::teeStringBegin
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
    set log [utl::teeStringEnd]
    foreach warning [regexp -all -inline {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $log] {
      if {$path ne "" && [regexp {STA-3280\] [^:]+: several entries for (\S+) are summed} $warning -> name]
          && [tied [get_nets -quiet $name]]} {
        continue
      }
      if {$path ne "" && [regexp {STA-3493\] [^:]+: a capacitor joins two nodes of net (\S+) and} $warning -> name]
          && [tied [get_nets -quiet -of_objects [get_pins -quiet "$path/$name"]]]} {
        continue
      }
      error "$spef: $warning"
    }
  }

  # Every driver must have its parasitics before the constraints are timed.
  source flow/common/annotation.tcl
  lassign [unannotated_drivers] unannotated partial
  if {$unannotated || $partial} {
    error "$unannotated drivers without parasitics and $partial with only a part"
  }

  # Constraints against the built tree
  # The top alone first times its tiles' models once, so that the timer's
  # note on their tied strap pins goes to the log and not into the strict
  # reading of the constraints.
  source flow/common/constraints.tcl
  if {$scope eq "top"} {
    report_worst_slack -max
  }
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]

  # Unconstrained endpoints, by name
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [utl::teeStringEnd]
  set unconstrained {}
  set count 0
  set listing 0
  foreach line [split $log "\n"] {
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> count]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      lappend unconstrained $name
    } else {
      set listing 0
    }
  }
  if {$count != [llength $unconstrained]} {
    error "unread endpoint report: $count unconstrained, [llength $unconstrained] listed"
  }

  # Worst slack of the paths that a query selects, in ns
  proc worst {delay args} {
    set least {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$least eq "" || $slack < $least} {
        set least $slack
      }
    }
    return $least
  }

  # Figures: every path, then those inside the tiles and those that pass
  # a tile's ports
  set figures {}
  if {$scope eq "flat"} {
    foreach tile $tiles {
      set tile_registers($tile) {}
    }
    foreach register [all_registers -cells] {
      if {[regexp {^(u_tile[0-3])/} [get_full_name $register] -> tile]} {
        lappend tile_registers($tile) $register
      }
    }
  }
  foreach {side delay} {setup max hold min} {
    dict set figures ${side}_wns [worst $delay]
    dict set figures ${side}_tns [total_negative_slack -$delay]
    switch $scope {
      tile {
        set registers [all_registers]
        dict set figures ${side}_inside [worst $delay -from $registers -to $registers]
        set from_ports [worst $delay -from [all_inputs]]
        set to_ports [worst $delay -to [all_outputs]]
        dict set figures ${side}_ports [expr {min($from_ports, $to_ports)}]
      }
      flat {
        set inside {}
        foreach tile $tiles {
          lappend inside [worst $delay -from $tile_registers($tile) -to $tile_registers($tile)]
        }
        dict set figures ${side}_inside [tcl::mathfunc::min {*}$inside]
        dict set figures ${side}_ports [worst $delay -through [get_pins [lmap tile $tiles {string cat $tile/*}]]]
      }
    }
  }
  dict for {name value} $figures {
    if {![string is double -strict $value] || $value != $value || abs($value) > 1e6} {
      error "no figure for $name: '$value'"
    }
  }

  # Worst setup and hold paths of the flat design, by name, beside the figures
  if {$scope eq "flat"} {
    foreach {side delay} {setup max hold min} {
      report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded \
        > [file rootname $::env(OUTPUT)]_$side.rpt
    }
  }

  # Flat endpoints left unconstrained must be so in a level alone too.
  set unexpected {}
  if {$scope eq "flat"} {
    set known {}
    foreach baseline $::env(BASELINES) {
      set file [open $baseline]
      set lines [split [string trim [read $file]] "\n"]
      close $file
      set baseline_scope [lindex [lsearch -inline -index 0 $lines scope] 1]
      foreach line $lines {
        if {[lindex $line 0] ne "unconstrained"} {
          continue
        }
        if {$baseline_scope eq "tile"} {
          foreach tile $tiles {
            lappend known $tile/[lindex $line 1]
          }
        } else {
          lappend known [lindex $line 1]
        }
      }
    }
    foreach name $unconstrained {
      if {$name ni $known} {
        lappend unexpected $name
      }
    }
  }

  # Clock arrivals of clk in the flat design
  # Mean, earliest and latest arrival at the clock pins of the top's port
  # registers (those that take an input or drive an output on clk), of all
  # the top's registers and of each tile's registers, from the tree as built
  # and routed; the port budgets count from the mean over the registers.
  if {$scope eq "flat" && $mode eq "func"} {
    proc clock_pins {cells} {
      set pins {}
      foreach cell $cells {
        set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        if {[llength $pin] == 1} {
          lappend pins $pin
        }
      }
      return $pins
    }
    proc arrivals {pins} {
      set times [lmap pin $pins {
        set time [get_property $pin arrival_max_rise]
        expr {$time eq "" ? [continue] : $time}
      }]
      if {![llength $times]} {
        error "no clock arrival at [llength $pins] clock pins"
      }
      list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]
    }
    set clk [get_clocks clk]
    set top_registers {}
    foreach register [all_registers -clock $clk -cells] {
      if {![regexp {^u_tile[0-3]/} [get_full_name $register]]} {
        lappend top_registers $register
      }
    }
    set port_registers {}
    foreach register [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
      if {[lsearch -exact $top_registers $register] >= 0} {
        lappend port_registers $register
      }
    }
    set port_registers [lsort -unique $port_registers]
    set groups [list ports $port_registers top $top_registers]
    foreach tile $tiles {
      lappend groups $tile [lmap register [all_registers -clock $clk -cells] {
        expr {[string match $tile/* [get_full_name $register]] ? $register : [continue]}
      }]
    }
    foreach {group cells} $groups {
      lassign [arrivals [clock_pins $cells]] mean earliest latest count
      dict set figures clock_${group}_mean $mean
      dict set figures clock_${group}_earliest $earliest
      dict set figures clock_${group}_latest $latest
      puts [format "clk at %s registers (%d): mean %.3f ns, %.3f to %.3f ns" $group $count $mean $earliest $latest]
    }
  }

  # Worst paths of the flat design
  if {$scope eq "flat"} {
    foreach {side delay count} {setup max 3 hold min 1} {
      foreach end [find_timing_paths -path_delay $delay -group_path_count $count -sort_by_slack] {
        puts [format "worst %s %s %s: %s to %s, %.3f ns" $side $mode $corner \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
          [sta::time_sta_ui [$end slack]]]
      }
    }
  }

  # Verdict
  puts [format "%s %s %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f), %d unconstrained endpoints" \
    $scope $mode $corner [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures hold_wns] \
    [dict get $figures hold_tns] [llength $unconstrained]]
  set failures {}
  if {[llength $unexpected]} {
    lappend failures "[llength $unexpected] endpoints unconstrained only in the flat design, first [lindex $unexpected 0]"
  }
  foreach {side delay} {setup max hold min} {
    if {[dict get $figures ${side}_wns] < 0} {
      lappend failures "negative $side slack"
      report_checks -path_delay $delay -digits 3
    }
  }
  foreach failure $failures {
    puts "FAIL: $failure"
  }

  # Report
  set file [open $::env(OUTPUT) w]
  puts $file [list scope $scope]
  puts $file [list verdict [expr {[llength $failures] ? "fail" : "pass"}]]
  dict for {name value} $figures {
    puts $file [list figure $name $value]
  }
  puts $file [list figure unconstrained [llength $unconstrained]]
  foreach name $unconstrained {
    puts $file [list unconstrained $name]
  }
  close $file
  exit [llength $failures]
}

# Summary of every mode and corner
set directory [lindex $argv 0]

proc read_figures {path} {
  if {![file isfile $path]} {
    error "missing result: $path"
  }
  set file [open $path]
  set figures {}
  foreach line [split [string trim [read $file]] "\n"] {
    switch [lindex $line 0] {
      figure {dict set figures [lindex $line 1] [lindex $line 2]}
      verdict {dict set figures verdict [lindex $line 1]}
    }
  }
  close $file
  if {![dict exists $figures verdict]} {
    error "$path: no verdict"
  }
  return $figures
}

set failed 0
puts [format "%-6s %-5s | %-27s | %-13s | %-13s | %-13s | %-13s" mode corner \
  "flat setup/TNS hold/TNS" "flat inside" "flat ports" "tile alone" "top on models"]
foreach mode {func shift} {
  foreach corner {slow fast} {
    set flat [read_figures $directory/${mode}_${corner}_flat.txt]
    set tile [read_figures $directory/${mode}_${corner}_tile.txt]
    set top [read_figures $directory/${mode}_${corner}_top.txt]
    puts [format "%-6s %-5s | %6.3f %6.3f %6.3f %6.3f | %6.3f %6.3f | %6.3f %6.3f | %6.3f %6.3f | %6.3f %6.3f" \
      $mode $corner \
      [dict get $flat setup_wns] [dict get $flat setup_tns] [dict get $flat hold_wns] [dict get $flat hold_tns] \
      [dict get $flat setup_inside] [dict get $flat hold_inside] \
      [dict get $flat setup_ports] [dict get $flat hold_ports] \
      [dict get $tile setup_wns] [dict get $tile hold_wns] \
      [dict get $top setup_wns] [dict get $top hold_wns]]
    puts [format "%-6s %-5s   tile alone inside %6.3f %6.3f, at its ports %6.3f %6.3f" \
      $mode $corner [dict get $tile setup_inside] [dict get $tile hold_inside] \
      [dict get $tile setup_ports] [dict get $tile hold_ports]]
    if {$mode eq "func"} {
      set line [format "%-6s %-5s   clk mean, earliest, latest:" $mode $corner]
      foreach group {ports top u_tile0 u_tile1 u_tile2 u_tile3} {
        append line [format " %s %.3f %.3f %.3f;" $group [dict get $flat clock_${group}_mean] \
          [dict get $flat clock_${group}_earliest] [dict get $flat clock_${group}_latest]]
      }
      puts [string trimright $line ";"]
    }
    foreach {scope figures} [list tile $tile top $top flat $flat] {
      if {[dict get $figures verdict] ne "pass"} {
        puts "FAIL $mode $corner: the $scope session failed"
        set failed 1
      }
    }
  }
}
if {$failed} {
  exit 1
}
puts "FLAT TIMING PASS: setup and hold met in both modes at the slow and the fast corner"
