#!/bin/bash
# Design assertion fault runs
#
# Usage: tests/assertions_fault.sh [--width W] [--test NAME] [--out DIR]
# Builds the top-level bench with tb/design_assertions.sv and its fault
# switch, then runs the bench once without a fault, which must pass, and
# once for each assertion with the fault that breaks its property, which
# must stop the run with that assertion's message. Exits 0 only if every
# case does so.
set -uo pipefail
cd "$(dirname "$0")/.."

width=8
test_name=stall
out=build/assertions_fault
period_ns=1.111

# Read the options
while [ "$#" -gt 0 ]; do
  case "$1" in
    --width) width="$2"; shift 2 ;;
    --test) test_name="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    *) echo "assertions_fault: unknown option $1"; exit 2 ;;
  esac
done

# Build the bench with the fault switch
mkdir -p "$out"
echo "assertions_fault: building at W = $width in $out"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Irtl \
    +define+ATTN_LANE_WIDTH="$width" +define+DESIGN_ASSERTIONS_FAULTS \
    --top-module attn_top_tb -Mdir "$out" -o attn_top_tb \
    rtl/*.v tb/models/*.v tb/attn_top_tb.sv tb/design_assertions.sv > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -20
  echo "assertions_fault: build failed, see $out/build.log"
  echo "0 passed, 6 failed"
  exit 1
fi

# Run the clean case, which must pass
passed=0
failed=0
log="$out/none.log"
timeout 120 "$out/attn_top_tb" +test="$test_name" +period_ns=$period_ns +design_fault=none > "$log" 2>&1
status=$?
last="$(grep -v '^- ' "$log" | tail -n 1)"
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|design assertion" "$log"; then
  passed=$((passed + 1))
  printf "assertions_fault: %-22s pass  the bench passes without a fault\n" none
else
  failed=$((failed + 1))
  printf "assertions_fault: %-22s FAIL  the bench fails without a fault, see %s\n" none "$log"
fi

# Run each fault, which must stop the run with its own assertion first
for fault in collect_ready_onehot collect_ready_grant collect_end_last skid_ready_full skid_output_held; do
  log="$out/$fault.log"
  timeout 120 "$out/attn_top_tb" +test="$test_name" +period_ns=$period_ns +design_fault="$fault" > "$log" 2>&1
  status=$?
  first="$(grep -oE "design assertion [a-z_]+ failed" "$log" | head -n 1 | awk '{print $3}')"
  if [ "$status" -ne 0 ] && [ "$first" = "$fault" ] && grep -q "^design_assertions: forced" "$log" \
      && ! grep -q "^BENCH PASS" "$log"; then
    passed=$((passed + 1))
    printf "assertions_fault: %-22s pass  fired at %s\n" "$fault" \
      "$(grep -oE "failed at [0-9.]+ ns" "$log" | head -n 1 | sed 's/failed at //')"
  else
    failed=$((failed + 1))
    printf "assertions_fault: %-22s FAIL  exit %s, first assertion '%s', see %s\n" "$fault" "$status" "$first" "$log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
