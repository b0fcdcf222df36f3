# Rotation tile, functional mode

set period 7.518

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# Sign-off holds both pins in their functional state. Synthesis and layout
# set SCAN_PINS_FREE and leave them free instead, so that placement and repair
# also see the shift paths with this one file.
if {![info exists ::env(SCAN_PINS_FREE)]} {
  # functional mode: scan enable low
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: test mode low
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
# Every data port is registered at the tile edge. A path between two tiles, or
# between a tile and the top, gives 30% of the period to the sending tile
# (clock to output and the way to its pin), 40% to the route in the top and
# 30% to the receiving tile (the way to its register and setup). An input
# therefore arrives 30% + 40% = 70% into the period, and an output must leave
# 40% + 30% = 70% of it to the outside. Budgets count from the mean clock
# arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_share 0.70

# Sample bus
set_input_delay {*}$outside -max [expr {$data_share * $period}] [get_ports smp_*]
set_input_delay {*}$outside -min 0 [get_ports smp_*]

# Direction bus
set_input_delay {*}$outside -max [expr {$data_share * $period}] [get_ports dir_in_*]
set_input_delay {*}$outside -min 0 [get_ports dir_in_*]
set_output_delay {*}$outside -max [expr {$data_share * $period}] [get_ports dir_out_*]
set_output_delay {*}$outside -min 0 [get_ports dir_out_*]

# Drain port
set_input_delay {*}$outside -max [expr {$data_share * $period}] [get_ports drn_ready]
set_input_delay {*}$outside -min 0 [get_ports drn_ready]
set_output_delay {*}$outside -max [expr {$data_share * $period}] [get_ports {drn_valid drn_data*}]
set_output_delay {*}$outside -min 0 [get_ports {drn_valid drn_data*}]

# Reset
# The reset comes from the top's synchronizer register and spreads to every
# flop of the tile, so the tree inside takes half the period and the top the
# other half.
set reset_share 0.50
set_input_delay {*}$outside -max [expr {$reset_share * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Tile number
# Each copy's number is tied to constants in the top, so it never switches.
# A tenth of the period only keeps its paths constrained.
set strap_share 0.10
set_input_delay {*}$outside -max [expr {$strap_share * $period}] [get_ports tile_id*]
set_input_delay {*}$outside -min 0 [get_ports tile_id*]

# Scan
set test_share 0.50
set_input_delay {*}$outside -max [expr {$test_share * $period}] [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max [expr {$test_share * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan enable in the layout
# The layout times scan_en with this file, where it would get half the
# period. It switches only at the 40 ns shift clock, no later than 20 ns
# after the clock's edge at the top's port (the scan shift simulation asserts
# it), and the shift mode gives it half of that period. Three periods from
# the launch at half a period leave the tree 18.8 ns, a little less than the
# shift mode's 20 ns, and the hold check stays at the launching edge as there.
# Synthesis builds no scan enable tree and keeps the half period, since the
# exception there changes the netlist.
if {[info exists ::env(SCAN_ENABLE_AT_SHIFT)]} {
  set_multicycle_path -setup 3 -from [get_ports scan_en]
  set_multicycle_path -hold 2 -from [get_ports scan_en]
}
