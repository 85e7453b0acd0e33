#!/usr/bin/env bash
# Formal equivalence of the surviving mutants against the RTL, or a counterexample
set -u

cd "$(dirname "$0")/.."

BUILD=build/mutant_proofs
PROOF_TIMEOUT=${PROOF_TIMEOUT:-2400}
SELF_TEST=0

case "${1:-}" in
  --self-test) SELF_TEST=1 ;;
  "") ;;
  *) echo "usage: $0 [--self-test]" >&2; exit 2 ;;
esac

mkdir -p "$BUILD"

# tools
for tool in sby yosys yosys-smtbmc yosys-abc yices-smt2 z3 timeout python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "SURVIVOR PROOFS FAIL: $tool not found"
    exit 1
  fi
done

# Writes $BUILD/<name>/<module>_mutant.sv from the RTL. The sed expression
# finds its line by pattern. It must change exactly one line, and the module
# rename one more line, or the copy is dropped.
make_mutant() {
  local name=$1 source=$2 expression=$3
  local module
  module=$(basename "$source" .sv)
  local folder=$BUILD/$name
  local output=$folder/${module}_mutant.sv

  rm -rf "$folder"
  mkdir -p "$folder"
  if [ ! -f "$source" ]; then
    echo "$source missing" > "$folder/reason"
    return 1
  fi

  sed -e "$expression" "$source" > "$folder/mutated.sv"
  local removed added
  removed=$(diff "$source" "$folder/mutated.sv" | grep -c '^<')
  added=$(diff "$source" "$folder/mutated.sv" | grep -c '^>')
  if [ "$removed" = 0 ] && [ "$added" = 0 ]; then
    echo "mutation pattern no longer matches $source" > "$folder/reason"
    return 1
  fi
  if [ "$removed" != 1 ] || [ "$added" != 1 ]; then
    echo "mutation changed $removed/$added lines of $source, expected 1" > "$folder/reason"
    return 1
  fi
  diff "$source" "$folder/mutated.sv" | head -1 | sed 's/c.*//' > "$folder/line"

  sed -E -e "s/^module $module( \(|)\$/module ${module}_mutant\1/" "$folder/mutated.sv" > "$output"
  removed=$(diff "$folder/mutated.sv" "$output" | grep -c '^<')
  added=$(diff "$folder/mutated.sv" "$output" | grep -c '^>')
  if [ "$removed" != 1 ] || [ "$added" != 1 ]; then
    echo "module rename changed $removed/$added lines, expected 1" > "$folder/reason"
    rm -f "$output"
    return 1
  fi
}

# Elaborates a miter into $BUILD/<name>/<model>.json with every clock gate
# turned into a clock enable (tests/formal/clock_enables.py). The gate cell
# stays a black box through elaboration, so that its latch never reaches the
# model.
build_model() {
  local folder=$BUILD/$1 model=$2 top=$3 defines=$4
  shift 4
  mkdir -p "$folder"
  rm -f "$folder/reason"
  if ! yosys -q -l "$folder/$model.log" -p "read_slang $defines --blackboxed-module ICGx2_ASAP7_75t_L --top $top \
        sim/models/ICGx2_ASAP7_75t_L.v rtl/clock_gate.sv $*; hierarchy -top $top; prep -top $top; dffunmap; \
        write_json $folder/$model.elaborated.json" > /dev/null 2>&1; then
    echo "elaboration of $top failed, see $folder/$model.log" > "$folder/reason"
    return 1
  fi
  if ! python3 tests/formal/clock_enables.py "$folder/$model.elaborated.json" "$folder/$model.json" \
        >> "$folder/$model.log" 2>&1; then
    echo "clock enables of $top failed, see $folder/$model.log" > "$folder/reason"
    return 1
  fi
}

# Runs one sby task in its own folder and leaves STATUS (PASS, FAIL, TIMEOUT,
# ERROR or the status sby wrote) and the folder in RUN_DIR.
run_task() {
  local file=$1 task=$2
  RUN_DIR=$BUILD/runs/$task
  rm -rf "$RUN_DIR"
  mkdir -p "$BUILD/runs"
  timeout -k 30 "$PROOF_TIMEOUT" sby -f -d "$RUN_DIR" "$file" "$task" > "$BUILD/runs/$task.out" 2>&1
  local code=$?
  if [ "$code" = 124 ] || [ "$code" = 137 ]; then
    STATUS=TIMEOUT
  elif [ -f "$RUN_DIR/status" ]; then
    STATUS=$(awk 'NR == 1 {print $1}' "$RUN_DIR/status")
  else
    STATUS=ERROR
  fi
}

