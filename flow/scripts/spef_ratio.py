"""Extracted wire RC against the placement estimate, net by net.

The ECO's repair estimates the nets that it changes from placement
(flow/scripts/eco_round.tcl). On T29's routed top the extraction read 1.2
times the estimate's capacitance on nets of 0.02 pF and more, and about
twice its resistance (probe p10), so each net that the repair touched
lost a fifth of its load in the repair's eyes and the repair stopped on
gains that the next extraction took back. This compares an estimate SPEF
of a database with the extraction of the same database and prints the
capacitance-weighted ratios of total capacitance and total resistance
over the nets whose estimate is at least --min-cap pF, for the ECO to
scale its estimates by.

    python3 spef_ratio.py ESTIMATE.spef EXTRACTED.spef [--min-cap 0.02]

Prints one line, "ratio C R NETS". Exits 2 when a file cannot be read as
SPEF or fewer than --min-nets nets compare.
"""

import argparse
import re
import sys

R_UNITS = {"OHM": 1.0, "KOHM": 1e3}
C_UNITS = {"PF": 1.0, "FF": 1e-3}


def unescape(name):
    """The database's name: SPEF files escape hierarchy dots or not, the
    database keeps only the escapes of bus brackets."""
    return re.sub(r"\\([^\[\]])", r"\1", name)


def totals(path):
    """{net: (capacitance in pF, resistance in ohm)} of a SPEF file."""
    names = {}
    nets = {}
    r_unit = c_unit = None
    in_map = False
    net = None
    section = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*R_UNIT"):
                fields = line.split()
                r_unit = float(fields[1]) * R_UNITS[fields[2]]
                continue
            if line.startswith("*C_UNIT"):
                fields = line.split()
                c_unit = float(fields[1]) * C_UNITS[fields[2]]
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = unescape(fields[1])
                    continue
                if fields:
                    in_map = False
            if line.startswith("*D_NET"):
                if net is not None:
                    raise ValueError(f"{path}:{number}: net {net} has no *END")
                fields = line.split()
                if r_unit is None or c_unit is None:
                    raise ValueError(f"{path}: no unit line before the nets")
                net = names.get(fields[1], unescape(fields[1]))
                nets[net] = [float(fields[2]) * c_unit, 0.0]
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*CONN") or line.startswith("*CAP"):
                section = None
                continue
            if line.startswith("*END"):
                if net is None:
                    raise ValueError(f"{path}:{number}: *END outside a net")
                net = None
                section = None
                continue
            if section == "res" and net is not None:
                fields = line.split()
                if len(fields) != 4:
                    raise ValueError(f"{path}:{number}: unread resistor line")
                nets[net][1] += float(fields[3]) * r_unit
    if net is not None:
        raise ValueError(f"{path}: net {net} has no *END")
    if not nets:
        raise ValueError(f"{path}: no nets")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("--min-cap", type=float, default=0.02)
    parser.add_argument("--min-nets", type=int, default=100)
    args = parser.parse_args()
    try:
        estimate = totals(args.estimate)
        extracted = totals(args.extracted)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"spef_ratio: {error}", file=sys.stderr)
        return 2
    chosen = [name for name, (cap, res) in estimate.items()
              if cap >= args.min_cap and res > 0 and name in extracted]
    if len(chosen) < args.min_nets:
        print(f"spef_ratio: {len(chosen)} nets compare, fewer than {args.min_nets}", file=sys.stderr)
        return 2
    cap = sum(extracted[n][0] for n in chosen) / sum(estimate[n][0] for n in chosen)
    res = sum(extracted[n][1] for n in chosen) / sum(estimate[n][1] for n in chosen)
    print(f"ratio {cap:.4f} {res:.4f} {len(chosen)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
