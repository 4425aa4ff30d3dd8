#!/usr/bin/env bash
# load transfer to bank write, and loads lost at a core reset, run from
# the repository root
set -euo pipefail
probe=$(cd "$(dirname "$0")" && pwd)
work=$(realpath -m "${WORK:-build/probe-p18/load}")
sweep=${SWEEP:-$(seq 3000 3052)}

rm -rf "$work"
mkdir -p "$work"
cp -r rtl tb mk designs tests Makefile "$work"/
grep -q "LANE_MULTIPLIERS = 6" "$work"/rtl/qru_part.sv
awk -v monitor="$probe/load_monitor.svh" \
  '/^endmodule/ { while ((getline line < monitor) > 0) print line } { print }' \
  tb/qru_tb.sv > "$work"/tb/qru_tb.sv

cd "$work"
make bench-build BUILD="$work"/build BENCH_JOBS="${BENCH_JOBS:-4}" > build.log 2>&1
build/bench/obj/qru_tb +test=workload +period_ns=9.435 > workload.log 2>&1 || true
grep -E "^(LOADPROBE|FIGURE|BENCH)" workload.log

# reset sweep
rm -f sweep.log
for target in $sweep; do
  build/bench/obj/qru_tb +test=workload +period_ns=9.435 +reset_after_load=$target 2>&1 \
    | grep "^RESETPROBE" >> sweep.log || true
done
awk '{ edge = $3; runs[edge]++; if ($0 ~ / written,/) written[edge]++; else lost[edge]++;
       if ($0 ~ /zero word/) zero[edge]++; else if ($0 ~ /holds the word/) holds[edge]++ }
     END { for (edge = 1; edge <= 16; edge++) if (runs[edge])
             printf "edge %2d before the fall: %3d loads, %3d written, %3d lost, %3d nonzero words in the bank, %3d zero words\n",
                    edge, runs[edge], written[edge], lost[edge], holds[edge], zero[edge] }' sweep.log
