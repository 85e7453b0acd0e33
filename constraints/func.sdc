# Serpens-CSI functional mode (ps, fF)

# clocks
create_clock -name clk -period 678.168 [get_ports clk]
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
# Scan is off in functional operation: no shift and no reset bypass.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set clock_ports [get_ports {clk apb_clk rst_n apb_rst_n}]
set stream_ports [get_ports {est_* rpt_*}]
set other_ports [get_ports {apb_p* irq scan_*}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {est_valid est_data* rpt_ready apb_p* scan_*} -filter "direction == input"]
set_load 3 $stream_ports
set_load 5 $other_ports

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# resets
set_input_delay {*}$outside -max 339.084 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max 5000 [get_ports apb_rst_n]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_rst_n]

# estimate stream
set_input_delay {*}$outside -max 296 [get_ports {est_valid est_data*}]
set_input_delay {*}$outside -min 0 [get_ports {est_valid est_data*}]
set_output_delay {*}$outside -max 333 [get_ports est_ready]
set_output_delay {*}$outside -min 0 [get_ports est_ready]

# report stream
set_input_delay {*}$outside -max 333 [get_ports rpt_ready]
set_input_delay {*}$outside -min 0 [get_ports rpt_ready]
set_output_delay {*}$outside -max 296 [get_ports {rpt_valid rpt_data* rpt_last}]
set_output_delay {*}$outside -min 0 [get_ports {rpt_valid rpt_data* rpt_last}]

# APB and interrupt
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan, half of the core clock
# In functional mode the chains do not shift, so every scan port is timed against clk alone.
# The one chain on apb_clk then reaches scan_out through the crossing bound below.
set scan_inputs [get_ports {scan_mode scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 339.084 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 339.084 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# clock crossings
# Every path between clk and apb_clk ends in a synchronizer first stage or in a held bus that a
# synchronized enable qualifies. Each is bounded to one period of its destination clock, so
# that a crossing never costs a synchronizer more than a cycle, and is not held to hold.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk] 678.168
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk] 10000
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# path groups
# Every accumulator that adds into itself is reported as one group: the lane accumulators A
# and B, the port energies with their read and sum stages, and the quantizer's wideband powers.
set accumulators [get_cells -filter "name !~ *energy_done*" \
    {gen_lane*u_lane.acc_a* gen_lane*u_lane.acc_b* u_energy.energy* u_quant.wideband_power*}]
group_path -name accumulator -from $accumulators -to $accumulators
