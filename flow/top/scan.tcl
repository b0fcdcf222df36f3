# Top level scan chains, stitched by location after a rough placement

read_db $::env(BUILD_DIR)/03_pdn.odb
source flow/common/kit.tcl
source flow/common/corner_wires.tcl
set_corner_wire_estimates $::env(KIT_DIR)/setRC.tcl
source flow/common/constraints.tcl
read_constraints $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]

# Rough placement
set_routing_layers -signal Metal2-Metal5
global_placement

# Register port flops
# The clock nets that reg_clk reaches through buffers and clock gates mark
# the few flops of that domain.
set register_nets [list [[$block findBTerm reg_clk] getNet]]
for {set index 0} {$index < [llength $register_nets]} {incr index} {
  foreach iterm [[lindex $register_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst findITerm SCD] ne "NULL"} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $register_nets} {
        lappend register_nets [$output getNet]
      }
    }
  }
}

# Chain order
# Flops are taken along a Hilbert curve over the die, which keeps each step of
# a chain short and never jumps across a tile or a macro row the way a
# serpentine of full-width strips does. The core flops form four runs of
# nearly equal length, and the register port flops close the last one.
proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}
set die [$block getDieArea]
set order 10
set cell_size [expr {max([$die dx], [$die dy]) / double(1 << $order) + 1}]
set keyed {}
set register_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] in $register_nets} {
    lappend register_flops $inst
    continue
  }
  set box [$inst getBBox]
  set x [expr {int(([$box xMin] + [$box xMax]) / 2 / $cell_size)}]
  set y [expr {int(([$box yMin] + [$box yMax]) / 2 / $cell_size)}]
  lappend keyed [list [hilbert_index $order $x $y] $inst]
}
set flops [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
set chains 4
set total [expr {[llength $flops] + [llength $register_flops]}]
if {[llength $flops] < $chains} {
  error "only [llength $flops] core scan flops for $chains chains"
}
puts "scan flops: [llength $flops] on clk, [llength $register_flops] on reg_clk"

# A chain must not end on a synchronizer's first stage, whose output is
# judged as a crossing, so those stages go first among the register port
# flops, and a core run that would end on one swaps its last two flops.
proc synchronizer_first {inst} {
  string match *.stage1* [$inst getName]
}
set register_flops [concat \
  [lmap flop $register_flops {expr {[synchronizer_first $flop] ? $flop : [continue]}}] \
  [lmap flop $register_flops {expr {[synchronizer_first $flop] ? [continue] : $flop}}]]

# Stitching
# scan_in[c] feeds the first flop of chain c and each flop's Q the next one's
# scan input. scan_out[c], which the RTL ties low, leaves its tie cell for
# the last flop's Q, and the tie cell goes.
set ties {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $chains}]
  set segment [lrange $flops $start [expr {min($end, [llength $flops]) - 1}]]
  set start $end

  # Out and back
  # A run takes every other flop of its stretch of the curve on the way out
  # and the rest on the way back, so that it ends next to where it starts and
  # its paths from scan_in and to scan_out are equally long.
  set run {}
  set back {}
  foreach {out return} $segment {
    lappend run $out
    if {$return ne ""} {
      set back [linsert $back 0 $return]
    }
  }
  set run [concat $run $back]
  if {[synchronizer_first [lindex $run end]]} {
    set run [lreplace $run end-1 end [lindex $run end] [lindex $run end-1]]
  }
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  foreach flop $run {
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName].scan_q"]
      $output connect $previous
    }
  }

  # Lockup latch
  # The last chain crosses into reg_clk. A latch that is open while clk is
  # low holds the last core flop's value through the clock edge, so the
  # reg_clk flops take it half a period later whatever the skew between the
  # two trees.
  if {$chain == $chains - 1 && [llength $register_flops]} {
    set last [lindex $run end]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
    set high [odb::dbNet_create $block scan_lockup_reset_n]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    [$latch findITerm D] connect $previous
    set previous [odb::dbNet_create $block scan_lockup_q]
    [$latch findITerm Q] connect $previous
    foreach flop $register_flops {
      [$flop findITerm SCD] connect $previous
      set output [$flop findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName].scan_q"]
        $output connect $previous
      }
    }
    set run [concat $run $register_flops]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [[[$port getNet] getFirstOutput] getInst]
  if {[[$tie getMaster] getName] ne "sg13g2_tielo"} {
    error "scan_out\[$chain\] is driven by [[$tie getMaster] getName], not a tie cell"
  }
  lappend ties $tie
  $port disconnect
  $port connect $previous
  puts "scan chain $chain: [llength $run] flops"
}
foreach tie $ties {
  set net [[$tie findITerm L_LO] getNet]
  if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
global_connect

write_db $::env(BUILD_DIR)/04_stitch.odb
write_def $::env(BUILD_DIR)/04_stitch.def
