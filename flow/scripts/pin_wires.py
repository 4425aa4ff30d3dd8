"""Move trunk-rule wires onto the centre line of the block pins they end on.

pin_wires.py IN.def OUT.def PINS.txt MOVED.txt
pin_wires.py --same A.def B.def

The second form compares two DEF files line for line, in any order, with
each '*' of a routing point written out; it fails (exit 2) on a difference.

PINS.txt (from flow/scripts/pin_wires.tcl) lists, one pin shape a line:
net, layer, rule width, the shape's box in the top's coordinates (dbu) and
the instance. For each such net, a vertical segment on the pin's layer that
overlaps the pin's rows and whose rule-width span leaves the pin's columns is
moved, with every segment of that layer which joins it at the same x, onto
the pin's centre line, with a via on that run and the ends of the
horizontal wires of other layers that meet the via. A wire that the script
cannot mend (a horizontal one, one farther off than the pin is wide, a patch
on it, or a vertical wire of another layer at its via) stops it. MOVED.txt gets the sum of
the moves in dbu, for the read-back check.
"""
import re
import sys

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)")


def fail(message):
    print(f"pin_wires.py: {message}", file=sys.stderr)
    sys.exit(2)


def read_pins(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 8:
                fail(f"unparsed pin line: {line.strip()}")
            net, layer, width = fields[0], fields[1], int(fields[2])
            box = tuple(int(v) for v in fields[3:7])
            pins.setdefault(net.strip("{}"), []).append((layer, width, box, fields[7]))
    if not pins:
        fail("no pin shapes listed")
    return pins


def split_nets(lines):
    """Index of the NETS section's statements: name -> (first, last) line."""
    statements = {}
    in_nets = False
    start = None
    name = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("NETS "):
            in_nets = True
            continue
        if stripped.startswith("END NETS"):
            in_nets = False
            continue
        if not in_nets:
            continue
        if stripped.startswith("- "):
            start = index
            name = stripped.split()[1]
        if start is not None and stripped.endswith(";"):
            statements[name] = (start, index)
            start = None
    return statements


def segments(lines, first, last):
    """Each routing statement: (line index, layer, [[x, y, ext, text span]])."""
    result = []
    for index in range(first, last + 1):
        line = lines[index]
        match = re.search(r"(?:ROUTED|NEW)\s+(\S+)(?:\s+TAPER)?\s+", line)
        if not match:
            continue
        layer = match.group(1)
        points = []
        previous = None
        for point in POINT.finditer(line, match.end()):
            x, y = point.group(1), point.group(2)
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            points.append([x, y, point.group(3), point.span()])
            previous = (x, y)
        if "RECT" in line or re.search(r"\)\s+\w+\s*;?\s*$", line):
            # a via or a patch: its one point only
            points = points[:1]
        result.append((index, layer, points))
    return result


def expanded(path):
    result = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)(?:\s+TAPER)?\s+", line)
            if match and "(" in line[match.end():]:
                previous = None
                out = line[:match.end()]
                cursor = match.end()
                for point in POINT.finditer(line, match.end()):
                    x, y = point.group(1), point.group(2)
                    x = previous[0] if x == "*" else x
                    y = previous[1] if y == "*" else y
                    extension = f" {point.group(3)}" if point.group(3) is not None else ""
                    out += line[cursor:point.start()].strip() + f" ( {x} {y}{extension} )"
                    cursor = point.end()
                    previous = (x, y)
                line = " ".join((out + " " + line[cursor:].strip()).split())
            else:
                line = " ".join(line.split())
            result.append(line)
    return sorted(result)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--same":
        first, second = expanded(sys.argv[2]), expanded(sys.argv[3])
        if first != second:
            only = sorted(set(first) ^ set(second))
            fail(f"{len(only)} lines differ, e.g. {only[:2]}")
        print(f"pin_wires.py: {sys.argv[2]} and {sys.argv[3]} hold the same {len(first)} lines")
        return
    if len(sys.argv) != 5:
        fail("usage: pin_wires.py IN.def OUT.def PINS.txt MOVED.txt")
    source, target, pins_path, moved_path = sys.argv[1:]
    pins = read_pins(pins_path)
    with open(source) as handle:
        lines = handle.read().split("\n")
    statements = split_nets(lines)
    moved_total = 0
    changed = {}
    for net, shapes in pins.items():
        escaped = net if net in statements else net.replace("[", "\\[").replace("]", "\\]")
        if escaped not in statements:
            fail(f"net {net} not found in the DEF")
        first, last = statements[escaped]
        routes = segments(lines, first, last)
        for layer, width, (x0, y0, x1, y1), inst in shapes:
            centre = (x0 + x1) // 2
            half = width // 2
            for index, route_layer, points in routes:
                if route_layer != layer or len(points) != 2:
                    continue
                (ax, ay, _, _), (bx, by, _, _) = points
                if ax != bx or max(ay, by) < y0 or min(ay, by) > y1:
                    continue
                if x0 <= ax - half and ax + half <= x1:
                    continue
                if abs(ax - centre) >= x1 - x0:
                    fail(f"{net} at {inst}: wire at x {ax} is too far from the pin at {x0}..{x1}")
                old = ax
                # the run of vertical segments at this x that holds the pin's end
                ys = {ay, by}
                grown = True
                while grown:
                    grown = False
                    for _, other_layer, other in routes:
                        if other_layer != layer or len(other) != 2:
                            continue
                        (cx, cy, _, _), (dx, dy, _, _) = other
                        if cx == dx == old and (cy in ys or dy in ys) and not {cy, dy} <= ys:
                            ys |= {cy, dy}
                            grown = True
                # A via on the run moves with it, and so does the end of each
                # horizontal wire of another layer that meets the via there
                # (T33: Via3_XY where the Metal4 run from the pin turns to
                # Metal3). A patch, or a via met by a vertical wire of
                # another layer, stops the script.
                for other_index, other_layer, other in routes:
                    if len(other) != 2 and any(p[0] == old and p[1] in ys for p in other):
                        if "RECT" in lines[other_index] or len(other) != 1:
                            fail(f"{net} at {inst}: a patch sits on the wire at x {old}")
                        via_y = other[0][1]
                        changed.setdefault(other_index, []).append((other[0], centre))
                        moved_total += abs(centre - old)
                        for joined_index, joined_layer, joined in routes:
                            if joined_layer == layer or len(joined) != 2:
                                continue
                            ends = [q for q in joined if q[0] == old and q[1] == via_y]
                            if not ends:
                                continue
                            if joined[0][1] != joined[1][1]:
                                fail(f"{net} at {inst}: a vertical {joined_layer} wire meets the via at x {old}")
                            for q in ends:
                                changed.setdefault(joined_index, []).append((q, centre))
                                moved_total += abs(centre - old)
                        print(f"pin_wires.py: {net} at {inst}: via at x {old}, y {via_y} moved with the wire")
                    if other_layer != layer:
                        continue
                    for point in other:
                        if point[0] == old and point[1] in ys:
                            changed.setdefault(other_index, []).append((point, centre))
                            moved_total += abs(centre - old)
                print(f"pin_wires.py: {net} at {inst}: x {old} -> {centre} on {layer}, rows {min(ys)}..{max(ys)}")
    for index, moves in changed.items():
        line = lines[index]
        # rewrite from the last point back, so that spans stay valid
        for point, centre in sorted(moves, key=lambda move: -move[0][3][0]):
            start, end = point[3]
            extension = f" {point[2]}" if point[2] is not None else ""
            line = line[:start] + f"( {centre} {point[1]}{extension} )" + line[end:]
        # a '*' after a moved point would now repeat the new x: write points out
        lines[index] = line
    for index in changed:
        line = lines[index]
        match = re.search(r"(?:ROUTED|NEW)\s+(\S+)(?:\s+TAPER)?\s+", line)
        previous = None
        out = line[:match.end()]
        cursor = match.end()
        for point in POINT.finditer(line, match.end()):
            x, y = point.group(1), point.group(2)
            x = previous[0] if x == "*" else x
            y = previous[1] if y == "*" else y
            extension = f" {point.group(3)}" if point.group(3) is not None else ""
            out += line[cursor:point.start()] + f"( {x} {y}{extension} )"
            cursor = point.end()
            previous = (x, y)
        lines[index] = out + line[cursor:]
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    with open(moved_path, "w") as handle:
        handle.write(f"{moved_total}\n")
    print(f"pin_wires.py: {len(changed)} routing statements changed, {moved_total} dbu moved")


if __name__ == "__main__":
    main()
