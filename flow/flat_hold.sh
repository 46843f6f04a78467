#!/bin/bash
# Flat hold of the repaired top at FF, in each mode side by side
#
# Writes HOLD_INPUT's netlist, times it flat with the final lane in modes
# func and shift (flow/flat_hold.tcl), and joins their lists of paths from
# the top into a lane under the target in 8_3_flat.txt. The target leaves
# 5 ps for the sign-off extraction and the new cells' own wires.
set -euo pipefail
build=$BUILD_DIR
input=$HOLD_INPUT
export HOLD_TARGET_PS=5.0
export TOP_NETLIST=$build/$input.v TOP_SPEF=$build/$input.spef
export LANE_NETLIST=$LANE_DIR/final.v LANE_SPEF=$LANE_DIR/final.spef CORNER=FF

# Write the top's netlist
NETLIST_STAGE=$input openroad -exit -no_init -no_splash -threads "$THREADS" flow/write_netlist.tcl

# Time both modes, each with half the threads
threads=$(( THREADS > 1 ? THREADS / 2 : 1 ))
pids=()
for mode in func shift; do
  MODE=$mode OUTPUT=$build/reports/flat_hold_$mode.txt \
    sta -exit -no_init -no_splash -threads "$threads" flow/flat_hold.tcl > "$build/logs/flat_hold_$mode.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# Stop unless each mode gave its summary line
for mode in func shift; do
  grep "^flat_hold: $mode FF worst hold" "$build/logs/flat_hold_$mode.log"
done
{
  echo "target $HOLD_TARGET_PS"
  cat "$build/reports/flat_hold_func.txt" "$build/reports/flat_hold_shift.txt"
} > "$build/8_3_flat.txt"
