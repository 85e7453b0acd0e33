#!/bin/sh
# Unit test of apb_regs and csi_ctrl: lint, then the bench in the simulator and in Verilator
set -e
cd "$(dirname "$0")/.."
out=build/ctrl
mkdir -p "$out"

cat > "$out/unit.f" <<LIST
rtl/cdc_sync.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
sim/models/ICGx2_ASAP7_75t_L.v
rtl/apb_regs.sv
rtl/csi_ctrl.sv
tests/unit/ctrl/phase_standin.sv
tests/unit/ctrl/ctrl_tb.sv
LIST

verilator --lint-only -Wall --timing --timescale 1ps/1ps -f "$out/unit.f" --top-module ctrl_tb

poppy sim -f "$out/unit.f" --timescale 1ps/1ps --top ctrl_tb --seed "${SEED:-1}" | tee "$out/unit_poppy.log"
grep -q '^PASS$' "$out/unit_poppy.log"

verilator --binary --timing --timescale 1ps/1ps -j 2 -Mdir "$out/obj" --top-module ctrl_tb -f "$out/unit.f" > "$out/verilate.log"
"$out/obj/Vctrl_tb" | tee "$out/unit_verilator.log"
grep -q '^PASS$' "$out/unit_verilator.log"
