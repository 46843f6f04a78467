#!/bin/bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export QT_QPA_PLATFORM=offscreen
THREADS="${THREADS:-4}"
OUT=build/ci
mkdir -p "$OUT"
RESULTS="$OUT/results.txt"
rm -f "$RESULTS"

# Run one step and count it
step() {
  local name="$1"
  shift
  echo "ci: $name"
  local start=$(date +%s)
  if "$@" > "$OUT/$name.log" 2>&1; then
    echo "pass $name" >> "$RESULTS"
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
  else
    echo "fail $name" >> "$RESULTS"
    echo "ci: $name FAILED in $(( $(date +%s) - start )) s, last lines of $OUT/$name.log:"
    tail -20 "$OUT/$name.log"
  fi
}

# Run a step that must fail on a bad input
step_fails() {
  local name="$1"
  shift
  echo "ci: $name (must fail)"
  if "$@" > "$OUT/$name.log" 2>&1; then
    echo "fail $name" >> "$RESULTS"
    echo "ci: $name FAILED, the check passed on a bad input"
  else
    echo "pass $name" >> "$RESULTS"
    echo "ci: $name passed, the check failed as it should"
  fi
}

# Check a sign-off run's verdict, which must not be FAIL or ERROR
signoff_step() {
  local name="$1"
  shift
  step "$name" bash -c "signoff run $* ; status=\$?; [ \$status -eq 0 ]"
  grep -E "^(PASS|FAIL|ERROR|OPEN|N/A)|^SIGNOFF|^figures" "$OUT/$name.log" | head -20
}

# Run three groups side by side: the top's function checks, which take
# longest, the lane's function checks with the model checks, and the lane
# flow with the checks that read its databases

# Top: lock, design, bench, coverage and mutants
group_top_function() {
  signoff_step signoff_top_function signoff/attn_top.toml --only lock,design,bench,coverage,mutants --out "$OUT/signoff_top_function"
}

# Lane function checks, model and softmax checks, cases
group_lane_function() {
  # Model and softmax checks
  step model_tests python3 model/test_model.py
  step model_selftest python3 model/attn_model.py --selftest
  step softmax_check python3 model/check_softmax.py
  step_fails softmax_check_bad_scale python3 model/check_softmax.py --scale-bits 0x3E000000

  # Cases must equal their generator's output
  step cases_current bash -c "rm -rf $OUT/cases && python3 tests/gen_cases.py --out $OUT/cases && diff -r -q $OUT/cases tests/cases"

  # Bench with the design assertions, and one fault run for each
  step bench_assertions env BENCH_BUILD=$OUT/bench_assertions tests/run_bench.sh 8 stall
  step assertions_fault tests/assertions_fault.sh --out "$OUT/assertions_fault"

  # Lane: lock, design, bench and mutants
  signoff_step signoff_lane_function signoff/attn_lane.toml --only lock,design,bench,mutants --out "$OUT/signoff_lane_function"
}

# Lane flow and the checks on its databases
group_flow() {
  # Lane flow through global placement, strict about constraints, macros and supplies
  step flow_lane make THREADS="$THREADS" ci-flow

  # Scan shift through the lane's chains and the four-state reset simulation
  step scan_shift_lane tests/scan_shift.sh --level lane --lane build/attn_lane/5_1_global.odb --jobs "$THREADS" --out "$OUT/scan_shift_lane"
  step_fails scan_shift_bad_enable tests/scan_shift.sh --level lane --lane build/attn_lane/5_1_global.odb --fault scan-enable --out "$OUT/scan_shift_bad_enable"
  step reset_x tests/reset_x.sh --out "$OUT/reset_x"
  step_fails reset_x_bad_reset tests/reset_x.sh --fault skip-reset --out "$OUT/reset_x_bad_reset"

  # Floorplan check on a wrong expectation
  step_fails floorplan_check_bad_input env LEVEL=attn_lane BUILD_DIR=build/attn_lane EXPECT="lane_chains=5" \
    openroad -exit -no_init -no_splash -threads "$THREADS" flow/check_floorplan.tcl

  # Lane views for the top, then early sign-off on the placed lane and the synthesized top
  signoff_step signoff_lane_early signoff/attn_lane.toml --early build/attn_lane/5_1_global.odb --out "$OUT/signoff_lane_early"
  step views_lane make THREADS="$THREADS" LANE_VIEW_SOURCE=5_2_place abstract-lane views-lane
  step synth_top make THREADS="$THREADS" synth-top
  signoff_step signoff_top_early signoff/attn_top.toml --early build/attn_top/synth.v --out "$OUT/signoff_top_early"

  # SLVT share of the synthesized levels, and every report check on a bad input
  step report_checks_synth env ATTN_LANE_NETLIST=build/attn_lane/synth.v ATTN_TOP_NETLIST=build/attn_top/synth.v CHECKS_OUT="$OUT/checks" checks/run_all.sh slvt_share
  step report_checks_must_fail env ATTN_LANE_NETLIST=build/attn_lane/synth.v ATTN_TOP_NETLIST=build/attn_top/synth.v PARASITICS=none CLOCKS=ideal CHECKS_OUT="$OUT/checks_bad" checks/run_all.sh --must-fail slvt_share score_path
}

group_top_function > "$OUT/group_top_function.txt" 2>&1 &
top_job=$!
group_lane_function > "$OUT/group_lane_function.txt" 2>&1 &
lane_job=$!
group_flow > "$OUT/group_flow.txt" 2>&1 &
flow_job=$!
wait $top_job $lane_job $flow_job
cat "$OUT/group_lane_function.txt" "$OUT/group_top_function.txt" "$OUT/group_flow.txt"

# Count the steps, which must all have run
passed=$(grep -c "^pass " "$RESULTS" || true)
failed=$(grep -c "^fail " "$RESULTS" || true)
expected=21
echo "$passed passed, $failed failed"
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "ci: $((passed + failed)) steps reported, expected $expected"
  exit 1
fi
[ "$failed" -eq 0 ]
