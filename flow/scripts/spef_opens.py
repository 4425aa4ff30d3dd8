"""Nets whose extracted RC network does not join all their pins.

Reads a SPEF written by the flow's extraction and, for each net, joins the
nodes that its *RES section connects. A net whose *CONN pins fall into more
than one group has a wire that does not reach every pin: an open, or a wire
that the database holds in pieces. Prints one line per such net and a
summary, and exits 1 when there is any, 2 when the file cannot be read.
The list written with --list holds the database's names.

    python3 spef_opens.py FILE.spef [--list OUT]
"""

import argparse
import re
import sys


def find(parent, node):
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def join(parent, a, b):
    parent.setdefault(a, a)
    parent.setdefault(b, b)
    ra, rb = find(parent, a), find(parent, b)
    if ra != rb:
        parent[ra] = rb


def unescape(name):
    """The database's name of a net that SPEF writes with escapes: the
    database keeps the escapes of bus brackets and drops the others."""
    return re.sub(r"\\([^\[\]])", r"\1", name)


def check(path):
    """Returns (nets read, [(net name, pins, groups)])."""
    names = {}
    opens = []
    nets = 0
    section = None
    net = None
    pins = []
    parent = {}
    has_res = False

    def finish():
        if net is None or len(pins) < 2:
            return
        for pin in pins:
            parent.setdefault(pin, pin)
        groups = {find(parent, pin) for pin in pins}
        if len(groups) > 1:
            opens.append((names.get(net, net), len(pins), len(groups), has_res))

    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and head.startswith("*") and len(fields) == 2 and head[1:].isdigit():
                names[head] = fields[1]
                continue
            if head == "*D_NET":
                finish()
                nets += 1
                section = None
                net = fields[1]
                pins = []
                parent = {}
                has_res = False
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                section = head
                if head == "*RES":
                    has_res = True
                continue
            if head == "*END":
                finish()
                net = None
                section = None
                continue
            if net is None:
                continue
            if section == "*CONN" and head in ("*I", "*P"):
                pins.append(fields[1])
            elif section == "*RES" and len(fields) >= 4:
                join(parent, fields[1], fields[2])
    if nets == 0:
        raise ValueError(f"{path}: no *D_NET read")
    return nets, opens


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--list", help="write the names of the open nets here, one a line")
    args = parser.parse_args()
    try:
        nets, opens = check(args.spef)
    except (OSError, ValueError) as error:
        print(f"spef opens: cannot read: {error}")
        return 2
    for name, pins, groups, has_res in opens:
        note = "" if has_res else " (no resistors)"
        print(f"open: {name}: {pins} pins in {groups} groups{note}")
    if args.list:
        with open(args.list, "w") as out:
            for name, _, _, _ in opens:
                out.write(unescape(name) + "\n")
    print(f"spef opens: {len(opens)} of {nets} nets with pins in more than one group")
    return 1 if opens else 0


if __name__ == "__main__":
    sys.exit(main())
