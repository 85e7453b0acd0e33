#!/usr/bin/env bash
# Equivalence of the final netlist with the RTL, scan held off
# Usage: tools/own_equiv.sh [--self-test]; EQUIV_NETLIST, EQUIV_DESIGN (the design file that lists the RTL),
# EQUIV_OUT, THREADS and BUDGET (seconds for each job) may be set.
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${EQUIV_NETLIST:-build/flow/final/serpens_csi.v}
design=${EQUIV_DESIGN:-design.json}
out_dir=${EQUIV_OUT:-build/own/equiv}
threads=${THREADS:-4}
budget=${BUDGET:-3000}
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
self_test=0
case "${1:-}" in
  "") ;;
  --self-test) self_test=1 ;;
  *) echo "usage: tools/own_equiv.sh [--self-test]"; echo "EQUIV FAIL bad argument"; exit 1 ;;
esac

# eqcheck refuses a path through the build link and inputs in its own folder, so it runs in the
# real folder with everything it reads one level below.
mkdir -p "$out_dir"
out=$(realpath "$out_dir")
mkdir -p "$out/inputs"
echo "eqcheck: $(eqcheck --version 2>&1 | head -n 1)"

fail() {
  echo "EQUIV FAIL $*"
  exit 1
}

[ -s "$netlist" ] || fail "missing $netlist"

# synthesis with its stages
# The proof runs from the RTL to this netlist, guided by the stages, and from this netlist to the
# final one. stages=1 gives the same netlist as the flow's synthesis, byte for byte, and the stamp
# redoes the run only when the RTL changes.
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
make --no-print-directory SYNTH_OUT="$out_dir/synth" SYNTH_OPTIONS=stages=1 RTL_FILES="$files" \
  "$out_dir/synth/$top.v" > "$out/synth_make.log" 2>&1 || fail "synthesis with stages"
[ -s "$out/synth/stages/hints.lec" ] || fail "no stages in $out/synth/stages"

# libraries, as synthesis reads them
lib_dir=${FLOW_HOME:-/nonexistent}/platforms/asap7/lib/NLDM
libraries=("$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")
for vt in LVT SLVT; do
  libraries+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
libraries+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram7_64x256.lib")
for file in "${libraries[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done

# reference without the scan outputs
defines=()
if [ -n "${LANES:-}" ]; then
  defines=(-D "SERPENS_LANES=$LANES")
fi
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libraries[@]}") "${defines[@]}" --remove-port scan_out \
  --findings "$out/inputs/reference.findings" -o "$out/inputs/reference.v" $files > "$out/reference.log" 2>&1 \
  || { tail -n 20 "$out/reference.log"; fail "reference"; }

# The reference leaves two reads past the end of an array as x (start_row and cov_rd in the
# eigen engine), which the job lets take any value. Any other x, z, latch or undriven net stops
# the run, since the same setting would hide it.
unexpected=$(grep -v -E '^(wire|memory|module|file|box) ' "$out/inputs/reference.findings" \
  | grep -v -E '^x (Const|Index) in ' \
  | grep -v -E '^warning (the output scan_out is left out|([^ ]*/)?rtl/eigen_engine.sv:[0-9]+: this read of (cov_rd|start_row) can pass the end)')
if [ -n "$unexpected" ]; then
  echo "$unexpected" | head -n 20
  fail "reference findings beyond the known reads past an end"
fi

# copies without the scan outputs, and without the fill and tap cells, which have no pins
# The scan chains drive scan_out in the final netlist, while the RTL ties it low.
copy() {
  python3 - "$1" "$2" <<'COPY'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
end = text.index(";") + 1
head = re.sub(r",\s*scan_out\b", "", text[:end])
body, outputs = re.subn(r"^(\s*)output(\s+\[15:0\]\s+scan_out;)", r"\1wire\2", text[end:], count=1, flags=re.M)
body, dropped = re.subn(r"^\s*(?:FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\);\n", "", body, flags=re.M)
if head == text[:end] or outputs != 1:
    sys.exit(f"{source}: scan_out not found in the port list")
open(target, "w").write(head + body)
print(f"{source}: scan_out taken off, {dropped} fill and tap cells dropped")
COPY
}
copy "$out/synth/$top.v" "$out/inputs/synthesized.v" || fail "copy of the synthesized netlist"
copy "$netlist" "$out/inputs/netlist.v" || fail "copy of $netlist"
echo "netlist sha256 $(sha256sum "$netlist" | cut -c1-16)"

