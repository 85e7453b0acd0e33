#!/usr/bin/env bash
# Scan shift through every chain of the final netlist, in four states
# Usage: tools/own_scan_shift.sh [--cut-chain N]; SCAN_NETLIST, CHAIN_TABLE, SCAN_DESIGN (the design file that
# lists the RTL), SCAN_OUT and SEED may be set.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${SCAN_OUT:-build/own/scan_shift}
design=${SCAN_DESIGN:-design.json}
source_netlist=${SCAN_NETLIST:-build/flow/final/serpens_csi.v}
source_chains=${CHAIN_TABLE:-build/flow/8_1_scan_reorder/chains.txt}
seed=${SEED:-1}
cut_chain=
case "${1:-}" in
  "") ;;
  --cut-chain)
    cut_chain=${2:-}
    if ! [[ "$cut_chain" =~ ^[0-9]+$ ]]; then
      echo "usage: $0 [--cut-chain N]"
      exit 2
    fi
    ;;
  *)
    echo "usage: $0 [--cut-chain N]"
    exit 2
    ;;
esac
mkdir -p "$out"

verdict() {
  echo "SCAN SHIFT $*"
  if [ "$1" = PASS ]; then
    exit 0
  fi
  exit 1
}

# inputs
# Copies are taken first, so a layout run that rewrites the originals cannot
# change them halfway.
kit=${FLOW_HOME:-/nonexistent}/platforms/asap7/verilog/stdcell
kit_files="$kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $kit/asap7sc7p5t_OA_RVT_TT_201020.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/empty.v"
for file in $source_netlist $source_chains $kit_files; do
  if [ ! -s "$file" ]; then
    verdict FAIL "missing $file"
  fi
done
rm -f "$out"/netlist.v "$out"/chains.txt "$out"/cut.v "$out"/plusargs.f "$out"/files.f "$out"/sim.log "$out"/usage.txt
cp "$source_netlist" "$out/netlist.v" && cp "$source_chains" "$out/chains.txt" || verdict FAIL "cannot copy the inputs"

netlist=$out/netlist.v
if [ -n "$cut_chain" ]; then
  python3 scripts/scan_chains.py cut --chains "$out/chains.txt" --netlist "$netlist" \
    --chain "$cut_chain" --out "$out/cut.v" || verdict FAIL "cannot cut chain $cut_chain"
  netlist=$out/cut.v
fi
python3 scripts/scan_chains.py plusargs --chains "$out/chains.txt" --netlist "$out/netlist.v" \
  --out "$out/plusargs.f" || verdict FAIL "chain table does not match the netlist"

# cell models
# The kit has RVT models only, so each is renamed to the L and SL flavours too,
# which differ in timing alone. Table primitives are kept once, empty.v covers
# the fill and tap cells, and the clock gate comes from sim/models.
# Flop and latch outputs get 10 ps. The clock tree has no delay here, and a flop
# on a deeper branch would otherwise take the bit its neighbour has just launched.
awk '
  /^primitive / { name = $2; sub(/\(.*/, "", name); skip = (name in seen); seen[name] = 1 }
  /^module ICG/ { skip = 1 }
  {
    line = $0
    gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour, line)
    if (line ~ /^[ \t]*buf \(QN?,/) sub(/buf \(/, "buf #(0.01) (", line)
    if (!skip) print line
  }
  /^endprimitive/ || /^endmodule/ { skip = 0 }
' flavour=R $kit_files flavour=L $kit_files flavour=SL $kit_files > "$out/asap7_cells.v" \
  || verdict FAIL "cannot build the cell models"
{
  echo "-v $out/asap7_cells.v"
  echo sim/models/ICGx2_ASAP7_75t_L.v
  echo sim/models/fakeram_256x128.v
  echo sim/models/fakeram7_64x256.v
  echo "$netlist"
  echo tests/own/scan_shift_tb.sv
  echo "-f $out/plusargs.f"
} > "$out/files.f"

# bench lint on the RTL, since the sign-off bench runs in Verilator
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
if ! verilator --lint-only -Wall --timing --timescale 1ps/1ps $rtl_files sim/models/ICGx2_ASAP7_75t_L.v \
    sim/models/fakeram_256x128.v sim/models/fakeram7_64x256.v tests/own/scan_shift_tb.sv \
    --top-module scan_shift_tb > "$out/lint.log" 2>&1; then
  tail -n 20 "$out/lint.log"
  verdict FAIL "bench lint"
fi

# shift
/usr/bin/time -f '%e s, %M kB' -o "$out/usage.txt" \
  timeout 1500 poppy sim -f "$out/files.f" --top scan_shift_tb --seed "$seed" --timescale 1ps/1ps -nospecify \
  --threads 4 --build-threads 4 > "$out/sim.log" 2>&1
status=$?
echo "simulation $(tail -n 1 "$out/usage.txt" 2>/dev/null), exit $status"
grep -E '^(shifting|chain|  chain)' "$out/sim.log"

# verdict
summary=$(grep -E '^16 chains, [0-9]+ cycles, [0-9]+ broken$' "$out/sim.log" | tail -n 1)
if [ -z "$summary" ]; then
  tail -n 20 "$out/sim.log"
  verdict FAIL "no summary line (exit $status)"
fi
echo "$summary"
broken=$(echo "$summary" | awk '{ print $5 }')
ok=$(grep -cE '^chain +[0-9]+: .*, ok$' "$out/sim.log")
listed=$(grep -E '^chain +[0-9]+: .*, broken( \(.*\))?$' "$out/sim.log" | awk '{ sub(":", "", $2); print $2 }' | paste -sd ' ')
if [ -z "$cut_chain" ] && [ "$status" -eq 0 ] && [ "$broken" -eq 0 ] && [ "$ok" -eq 16 ]; then
  verdict PASS "16 chains"
fi
if [ -n "$cut_chain" ]; then
  if [ "$listed" = "$cut_chain" ] && [ "$ok" -eq 15 ]; then
    verdict FAIL "broken chains: $listed (exit $status), the chain cut on purpose"
  fi
  verdict FAIL "broken chains: ${listed:-none} (exit $status), but chain $cut_chain alone was cut"
fi
verdict FAIL "broken chains: ${listed:-none listed} (exit $status)"
