Own checks: clock gating, reset, scan and power
===============================================

Run ``own_checks``, commit ff2848c, ``make check-gating check-xreset
check-scan-tile check-scan-top check-power`` on the routed tile and the placed
top of that time. Each check was also run once on a broken input and failed.

Clock gating counts the flops whose clock comes through a clock-gate cell,
with the tile's netlist in all four tile instances.

==============  ==================  ========
Level           Gated flops         Share
==============  ==================  ========
tile            3,143 of 3,395      92.6%
top alone       4,324 of 4,519      95.7%
whole design    16,896 of 18,099    93.4%
==============  ==================  ========

The four-state run of the top from an all-unknown start showed no unknown
control output at any of 579 clk and 218 reg_clk edges after reset. The scan
shift moved a random pattern through the tile's four chains (848, 849, 849
and 849 flops) and through all twenty of the top (1,129 to 1,130 in the top's
own, through the lockup latch into the reg_clk flops on chain 3), each output
delayed by exactly its chain's length.

Power is standard-cell power at the slow corner over the windows that the
testbench prints, from gate-level runs that start every flop at a random
value and must pass. The tiles use the routed netlist and its parasitics. The
top uses its placed netlist with estimated wires and no clock tree, so its
share is an estimate.

==========  ========  ==========  ==========  ==============
Run         Top (mW)  Tiles (mW)  Total (mW)  Share of full
==========  ========  ==========  ==========  ==============
workload    13.07     139.08      152.15      100%
quarter     5.43      41.75       47.17       31.0% (limit 40%)
idle        2.71      7.98        10.69       7.0% (limit 15%)
==========  ========  ==========  ==========  ==============

Not checked: glitch power (the runs have no cell delays), and the top's clock
tree, which the placed netlist does not have.
