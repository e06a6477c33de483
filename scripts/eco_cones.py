#!/usr/bin/env python3
# Works out a functional change as edits of the layout's netlist, from the
# netlist that synthesis made of the changed RTL.

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+|[\w$]+(?:\s*\[\d+\])?)?\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "endmodule", "assign"}

# Bits per signature, drawn in groups with their own biases so that wide
# conditions and rare states are met too
GROUP_BITS = 1024
GROUPS = 8
# A net must take each value this often to stand for another by its signature
LEAST_COUNT = 64
INVERTER = "INVx1_ASAP7_75t_R"
ABC = os.environ.get("ABC", "yosys-abc")


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return re.sub(r"\s+", "", name)


def register_base(name):
    return name.split("$", 1)[0]


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clocks = set()
        self.sequential = False


def liberty_groups(text, start, end):
    """Yields (kind, name, body start, body end) of the groups directly inside text[start:end]."""
    header = re.compile(r"(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    position = start
    while True:
        match = header.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("{", index, end)
            close = text.find("}", index, end)
            if close < 0:
                fail("unbalanced braces in Liberty")
            if 0 <= brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        yield match.group(1), match.group(2).strip(), match.end(), index - 1
        position = index


def attribute(text, start, end, name):
    match = re.compile(r"\b" + name + r"\s*:\s*\"?([^;\"]*)\"?\s*;").search(text, start, end)
    return match.group(1).strip() if match else None


def own_text(text, start, end):
    """The body without its inner groups."""
    parts = []
    position = start
    for _, _, body_start, body_end in liberty_groups(text, start, end):
        header = text.rfind("\n", position, body_start)
        parts.append(text[position:max(header, position)])
        position = body_end + 1
    parts.append(text[position:end])
    return "".join(parts)


def read_liberty(path, cells, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    library = next(liberty_groups(text, 0, len(text)), None)
    if library is None:
        fail(f"no library in {path}")
    for kind, name, start, end in liberty_groups(text, library[2], library[3]):
        if kind != "cell" or name not in wanted or name in cells:
            continue
        cell = Cell(name)
        for inner, pin_name, pin_start, pin_end in liberty_groups(text, start, end):
            if inner in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                cell.sequential = True
                clocked = attribute(text, pin_start, pin_end, "clocked_on") or attribute(text, pin_start, pin_end, "enable")
                if clocked:
                    cell.clocks.update(re.findall(r"\w+", clocked))
            elif inner in ("pin", "bus"):
                own = own_text(text, pin_start, pin_end)
                direction = attribute(own, 0, len(own), "direction")
                bits = [pin_name]
                if inner == "bus":
                    width = bus_width(text, library, own)
                    bits = [f"{pin_name}[{bit}]" for bit in range(width)]
                if direction == "input":
                    cell.inputs.extend(bits)
                elif direction in ("output", "inout"):
                    cell.outputs.extend(bits)
                    function = attribute(own, 0, len(own), "function")
                    if function:
                        for bit in bits:
                            cell.functions[bit] = function
                if attribute(own, 0, len(own), "clock") == "true" or attribute(own, 0, len(own), "clock_gate_clock_pin") == "true":
                    cell.clocks.update(bits)
        if re.search(r"clock_gating_integrated_cell", text[start:end]):
            cell.sequential = True
        cells[name] = cell


def bus_width(text, library, own):
    bus_type = attribute(own, 0, len(own), "bus_type")
    for kind, name, start, end in liberty_groups(text, library[2], library[3]):
        if kind == "type" and name == bus_type:
            return int(attribute(text, start, end, "bit_width"))
    fail(f"no bus type {bus_type}")


# FUNCTIONS
# Liberty's operators, from the strongest: postfix ' and prefix !, ^, then
# * & or a space for and, then + | for or.
def compile_function(text, mask):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                fail(f"unbalanced function {text}")
            value = f"({inner})"
        elif token == "!":
            value = f"(({primary()}) ^ {mask})"
            return value
        elif token == "0":
            value = "0"
        elif token == "1":
            value = str(mask)
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(({value}) ^ {mask})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {both()})"
        return value

    expression = either()
    if position != len(tokens):
        fail(f"function not understood: {text}")
    return eval(f"lambda v: {expression}")


# NETLIST
class Netlist:
    def __init__(self, path, cells):
        with open(path) as source:
            text = source.read()
        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(text):
            name = plain(name)
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.instances = {}
        self.driver = {}
        self.readers = defaultdict(list)
        for master, name, body in INSTANCE.findall(text):
            if master in KEYWORDS:
                continue
            if master not in cells:
                fail(f"{path}: no Liberty cell {master} for {plain(name)}")
            cell = cells[master]
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if not net:
                    continue
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = plain(net)
            name = plain(name)
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if pin in cell.outputs:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.readers[net].append((name, pin))
        self.cells = cells
        self.registers = {}
        for name, (master, _) in self.instances.items():
            if cells[master].sequential and not master.startswith("ICG"):
                base = register_base(name)
                if base in self.registers:
                    fail(f"{path}: two registers named {base}")
                self.registers[base] = name


    def copy(self):
        twin = Netlist.__new__(Netlist)
        twin.ports = self.ports
        twin.cells = self.cells
        twin.instances = {name: (master, dict(pins)) for name, (master, pins) in self.instances.items()}
        twin.driver = dict(self.driver)
        twin.readers = defaultdict(list, {net: list(pins) for net, pins in self.readers.items()})
        twin.registers = dict(self.registers)
        return twin

    def add(self, name, master):
        if name in self.instances:
            fail(f"instance {name} exists")
        self.instances[name] = (master, {})
        if self.cells[master].sequential and not master.startswith("ICG"):
            self.registers[register_base(name)] = name

    def connect(self, instance, pin, net):
        master, pins = self.instances[instance]
        old = pins.get(pin)
        if pin in self.cells[master].outputs:
            if old is not None:
                del self.driver[old]
            if net in self.driver:
                fail(f"net {net} has two drivers")
            self.driver[net] = (instance, pin)
        else:
            if old is not None:
                self.readers[old].remove((instance, pin))
            self.readers[net].append((instance, pin))
        pins[pin] = net


# SIMULATION
class Simulator:
    def __init__(self, netlist, cells, leaves, mask, constants):
        self.netlist = netlist
        self.cells = cells
        self.leaves = leaves
        self.mask = mask
        self.constants = constants
        self.values = {}
        self.functions = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.cells[master].functions.get(pin)
            if text is None:
                fail(f"{master}/{pin} has no function")
            self.functions[key] = compile_function(text, self.mask)
        return self.functions[key]

    def leaf(self, net):
        """The leaf value that a net takes, or None where gates compute it."""
        if self.netlist.ports.get(net) == "input":
            return self.constants.get(net, self.leaves(("port", net)))
        if net not in self.netlist.driver:
            fail(f"net {net} has no driver")
        instance, pin = self.netlist.driver[net]
        master, _ = self.netlist.instances[instance]
        cell = self.cells[master]
        if master.startswith("TIEHI"):
            return self.mask
        if master.startswith("TIELO"):
            return 0
        if cell.sequential:
            if master.startswith("ICG"):
                return self.leaves(("gate", instance))
            state = self.leaves(("register", register_base(instance)))
            function = cell.functions.get(pin, "")
            if re.fullmatch(r"\s*IQN?N?\s*", function) and "QN" in pin:
                return state ^ self.mask
            return state
        if not cell.functions.get(pin) or not cell.inputs:
            return self.leaves(("block", instance, pin))
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            fixed = self.leaf(current)
            if fixed is not None:
                self.values[current] = fixed
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[instance]
            missing = [pins[name] for name in self.cells[master].inputs
                       if name in pins and pins[name] not in self.values]
            if missing:
                if len(stack) > 200000:
                    fail(f"a loop of logic through {current}")
                stack.extend(missing)
                continue
            inputs = {name: self.values[pins[name]] if name in pins else 0 for name in self.cells[master].inputs}
            self.values[current] = self.function(master, pin)(inputs)
            stack.pop()
        return self.values[net]


def draw_leaves(seed):
    memo = {}
    bits = GROUP_BITS * GROUPS

    def leaves(key):
        if key not in memo:
            draw = random.Random(f"{seed}:{key}")
            value = 0
            for group in range(GROUPS):
                level = draw.choice((0, 0, 1, -1, 2, -2, 3, -3, 4, -4)) if group else 0
                word = draw.getrandbits(GROUP_BITS)
                for _ in range(abs(level)):
                    more = draw.getrandbits(GROUP_BITS)
                    word = word & more if level < 0 else word | more
                value |= word << (group * GROUP_BITS)
            memo[key] = value & ((1 << bits) - 1)
        return memo[key]
    return leaves


# COMPARISON
def unit_of(name):
    parts = name.split(".")
    if parts[0] == "g_encoders" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else ""


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def endpoints(netlist, ignored_ports):
    """Data inputs of registers, clock gates and blocks, and output ports: key to net."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        is_block = not cell.functions and not cell.sequential
        if not (cell.sequential or is_block):
            continue
        owner = register_base(name) if is_register(master) else name
        for pin, net in pins.items():
            if pin in cell.inputs and pin not in cell.clocks and pin not in ("SI", "SE") and not pin.startswith("clk"):
                found[("pin", owner, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(re.fullmatch(pattern, port) for pattern in ignored_ports):
            found[("port", port)] = port
    return found


def clock_source(netlist, net):
    """The clock gate or port that a clock pin hangs on, through buffers and inverters."""
    for _ in range(64):
        if netlist.ports.get(net) == "input":
            return "port " + net
        if net not in netlist.driver:
            return "undriven"
        instance, _ = netlist.driver[net]
        master, pins = netlist.instances[instance]
        if master.startswith("ICG"):
            return "gate " + instance
        if re.match(r"(BUF|INV|CKINV|HB)", master):
            net = pins["A"]
            continue
        return f"cell {instance}"
    return "deep"


def owners(netlist):
    """The unit of each cell. Cells that the layout added carry no unit in
    their names; each belongs to the unit that reads it, or to none where
    several do."""
    owner = {name: unit_of(name) for name in netlist.instances}
    order = [name for name, unit in owner.items() if not unit]
    for _ in range(64):
        changed = False
        for name in order:
            master, pins = netlist.instances[name]
            readers = set()
            for pin, net in pins.items():
                if pin in netlist.cells[master].outputs:
                    readers.update(owner[reader] or "?" for reader, _ in netlist.readers.get(net, []))
                    if net in netlist.ports:
                        readers.add("?")
            unit = readers.pop() if len(readers) == 1 else ""
            if unit == "?":
                unit = ""
            if unit != owner[name]:
                owner[name] = unit
                changed = True
        if not changed:
            break
    return owner


def boundary_reads(netlist, owner, unit):
    """Input pins of the unit's cells whose nets come from outside it."""
    reads = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        if owner.get(name) != unit:
            continue
        cell = netlist.cells[master]
        for pin, net in pins.items():
            if pin not in cell.inputs or pin in cell.clocks or pin in ("SI", "SE"):
                continue
            driver = netlist.driver.get(net)
            if driver is None or owner.get(driver[0]) != unit:
                reads[net].append((name, pin))
    return reads


class Patch:
    """The edited layout netlist and the edits that made it."""

    def __init__(self, layout, new, new_values, prefix, mask):
        self.model = layout.copy()
        self.layout = layout
        self.new = new
        self.new_values = new_values
        self.prefix = prefix
        self.mask = mask
        self.edits = []
        self.made = {}
        self.counters = defaultdict(int)
        self.by_value = {}
        self.reused = {}
        self.banned = set()

    def clone(self):
        twin = Patch.__new__(Patch)
        twin.__dict__.update(self.__dict__)
        twin.model = self.model.copy()
        twin.edits = list(self.edits)
        twin.made = dict(self.made)
        twin.counters = defaultdict(int, self.counters)
        twin.reused = dict(self.reused)
        return twin

    def index_values(self, simulator):
        """Nets of the edited layout by value; a buffer's output stands for its input only where nothing else does."""
        self.by_value = {}
        buffered = set()
        bits = self.mask.bit_length()
        for net, (instance, _) in self.model.driver.items():
            master = self.model.instances[instance][0]
            if master.startswith("ICG"):
                continue
            value = simulator.value(net)
            ones = bin(value).count("1")
            if not LEAST_COUNT <= ones <= bits - LEAST_COUNT:
                continue
            is_buffer = master.startswith("BUF")
            if value not in self.by_value or (value in buffered and not is_buffer):
                self.by_value[value] = net
                if is_buffer:
                    buffered.add(value)
                else:
                    buffered.discard(value)

    def name(self, kind, near):
        self.counters[kind] += 1
        unit = unit_of(near)
        return f"{unit + '.' if unit else ''}{self.prefix}_{kind}_{self.counters[kind]}"

    def add_cell(self, name, master, line=None):
        self.model.add(name, master)
        self.edits.append(line or f"cell {name} {master}")

    def add_net(self, near):
        net = self.name("net", near)
        self.edits.append(f"net {net}")
        return net

    def connect(self, instance, pin, net):
        self.model.connect(instance, pin, net)
        self.edits.append(f"connect {instance} {pin} {net}")

    def pin_net(self, instance, pin):
        """The net on a pin of the edited layout, made if the pin is open."""
        pins = self.model.instances[instance][1]
        if pin not in pins:
            self.connect(instance, pin, self.add_net(instance))
        return pins[pin]

    def realize(self, net):
        """A net of the edited layout that carries the value of a net of the new netlist."""
        if net in self.made:
            return self.made[net]
        new = self.new
        if new.ports.get(net) == "input":
            if net not in self.model.readers and net not in self.model.ports:
                fail(f"the layout has no net of port {net}")
            self.made[net] = net
            return net
        instance, pin = new.driver[net]
        master, pins = new.instances[instance]
        cell = new.cells[master]
        if is_register(master):
            base = register_base(instance)
            self.made[net] = self.pin_net(self.model.registers[base], pin)
            return self.made[net]
        if master.startswith("ICG"):
            fail(f"clock gate output {net} is read as data")
        if not cell.functions.get(pin):
            if instance not in self.model.instances:
                fail(f"the layout has no block {instance}")
            self.made[net] = self.pin_net(instance, pin)
            return self.made[net]
        value = self.new_values.value(net)
        if value in self.by_value and net not in self.banned:
            self.made[net] = self.by_value[value]
            self.reused[net] = self.made[net]
            return self.made[net]

        # The gate comes over, with a net on each output that is read
        copy = self.name("cell", instance)
        self.add_cell(copy, master)
        for out_pin in cell.outputs:
            if out_pin in pins:
                out_net = self.add_net(instance)
                self.connect(copy, out_pin, out_net)
                self.made[pins[out_pin]] = out_net
        for in_pin in cell.inputs:
            if in_pin in pins:
                self.connect(copy, in_pin, self.realize(pins[in_pin]))
        return self.made[net]


    def cost(self, net, seen=None):
        """Gates that realize would copy for a net, beside those already counted in seen."""
        seen = set() if seen is None else seen
        count = 0
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current in self.made or self.new.ports.get(current) == "input":
                continue
            seen.add(current)
            instance, pin = self.new.driver[current]
            master, pins = self.new.instances[instance]
            cell = self.new.cells[master]
            if is_register(master) or not cell.functions.get(pin) or \
                    (self.new_values.value(current) in self.by_value and current not in self.banned):
                continue
            count += 1
            stack.extend(pins[name] for name in cell.inputs if name in pins)
        return count

    def cone(self, net, limit):
        """Nets of the new netlist before a net, nearest first."""
        found = []
        seen = {net}
        queue = [net]
        while queue and len(found) < limit:
            current = queue.pop(0)
            found.append(current)
            if self.new.ports.get(current) == "input":
                continue
            instance, pin = self.new.driver[current]
            master, pins = self.new.instances[instance]
            if is_register(master) or not self.new.cells[master].functions.get(pin):
                continue
            for name in self.new.cells[master].inputs:
                if name in pins and pins[name] not in seen:
                    seen.add(pins[name])
                    queue.append(pins[name])
        return found

    def move_input(self, instance, pin, target, new_net, simulator):
        """Moves one input of the gate that alone drives an endpoint, where a
        net of the new netlist then gives the gate the new value for fewer
        copied gates than the whole cone. Returns whether it moved one."""
        model = self.model
        net = model.instances[instance][1][pin]
        chain = [net]
        while True:
            if len(model.readers.get(net, [])) != 1 or net not in model.driver:
                return False
            gate, out_pin = model.driver[net]
            master, pins = model.instances[gate]
            if master.startswith("BUF"):
                net = pins["A"]
                chain.append(net)
                continue
            break
        cell = model.cells[master]
        if is_register(master) or cell.sequential or not cell.functions.get(out_pin) or len(cell.outputs) != 1:
            return False
        function = simulator.function(master, out_pin)
        values = {name: simulator.value(pins[name]) if name in pins else 0 for name in cell.inputs}
        full = self.cost(new_net)
        best = None
        candidates = self.cone(new_net, 400)
        for name in cell.inputs:
            if name not in pins:
                continue
            low = function({**values, name: 0})
            high = function({**values, name: self.mask})
            if (low & high & ~target) | (~low & ~high & target & self.mask):
                continue
            sensitive = low ^ high
            wanted = ~(target ^ high) & sensitive
            for candidate in candidates:
                if (self.new_values.value(candidate) ^ wanted) & sensitive:
                    continue
                price = self.cost(candidate)
                if best is None or price < best[0]:
                    best = (price, name, candidate)
        if best is None or best[0] >= full:
            return False
        price, name, candidate = best
        self.connect(gate, name, self.realize(candidate))
        for value in [value for value, held in self.by_value.items() if held in chain]:
            del self.by_value[value]
        return True


# PROOF
# Signatures only show that two nets differ. That an endpoint is unchanged,
# and that the edited layout computes what the new netlist does, is proved
# on a miter of both cones, endpoint by endpoint, in ABC.
class Miter:
    def __init__(self, cells, constants):
        self.cells = cells
        self.constants = constants
        self.lines = []
        self.inputs = {}
        self.names = {}
        self.cubes = {}

    def leaf_name(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"i{len(self.inputs)}"
        return self.inputs[key]

    def table(self, master, pin):
        """Input pins and the rows of the on-set of a cell's output."""
        if (master, pin) not in self.cubes:
            text = self.cells[master].functions[pin]
            names = sorted(set(re.findall(r"[A-Za-z_][\w\[\]]*", text)))
            function = compile_function(text, 1)
            rows = []
            for index in range(1 << len(names)):
                values = {name: (index >> bit) & 1 for bit, name in enumerate(names)}
                if function(values) & 1:
                    rows.append("".join(str(values[name]) for name in names))
            self.cubes[(master, pin)] = (names, rows)
        return self.cubes[(master, pin)]

    def net(self, netlist, tag, net):
        """The miter's name for a net of one side, with its cone written."""
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.names:
                stack.pop()
                continue
            name = f"{tag}{len(self.names)}"
            if netlist.ports.get(current) == "input":
                if current in self.constants:
                    self.lines.append(f".names {name}" + ("\n1" if self.constants[current] else ""))
                else:
                    self.lines.append(f".names {self.leaf_name(('port', current))} {name}\n1 1")
                self.names[(tag, current)] = name
                stack.pop()
                continue
            if current not in netlist.driver:
                fail(f"net {current} has no driver")
            instance, pin = netlist.driver[current]
            master, pins = netlist.instances[instance]
            cell = self.cells[master]
            if master.startswith(("TIEHI", "TIELO")):
                self.lines.append(f".names {name}" + ("\n1" if master.startswith("TIEHI") else ""))
            elif cell.sequential:
                if master.startswith("ICG"):
                    self.lines.append(f".names {self.leaf_name(('gate', instance))} {name}\n1 1")
                else:
                    state = self.leaf_name(("register", register_base(instance)))
                    inverted = re.fullmatch(r"\s*IQN?N?\s*", cell.functions.get(pin, "")) and "QN" in pin
                    self.lines.append(f".names {state} {name}\n{'0' if inverted else '1'} 1")
            elif not cell.functions.get(pin) or not cell.inputs:
                self.lines.append(f".names {self.leaf_name(('block', instance, pin))} {name}\n1 1")
            else:
                names, rows = self.table(master, pin)
                missing = [pins[input_pin] for input_pin in names
                           if input_pin in pins and (tag, pins[input_pin]) not in self.names]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = []
                for input_pin in names:
                    if input_pin in pins:
                        inputs.append(self.names[(tag, pins[input_pin])])
                    else:
                        inputs.append(self.zero())
                self.lines.append(f".names {' '.join(inputs)} {name}\n" + "\n".join(f"{row} 1" for row in rows))
            self.names[(tag, current)] = name
            stack.pop()
        return self.names[(tag, net)]

    def zero(self):
        if ("zero", "") not in self.names:
            self.names[("zero", "")] = "zero"
            self.lines.append(".names zero")
        return "zero"


def unproved(pairs, cells, constants, folder, conflicts):
    """Keys of the pairs (key, netlist, net, netlist, net) whose nets are not
    proved equal for every value of the leaves."""
    if not pairs:
        return []
    miter = Miter(cells, constants)
    outputs = []
    for index, (key, left, left_net, right, right_net) in enumerate(pairs):
        a = miter.net(left, "a", left_net)
        b = miter.net(right, "b", right_net)
        outputs.append(f"p{index}")
        miter.lines.append(f".names {a} {b} p{index}\n10 1\n01 1")
    path = os.path.join(folder, "miter.blif")
    with open(path, "w") as out:
        out.write(".model miter\n")
        out.write(".inputs " + " ".join(miter.inputs.values()) + "\n")
        out.write(".outputs " + " ".join(outputs) + "\n")
        out.write("\n".join(miter.lines) + "\n.end\n")
    result = os.path.join(folder, "miter_left.blif")
    script = (f"read_blif {path}; strash; &get -n; &fraig -C {conflicts}; &sat -a -z -C {conflicts}; "
              f"&put; write_blif {result}")
    run = subprocess.run([ABC, "-c", script], capture_output=True, text=True)
    with open(os.path.join(folder, "miter.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(result):
        fail(f"ABC did not finish the miter, see {folder}/miter.log")

    # Outputs left as a constant 0 are proved; every other one is open
    with open(result) as source:
        text = source.read()
    listed = set(re.search(r"^\.outputs(.*?)$", text.replace("\\\n", " "), re.M).group(1).split())
    if listed != set(outputs):
        fail("ABC's result lacks outputs of the miter")
    proved = set()
    for match in re.finditer(r"^\.names (\S+)\n((?:[ 01-]*\n)*)", text, re.M):
        rows = [row.strip() for row in match.group(2).splitlines() if row.strip()]
        if match.group(1) in listed and rows in ([], ["0"]):
            proved.add(match.group(1))
    return [pairs[index][0] for index, name in enumerate(outputs) if name not in proved]


def mismatches(keys, ends, model_ends, new_values, simulator):
    return [key for key in keys if key in model_ends and
            new_values.value(ends[key]) != simulator.value(model_ends[key])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--edits", help="edit list to write")
    parser.add_argument("--report", help="report to write with the edits")
    parser.add_argument("--check", help="edit list to prove rather than write")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--constant", action="append", default=[], help="input port held at 0 or 1, such as scan_en=0")
    parser.add_argument("--ignore-port", action="append", default=[], help="output ports not compared, as a regular expression")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--work", required=True, help="folder for the miters")
    parser.add_argument("--conflicts", type=int, default=100000, help="SAT conflicts at a node before it stays open")
    args = parser.parse_args()
    if not args.check and not (args.edits and args.report):
        fail("give --edits and --report, or --check")
    sys.setrecursionlimit(100000)

    # LIBRARIES
    query = f"source {args.settings}\nputs [join [concat $cell_libs $macro_libs] \"\\n\"]\n"
    libraries = subprocess.run(["tclsh"], input=query, capture_output=True, text=True, check=True).stdout.split()
    if not libraries:
        fail("the settings name no libraries")
    wanted = set()
    for path in (args.layout, args.netlist):
        with open(path) as source:
            wanted.update(re.findall(r"^\s*(\w+)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", source.read(), re.M))
    wanted -= KEYWORDS
    cells = {}
    for library in libraries:
        read_liberty(library, cells, wanted)

    layout = Netlist(args.layout, cells)
    new = Netlist(args.netlist, cells)
    mask = (1 << (GROUP_BITS * GROUPS)) - 1
    constants = {}
    for item in args.constant:
        port, value = item.split("=")
        if port not in layout.ports or value not in ("0", "1"):
            fail(f"no input port to hold in {item}")
        constants[port] = mask if value == "1" else 0
    leaves = draw_leaves(args.seed)
    old_values = Simulator(layout, cells, leaves, mask, constants)
    new_values = Simulator(new, cells, leaves, mask, constants)

    # An edit list that is given is only checked: applied to the layout's
    # netlist, every endpoint must be proved to compute what the new one does
    if args.check:
        model = layout.copy()
        with open(args.check) as source:
            for line in source.read().split("\n"):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] in ("cell", "flop"):
                    model.add(fields[1], fields[2])
                elif fields[0] == "net":
                    model.readers.setdefault(fields[1], [])
                elif fields[0] == "connect" and fields[1] in model.instances:
                    model.connect(fields[1], fields[2], fields[3])
                else:
                    fail(f"edit not understood: {line}")
        new_ends = endpoints(new, args.ignore_port)
        model_ends = endpoints(model, args.ignore_port)
        missing = [key for key in new_ends if key not in model_ends]
        if missing:
            fail(f"the edited layout has no {' '.join(missing[0][1:])}")
        os.makedirs(args.work, exist_ok=True)
        wrong = unproved([(key, model, model_ends[key], new, new_ends[key]) for key in sorted(new_ends)],
                         cells, constants, args.work, args.conflicts)
        for key in wrong:
            print("not proved " + " ".join(key[1:]))
        print(f"EDITS {'FAIL' if wrong else 'PASS'}: {len(new_ends) - len(wrong)} of {len(new_ends)} endpoints proved")
        sys.exit(1 if wrong else 0)

    # REGISTERS
    added = sorted(set(new.registers) - set(layout.registers))
    removed = sorted(set(layout.registers) - set(new.registers))
    if removed:
        fail(f"registers that the new netlist lacks are not handled: {' '.join(removed[:10])}")
    renamed = [(layout.registers[base], new.registers[base]) for base in new.registers
               if base in layout.registers and layout.registers[base] != new.registers[base]]
    if renamed:
        fail(f"registers that change their name are not handled: {renamed[0][0]} to {renamed[0][1]}")

    # ENDPOINTS
    old_ends = endpoints(layout, args.ignore_port)
    new_ends = endpoints(new, args.ignore_port)
    for key in old_ends:
        if key not in new_ends:
            fail(f"the new netlist has no {' '.join(key[1:])}")
    compared = [key for key in sorted(new_ends) if not (key[0] == "pin" and key[1] in added)]
    for key in compared:
        if key not in old_ends:
            fail(f"the layout has no {' '.join(key[1:])}")
    changed = mismatches(compared, new_ends, old_ends, new_values, old_values)
    by_signature = list(changed)
    alike = [key for key in compared if key not in set(changed)]
    os.makedirs(args.work, exist_ok=True)
    open_keys = unproved([(key, layout, old_ends[key], new, new_ends[key]) for key in alike],
                         cells, constants, args.work, args.conflicts)
    changed = sorted(set(changed) | set(open_keys))
    for key in changed:
        if key[0] == "port":
            fail(f"output port {key[1]} changes, which is not handled")

    # Clock pins must hang on the same gate in both
    for base, name in new.registers.items():
        master, pins = new.instances[name]
        if base in added:
            continue
        for pin in cells[master].clocks:
            if pin in pins:
                old_pins = layout.instances[layout.registers[base]][1]
                if clock_source(new, pins[pin]) != clock_source(layout, old_pins.get(pin, "")):
                    fail(f"{base} changes its clock")

    def build(banned_reuse, banned_moves, banned_units):
        patch = Patch(layout, new, new_values, args.prefix, mask)
        patch.banned = banned_reuse
        patch.index_values(old_values)

        # NEW REGISTERS
        for base in added:
            name = new.registers[base]
            master, pins = new.instances[name]
            clock_pins = [pin for pin in cells[master].clocks if pin in pins]
            if len(clock_pins) != 1:
                fail(f"new register {name} has no single clock pin")
            source = clock_source(new, pins[clock_pins[0]])
            if not source.startswith("gate "):
                fail(f"new register {name} is clocked from {source}, not from a clock gate")
            patch.add_cell(name, master, f"flop {name} {master} {clock_pins[0]} {source.split()[1]}")
            for pin in cells[master].outputs:
                if pin in pins:
                    patch.made[pins[pin]] = patch.pin_net(name, pin)

        # UNIT INPUTS
        # A unit whose own logic is unchanged sees the change only at its
        # inputs. The readers of each such input move to a net of the new
        # value, so its cones stay as they are; a unit that is not mended so
        # keeps its changes for the cone copy below.
        substituted = {}
        layout_owner = owners(patch.model)
        new_owner = owners(new)
        for unit in sorted({unit_of(key[1]) for key in changed} - banned_units):
            old_reads = boundary_reads(patch.model, layout_owner, unit)
            new_reads = boundary_reads(new, new_owner, unit)

            # A unit's inputs may carry either polarity in either build
            def known(value, values):
                return value in values or value ^ mask in values
            old_set = {old_values.value(net) for net in old_reads}
            new_set = {new_values.value(net) for net in new_reads}
            unmatched_new = sorted(net for net in new_reads if not known(new_values.value(net), old_set))
            unmatched_old = sorted(net for net in old_reads if not known(old_values.value(net), new_set))
            if not unmatched_new or len(unmatched_new) > len(unmatched_old):
                continue

            # Each new input takes the old one that follows it most closely
            bits = GROUP_BITS * GROUPS
            distances = []
            for n in unmatched_new:
                n_value = new_values.value(n)
                n_ones = bin(n_value).count("1")
                for o in unmatched_old:
                    o_value = old_values.value(o)
                    o_ones = bin(o_value).count("1")
                    spread = n_ones * (bits - n_ones) * o_ones * (bits - o_ones)
                    if spread == 0:
                        continue
                    both = bin(n_value & o_value).count("1")
                    correlation = (bits * both - n_ones * o_ones) / spread ** 0.5
                    distances.append((-abs(correlation), n, o, correlation < 0))
            distances.sort()
            pairs = {}
            taken = set()
            for closeness, n, o, inverse in distances:
                if n not in pairs and o not in taken:
                    pairs[n] = (o, inverse)
                    taken.add(o)

            trial = patch.clone()
            for n, (o, inverse) in sorted(pairs.items()):
                target = trial.realize(n)
                if inverse:
                    inverter = trial.name("cell", unit + ".x")
                    trial.add_cell(inverter, INVERTER)
                    trial.connect(inverter, "A", target)
                    target = trial.add_net(unit + ".x")
                    trial.connect(inverter, "Y", target)
                for instance, pin in list(trial.model.readers.get(o, [])):
                    if layout_owner.get(instance) == unit:
                        trial.connect(instance, pin, target)
            unit_keys = [key for key in compared if key[0] == "pin" and unit_of(key[1]) == unit]
            simulator = Simulator(trial.model, cells, leaves, mask, constants)
            if not mismatches(unit_keys, new_ends, endpoints(trial.model, args.ignore_port), new_values, simulator):
                patch = trial
                substituted[unit] = len(pairs)

        # CONE COPY
        simulator = Simulator(patch.model, cells, leaves, mask, constants)
        model_ends = endpoints(patch.model, args.ignore_port)
        # Endpoints of a mended unit are left only where they still differ;
        # changes that only the proof found are not seen by signatures
        still = set(mismatches(changed, new_ends, model_ends, new_values, simulator))
        remaining = [key for key in changed if key in still or unit_of(key[1]) not in substituted]
        patch.index_values(simulator)
        for base in added:
            name = new.registers[base]
            master, pins = new.instances[name]
            for pin in cells[master].inputs:
                if pin in pins and pin not in cells[master].clocks:
                    patch.connect(name, pin, patch.realize(pins[pin]))

        # An endpoint keeps its gate where moving one input of it is cheaper
        moved = set()
        for key in remaining:
            owner = patch.model.registers.get(key[1], key[1])
            target = new_values.value(new_ends[key])
            if key not in banned_moves and patch.move_input(owner, key[2], target, new_ends[key], simulator):
                moved.add(key)
            else:
                patch.connect(owner, key[2], patch.realize(new_ends[key]))
        return patch, substituted, remaining, moved

    # CHECK
    # Every endpoint of the edited layout must be proved to compute what the
    # new netlist does. Nets taken by their signatures that are not proved
    # equal are barred and the edits are made again, then moved inputs, then
    # the units' input changes, where endpoints still fail.
    banned_reuse, banned_moves, banned_units = set(), set(), set()
    for attempt in range(8):
        patch, substituted, remaining, moved = build(banned_reuse, banned_moves, banned_units)
        taken = sorted(patch.reused.items())
        open_reuse = unproved([(net, new, net, patch.model, held) for net, held in taken],
                              cells, constants, args.work, args.conflicts)
        if open_reuse:
            banned_reuse |= set(open_reuse)
            continue
        model_ends = endpoints(patch.model, args.ignore_port)
        wrong = unproved([(key, patch.model, model_ends[key], new, new_ends[key]) for key in sorted(new_ends)],
                         cells, constants, args.work, args.conflicts)
        if not wrong:
            break
        if set(wrong) & moved:
            banned_moves |= set(wrong) & moved
        else:
            units = {unit_of(key[1]) for key in wrong} & set(substituted)
            if not units:
                fail(f"{len(wrong)} endpoints of the edited layout are not proved equal to the new netlist, "
                     f"such as {' '.join(wrong[0][1:])}")
            banned_units |= units
    else:
        fail("the edits were not proved within 8 attempts")
    moved_inputs = len(moved)

    with open(args.edits, "w") as out:
        out.write("\n".join(patch.edits) + "\n")

    # REPORT
    kinds = defaultdict(int)
    for line in patch.edits:
        kinds[line.split()[0]] += 1
    moved_pins = sum(1 for line in patch.edits if line.startswith("connect ") and
                     line.split()[1] in layout.instances)
    registers = sorted({key[1] for key in changed if key[0] == "pin" and key[1] in layout.registers})
    with open(args.report, "w") as report:
        report.write(f"signature bits {GROUP_BITS * GROUPS} in {GROUPS} groups, seed {args.seed}\n")
        report.write(f"endpoints compared {len(compared)}, changed {len(changed)}\n")
        report.write(f"registers changed {len(registers)}, added {len(added)}\n")
        for unit, count in substituted.items():
            report.write(f"unit {unit}: {count} inputs take the new values at their readers\n")
        report.write(f"endpoints given a new cone {len(remaining) - moved_inputs}, "
                     f"endpoints mended by moving an input of their gate {moved_inputs}\n")
        report.write(f"cells copied {kinds['cell']}, new registers {kinds['flop']}, nets made {kinds['net']}, "
                     f"layout nets reused {len(patch.reused)}, pins of layout cells moved {moved_pins}\n")
        report.write(f"edited layout: every endpoint proved to compute what the new netlist does, "
                     f"after {attempt + 1} attempts; signature matches barred {len(banned_reuse)}, "
                     f"moves barred {len(banned_moves)}, units barred {len(banned_units)}\n")
        report.write(f"endpoints changed by signature {len(by_signature)}, by proof alone {len(changed) - len(by_signature)}\n")
        for base in added:
            report.write(f"added {new.registers[base]}\n")
        for key in changed:
            report.write("changed " + " ".join(key[1:]) + "\n")
    print(f"eco cones: {len(changed)} endpoints changed, {len(added)} registers added, "
          f"{kinds['cell']} cells copied, {moved_pins} pins moved, {len(patch.reused)} layout nets reused")


if __name__ == "__main__":
    main()
