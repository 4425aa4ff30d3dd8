import argparse
import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}


def total_capacitance(path):
    scale = None
    total = 0.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
    if scale is None or total == 0.0:
        sys.exit(f"spef scale: no C_UNIT or no nets in {path}")
    return total * scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--spef", nargs=3, required=True, metavar=("SLOW", "TYP", "FAST"))
    parser.add_argument("--scale", nargs=3, type=float, required=True, metavar=("SLOW", "TYP", "FAST"))
    parser.add_argument("--tolerance", type=float, default=0.001)
    parser.add_argument("--accept", action="store_true", help="report a wrong scale without failing")
    args = parser.parse_args()

    totals = [total_capacitance(path) for path in args.spef]
    nominal = totals[1] / args.scale[1]
    faults = 0
    print(f"{args.level}: wire and coupling capacitance against the nominal extraction")
    for corner, path, total, scale in zip(("slow", "typ", "fast"), args.spef, totals, args.scale):
        ratio = total / nominal
        verdict = "PASS" if abs(ratio - scale) <= args.tolerance else "FAIL"
        faults += verdict == "FAIL"
        print(f"{verdict} {corner}: {total:.3f} pF, {ratio:.4f} times nominal, expected {scale:.2f} ({path})")
    if faults and args.accept:
        print(f"ACCEPTED {faults} corners off their scale")
    elif faults:
        sys.exit(f"spef scale: {faults} corners off their scale (ACCEPT_MISMATCH=1 hands them off)")


if __name__ == "__main__":
    main()
