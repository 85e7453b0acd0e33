# Early timing of one unit synthesized alone, with its ports as its neighbours' registers (ps, fF)

# clocks
set core_period 678.168
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
if {[llength [get_ports -quiet apb_clk]]} {
    create_clock -name apb_clk -period 10000 [get_ports apb_clk]
    set_clock_uncertainty -setup 22 [get_clocks apb_clk]
    # The core and APB clocks are asynchronous; crossings are bounded as in the functional mode.
    set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk] $core_period
    set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk] 10000
}

# derates
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# ports
# A unit's inputs come from registers through the top's OR-combining, and its outputs go to
# registers the same way, so each side gets a fifth of the core period.
set inputs [delete_from_list [all_inputs] [get_ports {clk apb_clk} -quiet]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
set_load 3 [all_outputs]
set port_budget [expr {$core_period / 5.0}]
set_input_delay -clock clk $port_budget $inputs
set_output_delay -clock clk $port_budget [all_outputs]