# run NAME TEMPLATE GOLDEN CANDIDATE: one eqcheck job, its exit status returned
run() {
  local name=$1 template=$2 golden=$3 candidate=$4
  local list
  list=$(printf "'%s', " "${libraries[@]}")
  sed -e "s#@GOLDEN@#$golden#g; s#@CANDIDATE@#$candidate#; s#@TOP@#$top#g; s#@LIBRARIES@#${list%, }#" \
    -e "s#@THREADS@#$threads#; s#@BUDGET@#$budget#; s#@NAME@#$name#g" "$template" > "$out/$name.yaml"
  rm -f "$out/$name.json" "$out/$name.vcd"
  (cd "$out" && timeout $((budget + 600)) eqcheck --config "$name.yaml" > "$name.out" 2>&1)
  local status=$?
  grep -E 'Verdict|Found difference for' "$out/$name.out" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /'"$name"': /'
  python3 - "$out/$name.json" "$name" <<'FIGURES'
import json
import sys

try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError):
    sys.exit(0)
used = report.get("resources", {})
counted = report.get("counted", {})
print(f"{sys.argv[2]}: {counted.get('outputs_compared', 0)} outputs and {counted.get('box_pins_compared', 0)} macro pins, "
      f"wall {used.get('wall_s', 0):.0f} s, cpu {used.get('cpu_s', 0):.0f} s, peak {used.get('peak_rss_mb', 0)} MB")
FIGURES
  return $status
}

# prove NAME NETLIST: the layout step, and where it gives no proof, the netlist against the RTL
# directly. Registers that do not pair one to one stop the layout step without an answer, and
# the direct job can then give a proof or a counterexample, in minutes rather than seconds.
prove() {
  local name=$1 candidate=$2
  run "${name}_layout" tools/equiv_layout.yaml synthesized.v "$candidate" && return 0
  run "${name}_direct" tools/equiv_rtl.yaml reference.v "$candidate"
}

if [ "$self_test" -eq 0 ]; then
  run synthesis tools/equiv_rtl.yaml reference.v synthesized.v
  status=$?
  [ "$status" -eq 0 ] || fail "synthesized netlist against the RTL (eqcheck exit $status, see $out/synthesis.out)"
  prove final netlist.v
  status=$?
  [ "$status" -eq 0 ] || fail "$netlist (eqcheck exit $status, see $out/final_*.out)"
  echo "EQUIV PASS $netlist"
  exit 0
fi

# bad input: one AND of the eigen engine turned into an OR
python3 - "$out/inputs/netlist.v" "$out/inputs/bad_gate.v" 'u_eigen.we_reg[0]' <<'MUTANT' || fail "bad copy not made"
import re
import sys

source, target, register = sys.argv[1:]
text = open(source).read()
instance = re.compile(r"^ (\w+) +(\\\S+ |\S+) *\(([^;]*?)\);$", re.M)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
cells = {}
driver = {}
for match in instance.finditer(text):
    cell, name = match.group(1), match.group(2).strip()
    connections = {key: value.strip() for key, value in pin.findall(match.group(3))}
    cells[name] = (cell, connections, match.span(1))
    for key in ("Y", "CON", "SN", "QN"):
        if key in connections:
            driver[connections[key]] = name

# nearest AND2 in the fan-in of the register, breadth first
start = [name for name in cells if name.startswith("\\" + register + "$")]
if len(start) != 1:
    sys.exit(f"register {register} not found")
level = [cells[start[0]][1]["D"]]
seen = set()
chosen = None
while level and chosen is None:
    following = []
    for net in sorted(set(level)):
        name = driver.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        cell, connections, span = cells[name]
        if re.match(r"AND2x2_ASAP7_75t_S?L$", cell):
            chosen = name
            break
        if not re.match(r"(SDF|DFF|ICG)", cell):
            following += [net for key, net in connections.items() if key not in ("Y", "CON", "SN")]
    level = following
if chosen is None:
    sys.exit(f"no AND2 before {register}")

cell, connections, span = cells[chosen]
open(target, "w").write(text[:span[0]] + cell.replace("AND2", "OR2") + text[span[1]:])
print(f"bad copy: {chosen} ({cell}, output {connections['Y']}, before {register}) made an OR2")
MUTANT

prove bad_gate bad_gate.v
status=$?
if [ "$status" -eq 1 ]; then
  echo "EQUIV SELF-TEST PASS bad gate found"
  exit 0
fi
fail "self-test: bad gate not found (eqcheck exit $status, see $out/bad_gate_*.out)"
