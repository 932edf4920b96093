#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

CI_DIR=build/ci
CONFIG=signoff/efp_chip.toml
rm -rf "$CI_DIR"
mkdir -p "$CI_DIR"

# STEPS
# Each step runs in the background with its own log and leaves its exit code in a .rc file.
run_step() {
  local name=$1
  shift
  ( "$@" > "$CI_DIR/$name.log" 2>&1; echo $? > "$CI_DIR/$name.rc" ) &
}

flow_and_early() {
  make ci-place NUM_CORES=8 || return 1
  signoff run "$CONFIG" --early build/efp_chip/results/3_place.odb -j 2 --out "$CI_DIR/early"
}

run_step function signoff run "$CONFIG" --only lock,design,bench,mutants,coverage -j 4 --out "$CI_DIR/function"
run_step flow flow_and_early
run_step model python3 -m pytest -q model
run_step four_state python3 scripts/four_state.py --out "$CI_DIR/four_state"
run_step four_state_bad_trst python3 scripts/four_state.py --bad trst --out "$CI_DIR/four_state_bad"
run_step four_state_bad_rst python3 scripts/four_state.py --bad rst --out "$CI_DIR/four_state_bad_rst"
run_step tap_proof python3 scripts/prove_tap.py --out "$CI_DIR/tap_proof"
run_step tap_proof_bad python3 scripts/prove_tap.py --bad --out "$CI_DIR/tap_proof_bad"
run_step tm2_wide_space_bad python3 scripts/check_tm2_wide_space.py --bad
wait

# SUMMARY
passed=0
failed=0
for rc_file in "$CI_DIR"/*.rc; do
  name=$(basename "$rc_file" .rc)
  echo "==== $name: last lines"
  tail -n 15 "$CI_DIR/$name.log"
  if [ "$(cat "$rc_file")" = "0" ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    failed=$((failed + 1))
  fi
done
if [ "$passed" -eq 0 ] && [ "$failed" -eq 0 ]; then
  echo "no step ran"
  exit 1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
