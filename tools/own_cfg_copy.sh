#!/usr/bin/env bash
# The bench's cfg_copy run in Poppy, with cfg_copy_probe bound into the design
# Usage: tools/own_cfg_copy.sh; SEEDS, LANES and CFG_COPY_OUT may be set, and
# CFG_COPY_RTL_PATCH may name a folder whose .sv files replace those of rtl/.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${CFG_COPY_OUT:-build/own/cfg_copy}
seeds=${SEEDS:-1 2 3}
patch=${CFG_COPY_RTL_PATCH:-}
defines=${LANES:+"+define+SERPENS_LANES=$LANES"}
mkdir -p "$out"

problems=()

# file list, with patched RTL files in place of the design's
list=$out/files.f
python3 - "$patch" > "$list" <<'EOF'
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
print("tests/own/cfg_copy_probe.sv")
EOF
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

# A run passes on exit 0, BENCH PASS, no error line and the probe's summary
# with at least one copy. Anything else, a time-out included, fails.
for seed in $seeds; do
  log=$out/seed_$seed.log
  timeout 1200 poppy sim -f "$list" --timescale 1ns/1ps $defines --top serpens_csi_tb --seed "$seed" \
    --threads 2 --build-threads 2 +test=cfg_copy +seed="$seed" > "$log" 2>&1
  status=$?
  summary=$(grep -E '^cfg_copy_probe: [0-9]+ copies' "$log" | tail -n 1)
  copies=${summary#cfg_copy_probe: }
  copies=${copies%% copies*}
  errors=$(grep -ciE 'error|BENCH FAIL' "$log")
  if [ -z "$summary" ]; then
    result="broken (exit $status, no probe summary)"
  elif [ "$status" -ne 0 ] || [ "$errors" -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; then
    result="fail (exit $status, $errors error lines)"
  elif [ "$copies" -eq 0 ]; then
    result="fail (no copy seen)"
  else
    result=pass
  fi
  printf 'seed %-3s %-10s %s\n' "$seed" "$result" "${summary:-see $log}"
  if [ "$result" != pass ]; then
    grep -iE -m 3 'error|BENCH FAIL' "$log"
    problems+=("seed $seed: $result")
  fi
done

if [ "${#problems[@]}" -eq 0 ]; then
  echo "CFG COPY PASS"
  exit 0
fi
echo "CFG COPY FAIL ${problems[*]}"
exit 1
