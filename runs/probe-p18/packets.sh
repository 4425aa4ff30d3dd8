#!/usr/bin/env bash
# packet intervals with LANE_MULTIPLIERS = MULTIPLIERS, run from the
# repository root once seven_swaps.py has written its case
set -euo pipefail
multipliers=${MULTIPLIERS:-3}
probe=$(cd "$(dirname "$0")" && pwd)
work=$(realpath -m "${WORK:-build/probe-p18/lane$multipliers}")
cases=$(realpath -m "${CASES:-build/probe-p18/cases}")
test -f "$cases"/seven_swaps.stim.hex

rm -rf "$work"
mkdir -p "$work"
cp -r rtl tb mk designs tests Makefile "$work"/
cp "$cases"/seven_swaps.stim.hex "$cases"/seven_swaps.expect.hex "$work"/tests/cases/
sed -i "s/  parameter int LANE_MULTIPLIERS = 6/  parameter int LANE_MULTIPLIERS = $multipliers/" "$work"/rtl/qru_part.sv
grep -q "LANE_MULTIPLIERS = $multipliers" "$work"/rtl/qru_part.sv
awk -v monitor="$probe/packet_monitor.svh" \
  '/^endmodule/ { while ((getline line < monitor) > 0) print line } { print }' \
  tb/qru_tb.sv > "$work"/tb/qru_tb.sv

cd "$work"
make bench-build BUILD="$work"/build BENCH_JOBS="${BENCH_JOBS:-4}" > build.log 2>&1
for name in seven_swaps workload; do
  build/bench/obj/qru_tb +test=workload +case=$name +period_ns=9.435 > $name.log 2>&1 || true
  echo "== $name, LANE_MULTIPLIERS = $multipliers"
  grep -E "^(PACKETPROBE|FIGURE|BENCH|MISMATCH)|^join 0|mismatches in" $name.log
done
