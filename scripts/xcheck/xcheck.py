#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
TESTBENCH = os.path.join(HERE, "xcheck_tb.sv")
TONE = 0
PACKET_BEATS = 53

# control outputs of qru_top and the clock they are sampled on; the
# coefficient fields are checked as one group while coef_valid is high
CONTROL_PORTS = [
    ("join_ready", "clk"),
    ("coef_valid", "clk"),
    ("coef_fields", "clk valid"),
    ("ring_out", "ring_clk"),
]

# the rtl copy is rewritten where Icarus 13 rejects its SystemVerilog. Each
# rewrite keeps the four-state meaning and must match exactly the given number
# of times, or the check stops.
ICARUS_REWRITES = [
    ("qru_part.sv", r"^(\s*)(\w+:\s*assert property\b.*)$", r"\1// \2", 1),
    ("qru_seq.sv", r"^(\s*)(\w+:\s*assert property\b.*)$", r"\1// \2", 1),
    ("qru_stage.sv", r"^(\s*)(\w+:\s*assert property\b.*)$", r"\1// \2", 1),
    ("qru_seq.sv", r"'\{valid: (![rq]_request_write), dest: (\w+), word: ([rq]_request_word)\}", r"{\1, \2, \3}", 2),
    ("qru_seq.sv", r"^  logic \[1:0\]\[7:0\]\[31:0\] (fetched_row|fetched_column);$",
     r"  logic [31:0] \1 [1:0][7:0];", 2),
    ("qru_seq.sv", r"tail_r <= (\(.*\) \? TAIL_\w+ : TAIL_\w+);", r"tail_r <= tail_t'(\1);", 2),
    ("qru_seq.sv", r"<= captured\[bank\]\[31:0\];", r"<= 32'(captured[bank]);", 2),
    ("qru_seq.sv", r"<= captured\[bank\]\[63:32\];", r"<= 32'(captured[bank] >> 32);", 2),
]

# the deliberate fault: STATUS.ABORTED loses its reset
BAD_REWRITE = ("qru_ring.sv", r"^      aborted <= 1'b0;\n", "", 1)
BAD_REASON = re.compile(r"^XCHECK ring_out .*FAIL unknown", re.M)


class CheckError(Exception):
    pass


