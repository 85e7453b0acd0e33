#!/bin/sh
# Event path tests of the top level: lint, then each test in the simulator for every seed
# RTL_DIR selects another RTL tree (default rtl), SEEDS the seeds (default 1 2), TESTS the
# tests, and EXTRA passes plusargs through, for example EXTRA=+period_ns=0.73982
cd "$(dirname "$0")/.." || exit 1
out=build/events
rtl=${RTL_DIR:-rtl}
mkdir -p "$out"

python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
  | sed "s|^rtl/|$rtl/|" > "$out/events.f"
printf '%s\n' sim/models/fakeram_256x128.v sim/models/fakeram7_64x256.v sim/models/ICGx2_ASAP7_75t_L.v \
  tests/unit/events/events_tb.sv >> "$out/events.f"
for file in $(cat "$out/events.f"); do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done

if ! verilator --lint-only -Wall --timing --timescale 1ps/1ps -f "$out/events.f" --top-module events_tb \
    > "$out/lint.log" 2>&1; then
  cat "$out/lint.log"
  exit 1
fi

# The bench has its own watchdog, and the time-out here catches a hang.
status=0
for seed in ${SEEDS:-1 2}; do
  for test in ${TESTS:-event_order reset_report_edge reset_close}; do
    log="$out/${test}_seed$seed.log"
    start=$(date +%s)
    timeout 600 poppy sim -f "$out/events.f" --timescale 1ps/1ps --threads 2 --build-threads 2 \
      --top events_tb --seed "$seed" +test="$test" +seed="$seed" $EXTRA > "$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    if [ "$code" -eq 0 ] && grep -q '^BENCH PASS$' "$log"; then
      echo "$test seed $seed: passed in $seconds s"
    else
      status=1
      first=$(grep -m 1 '^BENCH FAIL' "$log" | sed 's/^BENCH FAIL at [^:]*: //')
      echo "$test seed $seed: FAILED (exit $code, $(grep -c '^BENCH FAIL at' "$log") failed checks) in $seconds s: ${first:-no PASS line}"
    fi
  done
done
exit $status
