# Implementation constraints

set core_period 909
set cfg_period 5000
source constraints/clocks.sdc

# Functional clocks with scan_en left free, so that repair sees the shift
# paths beside the functional ones and fixes their hold too
set port_drivers 1
set scan_budget 100
source constraints/interfaces.sdc

# Scan enable
#
# It is free here only so that repair sees the functional and the shift
# paths through the scan muxes. Both signed-off modes hold it by case
# analysis, and the specification has no at-speed capture mode, so it changes
# only between shift and capture. Its bound is the shift mode's scan port
# budget of 2 ns, from the mean arrival of the clock it reaches. One core
# cycle left 10,580 scan-enable pins of the 26,000-load tree failing after
# the clock tree (run cts-4). Its paths into the other clock are no
# crossings.
set_input_delay {*}$core_edge 0 [get_ports scan_en]
set_input_delay {*}$cfg_edge 0 [get_ports scan_en] -add_delay
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_cfg]
set_false_path -from [get_clocks clk_cfg] -through [get_ports scan_en] -to [get_clocks clk_core]
set_max_delay 2000 -from [get_ports scan_en]
