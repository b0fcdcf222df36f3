# Scan chain lengths of a netlist, written as plusargs for the shift bench

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]

# Tile chains, which the top's chains pass through
# Each line of the tile's file reads +chainN_length=L or +chainN_invert=I.
set tile_length {}
set tile_invert {}
if {$::env(TILE_CHAINS) ne ""} {
  set file [open $::env(TILE_CHAINS)]
  foreach word [split [string trim [read $file]]] {
    if {![regexp {^\+chain(\d+)_(length|invert)=(\d+)$} $word -> chain kind value]} {
      error "unreadable word in $::env(TILE_CHAINS): $word"
    }
    dict set tile_$kind $chain $value
  }
  close $file
}

# The next scan input on a net: a flop's scan data pin, a latch's D pin, a
# tile's scan_in pin or the chain's own scan_out port, found through buffers,
# hold delay cells and inverters. Returns the kind, the object and the
# inverters passed.
proc next_stage {net end} {
  set queue [list $net 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net inversions]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $end} {
        return [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$master eq "rotation_tile" && [string match {scan_in\[*} $pin]} {
        return [list tile $iterm $inversions]
      }
      if {$pin eq "SCD" && [$inst findITerm Q] ne "NULL"} {
        return [list flop $iterm $inversions]
      }
      if {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
        return [list latch $iterm $inversions]
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master -> kind]} {
        set passed [expr {$inversions + ($kind eq "inv")}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet] $passed
          }
        }
      }
    }
  }
  return [list none {} 0]
}

# Chains
# A chain's length is the number of flops that it passes, with a tile's
# chain counted at its own length. Latches add no shift cycle.
set words {}
for {set chain 0} {$chain < $::env(CHAINS)} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set end "scan_out\[$chain\]"
  if {$start eq "NULL" || [$block findBTerm $end] eq "NULL"} {
    error "no ports for chain $chain"
  }
  set net [$start getNet]
  set length 0
  set invert 0
  set steps 0
  while 1 {
    lassign [next_stage $net $end] kind object inversions
    set invert [expr {($invert + $inversions) % 2}]
    switch $kind {
      port {
        break
      }
      flop - latch {
        if {$kind eq "flop"} {
          incr length
        }
        set net [[[$object getInst] findITerm Q] getNet]
      }
      tile {
        set pin [[$object getMTerm] getName]
        regexp {\[(\d+)\]} $pin -> tile_chain
        if {![dict exists $tile_length $tile_chain]} {
          error "chain $chain passes [[$object getInst] getName]/$pin, and the tile's chain $tile_chain has no length"
        }
        incr length [dict get $tile_length $tile_chain]
        set invert [expr {($invert + [dict get $tile_invert $tile_chain]) % 2}]
        set net [[[$object getInst] findITerm "scan_out\[$tile_chain\]"] getNet]
      }
      default {
        error "chain $chain stops after $length flops, at net [$net getName]"
      }
    }
    if {[incr steps] > [llength [$block getInsts]]} {
      error "chain $chain runs in a loop"
    }
  }
  puts "chain $chain: $length flops[expr {$invert ? ", inverted" : ""}]"
  lappend words "+chain${chain}_length=$length" "+chain${chain}_invert=$invert"
}

set file [open $::env(OUTPUT) w]
puts $file [join $words "\n"]
close $file