failed_assertions() {
  grep -o 'failed assertion [^ ]* at [^ ]* step [0-9]*' "$RUN_DIR/logfile.txt" 2>/dev/null \
    | sed 's/failed assertion \([^ ]*\) at [^ ]* step \([0-9]*\)/\1 step \2/'
}

# Looks for an output difference with the bounded task <base>_trace. Sets
# FOUND to the failing output step, or leaves it empty, and TRACE_STATUS.
search() {
  local file=$1 base=$2
  run_task "$file" "${base}_trace"
  TRACE_STATUS=$STATUS
  TRACE_DEPTH=$(awk '$1 == "depth" {print $2}' "$RUN_DIR/config.sby" 2>/dev/null)
  FOUND=""
  if [ "$STATUS" = FAIL ]; then
    FOUND=$(failed_assertions | grep '\.outputs_equal step' | head -1)
    [ -n "$FOUND" ] && FOUND="$FOUND, trace $RUN_DIR/engine_0/trace.vcd"
  fi
}

# Proves one mutant with the tasks <base>_prove (k-induction with helpers)
# and <base>_trace (bounded, outputs only) of a .sby file, after building the
# two models from the miter sources. With SPECULATE set to the registers that
# may differ, the proof runs on the speculative reduction of the miter
# (tests/formal/speculate.py), while the bounded search keeps the full one.
# Sets VERDICT to PROVED, COUNTEREXAMPLE or UNDECIDED, and DETAIL.
prove() {
  local file=$1 base=$2 top=$3 trace_defines=$4
  shift 4
  local start=$SECONDS

  if [ ! -f "$file" ]; then
    VERDICT=UNDECIDED
    DETAIL="$file missing"
    return
  fi
  if ! build_model "$base" prove "$top" "" "$@" \
      || ! build_model "$base" trace "$top" "-D NO_HELPERS $trace_defines" "$@"; then
    VERDICT=UNDECIDED
    DETAIL=$(cat "$BUILD/$base/reason")
    return
  fi
  if [ -n "${SPECULATE:-}" ] && ! python3 tests/formal/speculate.py "$BUILD/$base/prove.json" \
      "$BUILD/$base/prove.json" --miter "$top.sv" --exclude $SPECULATE >> "$BUILD/$base/prove.log" 2>&1; then
    VERDICT=UNDECIDED
    DETAIL="speculative reduction of $top failed, see $BUILD/$base/prove.log"
    return
  fi

  run_task "$file" "${base}_prove"
  local failures
  failures=$(failed_assertions)

  case $STATUS in
    PASS)
      if grep -q 'successful proof by k-induction' "$RUN_DIR/logfile.txt"; then
        local depth closed
        depth=$(awk '$1 == "depth" {print $2}' "$RUN_DIR/config.sby")
        closed=$(grep -o 'Trying induction in step [0-9]*' "$RUN_DIR/logfile.txt" | tail -1 | awk '{print $NF}')
        VERDICT=PROVED
        DETAIL="base case depth $depth, induction over $((depth - closed)) steps, $((SECONDS - start)) s"
      else
        VERDICT=UNDECIDED
        DETAIL="sby passed without a k-induction proof, $((SECONDS - start)) s"
      fi
      return
      ;;
    FAIL) ;;
    TIMEOUT)
      # The base case was checking this step when it was stopped, so every
      # step before it is covered.
      local reached
      reached=$(grep -o 'basecase: .*Checking assertions in step [0-9]*' "$RUN_DIR/logfile.txt" 2>/dev/null \
        | tail -1 | awk '{print $NF}')
      VERDICT=UNDECIDED
      DETAIL="bounded to ${reached:-0} cycles, proof time-out after ${PROOF_TIMEOUT} s"
      return
      ;;
    *)
      VERDICT=UNDECIDED
      DETAIL="proof status $STATUS, see $BUILD/runs/${base}_prove.out"
      return
      ;;
  esac

  if echo "$failures" | grep -q '\.outputs_equal step'; then
    VERDICT=COUNTEREXAMPLE
    DETAIL="$(echo "$failures" | grep '\.outputs_equal' | head -1), trace $RUN_DIR/engine_0/trace.vcd, $((SECONDS - start)) s"
    return
  fi

  # A helper assertion failed first, which says nothing about the outputs
  # yet, so the outputs alone are checked by bounded search.
  local helper
  helper=$(echo "$failures" | head -1)
  if [ -z "$helper" ]; then
    VERDICT=UNDECIDED
    DETAIL="proof failed without a named assertion, $((SECONDS - start)) s"
    return
  fi

  search "$file" "$base"
  if [ -n "$FOUND" ]; then
    VERDICT=COUNTEREXAMPLE
    DETAIL="$FOUND, proof failed first on ${helper% step*} at step ${helper##* }, $((SECONDS - start)) s"
  elif [ "$TRACE_STATUS" = PASS ]; then
    VERDICT=UNDECIDED
    DETAIL="bounded to $TRACE_DEPTH cycles, helper ${helper% step*} fails at step ${helper##* }, $((SECONDS - start)) s"
  else
    VERDICT=UNDECIDED
    DETAIL="helper ${helper% step*} fails, bounded check status $TRACE_STATUS, $((SECONDS - start)) s"
  fi
}

