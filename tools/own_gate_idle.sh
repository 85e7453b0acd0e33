#!/usr/bin/env bash
# The bench's carrier_switch run, four short reports with idle gaps, in Poppy
# with gate_idle_probe bound into csi_ctrl
# Usage: tools/own_gate_idle.sh; SEEDS, LANES and GATE_IDLE_OUT may be set, and
# GATE_IDLE_RTL_PATCH may name a folder whose .sv files replace those of rtl/.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${GATE_IDLE_OUT:-build/gate_idle/run}
seeds=${SEEDS:-1 2}
patch=${GATE_IDLE_RTL_PATCH:-}
defines=${LANES:+"+define+SERPENS_LANES=$LANES"}
gates=10
mkdir -p "$out"

problems=()

# file list, with patched RTL files in place of the design's
list=$out/files.f
if ! python3 - "$patch" > "$list" <<'EOF'
import json, os, sys
design = json.load(open("design.json"))
patch = sys.argv[1]
for name in design["files"]:
    alternative = os.path.join(patch, os.path.basename(name)) if patch else ""
    print(alternative if alternative and os.path.isfile(alternative) else name)
for name in ("sim/models/fakeram_256x128.v", "sim/models/fakeram7_64x256.v", "sim/models/ICGx2_ASAP7_75t_L.v"):
    print(name)
for name in design["bench"]["files"]:
    print(name)
print("tests/own/gate_idle_probe.sv")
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
if ! verilator --lint-only -Wall --timing --timescale 1ns/1ps $defines -f "$list" --top-module serpens_csi_tb \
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
  if [ "$status" -eq 124 ]; then
    result="broken (time-out after 300 s)"
  elif [ -z "$closings" ] || [ -z "$summary" ]; then
    result="broken (exit $status, no probe summary)"
  elif [ "$counted" -ne "$gates" ]; then
    result="broken ($counted gates in the summary, expected $gates)"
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
  if [ "$result" != pass ]; then
    grep -iE -m 3 'error|BENCH FAIL' "$log"
    problems+=("seed $seed: $result")
  fi
done

if [ "${#problems[@]}" -eq 0 ]; then
  echo "GATE IDLE PASS"
  exit 0
fi
echo "GATE IDLE FAIL ${problems[*]}"
exit 1
