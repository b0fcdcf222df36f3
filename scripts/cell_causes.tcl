# Causes of placed cells, shared by the cell counts and the repair trace

# Instance names of the synthesized netlist
# Verilog and DEF escape a name's brackets in different ways, so the names
# are kept, and looked up, without their backslashes.
proc read_synthesized_names {path} {
  set file [open $path]
  set names [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master name]
        && $master ni {module input output inout wire reg assign}} {
      dict set names [string map {\\ {}} $name] $master
    }
  }
  close $file
  if {![dict size $names]} {
    error "no cell instances in $path"
  }
  set ::synthesized_names $names
  return [dict size $names]
}

# The cause of one cell, by its master and then by the name that the step
# gave it
# A cell that matches no step counts as synthesized logic only when the
# netlist holds its name. Anything else is unknown, and the callers stop on
# it.
proc cell_cause {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  switch -glob -- $master_name {
    sg13g2_fill_* -
    sg13g2_decap_* {return fill}
  }
  if {[string match spare_* $name]} {
    return "spare cells"
  }
  switch -glob -- $master_name {
    sg13g2_antennanp {return "antenna diodes"}
    sg13g2_tiehi -
    sg13g2_tielo {return "tie cells"}
  }
  if {[$master isBlock]} {
    return macros
  }
  switch -regexp -- $name {
    {^(clkbuf|clkload|clkinv)_} -
    {^(reg_)?clk_port[0-9]+$} {return "clock tree buffers and inverters"}
    {^scan_tree_} {return "scan enable tree buffers"}
    {^reset_tree_} {return "reset tree buffers"}
    {^hold[0-9]+$} {return "hold buffers"}
    {^(input|output)[0-9]+$} {return "port buffers"}
    {^(rebuffer|load_slew|fanout|remap|split|wire|max_length|buffer)[0-9]+$} {return "timing, slew and fanout repair"}
    {^scan_lockup$} {return "scan lockup latch"}
  }
  if {[dict exists $::synthesized_names [string map {\\ {}} $name]]} {
    return "synthesized logic"
  }
  return unknown
}
