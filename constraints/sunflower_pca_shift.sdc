# Sunflower-PCA top level, scan shift mode

set period 40.0

# Clocks
# The tester drives both clock ports from one 25 MHz source in phase, so the
# chain that passes from clk flops through the lockup latch into the reg_clk
# flops is timed as an ordinary path.
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period $period [get_ports reg_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# Scan enable is timed as data, so that the changes from shift to capture and
# back are checked through the whole enable tree, clock gates included.
# shift: test mode high, resets held inactive
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads at the boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]
set half_period [expr {0.5 * $period}]

# Core clock ports
# The tester changes scan_en from 5 ns to 20 ns after the clk port's rising
# edge. The budgets below start at the mean clock arrival, about 2.1 ns after
# that edge at the slow corner, so the minimum of 0 covers the early bound and
# the maximum of half the period the late one.
# Chain 3 ends in the register port's flops, so scan_out[3] goes with them.
set core_inputs [get_ports {rst_n pix_tvalid pix_tlast pix_tdata[*] sco_tready fac_tready scan_en test_mode scan_in[*]}]
set core_chain_outputs [lmap chain {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {string cat "scan_out\[$chain\]"}]
set core_outputs [get_ports [concat {pix_tready sco_tvalid sco_tlast sco_tdata[*] fac_tvalid fac_tlast fac_tdata[*]} $core_chain_outputs]]
set_input_delay {*}$core_side -max $half_period $core_inputs
set_input_delay {*}$core_side -min 0.0 $core_inputs
set_output_delay {*}$core_side -max $half_period $core_outputs
set_output_delay {*}$core_side -min 0.0 $core_outputs

# Register port
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_rdata[*] reg_ack scan_out[3]}]
set_input_delay {*}$register_side -max $half_period $register_inputs
set_input_delay {*}$register_side -min 0.0 $register_inputs
set_output_delay {*}$register_side -max $half_period $register_outputs
set_output_delay {*}$register_side -min 0.0 $register_outputs

# Register port crossings
# In shift every flop takes its scan input, so the paths from the register
# port's reg_clk registers into the request synchronizer and the address and
# data registers on clk carry nothing; the scan chain itself only passes from
# clk into reg_clk. As in functional mode these paths keep a bound, here one
# period without the clock latencies, and no hold check against the later
# clk tree.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