# Proves a property that a miter assumes, with the single task <task> of a
# .sby file. Sets HOLDS to PROVED or UNDECIDED, and HOLDS_DETAIL.
check() {
  local file=$1 task=$2 top=$3
  shift 3
  local start=$SECONDS

  if ! build_model "$task" model "$top" "" "$@"; then
    HOLDS=UNDECIDED
    HOLDS_DETAIL="$task: $(cat "$BUILD/$task/reason")"
    return
  fi

  run_task "$file" "$task"
  if [ "$STATUS" = PASS ]; then
    HOLDS=PROVED
    HOLDS_DETAIL="$task: PROVED, $((SECONDS - start)) s"
  elif [ "$STATUS" = FAIL ]; then
    HOLDS=UNDECIDED
    HOLDS_DETAIL="$task: fails ($(failed_assertions | head -1)), $((SECONDS - start)) s"
  else
    HOLDS=UNDECIDED
    HOLDS_DETAIL="$task: status $STATUS, see $BUILD/runs/$task.out, $((SECONDS - start)) s"
  fi
}

report() {
  local label=$1
  case $VERDICT in
    PROVED) echo "$label: PROVED equivalent ($DETAIL)" ;;
    COUNTEREXAMPLE) echo "$label: COUNTEREXAMPLE ($DETAIL)" ;;
    *) echo "$label: UNDECIDED ($DETAIL)" ;;
  esac
}

# miter sources, after the clock-gate model
select_sources() {
  echo rtl/serpens_pkg.sv rtl/port_select.sv "$BUILD/$1/port_select_mutant.sv" tests/formal/select_miter.sv
}

cov_sources() {
  echo rtl/serpens_pkg.sv rtl/mac_lane.sv rtl/cov_engine.sv "$BUILD/$1/cov_engine_mutant.sv" tests/formal/cov_miter.sv
}

eigen_sources() {
  echo rtl/serpens_pkg.sv rtl/eigen_divider.sv rtl/eigen_normalizer.sv rtl/eigen_engine.sv \
    "$BUILD/$1/eigen_engine_mutant.sv" tests/formal/eigen_miter.sv
}

