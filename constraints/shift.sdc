# Serpens-CSI scan shift mode (ps, fF)

# clocks
# Both chains' clocks shift at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Clock-path slew of 50 ps at every pin of the tree, 10 ps under sign-off's 60 ps at the clock pins
set_max_transition -clock_path 50 [all_clocks]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAMs have a typical view only, so their own delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# test ports
# Shift: every flop takes its scan input, every clock gate is open and the resets come straight
# from their ports.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set clock_ports [get_ports {clk apb_clk rst_n apb_rst_n}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {est_valid est_data* rpt_ready apb_p* scan_*} -filter "direction == input"]
set_load 5 [get_ports {est_* rpt_* apb_p* irq scan_*}]

# port budgets, from the mean clock arrival at the registers, half the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# core ports
set core_inputs [get_ports {rst_n est_valid est_data* rpt_ready}]
set core_outputs [get_ports {est_ready rpt_valid rpt_data* rpt_last}]
set_input_delay {*}$outside -max 5000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 5000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# APB ports
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan ports
# A chain runs on one clock, and the 16 chains are split between the two, so each scan port
# is timed against both.
set scan_inputs [get_ports {scan_mode scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 5000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_input_delay {*}$apb_outside -max 5000 -add_delay $scan_inputs
set_input_delay {*}$apb_outside -min 0 -add_delay $scan_inputs
set_output_delay {*}$outside -max 5000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_output_delay {*}$apb_outside -max 5000 -add_delay $scan_outputs
set_output_delay {*}$apb_outside -min 0 -add_delay $scan_outputs

# clock crossings
# No chain mixes the clocks, but functional paths between the domains still launch at each
# shift edge. Each is bounded to one period of its destination clock and is not held to hold,
# since the clocks are asynchronous.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk] 10000
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk] 10000
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
