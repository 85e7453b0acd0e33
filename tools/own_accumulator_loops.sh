#!/usr/bin/env bash
# Accumulator loop trace on the RTL and on the synthesized netlist, with the slack of their path group
# Usage: tools/own_accumulator_loops.sh [--rtl-only]; NETLIST, SDC, SPEF, LANES and ALLOW may be set,
# ALLOW as "WORD=N ..." for loops accepted with N registers.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/own/loops
netlist=${NETLIST:-build/flow/synth/serpens_csi.v}
sdc=${SDC:-constraints/func.sdc}
# The port energies and the wideband powers are register files that a pipelined
# read-add-write updates, each register at most every 8 cycles, so their loops are 3 and 8
# registers long by design. Only the lane accumulators add a term every cycle in one stage.
allow=${ALLOW-"u_energy.energy_new=3 u_quant.wideband_power=8"}
# Each lane accumulator adds only into itself, so no loop may run from one into the other.
self_only=${SELF_ONLY-"gen_lane*.u_lane.acc_a gen_lane*.u_lane.acc_b"}
rtl_only=0
if [ "${1:-}" = "--rtl-only" ]; then
  rtl_only=1
fi
mkdir -p "$out"

problems=()

# check NAME ARGS..: one run of the trace, its log kept, its verdict returned
check() {
  local name=$1
  shift
  local log=$out/$name.log
  timeout 3600 python3 scripts/accumulator_loops.py --out "$out/$name" "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$log")
  printf '%-22s %s\n' "$name" "$verdict"
  case "$verdict" in
    "ACCUMULATOR LOOPS PASS") [ "$status" -eq 0 ] && return 0 ;;
    "ACCUMULATOR LOOPS FAIL"*) [ "$status" -ne 0 ] && return 1 ;;
  esac
  echo "$name ended without a verdict (exit $status), see $log"
  return 2
}

# lanes of the netlist, from its synthesis record where there is one
lanes=${LANES:-}
record=$(dirname "$netlist")/run.json
if [ -z "$lanes" ] && [ -f "$record" ]; then
  lanes=$(grep -o '"lanes=[0-9]*"' "$record" | head -n 1 | tr -dc '0-9')
fi
define=
if [ -n "$lanes" ]; then
  define="-DSERPENS_LANES=$lanes"
fi
echo "LANES=${lanes:-package default}"

# reference: a generic synthesis of the RTL, redone only when the RTL changes
lib_dir=${FLOW_HOME:-/nonexistent}/platforms/asap7/lib/NLDM
stem=$out/rtl_lanes_${lanes:-default}
rtl_netlist=$stem.v
rtl_files="rtl/serpens_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/serpens_pkg.sv$' | tr '\n' ' ')"
sha256sum $rtl_files > "$stem.sha.new"
if [ -s "$rtl_netlist" ] && cmp -s "$stem.sha.new" "$stem.sha"; then
  rm "$stem.sha.new"
  echo "RTL unchanged, reusing $rtl_netlist"
else
  rm -f "$rtl_netlist"
  if timeout 3600 yosys -q -l "$stem.log" -p "
      read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
      read_liberty -lib $lib_dir/fakeram_256x128.lib
      read_liberty -lib $lib_dir/fakeram7_64x256.lib
      read_slang --unroll-limit=1000000 $define --top serpens_csi $rtl_files
      synth -top serpens_csi -flatten
      write_verilog -noattr -noexpr $rtl_netlist" > /dev/null 2>&1; then
    mv "$stem.sha.new" "$stem.sha"
  else
    grep -m 5 -i error "$stem.log"
    problems+=("RTL synthesis failed")
  fi
fi

# RTL
rm -f "$out/rtl_loops.json"
if [ -s "$rtl_netlist" ]; then
  check rtl --netlist "$rtl_netlist" --write-loops "$out/rtl_loops.json" --report "$out/rtl_listing.txt" \
    --allow $allow --self-only $self_only
  [ $? -eq 0 ] || problems+=("RTL")
fi

# bad input: both lane accumulators add the term to the selected one again, as up to release 1.2
cross_dir=$out/cross
cross_netlist=$cross_dir/cross.v
mkdir -p "$cross_dir"
cross_files=""
for file in $rtl_files; do
  cp "$file" "$cross_dir/"
  cross_files="$cross_files $cross_dir/$(basename "$file")"
done
sed -i -e 's/next_a_re = acc_a\[39:0\] + term_re;/next_a_re = (sel_2 ? acc_b[39:0] : acc_a[39:0]) + term_re;/' \
  -e 's/next_b_re = acc_b\[39:0\] + term_re;/next_b_re = (sel_2 ? acc_b[39:0] : acc_a[39:0]) + term_re;/' "$cross_dir/mac_lane.sv"