# self-test
# Every mutant here is caught by the testbenches, so each miter must find a
# difference. picked_last stuck at 1 ends every selection after its first
# group. With capture_a_im of every lane loaded whenever delay_capture_a[3]
# is low, rows 1 to 3 are read out after accumulator A has started the next
# pass; that mutant goes through the M105 proof and its helper assertions,
# which must fail on it. The capture A gate held open does the same through
# the clock gate alone, so it fails only if the gate model keeps the gate.
if [ "$SELF_TEST" = 1 ]; then
  missed=""

  if make_mutant self_test rtl/port_select.sv \
      "s/picked_last <= scanning & ~select_start & scan_last;/picked_last <= 1'b1;/"; then
    prove tests/formal/select_quad_valid.sby self_test select_miter "" $(select_sources self_test)
  else
    VERDICT=UNDECIDED
    DETAIL=$(cat "$BUILD/self_test/reason")
  fi
  report "self-test port_select picked_last stuck at 1"
  [ "$VERDICT" = COUNTEREXAMPLE ] || missed="$missed picked_last"

  if make_mutant self_test_capture rtl/cov_engine.sv "/always_ff @(posedge capture_a_clk) begin/,/^  end\$/s/^\( *\)capture_a_im\[l\] <= \(.*\);\$/\1end end always_ff @(posedge clk) begin for (int l = 0; l < LANES; l++) begin if (!delay_capture_a[3]) capture_a_im[l] <= \2;/"; then
    prove tests/formal/cov_capture_im.sby self_test_capture cov_miter "-D ONE_PHASE" $(cov_sources self_test_capture)
  else
    VERDICT=UNDECIDED
    DETAIL=$(cat "$BUILD/self_test_capture/reason")
  fi
  report "self-test cov_engine capture_a_im of every lane under inverted delay_capture_a[3]"
  [ "$VERDICT" = COUNTEREXAMPLE ] || missed="$missed capture_all_lanes"

  if make_mutant self_test_gate rtl/cov_engine.sv \
      "/clock_gate u_gate_capture_a (/,/);/s/(delay_capture_a\[3\] | rst)/(1'b1)/"; then
    prove tests/formal/cov_capture_im.sby self_test_gate cov_miter "-D ONE_PHASE" $(cov_sources self_test_gate)
  else
    VERDICT=UNDECIDED
    DETAIL=$(cat "$BUILD/self_test_gate/reason")
  fi
  report "self-test cov_engine u_gate_capture_a always enabled"
  [ "$VERDICT" = COUNTEREXAMPLE ] || missed="$missed capture_gate"

  # A register that differs must not pass the speculative reduction: with
  # update_value of mutant 95 shared, speculated_equal has to fail.
  quant_sources="rtl/serpens_pkg.sv rtl/quantizer_lane.sv rtl/quantizer.sv $BUILD/self_test_speculate/quantizer_mutant.sv tests/formal/quant_miter.sv"
  FAILED=""
  if make_mutant self_test_speculate rtl/quantizer.sv \
        "/always_ff @(posedge wideband_power_clk) begin/{n;s/if (rst || eigen_start) begin/if (eigen_start) begin/}" \
      && build_model self_test_speculate prove quant_miter "" $quant_sources \
      && python3 tests/formal/speculate.py "$BUILD/self_test_speculate/prove.json" "$BUILD/self_test_speculate/prove.json" \
        --miter quant_miter.sv --exclude wideband_power >> "$BUILD/self_test_speculate/prove.log" 2>&1; then
    run_task tests/formal/quant_wideband_power.sby self_test_speculate_prove
    FAILED=$(failed_assertions | head -1)
    echo "self-test quantizer update_value shared: status $STATUS, ${FAILED:-no failed assertion}"
  else
    echo "self-test quantizer update_value shared: $(cat "$BUILD/self_test_speculate/reason" 2>/dev/null || echo "speculative reduction failed")"
  fi
  case $FAILED in
    *.speculated_equal\ step*) ;;
    *) missed="$missed speculation" ;;
  esac

  # With the ingress window left shut in the covariance phase, the banks are
  # read with the unit gate shut, and the top check must find it.
  FAILED=""
  if make_mutant self_test_gate_shut rtl/csi_ctrl.sv "s/USE_INGRESS = 5'b00101;/USE_INGRESS = 5'b00001;/" \
      && build_model self_test_gate_shut model gate_shut_top "-D NO_HELPERS" rtl/serpens_pkg.sv \
        $(ls rtl/*.sv | grep -v -e serpens_pkg.sv -e clock_gate.sv -e csi_ctrl.sv) \
        "$BUILD/self_test_gate_shut/mutated.sv" tests/formal/macro_edges.sv tests/formal/gate_shut_top.sv; then
    run_task tests/formal/ingress_macro_clock.sby self_test_gate_shut_trace
    FAILED=$(failed_assertions | head -1)
    echo "self-test csi_ctrl ingress window closed in the covariance phase: status $STATUS, ${FAILED:-no failed assertion}"
  else
    echo "self-test csi_ctrl ingress window closed in the covariance phase: $(cat "$BUILD/self_test_gate_shut/reason")"
  fi
  case $FAILED in
    *.gate_shut_idle\ step*) ;;
    *) missed="$missed gate_shut" ;;
  esac

  if [ -z "$missed" ]; then
    echo "SELF-TEST PASS"
    exit 0
  fi
  echo "SELF-TEST FAIL: no counterexample for:$missed"
  exit 1
fi

proved=0
failed_list=""

tally() {
  if [ "$VERDICT" = PROVED ]; then proved=$((proved + 1)); else failed_list="$failed_list $1"; fi
}

# 95, wideband_power keeps its value through a reset
# The miter assumes that no vector arrives between a reset and eigen_start,
# which vector_idle proves of eigen_engine. Both must hold. The proof runs on
# the speculative reduction with the powers and the sum that reads them kept
# apart: with the two quantizers in full, z3 had not closed the induction
# step after 40 minutes.
quant_sources="rtl/serpens_pkg.sv rtl/quantizer_lane.sv rtl/quantizer.sv $BUILD/m95/quantizer_mutant.sv tests/formal/quant_miter.sv"
if make_mutant m95 rtl/quantizer.sv \
    "/always_ff @(posedge wideband_power_clk) begin/{n;s/if (rst || eigen_start) begin/if (eigen_start) begin/}"; then
  SPECULATE="wideband_power update_value" prove tests/formal/quant_wideband_power.sby m95 quant_miter "" $quant_sources
else
  VERDICT=UNDECIDED
  DETAIL=$(cat "$BUILD/m95/reason")
fi
if [ "$VERDICT" = PROVED ]; then
  check tests/formal/quant_wideband_power.sby vector_idle vector_idle \
    rtl/serpens_pkg.sv rtl/eigen_divider.sv rtl/eigen_normalizer.sv rtl/eigen_engine.sv tests/formal/vector_idle.sv
  [ "$HOLDS" = PROVED ] || VERDICT=UNDECIDED
  DETAIL="$DETAIL; $HOLDS_DETAIL"
fi
report "95 quantizer.sv:$(cat "$BUILD/m95/line" 2>/dev/null) rst stuck at 0 in the clear of wideband_power"
tally 95

if [ -f "$BUILD/m95/quantizer_mutant.sv" ] \
    && build_model m95 free quant_miter "-D NO_HELPERS -D FREE_VECTORS" $quant_sources; then
  run_task tests/formal/quant_wideband_power.sby m95_free_trace
  if [ "$STATUS" = FAIL ]; then
    echo "95 with vectors before eigen_start: counterexample ($(failed_assertions | head -1), trace $RUN_DIR/engine_0/trace.vcd)"
  else
    echo "95 with vectors before eigen_start: no counterexample (status $STATUS)"
  fi
fi

# 101 (M101), reset value of eigen_engine dm_ready
if make_mutant m101 rtl/eigen_engine.sv "s/^\( *\)dm_ready <= 1'b0;\$/\1dm_ready <= 1'b1;/"; then
  prove tests/formal/eigen_dm_ready.sby m101 eigen_miter "" $(eigen_sources m101)
else
  VERDICT=UNDECIDED
  DETAIL=$(cat "$BUILD/m101/reason")
fi
report "101 eigen_engine.sv:$(cat "$BUILD/m101/line" 2>/dev/null) dm_ready reset value 1"
tally 101

# 106 (M104), port_select quad_valid, both readings
# The mutation report can be read as the update of quad_valid or as its reset
# value, so both are proved and the mutant counts only if both hold.
verdicts=""
details=""
for reading in update reset; do
  if [ "$reading" = update ]; then
    expression="s/quad_valid <= picked_valid;/quad_valid <= 1'b1;/"
  else
    expression="s/quad_valid <= 1'b0;/quad_valid <= 1'b1;/"
  fi
  if make_mutant "m104_$reading" rtl/port_select.sv "$expression"; then
    prove tests/formal/select_quad_valid.sby "m104_$reading" select_miter "" $(select_sources "m104_$reading")
  else
    VERDICT=UNDECIDED
    DETAIL=$(cat "$BUILD/m104_$reading/reason")
  fi
  verdicts="$verdicts $VERDICT"
  details="$details; $reading: $VERDICT, $DETAIL"
done
details=${details#; }
case $verdicts in
  *COUNTEREXAMPLE*) VERDICT=COUNTEREXAMPLE ;;
  " PROVED PROVED") VERDICT=PROVED ;;
  *) VERDICT=UNDECIDED ;;
esac
DETAIL=$details
report "106 port_select.sv quad_valid from picked_valid stuck at 1"
tally 106

# 109, macro gate of estimate bank 7 without the unit enable
# At the macro the mutant differs only while ce is high with the unit gate
# shut. The miter assumes that never happens and gate_shut proves it at the
# top. The same miter without the assumption must find the extra edges.
ingress_sources="rtl/sram_256x128.sv $BUILD/m109/sram_256x128_mutant.sv rtl/est_ingress.sv tests/formal/macro_edges.sv tests/formal/ingress_miter.sv"
if make_mutant m109 rtl/sram_256x128.sv "/clock_gate u_clock_gate (/,/);/s/(ce & clock_enable)/(ce)/"; then
  prove tests/formal/ingress_macro_clock.sby m109 ingress_miter "" $ingress_sources
else
  VERDICT=UNDECIDED
  DETAIL=$(cat "$BUILD/m109/reason")
fi
if [ "$VERDICT" = PROVED ]; then
  check tests/formal/ingress_macro_clock.sby gate_shut gate_shut_top \
    rtl/serpens_pkg.sv $(ls rtl/*.sv | grep -v -e serpens_pkg.sv -e clock_gate.sv) \
    tests/formal/macro_edges.sv tests/formal/gate_shut_top.sv
  [ "$HOLDS" = PROVED ] || VERDICT=UNDECIDED
  DETAIL="$DETAIL; $HOLDS_DETAIL"
fi
report "109 sram_256x128.sv:$(cat "$BUILD/m109/line" 2>/dev/null) clock_enable stuck at 1 in the macro gate of bank 7"
tally 109

if [ -f "$BUILD/m109/sram_256x128_mutant.sv" ] \
    && build_model m109 free ingress_miter "-D NO_HELPERS -D FREE_GATE" $ingress_sources; then
  run_task tests/formal/ingress_macro_clock.sby m109_free_trace
  if [ "$STATUS" = FAIL ]; then
    echo "109 with the unit gate free: counterexample ($(failed_assertions | head -1), trace $RUN_DIR/engine_0/trace.vcd)"
  else
    echo "109 with the unit gate free: no counterexample (status $STATUS)"
  fi
fi

# M105 on the gated capture registers, lane 0 capture_a_im on the core clock
# under the inverted capture condition
# The capture registers sit behind u_gate_capture_a, so the mutation moves
# lane 0's capture_a_im into a register of its own on clk, loaded whenever
# delay_capture_a[3] is low. The one changed line closes the gated block and
# opens the new one, and the original two end lines close it.
if make_mutant m105 rtl/cov_engine.sv "/always_ff @(posedge capture_a_clk) begin/,/^  end\$/s/^\( *\)capture_a_im\[l\] <= \(.*\);\$/\1if (l != 0) begin capture_a_im[l] <= \2; end end end always_ff @(posedge clk) begin if (!delay_capture_a[3]) begin capture_a_im[0] <= lane_acc_a[0][ACC_WIDTH +: VALUE_WIDTH];/"; then
  prove tests/formal/cov_capture_im.sby m105 cov_miter "-D ONE_PHASE" $(cov_sources m105)
else
  VERDICT=UNDECIDED
  DETAIL=$(cat "$BUILD/m105/reason")
fi
report "M105 cov_engine.sv:$(cat "$BUILD/m105/line" 2>/dev/null) lane 0 capture_a_im ungated, loaded while delay_capture_a[3] is low"
tally M105

if [ "$proved" = 5 ]; then
  echo "SURVIVOR PROOFS PASS"
  exit 0
fi
echo "SURVIVOR PROOFS FAIL: not proved:$failed_list"
exit 1
