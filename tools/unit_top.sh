#!/bin/sh
# Top-level run of every report case, for each lane count given (default 8 6 4)
# Extra plusargs pass through EXTRA, for example EXTRA="+stall=30 +gap=20" or EXTRA=+drop
set -e
cd "$(dirname "$0")/.."
out=build/ctrl
mkdir -p "$out"

files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
printf '%s\n' $files sim/models/fakeram_256x128.v sim/models/fakeram7_64x256.v \
  sim/models/ICGx2_ASAP7_75t_L.v tests/unit/ctrl/top_tb.sv > "$out/top.f"

for lanes in ${*:-8 6 4}; do
  verilator --lint-only -Wall --timing --timescale 1ps/1ps -DSERPENS_LANES=$lanes \
    -f "$out/top.f" --top-module top_tb
  log="$out/top_lanes$lanes.log"
  poppy sim -f "$out/top.f" --timescale 1ps/1ps --threads 2 --build-threads 2 \
    -DSERPENS_LANES=$lanes --top top_tb --seed "${SEED:-1}" $EXTRA > "$log"
  grep -q '^PASS' "$log"
  echo "lanes $lanes: $(grep '^PASS' "$log"), $(grep '^full_a [0-9]* cycles' "$log")"
done
