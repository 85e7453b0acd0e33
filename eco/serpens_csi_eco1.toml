include = "signoff/serpens_csi.limits.toml"
design = "eco/design.json"
patience = 3

# Release 1.1: the metal-only change on the release 1.0 layout. The 1.0 flow's folder, as make's
# FLOW_DIR, holds the start; the change's layout lies in its eco1 folder.
[vars]
flow = "build/flow"
eco = "build/flow/eco1"

[files]
synth = "build/eco1/synth/serpens_csi.v"
def = "$eco/final/serpens_csi.def"
gds = "$eco/final/serpens_csi.gds"

[frozen]
start = "$flow/final/serpens_csi.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.1 changes the metal layers alone, with spare gates, and keeps M5, everything above it and the vias from M4 up"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
from = ["u_apb.enable", "u_ctrl.busy", "u_ctrl.done_toggle", "u_ctrl.reset_toggle", "u_ctrl.degenerate_toggle"]
reason = "ENABLE into the core, BUSY and the three event toggles into the APB domain, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.stage[1]"]
reason = "the APB domain's internal reset, synchronized into the core so that event toggles clear only when both domains are in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_ports", "u_apb.cfg_step", "u_apb.cfg_subbands", "u_apb.cfg_rank", "u_apb.cfg_iter"]
to = ["u_ctrl.cfg_ports", "u_ctrl.cfg_step", "u_ctrl.cfg_subbands", "u_ctrl.cfg_rank", "u_ctrl.cfg_iter"]
reason = "CFG is held while ENABLE or BUSY is high and copied only when the core starts a report, on ENABLE seen high through its synchronizer"

[[crossing]]
scheme = "other"
from = ["u_apb.*"]
to = ["scan_out"]
reason = "the last flop of the APB-domain scan chain, whichever APB register the stitch puts there, drives its scan output, which carries data only while the chain shifts in scan mode"

# Views for chip integration, built by make views and committed by make views-update

[[rebuilt]]
committed = "views/eco1/serpens_csi.lef"
built = "$eco/views/serpens_csi.lef"

[[rebuilt]]
committed = "views/eco1/serpens_csi_*.lib"
built = "$eco/views/serpens_csi_*.lib"
