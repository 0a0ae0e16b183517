import argparse
import gzip
import random
import re
import sys
import time
import zlib

# LIBERTY
# Only what the patch needs: pin directions, output functions, clock pins and whether a
# cell holds state. Every sequential cell of the kit has the QN output of a flop that
# stores D, so a flop's QN is one free variable in both netlists.


def liberty_cells(paths):
    cells = {}
    group_re = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
    attribute_re = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            stack = []
            cell = None
            pin = None
            for line in file:
                match = group_re.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "functions": {}, "clocks": set(),
                                                       "state": False})
                    elif kind in ("pin", "bus") and cell is not None and pin is None:
                        pin = name
                        cell["pins"].setdefault(pin, "input")
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell["state"] = True
                    if line.count("}") >= line.count("{"):
                        stack.pop()
                    continue
                match = attribute_re.match(line)
                if match and cell is not None and pin is not None and stack and stack[-1] in ("pin", "bus"):
                    key, value = match.group(1), match.group(2).strip()
                    if key == "direction":
                        cell["pins"][pin] = value
                    elif key == "function":
                        cell["functions"][pin] = value
                    elif key == "clock" and value == "true":
                        cell["clocks"].add(pin)
                for _ in range(line.count("}") - line.count("{")):
                    if not stack:
                        break
                    kind = stack.pop()
                    if kind in ("pin", "bus") and pin is not None and "pin" not in stack and "bus" not in stack:
                        pin = None
                    if kind == "cell":
                        cell = None
                        pin = None
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        raise ValueError(f"unsupported function {text}")
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"}
    unknown = names - set(inputs)
    if unknown:
        raise ValueError(f"function {text} reads {unknown}")
    arguments = sorted(names)
    expression = re.sub(r"\b1\b", "MASK", expression)
    code = eval(f"lambda {''.join(a + ', ' for a in arguments)}MASK=MASK: {expression}")
    return arguments, code


# NETLIST
# A flat structural netlist as Yosys or OpenROAD write it. Every bit gets a name; assigns
# merge bits into one net.

TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]|\S")


