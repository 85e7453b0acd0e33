#!/bin/sh
# Unit test of apb_regs and csi_ctrl: lint, the APB path check, then the bench in the simulator and in Verilator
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

# no combinational path from the APB inputs to an output of apb_regs
cat > "$out/comb.ys" <<SCRIPT
read_slang rtl/cdc_sync.sv rtl/apb_regs.sv --top apb_regs
proc
flatten
select -set inputs i:psel i:penable i:pwrite i:paddr i:pwdata
select -set reach @inputs %co*:-\$dff,\$sdff,\$dffe,\$sdffe,\$sdffce
tee -o $out/comb.txt select -list @reach o:* %i
tee -o $out/reach.txt select -list @inputs %co* o:* %i
SCRIPT
yosys -q -s "$out/comb.ys"
grep -q 'apb_regs/pready' "$out/reach.txt"
if grep -q 'apb_regs/' "$out/comb.txt"; then
  echo "combinational path from APB inputs to:"
  cat "$out/comb.txt"
  exit 1
fi

poppy sim -f "$out/unit.f" --timescale 1ps/1ps --top ctrl_tb --seed "${SEED:-1}" | tee "$out/unit_poppy.log"
grep -q '^PASS$' "$out/unit_poppy.log"

verilator --binary --timing --timescale 1ps/1ps -j 2 -Mdir "$out/obj" --top-module ctrl_tb -f "$out/unit.f" > "$out/verilate.log"
"$out/obj/Vctrl_tb" | tee "$out/unit_verilator.log"
grep -q '^PASS$' "$out/unit_verilator.log"
