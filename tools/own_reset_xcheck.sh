#!/usr/bin/env bash
# Power-on reset check in four states, on the RTL and on the synthesized netlist
# Usage: tools/own_reset_xcheck.sh [--rtl-only]; SEEDS, NETLIST, CYCLES and XCHECK_OUT may be set.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${XCHECK_OUT:-build/own/xcheck}
list=tests/own/reset_xcheck.f
netlist=${NETLIST:-build/flow/synth/serpens_csi.v}
seeds=${SEEDS:-1 2 3}
cycles=${CYCLES:-200}
rtl_only=0
if [ "${1:-}" = "--rtl-only" ]; then
  rtl_only=1
fi
mkdir -p "$out"

problems=()

# run NAME EXPECT FILELIST SEED ARGS..
# EXPECT is clean for a good input and unknown for a bad one. A run that ends
# without its summary line, or times out, counts as broken either way.
run() {
  local name=$1 expect=$2 files=$3 seed=$4
  shift 4
  local log=$out/${name}_$seed.log
  timeout 1800 poppy sim -f "$files" --timescale 1ps/10fs --top reset_xcheck_tb --seed "$seed" \
    --threads 2 +cycles="$cycles" "$@" > "$log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E '^[0-9]+ samples, [0-9]+ unknown control outputs' "$log" | tail -n 1)
  local count=${summary#* samples, }
  count=${count%% unknown*}
  local result
  if [ -z "$summary" ]; then
    result="broken (exit $status, no summary)"
  elif [ "$status" -eq 0 ] && [ "$count" -eq 0 ]; then
    result=clean
  elif [ "$status" -ne 0 ] && [ "$count" -gt 0 ]; then
    result=unknown
  else
    result="broken (exit $status, $count unknown)"
  fi
  printf '%-28s seed %-3s %-10s %s\n' "$name" "$seed" "$result" "${summary:-see $log}"
  if [ "$result" != "$expect" ]; then
    if [ "$expect" = clean ]; then
      problems+=("$name seed $seed: $result")
    else
      problems+=("$name seed $seed: bad input not caught ($result)")
    fi
  fi
}

# lint, the sign-off bench runs in Verilator
if ! verilator --lint-only -Wall --timing --timescale 1ps/10fs -f "$list" --top-module reset_xcheck_tb \
    > "$out/lint.log" 2>&1; then
  tail -n 20 "$out/lint.log"
  problems+=("lint")
fi

# the bench's RTL files against the design's list
listed=$(python3 -c 'import json; print(" ".join(sorted(json.load(open("design.json"))["files"])))')
benched=$(grep '^rtl/' "$list" | sort | tr '\n' ' ')
if [ "$listed" != "${benched% }" ]; then
  problems+=("$list and design.json list different RTL files")
fi

# RTL, at the package's lane count and at two others
for seed in $seeds; do
  run rtl clean "$list" "$seed"
done
run rtl_lanes_6 clean "$list" 4 +define+SERPENS_LANES=6
run rtl_lanes_8 clean "$list" 5 +define+SERPENS_LANES=8

# bad inputs on the RTL: the core reset released after 8 clk cycles, and a copy
# of the report packer whose rpt_last register has lost its reset
run rtl_core_early unknown "$list" 1 +core_low_cycles=8

mutant=$out/mutant
mkdir -p "$mutant"
grep -v "^ *output_last <= 1'b0;$" rtl/report_packer.sv > "$mutant/report_packer.sv"
removed=$(( $(wc -l < rtl/report_packer.sv) - $(wc -l < "$mutant/report_packer.sv") ))
if [ "$removed" -ne 1 ]; then
  problems+=("mutant: expected to remove one reset line from report_packer, removed $removed")
else
  sed "s#^rtl/report_packer.sv\$#$mutant/report_packer.sv#" "$list" > "$mutant/files.f"
  run rtl_no_rpt_last_reset unknown "$mutant/files.f" 1
fi

# netlist, with the kit's cell models renamed to the L and SL flavours
# The kit ships RVT models only, and the flavours differ in timing alone. The
# clock gate comes from sim/models, and each table primitive is kept once.
if [ "$rtl_only" -eq 0 ]; then
  kit=${FLOW_HOME:-/nonexistent}/platforms/asap7/verilog/stdcell
  kit_files="$kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v
    $kit/asap7sc7p5t_OA_RVT_TT_201020.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
    $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  missing=0
  for file in $netlist $kit_files; do
    if [ ! -s "$file" ]; then
      problems+=("missing $file")
      missing=1
    fi
  done
  if [ "$missing" -eq 0 ]; then
    awk '
      /^primitive / { name = $2; sub(/\(.*/, "", name); skip = (name in seen); seen[name] = 1 }
      /^module ICG/ { skip = 1 }
      { line = $0; gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour, line); if (!skip) print line }
      /^endprimitive/ || /^endmodule/ { skip = 0 }
    ' flavour=L $kit_files flavour=SL $kit_files > "$out/asap7_cells.v"
    {
      echo "$out/asap7_cells.v"
      echo sim/models/ICGx2_ASAP7_75t_L.v
      echo sim/models/fakeram_256x128.v
      echo sim/models/fakeram7_64x256.v
      echo "$netlist"
      echo tests/own/reset_xcheck_tb.sv
    } > "$out/netlist.f"
    for seed in $seeds; do
      run netlist clean "$out/netlist.f" "$seed"
    done
    run netlist_core_early unknown "$out/netlist.f" 1 +core_low_cycles=8
  fi
else
  echo "netlist left out (--rtl-only)"
fi

if [ "${#problems[@]}" -eq 0 ]; then
  echo "RESET XCHECK PASS"
  exit 0
fi
echo "RESET XCHECK FAIL ${problems[*]}"
exit 1