def strip_name(token):
    """The database's name: an escaped identifier keeps its brackets escaped."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path):
        with open(path) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        self.tokens = TOKEN_RE.findall(text)
        self.position = 0
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.parent = {}
        self.parse()

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # Constants and ports stay the root, so their names survive
        if b.startswith("'") or (b in self.port_bits and not a.startswith("'")):
            a, b = b, a
        self.parent[b] = a

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def expect(self, token):
        found = self.next()
        if found != token:
            raise ValueError(f"expected {token}, found {found} at token {self.position}")

    def bits_of(self, name, select=None):
        if select is None:
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            return [name]
        msb, lsb = select
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise ValueError(f"bad concatenation at {self.position}")
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                binary = digits
            elif base == "h":
                binary = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else "xxxx" for d in digits)
            else:
                binary = format(int(digits), "b")
            width = int(width) if width else len(binary)
            binary = binary.rjust(width, "0")[-width:]
            return [f"'{'1' if b == '1' else '0'}" for b in binary]
        name = strip_name(token)
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            if self.peek() == ":":
                self.next()
                lsb = int(self.next())
            else:
                lsb = msb
            self.expect("]")
            if msb == lsb and name not in self.ranges:
                return [f"{name}[{msb}]"]
            return self.bits_of(name, (msb, lsb))
        return self.bits_of(name)

    def declaration(self, kind):
        select = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            select = (msb, lsb)
        while True:
            name = strip_name(self.next())
            if select is not None:
                self.ranges[name] = select
            if kind == "input":
                self.inputs += self.bits_of(name)
            elif kind == "output":
                self.outputs += self.bits_of(name)
            token = self.next()
            if token == ";":
                return
            if token != ",":
                raise ValueError(f"bad declaration at {self.position}")

    def parse(self):
        self.port_bits = set()
        while self.position < len(self.tokens):
            token = self.next()
            if token == "module":
                while self.next() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                self.declaration(token)
                if token in ("input", "output"):
                    self.port_bits = set(self.inputs) | set(self.outputs)
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                for a, b in zip(left, right):
                    self.union(b, a)
            elif token == "endmodule":
                break
            else:
                master = token
                name = strip_name(self.next())
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.next()
                    self.expect("(")
                    pins[pin] = self.expression() if self.peek() != ")" else []
                    self.expect(")")
                    if self.peek() == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                self.cells[name] = (master, pins)
        del self.tokens

    def connections(self, library):
        """Per cell: input and output pin bits, resolved to nets."""
        result = {}
        for name, (master, pins) in self.cells.items():
            info = library.get(master)
            if info is None:
                raise ValueError(f"no Liberty cell {master} for {name}")
            inputs, outputs = {}, {}
            for pin, bits in pins.items():
                base = pin
                direction = info["pins"].get(base)
                if direction is None:
                    raise ValueError(f"{master} has no pin {pin}")
                for k, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - k}]"
                    (outputs if direction == "output" else inputs)[key] = self.find(bit)
            result[name] = (master, inputs, outputs)
        return result


# SIMULATION
# Bit-parallel random simulation. Each free variable (an input port, a flop's QN, a macro
# output) draws its bits from a generator seeded by its name, so both netlists see the
# same values. Blocks of words are biased towards 0 or 1, so that wide ANDs and ORs leave
# a trace in the signatures.

BLOCK = 1024
BIASES = [1, 2, 3, 4, 5, -2, -3, -4]
WIDTH = BLOCK * len(BIASES)
MASK = (1 << WIDTH) - 1


def free_value(key, seed):
    generator = random.Random(zlib.crc32(f"{seed}:{key}".encode()))
    value = 0
    for index, bias in enumerate(BIASES):
        word = (1 << BLOCK) - 1
        for _ in range(abs(bias)):
            word &= generator.getrandbits(BLOCK)
        if bias < 0:
            word ^= (1 << BLOCK) - 1
        value |= word << (index * BLOCK)
    return value


class Design:
    def __init__(self, cells, inputs, outputs, library, clock_ports):
        """cells: name -> (master, input pin nets, output pin nets); inputs: net -> port bit;
        outputs: port bit -> net"""
        self.library = library
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, inputs_, outputs_) in self.cells.items():
            for pin, net in outputs_.items():
                self.driver[net] = (name, pin)
            for pin, net in inputs_.items():
                self.loads.setdefault(net, []).append((name, pin))
        self.inputs = list(inputs)
        self.input_names = dict(inputs)
        self.outputs = dict(outputs)
        self.functions = {}
        for name, (master, inputs_, outputs_) in self.cells.items():
            info = library[master]
            if master not in self.functions and not self.sequential(master):
                compiled = {}
                for pin in outputs_:
                    compiled[pin] = compile_function(info["functions"][pin], list(info["pins"]))
                self.functions[master] = compiled
        self.order = self.topological_order()
        self.clock_nets = self.trace_clocks(clock_ports)

    @classmethod
    def read(cls, path, library, clock_ports):
        netlist = Netlist(path)
        inputs = {netlist.find(bit): bit for bit in netlist.inputs}
        outputs = {bit: netlist.find(bit) for bit in netlist.outputs}
        return cls(netlist.connections(library), inputs, outputs, library, clock_ports)

    def sequential(self, master):
        info = self.library[master]
        return info["state"] or any(d == "output" and p not in info["functions"] for p, d in info["pins"].items())

    def topological_order(self):
        order = []
        state = {}
        for start in self.cells:
            if start in state or self.sequential(self.cells[start][0]):
                continue
            stack = [(start, iter(self.cells[start][1].values()))]
            state[start] = 1
            while stack:
                name, pending = stack[-1]
                advanced = False
                for net in pending:
                    driver = self.driver.get(net)
                    if driver is None:
                        continue
                    other = driver[0]
                    if self.sequential(self.cells[other][0]):
                        continue
                    if other not in state:
                        state[other] = 1
                        stack.append((other, iter(self.cells[other][1].values())))
                        advanced = True
                        break
                    if state[other] == 1:
                        raise ValueError(f"combinational loop through {other}")
                if not advanced:
                    state[name] = 2
                    order.append(name)
                    stack.pop()
        return order

    def trace_clocks(self, ports):
        clock = set()
        pending = [net for net in self.inputs if self.input_names[net] in ports]
        while pending:
            net = pending.pop()
            if net in clock:
                continue
            clock.add(net)
            for name, pin in self.loads.get(net, []):
                master, inputs, outputs = self.cells[name]
                if re.match(r"(BUF|HB|INV|CKINV|ICG)", master) and pin in ("A", "CLK"):
                    pending += list(outputs.values())
        return clock

    def free_key(self, name, pin):
        return f"{name}/{pin}"

    def simulate(self, seed, fixed=None):
        fixed = fixed or {}
        values = {"'0": 0, "'1": MASK}
        for net in self.inputs:
            values[net] = free_value("port:" + self.input_names[net], seed)
        for name, (master, inputs, outputs) in self.cells.items():
            if self.sequential(master):
                for pin, net in outputs.items():
                    key = self.free_key(name, pin)
                    values[net] = fixed[key] if key in fixed else free_value(key, seed)
        for name in self.order:
            master, inputs, outputs = self.cells[name]
            for pin, (arguments, code) in self.functions[master].items():
                values[outputs[pin]] = code(*[values.get(inputs.get(a), 0) for a in arguments]) & MASK
        return values

    def endpoints(self):
        """Each checked input: flop data pins, clock gate enables, macro inputs, output ports."""
        points = {}
        for name, (master, inputs, outputs) in self.cells.items():
            if not self.sequential(master):
                continue
            info = self.library[master]
            for pin, net in inputs.items():
                base = pin.split("[")[0]
                if base in info["clocks"] or base in ("CLK", "clk") or (master.startswith("SDFH") and pin in ("SE", "SI")):
                    continue
                points[f"{name}/{pin}"] = net
        for port, net in self.outputs.items():
            points[f"port:{port}"] = net
        return points


# PATCH SEARCH


def fanout_nets(design, roots):
    """Nets in the combinational fan-out of the roots, the roots included."""
    seen = set()
    pending = list(roots)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads.get(net, []):
            master, inputs, outputs = design.cells[name]
            if not design.sequential(master):
                pending += list(outputs.values())
    return seen


def fanout_endpoints(design, roots, points_by_net):
    keys = set()
    for net in fanout_nets(design, roots):
        keys.update(points_by_net.get(net, ()))
    return keys


def unit_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def port_buffers(design):
    """Input port net -> the net its input buffer drives, and output port net -> (output
    buffer, the net it reads)."""
    buffered_inputs = {}
    for net in design.inputs:
        buffers = [name for name, pin in design.loads.get(net, [])
                   if pin == "A" and re.match(r"(BUF|HB)", design.cells[name][0])]
        if len(buffers) == 1:
            buffered_inputs[net] = next(iter(design.cells[buffers[0]][2].values()))
    buffered_outputs = {}
    for net in design.outputs.values():
        driver = design.driver.get(net)
        if driver is not None and re.match(r"(BUF|HB)", design.cells[driver[0]][0]):
            buffered_outputs[net] = (driver[0], design.cells[driver[0]][1]["A"])
    return buffered_inputs, buffered_outputs


def pair_registers(base, new, seed):
    """New register name -> base register name, for registers that the two netlists name
    differently. A pair has the same data function, with every unpaired register at 0,
    and that function is found once on each side."""
    def unpaired(design, other):
        return [n for n, (m, i, o) in design.cells.items() if design.sequential(m) and "D" in i
                and not (n in other.cells and other.sequential(other.cells[n][0]))]

    def by_data(design, names):
        fixed = {design.free_key(n, pin): 0 for n in names for pin in design.cells[n][2]}
        values = design.simulate(seed, fixed)
        found = {}
        for n in names:
            found.setdefault(values.get(design.cells[n][1]["D"], 0), []).append(n)
        return found

    lost, extra = unpaired(base, new), unpaired(new, base)
    if not lost or not extra:
        return {}
    base_data, new_data = by_data(base, lost), by_data(new, extra)
    return {names[0]: base_data[value][0] for value, names in new_data.items()
            if value not in (0, MASK) and len(names) == 1 and len(base_data.get(value, [])) == 1}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--positions", required=True, help="base instance positions in um")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--scan-ports", default="scan_out")
    arguments = parser.parse_args()
    start = time.time()
    report = open(arguments.report, "w")

    def say(line):
        print(line)
        report.write(line + "\n")
        report.flush()

    library = liberty_cells(arguments.liberty)
    clock_ports = {"core_clk", "reg_clk"}
    base = Design.read(arguments.base, library, clock_ports)
    new = Design.read(arguments.new, library, clock_ports)
    say(f"netlists: base {len(base.cells)} cells, new {len(new.cells)} cells, read in {time.time() - start:.0f} s")

    positions = {}
    with open(arguments.positions) as file:
        for line in file:
            name, x, y = line.split()[:3]
            positions[name] = (float(x), float(y))

    # REGISTER NAMES
    # Synthesis names a register after one of the wires it drives, so a register merged
    # with an equal one, or one numbered in enumeration order, can have another name in
    # the new netlist than in the base. Such a register takes its base name, and a cell
    # that held that name moves aside.
    pairs = pair_registers(base, new, arguments.seed)
    if pairs:
        cells = dict(new.cells)
        named = {base_name: cells.pop(new_name) for new_name, base_name in pairs.items()}
        for base_name in sorted(named):
            if base_name in cells:
                spare = base_name + "_moved"
                while spare in cells or spare in named or spare in base.cells:
                    spare += "_"
                cells[spare] = cells.pop(base_name)
        cells.update(named)
        new = Design(cells, new.input_names, new.outputs, library, clock_ports)
    for new_name, base_name in sorted(pairs.items()):
        say(f"register {new_name} of the new netlist is {base_name} of the base")

    # NEW REGISTERS
    new_state = sorted(n for n, c in new.cells.items() if new.sequential(c[0]) and n not in base.cells)
    for name in new_state:
        say(f"new register {name} ({new.cells[name][0]})")
    missing = [n for n, c in base.cells.items()
               if base.sequential(c[0]) and n not in new.cells and not c[0].startswith("ICG")]
    for name in missing:
        say(f"base register {name} is not in the new netlist")
    if missing:
        sys.exit("ECO PATCH the new netlist lacks base registers")

    # SIGNATURES
    # Both netlists with the new registers free, and the new one with them at 0 (QN at 1),
    # which is how the base behaves
    base_values = base.simulate(arguments.seed)
    new_values = new.simulate(arguments.seed)
    quiet = {new.free_key(name, pin): MASK for name in new_state for pin in new.cells[name][2]}
    new_quiet = new.simulate(arguments.seed, quiet)
    new_state_nets = {net for name in new_state for net in new.cells[name][2].values()}

    # PORT BUFFERS
    # Every port of the placed base has a buffer, and the patch stays behind it: a patch
    # cell reads an input port from its buffer's output, and an output port is driven
    # through the input of its buffer. Port nets are therefore never a cut, a root or a
    # rebuild input.
    buffered_inputs, buffered_outputs = port_buffers(base)
    port_nets = {n for n in list(base.input_names) + list(base.outputs.values()) if not n.startswith("'")}
    base_port_net = {bit: net for net, bit in base.input_names.items()}

    by_signature = {}
    for net, value in base_values.items():
        if net in base.clock_nets or net.startswith("'") or net in port_nets:
            continue
        if net in base.driver:
            by_signature.setdefault(value, []).append(net)

    # CHANGED ENDPOINTS
    # Scan outputs are rewired by the flow and are not compared
    base_points = base.endpoints()
    new_points = {k: v for k, v in new.endpoints().items()
                  if not k.startswith(f"port:{arguments.scan_ports}")}
    changed = set()
    for key, net in new_points.items():
        if key not in base_points or base_values.get(base_points[key], 0) != new_values.get(net, 0):
            changed.add(key)
    base_points_by_net = {}
    for key, net in base_points.items():
        base_points_by_net.setdefault(net, []).append(key)
    say(f"endpoints: {len(new_points)} compared, {len(changed)} changed or new")

    def roots_of(nets):
        """Members of a class of equal base nets that no buffer of the class drives."""
        roots = []
        for net in nets:
            driver = base.driver.get(net)
            if driver is not None:
                master, inputs, outputs = base.cells[driver[0]]
                if re.match(r"(BUF|HB)", master) and any(n in nets for n in inputs.values()):
                    continue
            roots.append(net)
        return roots

    def replaces(roots, value):
        """Whether the base, with these nets carrying the value (or its complement),
        matches the new netlist at every endpoint that they reach."""
        reach = fanout_nets(base, [r for r, _ in roots])
        values = dict(base_values)
        forced = set()
        for net, inverted in roots:
            values[net] = value ^ (MASK if inverted else 0)
            forced.add(net)
        for name in base.order:
            master, inputs, outputs = base.cells[name]
            if not any(net in reach for net in outputs.values()):
                continue
            for pin, (arguments, code) in base.functions[master].items():
                if outputs[pin] in forced:
                    continue
                values[outputs[pin]] = code(*[values.get(inputs.get(a), 0) for a in arguments]) & MASK
        for net in reach:
            for key in base_points_by_net.get(net, ()):
                if key in new_points and values[net] != new_values.get(new_points[key], 0):
                    return False
        return True

    # RECTIFICATION POINTS
    # Forward from the new registers: the first net on each path that equals a base net once
    # the new registers are 0 replaces that base net, whose loads then move to the patch. A
    # base net qualifies only if everything it reaches is a changed endpoint. A path that
    # meets none ends at an endpoint, whose data pin moves to a copy of its cone.
    points = {}
    endpoint_points = {}
    new_points_by_net = {}
    for key, net in new_points.items():
        new_points_by_net.setdefault(net, []).append(key)
    seen = set()
    pending = sorted(new_state_nets)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in new_state_nets:
            value = new_quiet.get(net, 0)
            roots = [(r, False) for r in roots_of(by_signature.get(value, []))]
            roots += [(r, True) for r in roots_of(by_signature.get(value ^ MASK, []))]
            if roots and value not in (0, MASK) and replaces(roots, new_values[net]):
                points[net] = roots
                continue
        for key in new_points_by_net.get(net, ()):
            name = key.split("/")[0]
            if name not in new_state and key in changed:
                endpoint_points[key] = net
        for name, pin in new.loads.get(net, []):
            master, inputs, outputs = new.cells[name]
            if not new.sequential(master):
                pending += list(outputs.values())
    say(f"rectification points: {len(points)} nets, {len(endpoint_points)} endpoints")
    for net, roots in sorted(points.items()):
        say(f"  {net} takes the loads of {' '.join(('~' if i else '') + r for r, i in roots)}")
    for key in sorted(endpoint_points):
        say(f"  {key} is copied whole")

    # Every changed endpoint must lie behind a point
    rectified_roots = [r for roots in points.values() for r, _ in roots]
    covered = fanout_endpoints(base, rectified_roots, base_points_by_net) | set(endpoint_points)
    covered |= {k for k in changed if k.split("/")[0] in new_state}
    uncovered = sorted(changed - covered)
    for key in uncovered:
        say(f"  uncovered {key}")

    # PATCH CONE
    # Copied from the new netlist up to nets that a base net already carries. Base nets that
    # the rectified roots reach change with the patch, so they are never read.
    forbidden = fanout_nets(base, rectified_roots)

    anchor = {}
    for net, roots in points.items():
        places = [positions[base.driver[r][0]] for r, _ in roots if r in base.driver and base.driver[r][0] in positions]
        if places:
            anchor[unit_of(net)] = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def cut(net):
        """The base net carrying a new net's function, as (base net, inverted), or None."""
        if net in new_state_nets:
            return None
        if net.startswith("'"):
            return None
        if net in new.input_names:
            buffered = buffered_inputs.get(base_port_net.get(new.input_names[net]))
            if buffered is None or buffered in forbidden:
                return None
            return buffered, False
        value = new_values.get(net, 0)
        for inverted, key in ((False, value), (True, value ^ MASK)):
            candidates = [c for c in by_signature.get(key, []) if c not in forbidden]
            if not candidates:
                continue
            place = anchor.get(unit_of(net))
            if place is not None:
                def cost(c):
                    driver = base.driver.get(c)
                    where = positions.get(driver[0]) if driver else None
                    return distance(where, place) if where else 1e9
                candidates.sort(key=cost)
            return candidates[0], inverted
        return None

    # Nets near the rectified roots, from which a missing net may be rebuilt by one gate
    # when the new netlist reaches it through a long cone (a select tree of every slot)
    nearby = set()
    frontier = set(rectified_roots)
    for depth in range(5):
        following = set()
        for net in frontier:
            driver = base.driver.get(net)
            if driver is None or base.sequential(base.cells[driver[0]][0]):
                continue
            following.update(base.cells[driver[0]][1].values())
        nearby |= following
        frontier = following
    nearby = {n for n in nearby if n not in forbidden and n not in base.clock_nets and n not in port_nets
              and not n.startswith("'") and base_values.get(n, 0) not in (0, MASK)}

    def rebuild(net):
        """One gate of two base nets that carries the net's function, or None."""
        target = new_values.get(net, 0)
        pool = {}
        for n in sorted(nearby):
            pool.setdefault(base_values[n], n)
        for va, a in pool.items():
            if target ^ va in pool:
                return "XOR2x1_ASAP7_75t_L", {"A": ("base", a), "B": ("base", pool[target ^ va])}
            if target ^ va ^ MASK in pool:
                return "XNOR2x1_ASAP7_75t_L", {"A": ("base", a), "B": ("base", pool[target ^ va ^ MASK])}
        for gate, goal, join in (("AND2x2_ASAP7_75t_L", target, "and"), ("NAND2x1_ASAP7_75t_L", target ^ MASK, "and"),
                                 ("OR2x2_ASAP7_75t_L", target, "or"), ("NOR2x1_ASAP7_75t_L", target ^ MASK, "or")):
            if join == "and":
                choice = [(v, n) for v, n in pool.items() if goal & ~v & MASK == 0]
            else:
                choice = [(v, n) for v, n in pool.items() if v & ~goal & MASK == 0]
            for i, (va, a) in enumerate(choice):
                for vb, b in choice[i + 1:]:
                    if (va & vb if join == "and" else va | vb) == goal:
                        return gate, {"A": ("base", a), "B": ("base", b)}
        return None

    cone = []
    cuts = {}
    rebuilt = {}
    seen = set()
    pending = list(points) + list(endpoint_points.values())
    for name in new_state:
        master, inputs, outputs = new.cells[name]
        pending += [net for pin, net in inputs.items() if pin not in library[master]["clocks"]]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in points:
            found = cut(net)
            if found is not None:
                cuts[net] = found
                continue
        driver = new.driver.get(net)
        if (driver is not None and net not in points and new_values.get(net) == new_quiet.get(net)
                and not new.sequential(new.cells[driver[0]][0])):
            inputs = new.cells[driver[0]][1].values()
            if not all(n.startswith("'") or cut(n) is not None for n in inputs):
                found = rebuild(net)
                if found is not None:
                    rebuilt[net] = found
                    continue
        if driver is None:
            if net in new.input_names:
                sys.exit(f"ECO PATCH the patch reads input port {new.input_names[net]}, which has no usable "
                         f"input buffer in the base")
            if not net.startswith("'"):
                sys.exit(f"ECO PATCH {net} has no driver in the new netlist and no base equivalent")
            continue
        name = driver[0]
        if name in cone:
            continue
        cone.append(name)
        master, inputs, outputs = new.cells[name]
        if new.sequential(master) and name not in new_state:
            sys.exit(f"ECO PATCH the cone reaches register {name}, which the base has")
        if new.sequential(master):
            continue
        pending += [n for pin, n in inputs.items()]
    for name in new_state:
        if name not in cone:
            cone.append(name)

    # NAMES AND NETS
    # New registers keep the new netlist's names. Other cells and nets are named in their
    # unit, after the base's names are checked.
    base_nets = set(base.driver) | set(base.loads)
    counter = [0]

    def fresh(unit, kind):
        while True:
            counter[0] += 1
            name = f"{unit}.eco_{kind}_{counter[0]}" if unit else f"eco_{kind}_{counter[0]}"
            if name not in base.cells and name not in base_nets:
                return name

    patch_net = {}
    cells_out = []
    inverters = {}

    def inverter_of(base_net, unit):
        if base_net not in inverters:
            cell = fresh(unit, "cell")
            out = fresh(unit, "net")
            cells_out.append((cell, "INVx1_ASAP7_75t_L", {"A": ("base", base_net)}, {"Y": out}, None))
            inverters[base_net] = out
        return inverters[base_net]

    def resolve(net, unit):
        """Reference to the patch or base net that carries a new net."""
        if net.startswith("'"):
            tie = "TIEHIx1_ASAP7_75t_L" if net == "'1" else "TIELOx1_ASAP7_75t_L"
            if net not in patch_net:
                cell = fresh(unit, "cell")
                out = fresh(unit, "net")
                cells_out.append((cell, tie, {}, {"H" if net == "'1" else "L": out}, None))
                patch_net[net] = out
            return ("new", patch_net[net])
        if net in cuts:
            base_net, inverted = cuts[net]
            return ("new", inverter_of(base_net, unit)) if inverted else ("base", base_net)
        if net in rebuilt and net not in patch_net:
            gate, ins = rebuilt[net]
            patch_net[net] = fresh(unit, "net")
            cells_out.append((fresh(unit, "cell"), gate, ins, {"Y": patch_net[net]}, None))
        if net not in patch_net:
            patch_net[net] = fresh(unit, "net")
        return ("new", patch_net[net])

    clocks = {}
    for name in cone:
        master, inputs, outputs = new.cells[name]
        unit = unit_of(name)
        if name in new_state:
            if name in base.cells:
                sys.exit(f"ECO PATCH register {name} already exists in the base")
            clock_net = inputs.get("CLK")
            if clock_net not in new.input_names:
                sys.exit(f"ECO PATCH {name} is not clocked straight from a clock port")
            clocks[name] = new.input_names[clock_net]
            cell = name
            ins = {pin: resolve(net, unit) for pin, net in inputs.items() if pin != "CLK"}
        else:
            cell = fresh(unit, "cell")
            ins = {pin: resolve(net, unit) for pin, net in inputs.items()}
        outs = {pin: resolve(net, unit)[1] for pin, net in outputs.items()}
        cells_out.append((cell, master, ins, outs, name))

    # Loads of the rectified roots move to the patch, and whole endpoints to their copies
    moves = []
    for net, roots in points.items():
        unit = unit_of(net)
        reference = resolve(net, unit)
        complement = None
        for root, inverted in roots:
            target = reference[1]
            if inverted:
                if complement is None:
                    complement = fresh(unit, "net")
                    cells_out.append((fresh(unit, "cell"), "INVx1_ASAP7_75t_L", {"A": reference}, {"Y": complement}, None))
                target = complement
            for name, pin in base.loads.get(root, []):
                moves.append((name, pin, target))
    for key, net in endpoint_points.items():
        if key.startswith("port:"):
            buffer = buffered_outputs.get(base.outputs.get(key[len("port:"):]))
            if buffer is None:
                sys.exit(f"ECO PATCH output {key[len('port:'):]} changes and has no output buffer in the base")
            moves.append((buffer[0], "A", resolve(net, "")[1]))
            continue
        name, pin = key.split("/", 1)
        moves.append((name, pin, resolve(net, unit_of(name))[1]))

    # No patch pin lands on a port net, and no move takes a buffer off its port
    port_faults = []
    for cell, master, ins, outs, origin in cells_out:
        port_faults += [f"{cell}/{pin} on {net}" for pin, (kind, net) in ins.items() if net in port_nets]
        port_faults += [f"{cell}/{pin} on {net}" for pin, net in outs.items() if net in port_nets]
    for name, pin, net in moves:
        if net in port_nets or base.cells[name][1].get(pin) in port_nets:
            port_faults.append(f"move {name}/{pin} from {base.cells[name][1].get(pin)} to {net}")
    for fault in port_faults:
        say(f"  port net {fault}")
    if port_faults:
        sys.exit(f"ECO PATCH {len(port_faults)} patch pins on port nets")

    # PLACES
    # Each new cell starts at the mean of what it connects to: base drivers, moved loads and
    # other new cells, over a few rounds. Nets of more than four pins are left out, because
    # the stage buffers them; a cell left with nothing takes the mean of its unit's cells.
    net_pins = {}
    for cell, master, ins, outs, origin in cells_out:
        for kind, net in list(ins.values()) + [("new", n) for n in outs.values()]:
            entry = net_pins.setdefault(net, {"cells": [], "fixed": []})
            entry["cells"].append(cell)
            if kind == "base" and net in base.driver and base.driver[net][0] in positions:
                entry["fixed"].append(positions[base.driver[net][0]])
    for name, pin, net in moves:
        if name in positions:
            net_pins.setdefault(net, {"cells": [], "fixed": []})["fixed"].append(positions[name])
    unit_places = {}
    for name, place in positions.items():
        unit_places.setdefault(unit_of(name), []).append(place)
    where = {}
    for rounds in range(30):
        for cell, master, ins, outs, origin in cells_out:
            near = []
            for net in {n for _, n in ins.values()} | set(outs.values()):
                entry = net_pins[net]
                if len(entry["cells"]) + len(entry["fixed"]) > 4:
                    continue
                near += entry["fixed"]
                near += [where[c] for c in entry["cells"] if c != cell and c in where]
            if near:
                where[cell] = (sum(p[0] for p in near) / len(near), sum(p[1] for p in near) / len(near))
    for cell, master, ins, outs, origin in cells_out:
        if cell not in where:
            unit = unit_of(cell)
            while unit and unit not in unit_places:
                unit = unit_of(unit)
            places = unit_places.get(unit)
            if not places:
                sys.exit(f"ECO PATCH no place for {cell}")
            where[cell] = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))

    # CHECK
    # The base with the patch applied must match the new netlist at every compared endpoint
    cells = {name: (m, dict(i), dict(o)) for name, (m, i, o) in base.cells.items()}
    for name, pin, net in moves:
        cells[name][1][pin] = net
    for cell, master, ins, outs, origin in cells_out:
        cells[cell] = (master, {pin: net for pin, (kind, net) in ins.items()}, dict(outs))
    patched = Design(cells, base.input_names, base.outputs, library, clock_ports)
    patched_values = patched.simulate(arguments.seed)
    patched_points = patched.endpoints()
    mismatches = [key for key, net in new_points.items()
                  if patched_values.get(patched_points.get(key), -1) != new_values.get(net, 0)]
    for key in mismatches[:50]:
        say(f"  mismatch {key}")
    say(f"check: {len(new_points) - len(mismatches)} of {len(new_points)} endpoints equal the new netlist")

    # PATCH FILE
    counts = {}
    for cell, master, ins, outs, origin in cells_out:
        counts[master] = counts.get(master, 0) + 1
    with open(arguments.patch, "w") as file:
        nets = sorted({net for _, _, ins, outs, _ in cells_out for kind, net in list(ins.values()) + [("new", n) for n in outs.values()] if kind == "new"})
        for net in nets:
            file.write(f"net {net}\n")
        for cell, master, ins, outs, origin in cells_out:
            x, y = where[cell]
            if cell in clocks:
                file.write(f"flop {cell} {master} {clocks[cell]} {x:.3f} {y:.3f}\n")
            else:
                file.write(f"cell {cell} {master} {x:.3f} {y:.3f}\n")
            for pin, (kind, net) in sorted(ins.items()):
                file.write(f"connect {cell} {pin} {net}\n")
            for pin, net in sorted(outs.items()):
                file.write(f"connect {cell} {pin} {net}\n")
        for name, pin, net in moves:
            file.write(f"move {name} {pin} {net}\n")

    say(f"patch: {len(cells_out)} cells ({len(new_state)} registers), {len(moves)} pins moved, "
        f"{len(cuts)} base nets read, {len(rebuilt)} nets rebuilt from base nets")
    for master in sorted(counts):
        say(f"  {counts[master]:4d} {master}")
    say(f"time {time.time() - start:.0f} s")
    report.close()
    if mismatches or uncovered:
        sys.exit(f"ECO PATCH {len(mismatches)} endpoints differ from the new netlist, {len(uncovered)} uncovered")


if __name__ == "__main__":
    main()
