# Rotation tile, scan shift

set period 40.0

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
# Scan enable is timed as data, so that the changes from shift to capture and
# back are checked through the whole enable tree, clock gates included.
# shift mode: test mode high, as the tester holds it
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
# The tester drives and samples every port within half of the shift period,
# counted from the mean clock arrival at the tile's registers. Scan enable
# changes from 5 ns to 20 ns after the clock's edge at the top's port, which
# lies within these budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set test_share 0.50
set inputs [delete_from_list [all_inputs] [get_ports {clk test_mode}]]

# Scan and data ports
set_input_delay {*}$outside -max [expr {$test_share * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {$test_share * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
