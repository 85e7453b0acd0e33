#!/usr/bin/env bash
# The bench's workload run in Poppy with sram_power_probe bound into serpens_csi
# Usage: tools/own_power_probe.sh; POWER_PROBE_OUT, SEED and PERIOD_NS may be set, and
# POWER_PROBE_REV may name a commit whose design, models and bench are run in place of the
# work tree's (the probe itself is always the work tree's).
set -uo pipefail
cd "$(dirname "$0")/.."

out=${POWER_PROBE_OUT:-build/power/probe}
seed=${SEED:-1}
rev=${POWER_PROBE_REV:-}
macros=14
mkdir -p "$out"

# sources of the named commit
source=.
if [ -n "$rev" ]; then
  source=$out/source
  rm -rf "$source"
  mkdir -p "$source"
  if ! git archive "$rev" design.json rtl sim/models tb | tar -x -C "$source"; then
    echo "POWER PROBE FAIL no commit $rev"
    exit 1
  fi
  echo "design, models and bench of $(git rev-parse --short "$rev")"
fi
period=${PERIOD_NS:-$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  "$source/design.json")}

# file list
list=$out/files.f
python3 - "$source" > "$list" <<'EOF'
import json, os, sys
source = sys.argv[1]
design = json.load(open(os.path.join(source, "design.json")))
models = ["sim/models/fakeram_256x128.v", "sim/models/fakeram7_64x256.v", "sim/models/ICGx2_ASAP7_75t_L.v"]
for name in design["files"] + models + design["bench"]["files"]:
    print(os.path.normpath(os.path.join(source, name)))
print("tests/own/sram_power_probe.sv")
EOF

# lint, as the sign-off bench runs in Verilator
# The bench's own -Wall warnings are its business, and only the probe must be clean.
verilator --lint-only -Wall -Wno-fatal --timing --timescale 1ns/1ps -f "$list" --top-module serpens_csi_tb \
  > "$out/lint.log" 2>&1
lint_status=$?
if [ "$lint_status" -ne 0 ] || grep -qE '^%(Error|Warning).*sram_power_probe' "$out/lint.log"; then
  grep -E -A3 '^%(Error|Warning)' "$out/lint.log" | head -n 20
  echo "POWER PROBE FAIL lint"
  exit 1
fi

# run
log=$out/workload.log
timeout 1200 poppy sim -f "$list" --timescale 1ns/1ps --top serpens_csi_tb --seed "$seed" \
  --threads 2 --build-threads 2 +test=workload +period_ns="$period" > "$log" 2>&1
status=$?

# counts, one row a macro
counts=$out/counts.tsv
python3 - "$log" "$period" > "$counts" <<'EOF'
import re, sys
log, period = sys.argv[1], sys.argv[2]
pairs = ("edges", "ce", "we", "addr", "wd", "rd", "rd_unknown")
print("\t".join(["macro", "time_ns", "period_ns", "cycles"]
                + [f"{name}_{ce}" for name in pairs for ce in ("high", "low")]))
for line in open(log, errors="replace"):
    found = re.match(r"sram_power_probe: (\S+) time_ns=(\S+) cycles=(\d+) (.*)$", line.strip())
    if not found:
        continue
    fields = dict(item.split("=") for item in found.group(4).split())
    row = [found.group(1), found.group(2), period, found.group(3)]
    for name in pairs:
        row += fields[name].split(",")
    print("\t".join(row))
EOF
rows=$(($(wc -l < "$counts") - 1))

if [ "$status" -eq 124 ]; then
  result="time-out after 1200 s"
elif [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -qiE 'error|BENCH FAIL' "$log"; then
  result="bench failed (exit $status)"
elif [ "$rows" -ne "$macros" ]; then
  result="$rows of $macros macros counted"
else
  echo "counts of $rows macros in $counts"
  echo "POWER PROBE PASS"
  exit 0
fi
grep -iE -m 3 'error|BENCH FAIL' "$log"
echo "POWER PROBE FAIL $result"
exit 1
