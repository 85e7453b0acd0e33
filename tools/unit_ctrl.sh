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

# STATUS.IRQ reading 0, as in release 1.0, or reading the OR ahead of its register must fail the bench
for mutant in irq_zero irq_early; do
  case $mutant in
    irq_zero) value="1'b0" ;;
    irq_early) value="|(int_status \& int_enable)" ;;
  esac
  sed "s/ADDR_STATUS: read_value = {30'd0, irq, busy_seen};/ADDR_STATUS: read_value = {30'd0, $value, busy_seen};/" \
    rtl/apb_regs.sv > "$out/apb_regs_$mutant.sv"
  if cmp -s rtl/apb_regs.sv "$out/apb_regs_$mutant.sv"; then
    echo "STATUS read mux not found in apb_regs"
    exit 1
  fi
  sed "s|^rtl/apb_regs.sv$|$out/apb_regs_$mutant.sv|" "$out/unit.f" > "$out/$mutant.f"
  if poppy sim -f "$out/$mutant.f" --timescale 1ps/1ps --top ctrl_tb --seed "${SEED:-1}" > "$out/$mutant.log" 2>&1; then
    echo "$mutant: the bench passed"
    exit 1
  fi
  caught=$(grep -c 'STATUS.IRQ read' "$out/$mutant.log" || true)
  if grep -q '^PASS$' "$out/$mutant.log" || [ "$caught" -eq 0 ]; then
    echo "$mutant: not caught by a STATUS read"
    exit 1
  fi
  echo "$mutant: $caught STATUS reads failed"
done

# the event channel model must catch a request sent ahead of its acknowledge, a
# clear on a core reset alone, and a DONE dropped in the first cycle of a core reset
for mutant in no_wait core_clear reset_done; do
  case $mutant in
    no_wait)
      edit='s/assign event_send = (event_req == event_ack_seen) & /assign event_send = /'
      message='event request sent ahead of the acknowledge' ;;
    core_clear)
      edit='s/if (rst && apb_reset_seen) begin/if (rst) begin/'
      message='event request carries\|neither DONE nor CORE_RESET' ;;
    reset_done)
      edit='s/pending_done <= (pending_done & ~event_send) | report_finish;/pending_done <= (pending_done \& ~event_send) | (report_finish \& ~rst);/'
      message='DONE landed for' ;;
  esac
  sed "$edit" rtl/csi_ctrl.sv > "$out/csi_ctrl_$mutant.sv"
  if cmp -s rtl/csi_ctrl.sv "$out/csi_ctrl_$mutant.sv"; then
    echo "$mutant: edit matched nothing in csi_ctrl"
    exit 1
  fi
  sed "s|^rtl/csi_ctrl.sv$|$out/csi_ctrl_$mutant.sv|" "$out/unit.f" > "$out/$mutant.f"
  if poppy sim -f "$out/$mutant.f" --timescale 1ps/1ps --top ctrl_tb --seed "${SEED:-1}" > "$out/$mutant.log" 2>&1; then
    echo "$mutant: the bench passed"
    exit 1
  fi
  caught=$(grep -c "$message" "$out/$mutant.log" || true)
  if grep -q '^PASS$' "$out/$mutant.log" || [ "$caught" -eq 0 ]; then
    echo "$mutant: not caught by the event channel model"
    exit 1
  fi
  echo "$mutant: $caught channel checks failed"
done
echo "passed, and both STATUS.IRQ mutants and all three event channel mutants failed"
