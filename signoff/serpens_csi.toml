include = "signoff/serpens_csi.limits.toml"
design = "design.json"
patience = 3

# The layout flow's folder, as make's FLOW_DIR
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/serpens_csi.v"
def = "$flow/final/serpens_csi.def"
gds = "$flow/final/serpens_csi.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout flow; the RTL declares the ports with scan_out tied low"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[31]"]
reason = "registers are word-aligned and these write-data bits fall in no register field, as the register map states"

# Crossings between clk and apb_clk

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.enable", "u_ctrl.busy", "u_ctrl.event_req", "u_apb.event_ack"]
reason = "ENABLE into the core, BUSY and the event request into the APB domain, and the event acknowledge back into the core, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.stage[1]"]
reason = "the APB domain's internal reset, synchronized into the core so that the event channel clears only when both domains are in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_ports", "u_apb.cfg_step", "u_apb.cfg_subbands", "u_apb.cfg_rank", "u_apb.cfg_iter"]
to = ["u_ctrl.cfg_ports", "u_ctrl.cfg_step", "u_ctrl.cfg_subbands", "u_ctrl.cfg_rank", "u_ctrl.cfg_iter"]
reason = "CFG is held while ENABLE or BUSY is high and copied only when the core starts a report, on ENABLE seen high through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.event_done", "u_ctrl.event_reset", "u_ctrl.event_degenerate"]
to = ["u_apb.int_status", "u_apb.reports"]
reason = "the event bits are held from the core's request until the acknowledge returns, and are taken only on the request's edge seen through its synchronizer"

[[crossing]]
scheme = "other"
from = ["u_apb.*"]
to = ["scan_out"]
reason = "the last flop of the APB-domain scan chain, whichever APB register the stitch puts there, drives its scan output, which carries data only while the chain shifts in scan mode"

# Views for chip integration, built by make views and committed by make views-update

[[rebuilt]]
committed = "views/serpens_csi.lef"
built = "$flow/views/serpens_csi.lef"

[[rebuilt]]
committed = "views/serpens_csi_*.lib"
built = "$flow/views/serpens_csi_*.lib"

# Release 1.3 speed grade: the core clock at 1474.56 MHz (12 x 122.88 MHz) in func mode.
[[goal]]
figure = "period_ns"
max = 0.678168

# Release 1.2 targets, on release 1.0's workload and window at TT. The power target of 1.2 was
# 1.0's 114.6 mW less 90% of the SRAMs' idle energy and a quarter of the sequential and clock power
# (runs/power-01.rst), since 60 mW lies below what any gating leaves. Release 1.4 holds the block
# below release 1.3's 80.45 mW on the same workload.

[[goal]]
figure = "power_mw"
max = 80.4

[[goal]]
figure = "cell_area_um2"
max = 17780.9

# Hold keeps 10 ps over the 8 ps uncertainty at FF in both modes, for the chip's flat timing.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010
