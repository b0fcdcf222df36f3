# Sunflower-PCA top level, functional mode

set core_period 7.518
set register_period 20.0

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# functional mode: test mode low, so the resets reach the flops
set_case_analysis 0 [get_ports test_mode]

# Sign-off also holds scan enable low. The layout flow sets SCAN_PINS_FREE and
# leaves it free instead, so that placement and repair also see the shift
# paths with this one file. test_mode stays held there too, because it only
# selects the static reset bypass.
if {![info exists ::env(SCAN_PINS_FREE)]} {
  # functional mode: scan enable low
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads at the boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# Pixel stream
set pixel_inputs [get_ports {pix_tvalid pix_tlast pix_tdata[*]}]
set_input_delay {*}$core_side -max 3.4 $pixel_inputs
set_input_delay {*}$core_side -min 0.0 $pixel_inputs
set_output_delay {*}$core_side -max 3.4 [get_ports pix_tready]
set_output_delay {*}$core_side -min 0.0 [get_ports pix_tready]

# Score and factor streams
set stream_inputs [get_ports {sco_tready fac_tready}]
set stream_outputs [get_ports {sco_tvalid sco_tlast sco_tdata[*] fac_tvalid fac_tlast fac_tdata[*]}]
set_input_delay {*}$core_side -max 4.1 $stream_inputs
set_input_delay {*}$core_side -min 0.0 $stream_inputs
set_output_delay {*}$core_side -max 4.1 $stream_outputs
set_output_delay {*}$core_side -min 0.0 $stream_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$register_side -max 8.0 $register_inputs
set_input_delay {*}$register_side -min 0.0 $register_inputs
set_output_delay {*}$register_side -max 8.0 $register_outputs
set_output_delay {*}$register_side -min 0.0 $register_outputs

# Test ports, half the core period
# Chain 3 ends in the register port's flops, behind a lockup latch, so its
# output is timed against reg_clk, at half that clock's period.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_side -max [expr {0.5 * $core_period}] $test_inputs
set_input_delay {*}$core_side -min 0.0 $test_inputs
set core_chain_outputs [get_ports [lmap chain {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {string cat "scan_out\[$chain\]"}]]
set_output_delay {*}$core_side -max [expr {0.5 * $core_period}] $core_chain_outputs
set_output_delay {*}$core_side -min 0.0 $core_chain_outputs
set_output_delay {*}$register_side -max [expr {0.5 * $register_period}] [get_ports {scan_out[3]}]
set_output_delay {*}$register_side -min 0.0 [get_ports {scan_out[3]}]

# Scan enable in the layout
# The layout times scan_en with this file, where it would get half the core
# period. It switches only at the 40 ns shift clock, from 5 ns to 20 ns after
# the clk port's edge (the scan shift simulation asserts both bounds), and
# the shift mode gives it half of that period. Three core periods from the
# launch at half a period leave the tree 18.8 ns, a little less than the
# shift mode's 20 ns, and the hold check stays at the launching edge as
# there. Synthesis builds no scan enable tree and keeps the half period,
# since the exception there changes the netlists.
if {[info exists ::env(SCAN_ENABLE_AT_SHIFT)]} {
  set_multicycle_path -setup 3 -from [get_ports scan_en]
  set_multicycle_path -hold 2 -from [get_ports scan_en]
  # The bound between the clocks below would take precedence over the
  # multicycle path at the register port's flops, so they get the same
  # three core periods as a bound of their own.
  set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk] [expr {3 * $core_period}]
}

# Resets
set_input_delay {*}$core_side -max [expr {0.5 * $core_period}] [get_ports rst_n]
set_input_delay {*}$core_side -min 0.0 [get_ports rst_n]
set_input_delay {*}$register_side -max 8.0 [get_ports reg_rst_n]
set_input_delay {*}$register_side -min 0.0 [get_ports reg_rst_n]

# Both resets are asserted asynchronously and released through a two-flop
# synchronizer on their own clock, so a late release only costs one more
# cycle. A bound of one period of that clock keeps the release within the
# cycle, and removal is not checked.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $register_period
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between the asynchronous clocks
# The register port's address, direction and data registers on reg_clk load
# with the request phase and hold until the served phase has returned. clk
# uses them only at the edge that carries the access out, three clk edges
# after the first stage of its synchronizer takes the new phase, so a bound
# just under two clk periods from the reg_clk edge keeps them settled before
# use. The synchronized register-port reset that clears the clk side's phases
# is released while they and their inputs are 0, and takes the same bound.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 15.0
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The served phase reaches reg_clk through a two-flop synchronizer. reg_rdata
# is loaded at the clk edge that flips the phase, and reg_ack rises at the
# third reg_clk edge after it, so one reg_clk period, port budget included,
# leaves the read data settled at the pins. The scan path through the lockup
# latch into the reg_clk flops stays within it too.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $register_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
