#!/usr/bin/env bash
# Equivalence of the RTL with an earlier release's RTL, from reset, scan held off. The synthesis of the
# current RTL is proved against the release's RTL, and own_equiv.sh proves it against the current RTL.
# Usage: tools/own_release_equiv.sh [--self-test]; RELEASE_COMMIT (default 9b3c2c2, release 1.1),
# RELEASE_PATCH (a patch in that commit that make applied to its RTL, default eco/rtl.patch, "none" for
# none), EQUIV_OUT, THREADS and BUDGET may be set. The self-test proves the same netlist against the
# release's RTL without its patch (release 1.0 for the defaults), which must fail.
set -uo pipefail
cd "$(dirname "$0")/.."

commit=${RELEASE_COMMIT:-9b3c2c2}
patch_file=${RELEASE_PATCH:-eco/rtl.patch}
out_dir=${EQUIV_OUT:-build/own/release_equiv}
threads=${THREADS:-4}
budget=${BUDGET:-1800}
self_test=0
case "${1:-}" in
  "") ;;
  --self-test) self_test=1 ;;
  *) echo "RELEASE EQUIV FAIL bad argument $1"; exit 1 ;;
esac

fail() {
  echo "RELEASE EQUIV FAIL $*"
  exit 1
}

mkdir -p "$out_dir"
out=$(realpath "$out_dir")
rm -rf "$out/release" "$out/inputs" "$out/bad"
mkdir -p "$out/release" "$out/inputs"
echo "eqcheck: $(eqcheck --version 2>&1 | head -n 1)"

# the release's sources, as its make built them
git cat-file -e "$commit^{commit}" 2>/dev/null || fail "no commit $commit in this clone"
git archive "$commit" rtl design.json $([ "$patch_file" = none ] || echo "$patch_file") | tar -x -C "$out/release" \
  || fail "sources of $commit"
if [ "$self_test" -eq 1 ]; then
  patch_file=none
fi
if [ "$patch_file" != none ]; then
  (cd "$out/release" && patch -s -p1 < "$patch_file") || fail "$patch_file does not apply to $commit"
fi
release_files=$(cd "$out/release" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
current_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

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
list=$(printf "'%s', " "${libraries[@]}")

# the release's reference, and the current RTL's synthesis with its stages
(cd "$out/release" && gatesyn ref --top serpens_csi $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out \
  --findings "$out/inputs/release.findings" -o "$out/inputs/release.v" $release_files) > "$out/reference.log" 2>&1 \
  || { tail -n 20 "$out/reference.log"; fail "reference of $commit"; }
make --no-print-directory SYNTH_OUT="$out_dir/synth" SYNTH_OPTIONS=stages=1 RTL_FILES="$current_files" \
  "$out_dir/synth/serpens_csi.v" > "$out/synth_make.log" 2>&1 || fail "synthesis with stages"
python3 - "$out/synth/serpens_csi.v" "$out/inputs/current.v" <<'COPY' || fail "copy of the synthesized netlist"
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
end = text.index(";") + 1
head = re.sub(r",\s*scan_out\b", "", text[:end])
body, outputs = re.subn(r"^(\s*)output(\s+\[15:0\]\s+scan_out;)", r"\1wire\2", text[end:], count=1, flags=re.M)
if head == text[:end] or outputs != 1:
    sys.exit(f"{source}: scan_out not found in the port list")
open(target, "w").write(head + body)
COPY

cat > "$out/release.yaml" <<EOF
input_paths:
  - ['inputs/release.v', 'inputs/release.v.boxes']
  - ['inputs/current.v', 'inputs/release.v.boxes']
verilog_design1_top: 'serpens_csi'
verilog_design2_top: 'serpens_csi'
liberty_files: [${list%, }]
mode: reset
reset: {rst_n: 0, apb_rst_n: 0}
reset_cycles: 8
golden_x: dont_care
coarse_cells: true
hints: ['synth/stages']
clock: [clk, apb_clk]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
threads: $threads
budget_wall_s: $budget
budget_rss_gb: 12
report_json: 'release.json'
log_file: 'release.log'
trace_vcd: 'release.vcd'
EOF
rm -f "$out/release.log" "$out/release.json" "$out/release.vcd"
(cd "$out" && timeout $((budget + 600)) eqcheck --config release.yaml > release.out 2>&1)
status=$?
grep -E 'Verdict|Found difference for' "$out/release.out" | head -n 5

if [ "$self_test" -eq 1 ]; then
  [ "$status" -eq 1 ] && { echo "RELEASE EQUIV SELF-TEST PASS the RTL differs from $commit without its patch"; exit 0; }
  fail "self-test: no difference from $commit without its patch (eqcheck exit $status, see $out/release.out)"
fi
[ "$status" -eq 0 ] || fail "RTL against $commit (eqcheck exit $status, see $out/release.out)"
echo "RELEASE EQUIV PASS RTL equal to $commit with $patch_file"
