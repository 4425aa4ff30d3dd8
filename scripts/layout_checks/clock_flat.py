import argparse
import csv
import math
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_OWN = "top own"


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
    if header != ["kind", "net", "partitions", "rule", "span_um", "total_um", "credited_um", *LAYERS]:
        raise CannotRun(f"{what}: unexpected header {header!r}")
    nets, faults = [], []
    for row in rows:
        if not row:
            raise CannotRun(f"{what}: empty line in {path}")
        if row[0] == "fault" and len(row) == 2:
            faults.append(f"{what}: {row[1]}")
        elif row[0] == "net" and len(row) == len(header):
            entry = dict(zip(header, row))
            for key in ["span_um", "total_um", "credited_um", *LAYERS]:
                entry[key] = number(entry[key], f"{what}, net {entry['net']}")
            entry["level"] = what
            nets.append(entry)
        else:
            raise CannotRun(f"{what}: unreadable line {row!r}")
    if not nets and not faults:
        raise CannotRun(f"{what}: no trunk net listed in {path}")
    return nets, faults


def arrivals(path, instances):
    header, rows = read_table(path, "arrivals")
    if header != ["instance", "pin", "kind", "clock", "late_ns", "early_ns"]:
        raise CannotRun(f"arrivals: unexpected header {header!r}")
    groups = {name: [] for name in instances}
    groups[TOP_OWN] = []
    for row in rows:
        if len(row) != 6 or row[2] not in ("flop", "sram"):
            raise CannotRun(f"arrivals: unreadable line {row!r}")
        instance, pin, kind, clock, late, early = row
        group = TOP_OWN if instance == "top" else instance
        if group not in groups:
            raise CannotRun(f"arrivals: unknown instance in {row!r}")
        if clock == "-":
            if late != "-" or early != "-":
                raise CannotRun(f"arrivals: unreadable line {row!r}")
            groups[group].append((pin, kind, None, None))
        else:
            groups[group].append((pin, kind, clock, number(late, f"arrival at {pin}")))
    for group, sinks in groups.items():
        for kind, label in (("flop", "flop"), ("sram", "SRAM")):
            if not any(sink[1] == kind for sink in sinks):
                raise CannotRun(f"arrivals: no {label} clock pin of {group}")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, help="trunk nets of the partition")
    parser.add_argument("--top", required=True, help="trunk nets of the top")
    parser.add_argument("--arrivals", required=True, help="flop and SRAM clock arrivals, flat, slow corner")
    parser.add_argument("--instances", required=True, nargs="+")
    parser.add_argument("--rule", required=True, help="non-default rule of every trunk net")
    parser.add_argument("--share", type=float, required=True, help="least trunk share on the rule, percent")
    parser.add_argument("--insertion", type=float, required=True, help="latest insertion delay, ns")
    parser.add_argument("--skew", type=float, required=True, help="widest spread of arrivals, ns")
    args = parser.parse_args()

    part_nets, faults = trunk(args.part, "partition")
    top_nets, top_faults = trunk(args.top, "top")
    faults += top_faults
    sinks = arrivals(args.arrivals, args.instances)

    # trunk of each instance and of the top's own clocks
    trunks = {name: part_nets + [net for net in top_nets if name in net["partitions"].split(",")]
              for name in args.instances}
    trunks[TOP_OWN] = [net for net in top_nets if net["partitions"] == "-"]
    for net in top_nets:
        unknown = set(net["partitions"].split(",")) - set(args.instances) - {"-"}
        if unknown:
            raise CannotRun(f"top, net {net['net']}: unknown instance {', '.join(sorted(unknown))}")

    print(f"{'trunk':10} {'nets':>6} {'wire um':>10} {'on rule um':>10} {'share %':>8} "
          f"{'off rule':>8} {'off rule um':>11}")
    shares = []
    for name, nets in trunks.items():
        total = sum(net["total_um"] for net in nets)
        credited = sum(net["credited_um"] for net in nets)
        off_rule = [net for net in nets if net["rule"] != args.rule]
        share = 100 * credited / total if total else float("nan")
        print(f"{name:10} {len(nets):6d} {total:10.1f} {credited:10.1f} {share:8.2f} "
              f"{len(off_rule):8d} {sum(net['total_um'] for net in off_rule):11.1f}")
        shares.append((name, total, share))
    print()

    print(f"{'clock pins':10} {'clock':10} {'flops':>6} {'SRAMs':>6} {'insertion ns':>12} {'skew ns':>8}  latest pin")
    timings = []
    for name, group in sinks.items():
        for clock in sorted({sink[2] for sink in group if sink[2] is not None}):
            clocked = [sink for sink in group if sink[2] == clock]
            latest = max(clocked, key=lambda sink: sink[3])
            insertion = latest[3]
            skew = insertion - min(sink[3] for sink in clocked)
            flops = sum(sink[1] == "flop" for sink in clocked)
            print(f"{name:10} {clock:10} {flops:6d} {len(clocked) - flops:6d} {insertion:12.3f} {skew:8.3f}  {latest[0]}")
            timings.append((f"{name} {clock}", insertion, skew, latest[0]))
    print()

    print("trunk wire by layer, um")
    print(f"{'':16} " + " ".join(f"{layer:>9}" for layer in LAYERS))
    ways = [(f"top to {name}", [net for net in top_nets if name in net["partitions"].split(",")])
            for name in args.instances]
    for label, nets in [("partition", part_nets)] + ways + [(TOP_OWN, trunks[TOP_OWN])]:
        print(f"{label:16} " + " ".join(f"{sum(net[layer] for net in nets):9.1f}" for layer in LAYERS))
    print()

    off_rule = [net for net in part_nets + top_nets if net["rule"] != args.rule]
    if off_rule:
        print(f"trunk nets without {args.rule}")
        for net in sorted(off_rule, key=lambda net: (net["level"], net["net"])):
            print(f"  {net['level']:9} {net['net']}  span {net['span_um']:.1f} um, wire {net['total_um']:.1f} um, "
                  f"rule {net['rule']}")
        print()

    unclocked = [(name, sink) for name, group in sinks.items() for sink in group if sink[2] is None]
    if unclocked:
        print("clock pins without a clock arrival")
        for name, sink in unclocked:
            print(f"  {name:10} {sink[0]} ({sink[1]})")
        print()

    for level, nets in [("partition", part_nets), ("top", top_nets)]:
        missing = sorted((net for net in nets if net["rule"] != args.rule), key=lambda net: net["net"])
        if missing:
            faults.append(f"{level}: {len(missing)} of {len(nets)} trunk nets without {args.rule}, "
                          f"{sum(net['total_um'] for net in missing):.1f} um of wire, such as {missing[0]['net']}")
    for name, total, share in shares:
        if not total:
            faults.append(f"{name}: no trunk wire was measured")
        elif share < args.share:
            faults.append(f"{name}: trunk share {share:.2f}% on the rule, under {args.share:g}%")
    for name, group in sinks.items():
        unclocked = [sink[0] for sink in group if sink[2] is None]
        if unclocked:
            faults.append(f"{name}: {len(unclocked)} of {len(group)} clock pins without a clock arrival, "
                          f"such as {unclocked[0]}")
    for label, insertion, skew, pin in timings:
        if insertion > args.insertion:
            faults.append(f"{label}: insertion {insertion:.3f} ns at {pin}, over {args.insertion:g} ns")
        if skew > args.skew:
            faults.append(f"{label}: skew {skew:.3f} ns, over {args.skew:g} ns")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"bars: every trunk net on {args.rule}, trunk share at least {args.share:g}%, "
          f"insertion at most {args.insertion:g} ns and skew at most {args.skew:g} ns at every flop and SRAM clock pin")
    print(f"clock-flat: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"ERROR {error}")
        print("clock-flat: ERROR")
        sys.exit(2)
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
        print("clock-flat: ERROR")
        sys.exit(2)
