import re

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+"
    r"|\d+"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r"|`[^\n]*"
    r"|\S",
    re.S,
)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class NetlistError(Exception):
    pass


def tokens_of(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("//") or word.startswith("/*"):
            continue
        yield word, match.start()


def pin_directions(paths):
    directions = {}
    declaration = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
    for path in paths:
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
        for chunk in re.split(r"\bendmodule\b", text):
            header = re.search(r"^\s*module\s+(\w+)", chunk, re.M)
            if not header:
                continue
            module = directions.setdefault(header.group(1), {})
            for kind, names in declaration.findall(chunk[header.end():]):
                names = re.sub(r"\[[^\]]*\]", " ", names)
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    if name not in ("wire", "reg", "logic", "signed"):
                        module[name] = kind
    return directions


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = None
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        result = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                result.extend(self.bits(port))
        return result


class Reader:
    def __init__(self, text):
        self.items = list(tokens_of(text))
        self.position = 0

    def peek(self):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of netlist")
        return self.items[self.position][0]

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of netlist")
        word, offset = self.items[self.position]
        if expected is not None and word != expected:
            raise NetlistError(f"expected '{expected}' but found '{word}' at offset {offset}")
        self.position += 1
        return word

    def offset(self):
        return self.items[self.position][1]

    def done(self):
        return self.position >= len(self.items)


# an escaped name made of plain identifier characters is that plain name
def net_name(word):
    if word.startswith("\\") and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", word[1:]):
        return word[1:]
    return word


# one operand of a connection or assign, as bit names from the MSB down
def read_reference(reader, module):
    word = reader.take()
    if word == "{":
        bits = []
        while True:
            bits.extend(read_reference(reader, module))
            separator = reader.take()
            if separator == "}":
                return bits
            if separator != ",":
                raise NetlistError(f"bad concatenation near '{separator}'")
    if re.fullmatch(r"\d+'[bB][01xXzZ_]+", word):
        digits = word.split("'")[1][1:].replace("_", "")
        return [f"1'b{digit.lower()}" for digit in digits]
    if re.fullmatch(r"\d+'[hdoHDO]\w+", word):
        width = int(word.split("'")[0])
        value = int(word.split("'")[1][1:], {"h": 16, "d": 10, "o": 8}[word.split("'")[1][0].lower()])
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    if not (word.startswith("\\") or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", word)):
        raise NetlistError(f"cannot read connection '{word}'")
    name = net_name(word)
    if reader.peek() == "[":
        reader.take("[")
        msb = int(reader.take())
        lsb = msb
        if reader.peek() == ":":
            reader.take(":")
            lsb = int(reader.take())
        reader.take("]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return module.bits(name)


def read_declaration(reader, module, kind):
    bounds = None
    while reader.peek() in ("wire", "reg", "signed"):
        reader.take()
    if reader.peek() == "[":
        reader.take("[")
        msb = int(reader.take())
        reader.take(":")
        lsb = int(reader.take())
        reader.take("]")
        bounds = (msb, lsb)
    while True:
        name = net_name(reader.take())
        if bounds:
            module.ranges[name] = bounds
        if kind in ("input", "output", "inout"):
            module.directions[name] = kind
        separator = reader.take()
        if separator == ";":
            return
        if separator != ",":
            raise NetlistError(f"bad declaration of '{name}'")


def read_instance(reader, module, cell):
    start = reader.offset()
    name = net_name(reader.take())
    instance = Instance(cell, name, start)
    reader.take("(")
    if reader.peek() != ")":
        while True:
            reader.take(".")
            pin = reader.take()
            reader.take("(")
            if reader.peek() == ")":
                instance.pins[pin] = []
            else:
                instance.pins[pin] = read_reference(reader, module)
            reader.take(")")
            separator = reader.take()
            if separator == ")":
                break
            if separator != ",":
                raise NetlistError(f"bad pin list of instance '{name}'")
    else:
        reader.take(")")
    instance.end = reader.offset() + 1
    reader.take(";")
    if name in module.instances:
        raise NetlistError(f"instance '{name}' appears twice")
    module.instances[name] = instance


def read_netlist(path, top):
    with open(path) as source:
        text = source.read()
    reader = Reader(text)
    modules = {}
    while not reader.done():
        word = reader.take()
        if word.startswith("`"):
            continue
        if word != "module":
            raise NetlistError(f"{path}: expected 'module', found '{word}'")
        module = Module(reader.take())
        reader.take("(")
        while reader.peek() != ")":
            word = reader.take()
            if word != ",":
                module.ports.append(net_name(word))
        reader.take(")")
        reader.take(";")
        while True:
            word = reader.take()
            if word == "endmodule":
                break
            if word in DECLARATIONS:
                read_declaration(reader, module, word)
            elif word == "assign":
                left = read_reference(reader, module)
                reader.take("=")
                right = read_reference(reader, module)
                reader.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of unequal widths to {left[0]}")
                module.assigns.extend(zip(left, right))
            elif word.startswith("`"):
                continue
            else:
                read_instance(reader, module, word)
        modules[module.name] = module
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    return modules[top], text


class Graph:
    def __init__(self, module, directions):
        self.module = module
        self.drivers = {}
        self.loads = {}
        for bit in module.port_bits("input"):
            self.drivers.setdefault(bit, []).append(("port", bit, None))
        for bit in module.port_bits("output"):
            self.loads.setdefault(bit, []).append(("port", bit, None))
        for instance in module.instances.values():
            pins = directions.get(instance.cell)
            if pins is None:
                raise NetlistError(f"no model of cell {instance.cell} (instance {instance.name})")
            for pin, bits in instance.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    raise NetlistError(f"cell {instance.cell} has no pin {pin}")
                for index, bit in enumerate(reversed(bits)):
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(bit, []).append((instance, pin, index))
        for left, right in module.assigns:
            self.drivers.setdefault(left, []).append(("assign", right, None))
            self.loads.setdefault(right, []).append(("assign", left, None))

    def pin_bit(self, instance, pin, index=0):
        bits = instance.pins.get(pin) or []
        if index >= len(bits):
            return None
        return list(reversed(bits))[index]


BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|dlymux\w*)_\d+$|sg13g2_dlygate\w+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


def is_scan_flop(instance):
    return "SCD" in instance.pins and "SCE" in instance.pins


def describe_driver(driver):
    kind, detail, _ = driver
    if kind == "port":
        return f"port {detail}"
    if kind == "assign":
        return f"assign from {detail}"
    return f"{kind.cell} {kind.name}.{detail}"


class Trace:
    def __init__(self, chain):
        self.chain = chain
        self.length = 0
        self.complete = False
        self.faults = []
        self.flops = []

    def fault(self, text):
        if text not in self.faults:
            self.faults.append(text)


# walk from scan_in[chain] through buffers to each next scan input until
# scan_out[chain] is reached. A partition instance adds its own chain length.
def trace_chain(graph, chain, part_lengths=None, part_cell="qru_part"):
    trace = Trace(chain)
    net = f"scan_in[{chain}]"
    goal = f"scan_out[{chain}]"
    seen = set()
    while True:
        endpoints = []
        frontier = [(net, False)]
        visited = set()
        while frontier:
            current, inverted = frontier.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            drivers = graph.drivers.get(current, [])
            if len(drivers) != 1:
                listing = ", ".join(describe_driver(driver) for driver in drivers) or "nothing"
                trace.fault(f"net {current} has {len(drivers)} drivers ({listing})")
            for target, pin, index in graph.loads.get(current, []):
                if target == "port":
                    endpoints.append(("end", pin, inverted))
                elif target == "assign":
                    frontier.append((pin, inverted))
                elif is_scan_flop(target) and pin == "SCD":
                    endpoints.append(("flop", target, inverted))
                elif target.cell == part_cell and pin == "scan_in":
                    endpoints.append(("part", (target, index), inverted))
                elif BUFFER.match(target.cell):
                    frontier.append((graph.pin_bit(target, "X"), inverted))
                elif INVERTER.match(target.cell):
                    frontier.append((graph.pin_bit(target, "Y"), not inverted))
        ends = [endpoint[:2] for endpoint in endpoints if endpoint[:2] == ("end", goal)]
        others = [endpoint[:2] for endpoint in endpoints if endpoint[0] != "end"]
        if any(endpoint[2] for endpoint in endpoints if endpoint[:2] in ends + others):
            trace.fault(f"inverted link after {trace.length} flops; the check expects buffers only")
        for kind, port, _ in endpoints:
            if kind == "end" and port != goal and port.startswith("scan_out["):
                trace.fault(f"net {net} also reaches {port}")
        if ends and others:
            # the tail folded onto the head net: the chain closes on itself in the text
            others = [endpoint for endpoint in others if key_of(endpoint) not in seen]
            if trace.length and others:
                trace.fault(f"{goal} is shorted to the chain after {trace.length} flops")
        if not others:
            if ends:
                trace.complete = True
            else:
                trace.fault(f"open after {trace.length} flops (net {net} reaches no scan input)")
            return trace
        if len(others) > 1:
            names = ", ".join(describe_endpoint(endpoint) for endpoint in others[:4])
            trace.fault(f"fork after {trace.length} flops (net {net} feeds {names})")
            return trace
        key = key_of(others[0])
        if key in seen:
            trace.fault(f"loop at {describe_endpoint(others[0])}")
            return trace
        seen.add(key)
        kind, target = others[0]
        if kind == "flop":
            trace.length += 1
            trace.flops.append(target.name)
            net = graph.pin_bit(target, "Q")
            if net is None:
                trace.fault(f"open after {trace.length} flops ({target.name} has no Q net)")
                return trace
        else:
            instance, index = target
            if part_lengths is None or index >= len(part_lengths):
                trace.fault(f"no chain length for {instance.name} scan_in[{index}]")
                return trace
            if index != chain:
                trace.fault(f"enters {instance.name} on its chain {index}")
            trace.length += part_lengths[index]
            trace.flops.append(f"{instance.name}/chain{index}")
            net = graph.pin_bit(instance, "scan_out", index)
            if net is None:
                trace.fault(f"open at {instance.name} scan_out[{index}]")
                return trace


def key_of(endpoint):
    kind, target = endpoint
    if kind == "flop":
        return target.name
    return (target[0].name, target[1])


def describe_endpoint(endpoint):
    kind, target = endpoint
    if kind == "flop":
        return f"{target.name}.SCD"
    if kind == "part":
        return f"{target[0].name}.scan_in[{target[1]}]"
    return target
