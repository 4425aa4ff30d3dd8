"""A SPEF without the nets that a repair has changed.

The ECO times the nets that its repair leaves on their extraction and the
nets that it changes on estimates (flow/scripts/eco_round.tcl). Reading the
whole extraction again after a repair would give a buffered net the wire of
all the loads it had before; this writes the extraction without the nets
listed (database names, one per line), so that only the nets whose pins are
as extracted take their extracted RC.

    python3 spef_drop.py IN.spef OUT.spef --drop LIST

Prints how many nets it kept and dropped. Exits 2 when the input cannot be
read as SPEF (no name map, no net, or a net section that does not end).
"""

import argparse
import re
import sys


def unescape(name):
    """The database's name of a net that SPEF writes with escapes: the
    database keeps the escapes of bus brackets and drops the others."""
    return re.sub(r"\\([^\[\]])", r"\1", name)


def drop(source, target, names):
    index = {}
    kept = dropped = 0
    in_map = False
    skipping = False
    open_net = None
    seen_net = False
    with open(source) as spef, open(target, "w") as out:
        for number, line in enumerate(spef, 1):
            if line.startswith("*NAME_MAP"):
                in_map = True
                out.write(line)
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    index[fields[0]] = unescape(fields[1])
                    out.write(line)
                    continue
                if fields:
                    in_map = False
                else:
                    out.write(line)
                    continue
            if line.startswith("*D_NET"):
                if open_net is not None:
                    raise ValueError(f"line {number}: net {open_net} has no *END")
                fields = line.split()
                if len(fields) < 3:
                    raise ValueError(f"line {number}: unreadable *D_NET line")
                name = index.get(fields[1], unescape(fields[1]))
                open_net = name
                seen_net = True
                skipping = name in names
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if line.startswith("*END"):
                if open_net is None:
                    raise ValueError(f"line {number}: *END outside a net")
                open_net = None
                skipping = False
    if open_net is not None:
        raise ValueError(f"net {open_net} has no *END")
    if not index or not seen_net:
        raise ValueError("no name map or no net")
    return kept, dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--drop", required=True)
    args = parser.parse_args()
    try:
        with open(args.drop) as listing:
            names = {line.strip() for line in listing if line.strip()}
        kept, dropped = drop(args.source, args.target, names)
    except (OSError, ValueError) as error:
        print(f"spef_drop: {error}", file=sys.stderr)
        return 2
    print(f"spef_drop: {kept} nets kept, {dropped} dropped of {len(names)} listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