def kit_files():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    reference = os.path.join(root, "ihp-sg13g2", "libs.ref")
    files = [
        os.path.join(reference, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        os.path.join(reference, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        os.path.join(reference, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_1024x64_c2_bm_bist.v"),
        os.path.join(reference, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    ]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"kit file missing: {path}")
    return files


# both tools must be Icarus 13 or later, because Icarus 12 runs the rewritten rtl differently
def require_icarus():
    for tool in ("iverilog", "vvp"):
        try:
            result = subprocess.run([tool, "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=60)
        except FileNotFoundError:
            raise CheckError(f"{tool} not found")
        match = re.search(r"Icarus Verilog .*?version (\d+)\.", result.stdout)
        if not match or int(match.group(1)) < 13:
            found = result.stdout.splitlines()[0] if result.stdout else "no version"
            raise CheckError(f"{tool} must be Icarus Verilog 13 or later, found '{found}'")


def rewrite(path, pattern, replacement, expected):
    with open(path) as source:
        text = source.read()
    text, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != expected:
        raise CheckError(f"{os.path.basename(path)}: '{pattern}' matched {count} times, expected {expected}; "
                         "the RTL has changed under the Icarus rewrites")
    with open(path, "w") as source:
        source.write(text)


def copy_rtl(design, work, bad):
    with open(design) as handle:
        files = json.load(handle)["files"]
    root = os.path.dirname(os.path.dirname(os.path.abspath(design)))
    folder = os.path.join(work, "rtl")
    os.makedirs(folder, exist_ok=True)
    copies = []
    for name in files:
        with open(os.path.join(root, name)) as source:
            text = source.read()
        target = os.path.join(folder, os.path.basename(name))
        with open(target, "w") as copy:
            copy.write(text)
        copies.append(target)
    rewrites = ICARUS_REWRITES + ([BAD_REWRITE] if bad else [])
    for name, pattern, replacement, expected in rewrites:
        rewrite(os.path.join(folder, name), pattern, replacement, expected)
    return copies


# loads and joining beats of one tone and the start from a bench case, and
# the packet the model expects for that tone in the first join
def stimulus(case, stimulus_path, expect_path):
    kept = []
    with open(case + ".stim.hex") as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not re.fullmatch(r"[0-9a-fA-F]{24}", line):
                raise CheckError(f"{case}.stim.hex:{number}: not a 96-bit record")
            op = int(line[0:2], 16)
            argument = int(line[2:8], 16)
            if op in (0, 1, 2, 3) and (argument >> 6) & 0xFF == TONE:
                kept.append(line)
            elif op == 0x10:
                kept.append(line)
    operations = [int(line[0:2], 16) for line in kept]
    if operations.count(0x10) < 1 or not {0, 1} & set(operations) or not {2, 3} & set(operations):
        raise CheckError(f"{case}.stim.hex: no loads, start and joining beats for tone {TONE}")
    kept = kept[:operations.index(0x10) + 1] + [line for line in kept[operations.index(0x10) + 1:]
                                                if int(line[0:2], 16) in (0, 1)]
    kept.append("ff" + "0" * 22)
    with open(stimulus_path, "w") as handle:
        handle.write("\n".join(kept) + "\n")

    packet = []
    with open(case + ".expect.hex") as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not re.fullmatch(r"[0-9a-fA-F]{24}", line):
                raise CheckError(f"{case}.expect.hex:{number}: not a 96-bit record")
            if int(line[0:2], 16) == 0 and int(line[2:4], 16) == TONE:
                packet.append(line)
    if len(packet) != PACKET_BEATS:
        raise CheckError(f"{case}.expect.hex: {len(packet)} records for tone {TONE} of join 0")
    with open(expect_path, "w") as handle:
        handle.write("\n".join(packet) + "\n")
    return len(kept) - 1


def run(command, log_path, timeout, what):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{what}: {command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{what}: timed out after {timeout} s (log {log_path})")
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0:
        tail = [line for line in text.splitlines() if "sorry:" not in line][-15:]
        raise CheckError(f"{what}: exit {result.returncode} (log {log_path})\n" + "\n".join(tail))
    return text


def verdict_of(text):
    results = {}
    for line in text.splitlines():
        if not line.startswith("XCHECK"):
            continue
        match = re.fullmatch(r"XCHECK (\S+)\s+(clk valid|\S+)\s+(\d+) cycles\s+(PASS|FAIL.*)", line)
        if match:
            results[match.group(1)] = match.group(4)
            continue
        if re.fullmatch(r"XCHECK bench\s+.*|XCHECK PASS|XCHECK FAIL \d+", line):
            continue
        raise CheckError(f"cannot read the line '{line}'")
    missing = [port for port, _ in CONTROL_PORTS if port not in results]
    if missing:
        raise CheckError(f"no result for {', '.join(missing)}")
    verdicts = re.findall(r"^XCHECK (PASS|FAIL \d+)$", text, re.M)
    if len(verdicts) != 1:
        raise CheckError(f"{len(verdicts)} verdict lines")
    return verdicts[0] == "PASS"


def main():
    parser = argparse.ArgumentParser(description="unknown-value check of the qru_top control outputs")
    parser.add_argument("--design", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--bad", action="store_true", help="remove the reset of STATUS.ABORTED in the copy")
    args = parser.parse_args()
    try:
        started = time.time()
        os.makedirs(args.work, exist_ok=True)
        kit = kit_files()
        require_icarus()
        copies = copy_rtl(args.design, args.work, args.bad)
        stimulus_path = os.path.join(args.work, "stimulus.hex")
        expect_path = os.path.join(args.work, "expect.hex")
        records = stimulus(args.case, stimulus_path, expect_path)
        binary = os.path.join(args.work, "xcheck.vvp")
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", binary, TESTBENCH, *copies, *kit],
            os.path.join(args.work, "compile.log"), args.timeout, "iverilog")
        compiled = time.time()
        text = run(["vvp", "-n", binary, f"+stimulus={stimulus_path}", f"+expect={expect_path}"],
                   os.path.join(args.work, "run.log"), args.timeout, "vvp")
        finished = time.time()
        passed = verdict_of(text)
    except (CheckError, OSError) as error:
        print(f"xcheck FAIL: cannot run: {error}")
        return 2
    for line in text.splitlines():
        if line.startswith("XCHECK"):
            print(line)
    print(f"xcheck: {records} records of tone {TONE} from {args.case}.stim.hex, compile {compiled - started:.0f} s, "
          f"run {finished - compiled:.0f} s")
    if args.bad:
        if passed:
            print("xcheck-bad FAIL: the check passed on the RTL without the ABORTED reset")
            return 1
        if not BAD_REASON.search(text):
            print("xcheck-bad FAIL: the check failed, but not on ring_out")
            return 1
        print("xcheck-bad PASS: the missing ABORTED reset shows as X on ring_out")
        return 0
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
