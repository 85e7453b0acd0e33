#!/usr/bin/env bash
# Quantizer and report packer unit tests: lint, model cases, simulation
set -euo pipefail

cd "$(dirname "$0")/.."
build=build/quant
mkdir -p "$build"

rtl="rtl/serpens_pkg.sv sim/models/ICGx2_ASAP7_75t_L.v rtl/clock_gate.sv rtl/quantizer_lane.sv rtl/quantizer.sv
  rtl/report_packer.sv"
bench="rtl/sram_64x256.sv sim/models/fakeram7_64x256.v tests/unit/quant/quantizer_tb.sv"
waiver=tests/unit/quant/lint.vlt

# lint, units alone and with the bench
verilator --lint-only -Wall $waiver $rtl --top-module quantizer
verilator --lint-only -Wall -GQUANT_LANES=2 $waiver $rtl --top-module quantizer
verilator --lint-only -Wall rtl/report_packer.sv --top-module report_packer
verilator --lint-only -Wall --timing --timescale 1ns/1ps $waiver $rtl $bench --top-module quantizer_tb

# cases from the reference model
python3 tests/unit/quant/make_cases.py $build/cases_1.txt --seed 1
python3 tests/unit/quant/make_cases.py $build/cases_2.txt --seed 2 --random 40
python3 tests/unit/quant/make_cases.py $build/corrupt.txt --seed 1 --corrupt

passed=0
failed=0
count() {
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -1)
  if [ -z "$line" ]; then
    echo "no result line in $1"
    exit 1
  fi
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

# simulator, four-state, at both ends of the MAC lane range and with both quantizer lane counts
for lanes in 4 8; do
  for quant in 4 2; do
    for set in 1 2; do
      log=$build/sim_lanes${lanes}_quant${quant}_cases${set}.log
      poppy sim --threads 2 --timescale 1ns/1ps +define+SERPENS_LANES=$lanes -G QUANT_LANES=$quant \
        $rtl $bench --top quantizer_tb --seed $((lanes * 10 + quant + set)) \
        +cases=$build/cases_$set.txt > "$log" || true
      echo "lanes $lanes, quantizer lanes $quant: $(grep -E '^case full_ready' "$log")"
      count "$log"
    done
  done
done

# the sign-off bench runs in Verilator, so the unit bench does too
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wall $waiver $rtl $bench \
  --top-module quantizer_tb --Mdir $build/verilator -o quantizer_tb > $build/verilator_build.log
$build/verilator/quantizer_tb +cases=$build/cases_1.txt +verilator+seed+7 > $build/verilator_run.log || true
count $build/verilator_run.log

# a wrong expected word must make the bench fail
if poppy sim --threads 2 --timescale 1ns/1ps $rtl $bench --top quantizer_tb --seed 1 \
    +cases=$build/corrupt.txt > $build/corrupt.log 2>&1; then
  echo "the corrupted case went through"
  exit 1
fi
if ! grep -qE '^[0-9]+ passed, 1 failed$' $build/corrupt.log; then
  echo "the corrupted case did not fail as one case"
  exit 1
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
