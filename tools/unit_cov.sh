#!/usr/bin/env bash
# Unit test of est_ingress, energy_acc, port_select and cov_engine in Poppy, with a Verilator lint
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/cov
list=$root/tests/unit/cov/cov_unit.f
sim=${SIM:-poppy}
lint=${LINT:-verilator}
mkdir -p "$out"
cd "$out" || exit 1

passed=0
failed=0

result() {
    if [ "$2" = pass ]; then
        passed=$((passed + 1))
        echo "$1: passed"
    else
        failed=$((failed + 1))
        echo "$1: FAILED"
    fi
}

# vectors from the reference model, and copies with one wrong value each
if ! python3 "$root/tests/unit/cov/gen_vectors.py" --out "$out/vectors" --corrupt "$out/corrupt" \
        > "$out/vectors.log" 2>&1; then
    tail -n 20 "$out/vectors.log"
    result vectors fail
    echo "$passed passed, $failed failed"
    exit 1
fi

# lint of the units and the bench
for lanes in 4 6 8; do
    log=$out/lint_$lanes.log
    if "$lint" --lint-only -Wall --timing -DSERPENS_LANES=$lanes -F "$list" --top-module cov_unit_tb \
            > "$log" 2>&1; then
        result "lint LANES=$lanes" pass
    else
        grep -m 10 '%' "$log"
        result "lint LANES=$lanes" fail
    fi
done

# A run passes only when the bench exits cleanly and reports every case passed.
simulate() {
    local name=$1 lanes=$2 seed=$3 gaps=$4 folder=$5
    local log=$out/$name.log
    "$sim" sim -F "$list" -D SERPENS_LANES=$lanes --top cov_unit_tb --seed $seed --threads 2 \
        +vectors="$folder" +gaps=$gaps > "$log" 2>&1
    local status=$?
    grep -E ' a subband: | passed, ' "$log" | grep -E '^full_a |^p8_random | passed, '
    if [ $status -eq 0 ] && grep -Eq "^LANES=$lanes gaps=$gaps%: [1-9][0-9]* passed, 0 failed$" "$log"; then
        result "$name" pass
    else
        grep -m 5 ERROR "$log"
        result "$name" fail
    fi
}

for lanes in 4 6 8; do
    simulate "lanes_$lanes" $lanes 1 0 "$out/vectors"
done
simulate gaps_lanes_8 8 2 30 "$out/vectors"
simulate gaps_lanes_5 5 3 30 "$out/vectors"
simulate gaps_lanes_7 7 4 10 "$out/vectors"

# the bench must fail every corrupted case
log=$out/corrupt.log
"$sim" sim -F "$list" -D SERPENS_LANES=8 --top cov_unit_tb --seed 1 --threads 2 \
    +vectors="$out/corrupt" +gaps=0 > "$log" 2>&1
status=$?
cases=$(grep -c . "$out/corrupt/cases.txt")
if [ $status -ne 0 ] && grep -Eq "^LANES=8 gaps=0%: 0 passed, $cases failed$" "$log"; then
    result "corrupted expectations rejected" pass
else
    result "corrupted expectations rejected" fail
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
