import argparse
import csv
import re
import sys
from pathlib import Path

PORT_DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+-clock \[get_clocks \{(\S+)\}\].*?-(max|min)\b.*"
                        r"\[get_ports \{(.+)\}\]\s*$")
CHECK_LINE = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)")


class CannotRun(Exception):
    pass


def bus(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def read_facts(path):
    if not path.is_file():
        raise CannotRun(f"no sign-off timing facts {path}")
    checks = {"max": [], "min": []}
    directions = {}
    ended = False
    with open(path) as stream:
        for row in csv.reader(stream, delimiter="\t", quoting=csv.QUOTE_NONE):
            if not row:
                continue
            if row[0] == "slack" and len(row) == 7:
                side, role, is_port, slack, endpoint, startpoint = row[1:]
                checks[side].append((float(slack), role, is_port == "1", endpoint, startpoint))
            elif row[0] == "port" and len(row) >= 6:
                directions[row[1]] = row[2]
            elif row[0] == "end":
                ended = True
    if not ended:
        raise CannotRun(f"{path} has no end line, so sign-off's session did not finish")
    if not checks["max"] or not checks["min"]:
        raise CannotRun(f"{path} holds no setup or no hold slack")
    return checks, directions


def read_budgets(path):
    if not path.is_file():
        raise CannotRun(f"no effective SDC {path}")
    budgets = {}
    with open(path) as stream:
        for line in stream:
            match = PORT_DELAY.match(line.strip())
            if match:
                kind, delay, clock, side, port = match.groups()
                budgets.setdefault(port, {})[side] = (kind, clock, float(delay))
    return budgets


def read_violations(path):
    if not path.is_file():
        raise CannotRun(f"no sign-off report {path}")
    # the report gives the worst pin, then every violator
    sections = path.read_text().split("\n\n")
    pins = {}
    for section in sections[2:] if len(sections) > 2 else sections:
        for line in section.splitlines():
            match = CHECK_LINE.match(line.strip())
            if match:
                pins[match.group(1)] = (float(match.group(3)), float(match.group(4)))
    return pins


def side_figures(checks):
    slacks = [check[0] for check in checks]
    failing = [slack for slack in slacks if slack < 0]
    return min(slacks), len(failing), len(slacks), sum(failing)


def worst_text(pins):
    if not pins:
        return "0"
    pin, (value, slack) = min(pins.items(), key=lambda item: item[1][1])
    return f"{len(pins)}, worst {value:.3f} at {pin}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="sign-off timing folder of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="sign-off corner names")
    args = parser.parse_args()

    timing = Path(args.timing)
    sessions = []
    for mode in args.modes:
        for corner in args.corners:
            folder = timing / mode / corner
            checks, directions = read_facts(folder / "sta.tsv")
            sessions.append({
                "mode": mode, "corner": corner, "checks": checks, "directions": directions,
                "budgets": read_budgets(folder / "effective.sdc"),
                "slew": read_violations(folder / "max_slew.rpt"),
                "capacitance": read_violations(folder / "max_capacitance.rpt"),
            })

    print(f"{args.level}: sign-off timing, slack in ns (negative misses)")
    print()
    print(f"{'mode':6} {'corner':16} {'setup WNS':>10} {'TNS':>9} {'missed':>12} {'hold WNS':>9} {'missed':>12}")
    for session in sessions:
        setup = side_figures(session["checks"]["max"])
        hold = side_figures(session["checks"]["min"])
        print(f"{session['mode']:6} {session['corner']:16} {setup[0]:10.3f} {setup[3]:9.3f} "
              f"{setup[1]:>5} of {setup[2]:<5} {hold[0]:9.3f} {hold[1]:>5} of {hold[2]:<5}")
    print()
    print("pins over the slew and capacitance limits")
    for session in sessions:
        print(f"{session['mode']:6} {session['corner']:16} slew: {worst_text(session['slew'])}; "
              f"capacitance: {worst_text(session['capacitance'])}")

    # port budgets: the SDC delay and the worst slack of the paths that sign-off lists
    for session in sessions:
        groups = {}
        owner = {}
        for port, sides in session["budgets"].items():
            if "max" not in sides:
                continue
            kind, clock, delay = sides["max"]
            group = groups.setdefault((bus(port), clock), {"kind": kind, "clock": clock, "delays": set(),
                                                           "max": None, "min": None, "ports": 0})
            owner[port] = (bus(port), clock)
            group["delays"].add(delay)
            group["ports"] += 1
        for side in ("max", "min"):
            for slack, role, is_port, endpoint, startpoint in session["checks"][side]:
                port = endpoint if is_port else startpoint
                group = groups.get(owner.get(port))
                if group is None or (is_port and group["kind"] != "output") or \
                        (not is_port and group["kind"] != "input"):
                    continue
                if group[side] is None or slack < group[side]:
                    group[side] = slack
        print()
        print(f"port budgets, {session['mode']} {session['corner']}")
        print(f"{'ports':22} {'dir':4} {'clock':9} {'delay ns':>9} {'setup':>8} {'hold':>8}")
        for name in sorted(groups):
            group = groups[name]
            delays = "/".join(f"{delay:.3f}" for delay in sorted(group["delays"]))
            setup = "-" if group["max"] is None else f"{group['max']:.3f}"
            hold = "-" if group["min"] is None else f"{group['min']:.3f}"
            direction = "in" if group["kind"] == "input" else "out"
            label = name[0] if group["ports"] == 1 else f"{name[0]} ({group['ports']})"
            print(f"{label:22} {direction:4} {group['clock']:9} {delays:>9} {setup:>8} {hold:>8}")
    print()
    print("Slack at an output is its own. At an input it is the worst endpoint whose worst path starts")
    print("there, and - means no endpoint's worst path does.")


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(2)
