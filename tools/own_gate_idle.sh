#!/usr/bin/env bash
# The bench's carrier_switch run, four short reports with idle gaps, in Poppy with gate_idle_probe
# bound into csi_ctrl, clock_gate_probe into every clock gate and macro_gate_probe into each SRAM
# Usage: tools/own_gate_idle.sh; SEEDS, LANES and GATE_IDLE_OUT may be set, and
# GATE_IDLE_RTL_PATCH may name a folder whose .sv files replace those of rtl/.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${GATE_IDLE_OUT:-build/gate_idle/run}
seeds=${SEEDS:-1 2}
patch=${GATE_IDLE_RTL_PATCH:-}
defines=${LANES:+"+define+SERPENS_LANES=$LANES"}
gates=10
macros=14
# unit gates with the sequencer's own, and one in front of each macro
least_clock_gates=25
mkdir -p "$out"

problems=()

# file list, with patched RTL files in place of the design's
list=$out/files.f
if ! python3 - "$patch" > "$list" <<'EOF'
import json, os, sys
design = json.load(open("design.json"))
patch = sys.argv[1]
print("tests/own/gate_probe_pkg.sv")
for name in design["files"]:
    alternative = os.path.join(patch, os.path.basename(name)) if patch else ""
    print(alternative if alternative and os.path.isfile(alternative) else name)
for name in ("sim/models/fakeram_256x128.v", "sim/models/fakeram7_64x256.v", "sim/models/ICGx2_ASAP7_75t_L.v"):
    print(name)
for name in design["bench"]["files"]:
    print(name)
print("tests/own/gate_idle_probe.sv")
print("tests/own/clock_gate_probe.sv")
print("tests/own/macro_gate_probe.sv")
EOF
then
  echo "GATE IDLE FAIL no file list"
  exit 1
fi
if [ -n "$patch" ]; then
  replaced=$(grep -c "^$patch" "$list")
  echo "patched RTL from $patch: $replaced file(s)"
  if [ "$replaced" -eq 0 ]; then
    problems+=("no file of $patch replaces one of the design")
  fi
fi

# lint, as the sign-off bench runs in Verilator
if ! verilator --lint-only -Wall --timing --timescale 1ns/1ps $defines tests/own/bench_lint.vlt -f "$list" --top-module serpens_csi_tb \
    > "$out/lint.log" 2>&1; then
  tail -n 20 "$out/lint.log"
  problems+=("lint")
fi

