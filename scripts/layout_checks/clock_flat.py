import argparse
import csv
import math
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class CannotRun(Exception):
    pass


def read_table(path, what):
    try:
        with open(path) as stream:
            rows = list(csv.reader(stream, delimiter="\t"))
    except OSError as error:
        raise CannotRun(f"{what}: {error}")
    if not rows:
        raise CannotRun(f"{what}: {path} is empty")
    return rows[0], rows[1:]


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CannotRun(f"{where}: {text!r} is not a number")
    if not math.isfinite(value) or abs(value) > 1e6:
        raise CannotRun(f"{where}: no finite value ({text})")
    return value


def trunk(path, what):
    header, rows = read_table(path, what)
    if header[:2] != ["kind", "net"]:
        raise CannotRun(f"{what}: unexpected header {header!r}")
    nets, faults = [], []
    for row in rows:
        if not row:
            raise CannotRun(f"{what}: empty line in {path}")
        if row[0] == "fault" and len(row) == 2:
            faults.append(f"{what}: {row[1]}")
        elif row[0] == "net" and len(row) == len(header):
            entry = dict(zip(header, row))
            for key in ["total_um", "credited_um", *LAYERS]:
                entry[key] = number(entry[key], f"{what}, net {entry['net']}")
            nets.append(entry)
        else:
            raise CannotRun(f"{what}: unreadable line {row!r}")
    return nets, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, help="trunk nets of the partition")
    parser.add_argument("--top", required=True, help="trunk nets of the top")
    parser.add_argument("--arrivals", required=True, help="register clock arrivals, flat, slow corner")
    parser.add_argument("--instances", required=True, nargs="+")
    parser.add_argument("--share", type=float, required=True, help="least trunk share on the rule, percent")
    parser.add_argument("--insertion", type=float, required=True, help="latest insertion delay, ns")
    parser.add_argument("--skew", type=float, required=True, help="widest spread of arrivals, ns")
    args = parser.parse_args()

    part_nets, faults = trunk(args.part, "partition")
    top_nets, top_faults = trunk(args.top, "top")
    faults += top_faults

    header, rows = read_table(args.arrivals, "arrivals")
    if header[:4] != ["instance", "pin", "late_ns", "early_ns"]:
        raise CannotRun(f"arrivals: unexpected header {header!r}")
    late = {name: [] for name in args.instances}
    for row in rows:
        if len(row) != 4 or row[0] not in late:
            raise CannotRun(f"arrivals: unreadable line {row!r}")
        late[row[0]].append(number(row[2], f"arrival at {row[1]}"))

    print(f"{'instance':10} {'trunk um':>10} {'on rule':>10} {'share %':>8} {'registers':>9} "
          f"{'insertion ns':>12} {'skew ns':>8}")
    results = []
    for name in args.instances:
        nets = part_nets + [net for net in top_nets if name in net["partitions"].split(",")]
        total = sum(net["total_um"] for net in nets)
        credited = sum(net["credited_um"] for net in nets)
        share = 100 * credited / total if total else float("nan")
        arrivals = late[name]
        if not arrivals:
            raise CannotRun(f"arrivals: no register of {name}")
        insertion, skew = max(arrivals), max(arrivals) - min(arrivals)
        print(f"{name:10} {total:10.1f} {credited:10.1f} {share:8.2f} {len(arrivals):9d} "
              f"{insertion:12.3f} {skew:8.3f}")
        results.append((name, total, share, insertion, skew))

    print()
    print("trunk wire by layer, um")
    print(f"{'':16} " + " ".join(f"{layer:>9}" for layer in LAYERS))
    ways = [(f"top to {name}", [net for net in top_nets if name in net["partitions"].split(",")])
            for name in args.instances]
    for label, nets in [("partition", part_nets)] + ways:
        print(f"{label:16} " + " ".join(f"{sum(net[layer] for net in nets):9.1f}" for layer in LAYERS))
    print()

    for name, total, share, insertion, skew in results:
        if not total:
            faults.append(f"{name}: no trunk wire was measured")
        elif share < args.share:
            faults.append(f"{name}: trunk share {share:.2f}% on the rule, under {args.share:g}%")
        if insertion > args.insertion:
            faults.append(f"{name}: insertion {insertion:.3f} ns, over {args.insertion:g} ns")
        if skew > args.skew:
            faults.append(f"{name}: skew {skew:.3f} ns, over {args.skew:g} ns")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"bars: trunk share at least {args.share:g}%, insertion at most {args.insertion:g} ns, "
          f"skew at most {args.skew:g} ns")
    print(f"clock-flat: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"ERROR {error}")
        print("clock-flat: ERROR")
        sys.exit(2)
