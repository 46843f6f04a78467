#!/bin/bash
# Run every report script and count the results
#
# Usage: checks/run_all.sh [--must-fail] [check ...]
# With --must-fail each check runs once with its limit set to an impossible
# value, and counts as passed only when it fails.
set -uo pipefail
cd "$(dirname "$0")/.."

# Settings
THREADS="${THREADS:-4}"
if [ "$THREADS" -gt 4 ]; then
  THREADS=4
fi
export THREADS
export QT_QPA_PLATFORM=offscreen
OUT="${CHECKS_OUT:-build/checks}"
TIMEOUT="${CHECK_TIMEOUT:-5400}"
OPENROAD="openroad -exit -no_init -no_splash -threads $THREADS"
STA="sta -exit -no_init -no_splash -threads $THREADS"
mode=normal
if [ "${1:-}" = "--must-fail" ]; then
  mode=must_fail
  shift
fi
mkdir -p "$OUT"

# Each check: name, tool, script, and the setting that makes it fail
declare -A tool=(
  [utilization]="$OPENROAD" [channels]="$OPENROAD" [slvt_share]="$STA"
  [register_fanout]="$STA" [clock_tree]="$STA" [flat_timing]="$STA" [score_path]="$STA"
  [register_copies]="$STA"
)
declare -A bad=(
  [utilization]="UTILIZATION_TOLERANCE=-1"
  [channels]="MAX_LANE_CHANNEL_UM=0.5"
  [slvt_share]="SLVT_LIMIT_PCT=-1"
  [register_fanout]="FANOUT_LIMIT=0"
  [clock_tree]="MAX_SKEW_PS=-1"
  [flat_timing]="MIN_SLACK_PS=1000000"
  [score_path]="STAGE_MAX_PCT=1"
  [register_copies]="COPY_PAIR_OFFSET=1"
)
order="utilization channels slvt_share register_fanout register_copies score_path clock_tree flat_timing"
if [ "$#" -gt 0 ]; then
  order="$*"
fi

passed=0
failed=0

# Run each check and print its summary line
for name in $order; do
  if [ -z "${tool[$name]:-}" ]; then
    echo "run_all: unknown check $name"
    failed=$((failed + 1))
    continue
  fi
  log="$OUT/$name.$mode.log"
  start=$(date +%s)
  if [ "$mode" = must_fail ]; then
    env ${bad[$name]} CHECK_LOG_DIR="$OUT/$name" timeout "$TIMEOUT" ${tool[$name]} "checks/$name.tcl" > "$log" 2>&1
  else
    env CHECK_LOG_DIR="$OUT/$name" timeout "$TIMEOUT" ${tool[$name]} "checks/$name.tcl" > "$log" 2>&1
  fi
  status=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep -E "^$name: (PASS|FAIL)" "$log" | tail -1)
  if [ "$status" -eq 124 ]; then
    verdict="$name: timed out after $TIMEOUT s"
  fi
  if [ -z "$verdict" ]; then
    verdict="$name: no verdict, exit $status"
  fi

  # A check passes on exit 0 with a PASS line; a must-fail run passes on a
  # FAIL verdict of its limit (exit 1), not on a check that cannot run
  if [ "$mode" = normal ] && [ "$status" -eq 0 ] && [[ "$verdict" == "$name: PASS" ]]; then
    passed=$((passed + 1))
    echo "run_all: $verdict in $seconds s"
  elif [ "$mode" = must_fail ] && [ "$status" -eq 1 ] && [[ "$verdict" == "$name: FAIL ("* ]]; then
    passed=$((passed + 1))
    echo "run_all: $name failed as it should with ${bad[$name]} in $seconds s ($verdict)"
  else
    failed=$((failed + 1))
    echo "run_all: $name FAILED, exit $status in $seconds s ($verdict), see $log"
    grep -E "cannot run|FAIL" "$log" | head -5
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