# A run passes on exit 0, BENCH PASS, no error line, both summary lines of the
# probe, an idle span, a closing of every gate and no violation. Anything else,
# a time-out included, fails.
for seed in $seeds; do
  log=$out/seed_$seed.log
  timeout 300 poppy sim -f "$list" --timescale 1ns/1ps $defines --top serpens_csi_tb --seed "$seed" \
    --threads 2 --build-threads 2 +test=carrier_switch +seed="$seed" > "$log" 2>&1
  status=$?
  closings=$(grep -E '^gate_idle_probe: closings( gate_[a-z_]+=[0-9]+)+$' "$log" | tail -n 1)
  summary=$(grep -E '^gate_idle_probe: [0-9]+ idle spans .*, [0-9]+ violations$' "$log" | tail -n 1)
  counted=$(grep -oE '=[0-9]+' <<< "$closings" | wc -l)
  unclosed=$(grep -oE '=[0-9]+' <<< "$closings" | grep -cx '=0')
  spans=${summary#gate_idle_probe: }
  spans=${spans%% idle spans*}
  violations=${summary##*, }
  violations=${violations%% violations}
  errors=$(grep -ciE 'error|BENCH FAIL' "$log")
  clock_gates=$(grep -cE '^clock_gate_probe: \S+ [0-9]+ idle edges, [0-9]+ idle spans shut, [0-9]+ reset edges, [0-9]+ reset misses$' "$log")
  open_gates=$(grep -E '^clock_gate_probe: ' "$log" | grep -vcE ' 0 idle edges, ')
  macro_lines=$(grep -cE '^macro_gate_probe: \S+ [0-9]+ accesses, [0-9]+ macro clock edges, [0-9]+ misses, [0-9]+ pin changes with ce low$' "$log")
  macro_misses=$(grep -E '^macro_gate_probe: ' "$log" | grep -vcE ', 0 misses, 0 pin changes with ce low$')
  if [ "$status" -eq 124 ]; then
    result="broken (time-out after 300 s)"
  elif [ -z "$closings" ] || [ -z "$summary" ]; then
    result="broken (exit $status, no probe summary)"
  elif [ "$counted" -ne "$gates" ]; then
    result="broken ($counted gates in the summary, expected $gates)"
  elif [ "$clock_gates" -lt "$least_clock_gates" ]; then
    result="broken ($clock_gates clock gates probed, expected at least $least_clock_gates)"
  elif [ "$macro_lines" -ne "$macros" ]; then
    result="broken ($macro_lines macros probed, expected $macros)"
  elif [ "$macro_misses" -ne 0 ]; then
    result="fail ($macro_misses macros clocked outside their access cycles or not in them, or with pins moving while ce is low)"
  elif [ "$open_gates" -ne 0 ]; then
    result="fail ($open_gates clock gates passed edges while the core was idle)"
  elif [ "$status" -ne 0 ] || [ "$errors" -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; then
    result="fail (exit $status, $errors error lines)"
  elif [ "$violations" -ne 0 ]; then
    result="fail ($violations violations)"
  elif [ "$unclosed" -ne 0 ]; then
    result="fail ($unclosed gates never closed)"
  elif [ "$spans" -eq 0 ]; then
    result="fail (no idle span)"
  else
    result=pass
  fi
  printf 'seed %-3s %-10s %s\n' "$seed" "$result" "${summary:-see $log}"
  if [ -n "$closings" ]; then
    echo "         ${closings#gate_idle_probe: }"
  fi
  echo "         $clock_gates clock gates probed, $open_gates open while idle; $macro_lines macros probed, $macro_misses with misses"
  if [ "$result" != pass ]; then
    grep -iE -m 3 'error|BENCH FAIL' "$log"
    problems+=("seed $seed: $result")
  fi
done

# The workload's three full reports access every macro, which the short reports above do not.
log=$out/workload.log
timeout 600 poppy sim -f "$list" --timescale 1ns/1ps $defines --top serpens_csi_tb --seed 1 \
  --threads 2 --build-threads 2 +test=workload +seed=1 > "$log" 2>&1
status=$?
errors=$(grep -ciE 'error|BENCH FAIL' "$log")
clock_gates=$(grep -cE '^clock_gate_probe: \S+ [0-9]+ idle edges, [0-9]+ idle spans shut, [0-9]+ reset edges, [0-9]+ reset misses$' "$log")
macro_lines=$(grep -cE '^macro_gate_probe: \S+ [0-9]+ accesses, [0-9]+ macro clock edges, [0-9]+ misses, [0-9]+ pin changes with ce low$' "$log")
macro_misses=$(grep -E '^macro_gate_probe: ' "$log" | grep -vcE ', 0 misses, 0 pin changes with ce low$')
unused_macros=$(grep -cE '^macro_gate_probe: \S+ 0 accesses' "$log")
accesses=$(grep -E '^macro_gate_probe: ' "$log" | awk '{ sum += $3 } END { print sum + 0 }')
if [ "$status" -eq 124 ]; then
  result="broken (time-out after 600 s)"
elif [ "$macro_lines" -ne "$macros" ] || [ "$clock_gates" -lt "$least_clock_gates" ]; then
  result="broken ($macro_lines macros and $clock_gates clock gates probed)"
elif [ "$status" -ne 0 ] || [ "$errors" -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; then
  result="fail (exit $status, $errors error lines)"
elif [ "$macro_misses" -ne 0 ]; then
  result="fail ($macro_misses macros clocked outside their access cycles or not in them, or with pins moving while ce is low)"
elif [ "$unused_macros" -ne 0 ]; then
  result="fail ($unused_macros macros never accessed)"
else
  result=pass
fi
printf 'workload %-10s %s accesses over %s macros, %s with misses\n' "$result" "$accesses" "$macro_lines" "$macro_misses"
if [ "$result" != pass ]; then
  grep -iE -m 3 'error|BENCH FAIL' "$log"
  problems+=("workload: $result")
fi

if [ "${#problems[@]}" -eq 0 ]; then
  echo "GATE IDLE PASS"
  exit 0
fi
echo "GATE IDLE FAIL ${problems[*]}"
exit 1
