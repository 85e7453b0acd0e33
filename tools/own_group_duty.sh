#!/usr/bin/env bash
# The bench's workload run in Poppy with group_duty_probe bound into the units, and the clock
# gate rule of scripts/clock_gate_energy.py applied to the measured load duties
# Usage: tools/own_group_duty.sh; GROUP_DUTY_OUT, SEED and LANES may be set, and GROUP_DUTY_RTL_PATCH
# may name a folder whose .sv files replace those of rtl/.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${GROUP_DUTY_OUT:-build/own/group_duty}
seed=${SEED:-1}
patch=${GROUP_DUTY_RTL_PATCH:-}
defines=${LANES:+"+define+SERPENS_LANES=$LANES"}
mkdir -p "$out"

fail() {
  echo "GROUP DUTY FAIL $*"
  exit 1
}

# file list, with patched RTL files in place of the design's
list=$out/files.f
python3 - "$patch" > "$list" <<'EOF' || fail "no file list"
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
print("tests/own/group_duty_probe.sv")
EOF
if [ -n "$patch" ]; then
  replaced=$(grep -c "^$patch" "$list")
  echo "patched RTL from $patch: $replaced file(s)"
  [ "$replaced" -gt 0 ] || fail "no file of $patch replaces one of the design"
fi

# lint, as the sign-off bench runs in Verilator
# The bench's own -Wall warnings are left to it, and only the probe must be clean.
verilator --lint-only -Wall -Wno-fatal --timing --timescale 1ns/1ps $defines -f "$list" --top-module serpens_csi_tb \
  > "$out/lint.log" 2>&1
lint_status=$?
if [ "$lint_status" -ne 0 ] || grep -qE '^%(Error|Warning).*group_duty_probe' "$out/lint.log"; then
  grep -E -A3 '^%(Error|Warning)' "$out/lint.log" | head -n 20
  fail "lint"
fi

# run
log=$out/workload.log
timeout 1200 poppy sim -f "$list" --timescale 1ns/1ps $defines --top serpens_csi_tb --seed "$seed" \
  --threads 2 --build-threads 2 +test=workload +seed="$seed" > "$log" 2>&1
status=$?
[ "$status" -ne 124 ] || fail "time-out after 1200 s"
errors=$(grep -ciE 'error|BENCH FAIL' "$log")
if [ "$status" -ne 0 ] || [ "$errors" -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; then
  grep -iE -m 3 'error|BENCH FAIL' "$log"
  fail "workload run (exit $status, $errors error lines, see $log)"
fi

# counts, one row a group instance
duty=$out/duty.tsv
python3 - "$log" > "$duty" <<'EOF' || fail "probe lines of $log"
import re, sys
cycles = None
rows = []
for line in open(sys.argv[1], errors="replace"):
    line = line.strip()
    found = re.match(r"group_duty: (\S+) group=(\S+) bits=(\d+) parts=(\d+) edges=(\d+) any=(\d+) "
                     r"part_loads=(\d+) unknown=(\d+)$", line)
    if found and found.group(2) == "core":
        cycles = int(found.group(5))
    elif found:
        rows.append(found.groups())
if cycles is None or not rows:
    sys.exit("no core cycle count or no group line")
if any(int(row[7]) for row in rows):
    sys.exit("a load condition was unknown after the reset: " + " ".join(row[0] for row in rows if int(row[7])))
print("\t".join(["instance", "group", "bits", "parts", "cycles", "edges", "any", "part_loads"]))
for row in rows:
    instance = re.sub(r"\.u_duty_\w+$", "", row[0])
    instance = re.sub(r"^serpens_csi_tb\.(u_)?dut\.", "", instance)
    print("\t".join([instance, row[1], row[2], row[3], str(cycles), *row[4:7]]))
EOF
echo "$(($(wc -l < "$duty") - 1)) group instances over $(awk -F'\t' 'NR == 2 { print $5 }' "$duty") core cycles"

python3 scripts/clock_gate_energy.py --duty "$duty" || fail "rule on $duty"
echo "GROUP DUTY PASS"
