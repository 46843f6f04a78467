#!/bin/bash
# Top-level testbench runs
#
# Usage: tests/run_bench.sh [W] [run ...]
# Builds tb/attn_top_tb.sv with the design assertions of
# tb/design_assertions.sv with Verilator at lane width W (4, 8 or 16,
# default 8) and runs each plusargs entry, or only the named runs
# (for example "test=r5" or "r5"). A name that matches no run fails.
set -uo pipefail
cd "$(dirname "$0")/.."

width="${1:-8}"
shift || true
build="${BENCH_BUILD:-build/bench/w$width}"
period_ns=1.111

runs=(
  "+test=workload"
  "+test=r1r2"
  "+test=r3r4"
  "+test=r5"
  "+test=r6"
  "+test=r8"
  "+test=owed_fills"
  "+test=stall"
  "+test=mixed +seed=3"
  "+test=corner"
)

# Pick the named runs, by label or by test name alone
if [ "$#" -gt 0 ]; then
  selected=()
  for name in "$@"; do
    found=0
    for run in "${runs[@]}"; do
      label="$(echo "$run" | sed 's/^+//; s/ +/,/g')"
      test_name="$(echo "$label" | sed 's/^test=//; s/,.*//')"
      if [ "$label" = "$name" ] || [ "$test_name" = "$name" ]; then
        selected+=("$run")
        found=1
      fi
    done

    # Fail on a name that matches no run, rather than run nothing
    if [ "$found" -eq 0 ]; then
      echo "run_bench: no run named $name"
      echo "0 passed, 1 failed"
      exit 1
    fi
  done
  runs=("${selected[@]}")
fi

# Build the bench
mkdir -p "$build"
echo "run_bench: building at W = $width in $build"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Irtl \
    +define+ATTN_LANE_WIDTH="$width" --top-module attn_top_tb \
    -Mdir "$build" -o attn_top_tb \
    rtl/*.v tb/models/*.v tb/attn_top_tb.sv tb/design_assertions.sv > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "run_bench: build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run every entry
passed=0
failed=0
for run in "${runs[@]}"; do
  label="$(echo "$run" | sed 's/^+//; s/ +/,/g')"
  log="$build/$(echo "$label" | tr '=,' '_-').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/attn_top_tb" $run +period_ns=$period_ns > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last="$(grep -v '^- ' "$log" | tail -n 1)"
  if [ "$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
    passed=$((passed + 1))
    printf "run_bench: %-22s pass  %5.1f s  %s\n" "$label" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf "run_bench: %-22s FAIL  %5.1f s  see %s\n" "$label" "$seconds" "$log"
    grep -E "^ERROR|BENCH FAIL" "$log" | head -5 | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
