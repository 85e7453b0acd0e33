#!/bin/bash
# Iteration-latency check of a full report in Poppy: ./tools/own_iteration_latency.sh [BOUND]
# ITERATION_LATENCY_OUT may name the folder of the log.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${ITERATION_LATENCY_OUT:-build/own}
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bound=${1:+"+bound=$1"}
defines=${LANES:+"+define+SERPENS_LANES=$LANES"}

timeout 1200 poppy sim $defines -y rtl +libext+.sv sim/models/*.v $files \
  tests/own/iteration_latency_tb.sv --top iteration_latency_tb --seed 1 --threads 2 \
  $bound | tee "$out/iteration_latency.log"
grep -q "^PASS" "$out/iteration_latency.log"
