#!/usr/bin/env bash
# Formal equivalence of the surviving mutants against the RTL, or a counterexample
set -u

cd "$(dirname "$0")/.."

BUILD=build/mutant_proofs
PROOF_TIMEOUT=${PROOF_TIMEOUT:-3600}
SELF_TEST=0

case "${1:-}" in
  --self-test) SELF_TEST=1 ;;
  "") ;;
  *) echo "usage: $0 [--self-test]" >&2; exit 2 ;;
esac

mkdir -p "$BUILD"

# tools
for tool in sby yosys yosys-smtbmc yices-smt2 z3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "SURVIVOR PROOFS FAIL: $tool not found"
    exit 1
  fi
done

# Writes $BUILD/<name>/<module>_mutant.sv from the RTL. The mutation must
# change exactly one line, the line its sed address names when that is a
# number, and the module rename one more line, or the copy is dropped.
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
  local line=${expression%%[!0-9]*} hunk
  hunk=$(diff "$source" "$folder/mutated.sv" | head -1)
  if [ -n "$line" ] && [ "$hunk" != "${line}c${line}" ]; then
    echo "mutation changed $hunk of $source, expected line $line" > "$folder/reason"
    return 1
  fi

  sed -e "s/^module $module\$/module ${module}_mutant/" "$folder/mutated.sv" > "$output"
  removed=$(diff "$folder/mutated.sv" "$output" | grep -c '^<')
  added=$(diff "$folder/mutated.sv" "$output" | grep -c '^>')
  if [ "$removed" != 1 ] || [ "$added" != 1 ]; then
    echo "module rename changed $removed/$added lines, expected 1" > "$folder/reason"
    rm -f "$output"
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
# and <base>_trace (bounded, outputs only) of a .sby file. Sets VERDICT to
# PROVED, COUNTEREXAMPLE or UNDECIDED, and DETAIL.
prove() {
  local file=$1 base=$2
  local start=$SECONDS

  if [ ! -f "$file" ]; then
    VERDICT=UNDECIDED
    DETAIL="$file missing"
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

report() {
  local label=$1
  case $VERDICT in
    PROVED) echo "$label: PROVED equivalent ($DETAIL)" ;;
    COUNTEREXAMPLE) echo "$label: COUNTEREXAMPLE ($DETAIL)" ;;
    *) echo "$label: UNDECIDED ($DETAIL)" ;;
  esac
}

# self-test
# Both mutants are caught by the testbenches, so each miter must find a
# difference. picked_last stuck at 1 ends every selection after its first
# group. With the capture condition inverted in every lane, rows 1 to 3 are
# read out after accumulator A has started the next pass. That mutant goes
# through the M105 proof and its helper assertions, which must fail on it.
if [ "$SELF_TEST" = 1 ]; then
  missed=""

  if make_mutant self_test rtl/port_select.sv "96s/picked_last <= scanning & ~select_start & scan_last;/picked_last <= 1'b1;/"; then
    prove tests/formal/select_quad_valid.sby self_test
  else
    VERDICT=UNDECIDED
    DETAIL=$(cat "$BUILD/self_test/reason")
  fi
  report "self-test port_select picked_last stuck at 1"
  [ "$VERDICT" = COUNTEREXAMPLE ] || missed="$missed picked_last"

  if make_mutant self_test_capture rtl/cov_engine.sv "/^ *if (delay_capture_a\[3\]) begin\$/,/^ *end\$/s/^\( *\)capture_a_im\[l\] <= \(.*\);\$/\1end if (!delay_capture_a[3]) begin capture_a_im[l] <= \2;/"; then
    prove tests/formal/cov_capture_im.sby self_test_capture
  else
    VERDICT=UNDECIDED
    DETAIL=$(cat "$BUILD/self_test_capture/reason")
  fi
  report "self-test cov_engine capture_a_im of every lane under inverted delay_capture_a[3]"
  [ "$VERDICT" = COUNTEREXAMPLE ] || missed="$missed capture_all_lanes"

  if [ -z "$missed" ]; then
    echo "SELF-TEST PASS"
    exit 0
  fi
  echo "SELF-TEST FAIL: no counterexample for:$missed"
  exit 1
fi

proved=0
failed_list=""

# M101, reset value of eigen_engine dm_ready
if make_mutant m101 rtl/eigen_engine.sv "427s/dm_ready <= 1'b0;/dm_ready <= 1'b1;/"; then
  prove tests/formal/eigen_dm_ready.sby m101
else
  VERDICT=UNDECIDED
  DETAIL=$(cat "$BUILD/m101/reason")
fi
report "M101 eigen_engine.sv:427 dm_ready reset value 1"
if [ "$VERDICT" = PROVED ]; then proved=$((proved + 1)); else failed_list="$failed_list M101"; fi

# M104, port_select quad_valid, both readings
# The mutation report can be read as the update of quad_valid or as its reset
# value, so both are proved and the mutant counts only if both hold.
verdicts=""
details=""
for reading in update reset; do
  if [ "$reading" = update ]; then
    expression="130s/quad_valid <= picked_valid;/quad_valid <= 1'b1;/"
  else
    expression="117s/quad_valid <= 1'b0;/quad_valid <= 1'b1;/"
  fi
  if make_mutant "m104_$reading" rtl/port_select.sv "$expression"; then
    prove tests/formal/select_quad_valid.sby "m104_$reading"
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
report "M104 port_select.sv:115 quad_valid from picked_valid stuck at 1"
if [ "$VERDICT" = PROVED ]; then proved=$((proved + 1)); else failed_list="$failed_list M104"; fi

# M105, lane 0 capture_a_im under the inverted capture condition
# The mutation run changed the enable of lane 0's register only. The capture
# moves into its own if, closed by the original end on the next line, and
# the other lanes keep the original condition. The line is found inside the
# if on delay_capture_a[3], so the mutation follows edits above it and is
# dropped when that block changes.
if make_mutant m105 rtl/cov_engine.sv "/^ *if (delay_capture_a\[3\]) begin\$/,/^ *end\$/s/^\( *\)capture_a_im\[l\] <= \(.*\);\$/\1end if ((l == 0) ? !delay_capture_a[3] : delay_capture_a[3]) begin capture_a_im[l] <= \2;/"; then
  prove tests/formal/cov_capture_im.sby m105
else
  VERDICT=UNDECIDED
  DETAIL=$(cat "$BUILD/m105/reason")
fi
report "M105 cov_engine.sv:312 lane 0 capture_a_im under inverted delay_capture_a[3]"
if [ "$VERDICT" = PROVED ]; then proved=$((proved + 1)); else failed_list="$failed_list M105"; fi

if [ "$proved" = 3 ]; then
  echo "SURVIVOR PROOFS PASS"
  exit 0
fi
echo "SURVIVOR PROOFS FAIL: not proved:$failed_list"
exit 1
