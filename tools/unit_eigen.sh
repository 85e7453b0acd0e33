#!/bin/bash
# Unit tests of mac_lane, the eigen normalizer and eigen_engine, in Poppy
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/eigen
mkdir -p "$out"
lanes_list=${LANES_LIST:-"4 6 8"}

for lanes in $lanes_list; do
  verilator --lint-only -Wall -Wno-UNUSEDPARAM +define+SERPENS_LANES="$lanes" \
    rtl/serpens_pkg.sv rtl/clock_gate.sv rtl/mac_lane.sv rtl/eigen_normalizer.sv rtl/eigen_divider.sv \
    rtl/eigen_engine.sv sim/models/ICGx2_ASAP7_75t_L.v --top eigen_engine
done

python3 tests/unit/eigen/gen_vectors.py "$out/eigen_vectors.hex"

timeout 600 poppy sim -f tests/unit/eigen/mac_lane.f --top mac_lane_tb --seed 1 \
  | tee "$out/mac_lane.log"

timeout 600 poppy sim -f tests/unit/eigen/normalizer.f --top normalizer_tb --seed 1 \
  +vectors=tests/cases/normalizer.hex | tee "$out/normalizer.log"

for lanes in $lanes_list; do
  timeout 1200 poppy sim -f tests/unit/eigen/eigen.f --top eigen_tb --seed 1 --threads 2 \
    +define+SERPENS_LANES="$lanes" +vectors="$out/eigen_vectors.hex" | tee "$out/eigen_$lanes.log"
done
