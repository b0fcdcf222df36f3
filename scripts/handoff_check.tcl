# Hand-off views of one level read back in a fresh session, at one corner in one mode

set design $::env(DESIGN)
set drop $::env(DROP)
set corner $::env(CORNER)
set mode $::env(MODE)
set failed 0
proc fail {message} {
  global failed
  set failed 1
  puts "FAIL $message"
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Netlist and parasitics
read_verilog $drop/$design.v
link_design $design
read_spef $drop/${design}_$corner.spef
source flow/common/annotation.tcl
lassign [unannotated_drivers] unannotated partial
if {$unannotated || $partial} {
  fail "${design}_$corner.spef: $unannotated drivers without parasitics and $partial with only a part"
}

# Constraints of the mode, which must name only what the netlist holds
source flow/common/constraints.tcl
read_constraints $drop/${design}_$mode.sdc

# Abstract and timing model against the netlist's ports
# The model's own cell may share the design's name, since the netlist is
# linked already. Its buses are left out, as their bits are listed too.
set ports {}
foreach port [get_ports *] {
  dict set ports [get_name $port] [get_property $port direction]
}
read_liberty $drop/${design}_$corner.lib
set model {}
foreach pin [get_lib_pins ${design}_$corner/$design/*] {
  if {![$pin is_bus] && [get_name $pin] ni {VDD VSS}} {
    dict set model [get_name $pin] [get_property $pin direction]
  }
}
if {[lsort -stride 2 $model] ne [lsort -stride 2 $ports]} {
  fail "${design}_$corner.lib: pins or directions differ from the netlist's ports"
}
if {$corner eq "slow"} {
  read_lef $drop/$design.lef
  set abstract {}
  foreach mterm [[[ord::get_db] findMaster $design] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set abstract [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  if {[lsort -stride 2 $abstract] ne [lsort -stride 2 $ports]} {
    fail "$design.lef: pins or directions differ from the netlist's ports"
  }
}
puts "$design $corner $mode: [dict size $ports] ports, in the model[expr {$corner eq "slow" ? " and the abstract" : ""}]"

if {$failed} {
  exit 1
}
puts "READ BACK PASS"
