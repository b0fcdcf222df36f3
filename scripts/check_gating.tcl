# Share of flip-flops behind clock gates

set least_share 90.0

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach library $::env(LIBS) {
  read_liberty $library
}

# Tile alone, or the top with the tile's netlist in every tile instance
# The tile's LEF and Liberty stay unread, so that linking flattens the tile's
# netlist into each instance and its flops count at the top.
read_verilog $::env(TILE_NETLIST)
if {$::env(TOP_NETLIST) ne ""} {
  read_verilog $::env(TOP_NETLIST)
  link_design sunflower_pca
  set levels {top u_tile0 u_tile1 u_tile2 u_tile3}
} else {
  link_design rotation_tile
  set levels {rotation_tile}
}

# The cell that drives a clock pin, through buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]]} {
        return "port [[lindex [$net getBTerms] 0] getName]"
      }
      return "undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      return gate
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return "cell $master"
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return "unconnected clock pin"
}

# Flops by level
# Macros are registers to the timer too and are left out.
foreach level $levels {
  set flops($level) 0
  set gated($level) 0
}
set ungated_sources {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clock_pin [sta::sta_to_db_pin $pin]
  set inst [$clock_pin getInst]
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set level [lindex $levels 0]
  regexp {^(u_tile[0-3])/} [$inst getName] -> level
  incr flops($level)
  set source [clock_source $clock_pin]
  if {$source eq "gate"} {
    incr gated($level)
  } else {
    dict incr ungated_sources "$level: $source"
  }
}

# Report
set failed 0
proc share {gated flops} {
  expr {$flops ? 100.0 * $gated / $flops : 0.0}
}
puts [format "%-14s %8s %8s %8s" level flops gated share]
set total_flops 0
set total_gated 0
foreach level $levels {
  puts [format "%-14s %8d %8d %7.2f%%" $level $flops($level) $gated($level) [share $gated($level) $flops($level)]]
  incr total_flops $flops($level)
  incr total_gated $gated($level)
  if {$flops($level) == 0} {
    puts "FAIL $level: no flops found"
    set failed 1
  }
}
if {[llength $levels] > 1} {
  puts [format "%-14s %8d %8d %7.2f%%" design $total_flops $total_gated [share $total_gated $total_flops]]
}
foreach {source count} $ungated_sources {
  puts "ungated, $source: $count"
}

# The specification's share holds for the design as a whole and for the
# tile, which is signed off on its own.
set shares {}
foreach level $levels {
  if {$level ne "top"} {
    dict set shares $level [share $gated($level) $flops($level)]
  }
}
if {[llength $levels] > 1} {
  dict set shares design [share $total_gated $total_flops]
}
dict for {level value} $shares {
  if {$value < $least_share} {
    puts [format "FAIL %s: %.2f%% of flops behind clock gates, below %.0f%%" $level $value $least_share]
    set failed 1
  } else {
    puts [format "PASS %s: %.2f%% of flops behind clock gates, at least %.0f%%" $level $value $least_share]
  }
}
exit $failed
