#!/usr/bin/env python3
"""Prove that the normalisation block of qru_rotgen equals its reference.

The block runs from the comment "normalise by an even shift, then seed" to
the declaration of fraction_5 in the RTL. It is wrapped in a module whose
outputs are the shift count, the normalised value, the seed and the seed's
square, set beside scripts/proofs/normalise_ref.sv in a miter, and Yosys's
SAT solver proves the outputs equal for every 64-bit x_4.

Exit 0: proved. Exit 1: a counterexample. Exit 2: the proof did not run
(block not found, Yosys missing or failing, no verdict in its log).
With --break, the block is first altered (the last count bit reads the
wrong zero test), so the proof must find a counterexample.
"""
import argparse
import pathlib
import shutil
import subprocess
import sys
import tempfile

START = "  // normalise by an even shift, then seed\n"
END = "  logic [15:0] fraction_5;"
BROKEN = ("shift_pairs[0] = zero_1[{~shift_pairs[4:1], 1'b1}];",
          "shift_pairs[0] = zero_1[{~shift_pairs[4:1], 1'b0}];")


def fail(message):
    print(f"prove_normalise: cannot run: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl")
    parser.add_argument("reference")
    parser.add_argument("--break", dest="broken", action="store_true")
    args = parser.parse_args()
    source = pathlib.Path(args.rtl).read_text()
    if source.count(START) != 1 or source.count(END) != 1:
        fail(f"block markers not found once in {args.rtl}")
    block = source[source.index(START):source.index(END)]
    if args.broken:
        if BROKEN[0] not in block:
            fail("the line to break is not in the block")
        block = block.replace(BROKEN[0], BROKEN[1])
    wrapped = f"""module normalise_rtl (
  input  logic [63:0] x_4,
  output logic [4:0]  shift_pairs_out,
  output logic [15:0] normalised_out,
  output logic [15:0] seed_out,
  output logic [15:0] seed_square_out
);
{block}
  assign shift_pairs_out = shift_pairs;
  assign normalised_out = normalised;
  assign seed_out = seed;
  assign seed_square_out = seed_square;
endmodule

module normalise_miter (input logic [63:0] x, output logic equal);
  logic [52:0] rtl_out, ref_out;
  normalise_rtl u_rtl (.x_4(x), .shift_pairs_out(rtl_out[52:48]), .normalised_out(rtl_out[47:32]),
                       .seed_out(rtl_out[31:16]), .seed_square_out(rtl_out[15:0]));
  normalise_ref u_ref (.x_4(x), .shift_pairs_out(ref_out[52:48]), .normalised_out(ref_out[47:32]),
                       .seed_out(ref_out[31:16]), .seed_square_out(ref_out[15:0]));
  assign equal = rtl_out == ref_out;
endmodule
"""
    if shutil.which("yosys") is None:
        fail("yosys not found")
    with tempfile.TemporaryDirectory() as folder:
        miter = pathlib.Path(folder) / "miter.sv"
        miter.write_text(wrapped)
        script = (f"read_slang {miter} {pathlib.Path(args.reference).resolve()} --top normalise_miter; "
                  "hierarchy -top normalise_miter; proc; flatten; memory; opt; sat -prove equal 1")
        try:
            run = subprocess.run(["yosys", "-p", script], capture_output=True, text=True, timeout=600)
        except subprocess.TimeoutExpired:
            fail("yosys timed out")
    log = run.stdout + run.stderr
    if run.returncode != 0:
        fail("yosys failed: " + "\n".join(log.splitlines()[-5:]))
    if "SAT proof finished - no model found: SUCCESS!" in log:
        print("prove_normalise: PASS, RTL block equals the reference for all 2^64 inputs")
        return 0
    if "SAT proof finished - model found: FAIL!" in log:
        print("prove_normalise: FAIL, counterexample:")
        print("\n".join(line for line in log.splitlines() if "\\x" in line)[:2000])
        return 1
    fail("no verdict in the yosys log")


if __name__ == "__main__":
    sys.exit(main())
