# Serpens-CSI sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Planned at about 80,000 placed standard cells; at four
# lanes synthesis gives about 104,000. This is the ceiling.
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full activity, for the static IR drop
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_64x256 = 4.0

# Clocks

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.73982
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Clock and reset pins

[[timing.port]]
name = ["clk", "apb_clk", "rst_n", "apb_rst_n"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
driver = "BUFx8_ASAP7_75t_L"

# Functional mode: ports

[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.296]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Scan shift mode: every other port, half the 10 ns shift period

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput: a full report (32 ports, 19 subbands, rank 2, 8 iterations a layer)
# takes at most 12,000 core cycles at 8 lanes and 20,000 at 4 to 7, whose
# matrix-vector pass is as long as at 4. The bench prints FIGURE lanes and
# FIGURE report_cycles, the longest full report of the workload.
[[goal]]
figure = "report_cycle_margin"
value = "12000 + 8000 * min(1, 8 - bench_lanes) - bench_report_cycles"
min = 0

# Outline fixed at RTL freeze: 302.832 x 201.960 um, 1.5:1 with the long side
# south, 62% utilization of the core after the scan swap.
[[goal]]
figure = "die_area_um2"
max = 61160
