#!/usr/bin/env python3
"""Probe p15: cycles from a load's transfer on the joining input to its
bank write in the partition, over the workload bench run.

Adds a monitor to a scratch copy of the testbench under WORK (default
/tmp/probe-p15), builds the bench there and prints the worst latency and
the most load words in flight. Run from the repository root.
"""
import os
import shutil
import subprocess
import sys

MONITOR = """
  longint load_times [4][$];
  longint worst_latency = 0;
  int in_flight = 0, worst_in_flight = 0;
  always @(posedge clk) begin
    automatic logic [3:0] grants = {dut.u_part3.u_seq.load_grant, dut.u_part2.u_seq.load_grant,
                                    dut.u_part1.u_seq.load_grant, dut.u_part0.u_seq.load_grant};
    if (join_valid && join_ready && join_kind[1]) begin
      load_times[join_tone[1:0]].push_back(cycle);
      in_flight++;
    end
    for (int p = 0; p < 4; p++) if (grants[p] && load_times[p].size() > 0) begin
      automatic longint t = load_times[p].pop_front();
      if (cycle - t > worst_latency) worst_latency = cycle - t;
      in_flight--;
    end
    if (in_flight > worst_in_flight) worst_in_flight = in_flight;
  end
  final $display("LOADPROBE worst latency %0d cycles, worst in flight %0d", worst_latency, worst_in_flight);
"""


def main():
    work = os.environ.get("WORK", "/tmp/probe-p15")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for name in ("rtl", "tb", "mk", "designs", "tests"):
        shutil.copytree(name, os.path.join(work, name))
    shutil.copy("Makefile", work)
    bench = os.path.join(work, "tb", "qru_tb.sv")
    text = open(bench).read()
    end = text.rindex("endmodule")
    open(bench, "w").write(text[:end] + MONITOR + text[end:])
    subprocess.run(["make", "bench-build", f"BUILD={work}/build", "BENCH_JOBS=3"], cwd=work, check=True,
                   stdout=subprocess.DEVNULL)
    run = subprocess.run([f"{work}/build/bench/obj/qru_tb", "+test=workload", "+period_ns=9.435"],
                         cwd=work, capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if line.startswith(("LOADPROBE", "BENCH"))]
    print("\n".join(lines))
    return 0 if any(line.startswith("LOADPROBE") for line in lines) else 1


if __name__ == "__main__":
    sys.exit(main())
