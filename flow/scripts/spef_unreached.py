"""List nets whose extraction reaches fewer pins than the database gives them.

spef_unreached.py SPEF PINS.txt

PINS.txt holds one routed net a line: its name and the number of its pins
in the database (instance pins and ports). A net of the list that the SPEF
gives fewer *CONN pins, or none, had a pin that its wire does not reach;
spef_opens.py, which groups the pins that a net's resistors join, does not
see a pin that the extraction leaves out altogether. Prints one line for
each such net and a summary; exit 1 when a net is listed, 2 when the files
cannot be read.
"""
import sys


def fail(message):
    print(f"spef unreached: {message}", file=sys.stderr)
    sys.exit(2)


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 3:
        fail("usage: spef_unreached.py SPEF PINS.txt")
    spef_path, pins_path = sys.argv[1:]
    expected = {}
    try:
        with open(pins_path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 2 or not fields[1].isdigit():
                    fail(f"unparsed pin line: {line.strip()}")
                expected[plain(fields[0])] = (fields[0], int(fields[1]))
    except OSError as error:
        fail(str(error))
    if not expected:
        fail("no nets listed")

    names = {}
    connected = {}
    current = None
    in_conn = False
    try:
        with open(spef_path) as handle:
            for line in handle:
                if line.startswith("*D_NET"):
                    current = plain(names.get(line.split()[1], line.split()[1]))
                    connected[current] = 0
                    in_conn = False
                elif line.startswith("*CONN"):
                    in_conn = True
                elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
                    in_conn = False
                elif in_conn and (line.startswith("*I ") or line.startswith("*P ")):
                    connected[current] += 1
                elif current is None and line.startswith("*") and len(line.split()) == 2 \
                        and line.split()[0][1:].isdigit():
                    index, name = line.split()
                    names[index] = name
    except OSError as error:
        fail(str(error))
    if not connected:
        fail(f"no *D_NET in {spef_path}")

    unreached = 0
    for net, (name, count) in sorted(expected.items()):
        found = connected.get(net, 0)
        if found < count:
            unreached += 1
            print(f"unreached {name} {count} pins in the database, {found} in the extraction")
    print(f"spef unreached: {unreached} of {len(expected)} nets")
    sys.exit(1 if unreached else 0)


if __name__ == "__main__":
    main()