if cmp -s rtl/mac_lane.sv "$cross_dir/mac_lane.sv"; then
  problems+=("cross-path copy not made")
elif ! timeout 3600 yosys -q -l "$cross_dir/synth.log" -p "
    read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    read_liberty -lib $lib_dir/fakeram_256x128.lib
    read_liberty -lib $lib_dir/fakeram7_64x256.lib
    read_slang --unroll-limit=1000000 $define --top serpens_csi $cross_files
    synth -top serpens_csi -flatten
    write_verilog -noattr -noexpr $cross_netlist" > /dev/null 2>&1; then
  problems+=("cross-path synthesis failed")
else
  check bad_cross --netlist "$cross_netlist" --allow $allow --self-only $self_only
  if [ $? -ne 1 ] || ! grep -q 'u_lane.acc_a loops through .*u_lane.acc_b' "$out/bad_cross.log"; then
    problems+=("a path from one lane accumulator into the other went through")
  fi
fi

# netlist, timed with the functional constraints
if [ "$rtl_only" -eq 1 ]; then
  echo "netlist left out (--rtl-only)"
elif [ ! -s "$netlist" ] || [ ! -s "$out/rtl_loops.json" ]; then
  problems+=("missing $netlist or the RTL loop list")
else
  spef=()
  if [ -n "${SPEF:-}" ]; then
    spef=(--spef "$SPEF")
  fi
  check netlist --netlist "$netlist" --sdc "$sdc" "${spef[@]}" --reference "$out/rtl_loops.json" \
    --report "$out/netlist_listing.txt" --allow $allow --self-only $self_only
  [ $? -eq 0 ] || problems+=("netlist")
  grep -E '^(worst slack|path group|all [0-9]+ loop)' "$out/netlist.log"

  # bad input: one lane's accumulator A gets a register stage between its adder and itself
  python3 - "$netlist" "$out/retimed.v" 'gen_lane[0].u_lane.acc_a' <<'EDIT'
import re
import sys

source, target, word = sys.argv[1:]
header = re.compile(r"^\s*DFFHQNx\d_ASAP7_75t_[A-Z]+\s+\\" + re.escape(word) + r"\[(\d+)\]\S*\s+\($")
lines = open(source).read().split("\n")
result = []
edited = 0
at = 0
while at < len(lines):
    match = header.match(lines[at])
    if not match:
        result.append(lines[at])
        at += 1
        continue
    bit = match.group(1)
    end = at
    while not lines[end].strip().startswith(");"):
        end += 1
    block = "\n".join(lines[at:end + 1])
    clock = re.search(r"\.CLK\(([^)]*)\)", block).group(1)
    data = re.search(r"\.D\(([^)]*)\)", block).group(1)
    result.append(f"  wire retimed_qn_{bit};")
    result.append(f"  wire retimed_q_{bit};")
    result.append(re.sub(r"\.D\([^)]*\)", f".D(retimed_q_{bit})", block))
    stage = "\\" + word + "_stage[" + bit + "]$_DFF_P_ "
    result.append(f"  DFFHQNx1_ASAP7_75t_L {stage} (.QN(retimed_qn_{bit}), .CLK({clock}), .D({data}));")
    result.append(f"  INVx1_ASAP7_75t_L retimed_inverter_{bit} (.A(retimed_qn_{bit}), .Y(retimed_q_{bit}));")
    edited += 1
    at = end + 1
open(target, "w").write("\n".join(result))
print(f"{edited} registers of {word} behind an extra stage")
sys.exit(0 if edited else 1)
EDIT
  if [ $? -ne 0 ]; then
    problems+=("retimed copy not made")
  else
    check bad_retimed --netlist "$out/retimed.v" --reference "$out/rtl_loops.json" --allow $allow
    if [ $? -ne 1 ] || ! grep -q 'acc_a_stage loop has 2 registers' "$out/bad_retimed.log"; then
      problems+=("extra register in an accumulator loop went through")
    fi
  fi

  # bad input: constraints whose group leaves out the wideband powers
  sed 's/ u_quant\.wideband_power\*//' "$sdc" > "$out/short_group.sdc"
  if cmp -s "$sdc" "$out/short_group.sdc"; then
    problems+=("short group copy not made")
  else
    check bad_group --netlist "$netlist" --sdc "$out/short_group.sdc" --allow $allow
    if [ $? -ne 1 ] || ! grep -q 'loop registers outside the group (u_quant.wideband_power' "$out/bad_group.log"; then
      problems+=("a loop outside the group went through")
    fi
  fi
fi

if [ "${#problems[@]}" -eq 0 ]; then
  echo "ACCUMULATOR LOOPS PASS"
  exit 0
fi
grep -h '^problem:' "$out/rtl.log" "$out/netlist.log" 2>/dev/null | sort -u | head -n 20
echo "ACCUMULATOR LOOPS FAIL ${problems[*]}"
exit 1
