#!/usr/bin/env bash
# Probe p14: the workload and chained bench runs with LANE_MULTIPLIERS = 3,
# in a scratch copy of the repository under WORK (default /tmp/probe-p14).
# Run from the repository root.
set -euo pipefail
work=${WORK:-/tmp/probe-p14}
rm -rf "$work"
mkdir -p "$work"
cp -r rtl tb mk designs tests Makefile "$work"/
sed -i 's/  parameter int LANE_MULTIPLIERS = 6/  parameter int LANE_MULTIPLIERS = 3/' "$work"/rtl/qru_part.sv
grep -q "LANE_MULTIPLIERS = 3" "$work"/rtl/qru_part.sv
cd "$work"
make bench-build BUILD="$work"/build BENCH_JOBS="${BENCH_JOBS:-3}" > build.log 2>&1
for run in workload chained; do
  build/bench/obj/qru_tb +test=$run +period_ns=9.435 > $run.log 2>&1 || true
  grep -E "^FIGURE|took .* cycles" $run.log | sort -k7 -n | tail -3
done
