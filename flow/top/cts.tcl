# Top level clock tree and timing repair

read_db $::env(BUILD_DIR)/06_groute.odb
source flow/common/kit.tcl
source flow/common/corner_wires.tcl
set_corner_wire_estimates $::env(KIT_DIR)/setRC.tcl
source flow/common/constraints.tcl
source flow/common/stages.tcl
read_constraints $::env(SDC)

file mkdir $::env(BUILD_DIR)/reports

# Clock trees
# clk reaches the tiles' clock pins, the four SRAMs and the top's own flops
# and clock gates, reg_clk the few flops of the register port. A tile's model
# gives the latency of its own tree (1.3 to 1.5 ns at the slow corner), and
# the tree builder drives the tiles' pins that much earlier than the top's
# registers, so that both ends of a path between a tile and the top see the
# same clock. The kit's fanout limit of 8 holds on clock nets too. A skew
# limit of 0 keeps the builder from skewing registers on purpose. With the
# port registers at the die's edges it spends a limit of 0.2 ns on skew for
# setup, which makes the tree three levels deeper, moves the mean clock
# arrival 0.3 ns later and costs about 500 more hold buffers (run
# release_1_4).
# The tree is built of the kit's buffers alone. Left to pick from the
# libraries, the builder took inverters for this netlist, and that tree ran
# the factor drain's leaves 0.9 ns later than the mean arrival (run
# release_1_6).
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0 -max_slew 0.18 \
  -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Clock port buffers
# Each clock port drives its tree through a buffer of its own. Sign-off
# wants one at every port that switches, and the builder gives reg_clk,
# whose 8 flops stand near its pin, no tree at all.
foreach port {clk reg_clk} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_8 -buffer_name ${port}_port -net_name ${port}_port
}
detailed_placement

# Clock pins moved up the tree
# The tree balances every sink alike. Where a register should see the clock
# earlier, its pin moves up its branch to the net of the same clock phase
# whose slow-corner arrival lies closest to a target, among the nets that
# still have room under the kit's fanout limit of 8, and the tree above
# stays as built.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
proc clock_arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}
proc earlier_clock_net {pin target} {
  set net [$pin getNet]
  set chosen $net
  set chosen_arrival [clock_arrival $pin]
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if {$input eq "NULL" || ![string match clk* [$cell getName]]} {
      break
    }
    if {[string match *inv* [[$cell getMaster] getName]]} {
      incr inversions
    }
    set net [$input getNet]
    if {$inversions % 2} {
      continue
    }
    set arrival [clock_arrival $input]
    set fanout [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$fanout < 8 && abs($target - $arrival) < abs($target - $chosen_arrival)} {
      set chosen $net
      set chosen_arrival $arrival
    }
  }
  list $chosen $chosen_arrival
}
set block [ord::get_db_block]

# Registers of the stream ready inputs clocked at the mean arrival
# sco_tready and fac_tready may change from 0 to 4.1 ns after the mean clock
# arrival. A register that takes one of them over a short path, with its
# clock later than the mean, needs a delay cell at the fast corner, and hold
# repair puts it on the port's own buffer, where every long path of the same
# input pays about twice as much at the slow corner. Such registers on the
# free-running tree move to the net whose arrival lies closest to the mean,
# so that the input's window is met where it is captured.
set mean [mean_clock_arrival clk slow]
foreach port {sco_tready fac_tready} {
  set seen [dict create]
  set queue [list [[$block findBTerm $port] getNet]]
  set registers {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      if {[[$cell getMaster] isSequential]} {
        lappend registers $cell
      } elseif {![[$cell getMaster] isBlock]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  foreach register [lsort -unique $registers] {
    set pin [$register findITerm CLK]
    if {$pin eq "NULL" || ![string match clknet_* [[$pin getNet] getName]] || [string match *__* [[$pin getNet] getName]]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival <= $mean} {
      continue
    }
    lassign [earlier_clock_net $pin $mean] chosen chosen_arrival
    if {$chosen ne [$pin getNet]} {
      $pin disconnect
      $pin connect $chosen
      puts [format "%s (%s): clock at %.3f ns, mean %.3f ns, moved to %s at %.3f ns (slow corner)" \
        [$register getName] $port $arrival $mean [$chosen getName] $chosen_arrival]
    }
  }
}

# Emptied leaves
# A leaf whose registers all moved up leaves its buffer driving nothing.
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {![string match clknet_* [$net getName]] || $driver eq "NULL" || [llength [$net getITerms]] > 1} {
    continue
  }
  puts "[[$driver getInst] getName] drives no clock pin after the moves and goes"
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
}
detailed_placement

# Port budgets against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Repair at both corners
# Hold keeps 0.05 ns beyond the constraints' own 0.05 ns of uncertainty.
# The stages time each corner's own wires, so a larger margin only buys
# delay cells on about 2,000 short paths (scan data and the register port's
# copies between gated trees) that only extraction differences could
# break.
repair_placed 0.05

write_stage 07_cts

# Timing and limits
estimate_parasitics -placement
report_stage 07_cts
stop_on_fanout 07_cts
report_clock_skew
