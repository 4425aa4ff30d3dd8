import re
import sys

# Sign-off writes its effective SDC after set_cmd_units -capacitance fF, and
# the file names no unit, so a plain read takes a 20 fF port load for 20 pF.
# Loads are put back into the libraries' pF.
source, target = sys.argv[1:3]
LOAD = re.compile(r"^(set_load(?:\s+-(?:pin_load|wire_load|subtract_pin_load))*\s+)(\S+)(\s.*)$")

lines = []
loads = 0
with open(source) as stream:
    for line in stream:
        match = LOAD.match(line)
        if match:
            head, value, tail = match.groups()
            line = f"{head}{float(value) / 1000:.6f}{tail}\n"
            loads += 1
        lines.append(line)
if loads == 0:
    sys.exit(f"effective sdc: no set_load in {source}")
with open(target, "w") as stream:
    stream.write("# port loads in pF\n")
    stream.writelines(lines)
print(f"effective sdc: {loads} loads in pF, {target}")
