"""Functional ECO cones"""

import argparse
import random
import re
import sys
import time
from collections import defaultdict

# Cells that the patch adds for a complemented match
INVERTER = "sg13g2_inv_1"

# Registers of the layout that synthesis has not, by name
LAYOUT_ONLY = re.compile(r"^scan_lockup_\d+$")

# Copies of a clock gate that the clock trees split, by name
CLOCK_GATE_COPY = re.compile(r"_region_\d+$")

# A signature with fewer ones or zeros than this is too rare to tell nets apart
RARE_BITS = 16

# Patterns that a change must show in before it is made on the old net
CHANGE_BITS = 8

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def say(text):
    print(f"eco_cones: {text}", flush=True)


# Liberty: pin directions and output functions

def read_liberty(path):
    """Return {cell: {pin: direction}} and {cell: {output: function}} of a Liberty file."""
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            if match and cell is None:
                cell = match.group(1)
                cell_depth = depth
            match = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            if match and cell is not None and pin is None:
                pin = match.group(1)
                pin_depth = depth
            if pin is not None and depth == pin_depth + 1:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match:
                    directions[cell][pin] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match:
                    functions[cell][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return directions, functions


def compile_function(text, inputs):
    """Turn a Liberty function of input pins into a Python function, or None."""
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
    if not names and text.strip() in ("0", "1"):
        value = text.strip()
        return (), eval("lambda mask: " + ("mask" if value == "1" else "0"))
    if not names or any(name not in inputs for name in names):
        return None
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return tuple(names), eval(f"lambda mask, {', '.join(names)}: ({expression}) & mask")


class Cells:
    """Directions and functions of every master that the netlists use."""

    def __init__(self, liberty, pins_file):
        self.directions, functions = read_liberty(liberty)
        if pins_file:
            with open(pins_file) as handle:
                for number, line in enumerate(handle, 1):
                    fields = line.split()
                    if len(fields) != 3:
                        raise SystemExit(f"{pins_file}:{number}: unparsed line: {line.rstrip()}")
                    master, pin, direction = fields
                    self.directions[master].setdefault(pin, direction.lower())
        self.logic = {}
        for cell, outputs in functions.items():
            inputs = {pin for pin, direction in self.directions[cell].items() if direction == "input"}
            compiled = {}
            for pin, text in outputs.items():
                if self.directions[cell].get(pin) != "output":
                    continue
                function = compile_function(text, inputs)
                if function is None:
                    compiled = None
                    break
                compiled[pin] = function
            if compiled:
                self.logic[cell] = compiled

    def is_logic(self, master):
        return master in self.logic

    def direction(self, master, pin):
        return self.directions.get(master, {}).get(pin)


# Structural Verilog

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, plain, sized, number, other = match.groups()
        if escaped is not None:
            # The database names an escaped identifier with its brackets escaped
            yield ("id", escaped.replace("[", "\\[").replace("]", "\\]"))
        elif plain is not None:
            yield ("id", plain)
        elif sized is not None:
            yield ("const", sized)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", other)


def constant_bits(text):
    """Bits of a sized constant, most significant first, as '0' and '1'."""
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        digits = re.sub(r"[xXzZ]", "0", digits)
    number = int(digits, base)
    return [f"{(number >> bit) & 1}'" for bit in reversed(range(int(width)))]


class Netlist:
    """One flat module: ports, instances and the nets on their pins, bit by bit."""

    def __init__(self, path, top):
        self.path = path
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = []
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        statements = []
        current = []
        inside = False
        for token in stream:
            if token == ("id", "module"):
                current = [token]
                continue
            if token == ("id", "endmodule"):
                inside = False
                continue
            if token == ("sym", ";"):
                if current and current[0] == ("id", "module"):
                    inside = len(current) > 1 and current[1][1] == top
                elif inside:
                    statements.append(current)
                current = []
                continue
            current.append(token)
        if not statements:
            raise SystemExit(f"{path}: no module {top}")
        for statement in statements:
            self.statement(statement)
        self.join()

    def statement(self, items):
        kind = items[0][1]
        if items[0][0] == "id" and kind in ("input", "output", "inout", "wire"):
            position = 1
            msb = lsb = None
            if items[1] == ("sym", "["):
                msb, lsb = int(items[2][1]), int(items[4][1])
                position = 6
            for token in items[position:]:
                if token[0] != "id":
                    continue
                if msb is not None:
                    self.ranges[token[1]] = (msb, lsb)
                bits = self.expand_name(token[1])
                if kind == "input":
                    self.inputs.extend(bits)
                elif kind == "output":
                    self.outputs.extend(bits)
                elif kind == "inout":
                    raise SystemExit(f"{self.path}: inout port {token[1]} is not handled")
            return
        if kind == "assign":
            equal = items.index(("sym", "="))
            left = self.expression(items[1:equal])
            right = self.expression(items[equal + 1:])
            if len(left) != len(right):
                raise SystemExit(f"{self.path}: assign of {len(right)} bits to {len(left)}")
            self.aliases.extend(zip(left, right))
            return
        # Instance: master name ( .pin(expression), ... )
        master, name = items[0][1], items[1][1]
        if items[2] != ("sym", "("):
            raise SystemExit(f"{self.path}: unparsed statement at {master} {name}")
        pins = {}
        position = 3
        while position < len(items) - 1:
            if items[position] == ("sym", ","):
                position += 1
                continue
            if items[position] != ("sym", "."):
                raise SystemExit(f"{self.path}: unparsed connection in {name}")
            pin = items[position + 1][1]
            depth = 0
            start = position + 3
            position = start
            while True:
                token = items[position]
                if token == ("sym", "("):
                    depth += 1
                elif token == ("sym", ")"):
                    if depth == 0:
                        break
                    depth -= 1
                position += 1
            bits = self.expression(items[start:position])
            position += 1
            # A bus pin counts from its width less one down to 0
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        self.instances[name] = (master, pins)

    def expand_name(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expression(self, items):
        bits = []
        position = 0
        while position < len(items):
            kind, value = items[position]
            if (kind, value) in (("sym", "{"), ("sym", "}"), ("sym", ",")):
                position += 1
                continue
            if kind == "const":
                bits.extend(constant_bits(value))
                position += 1
                continue
            if kind != "id":
                raise SystemExit(f"{self.path}: unparsed expression near {value}")
            position += 1
            if position < len(items) and items[position] == ("sym", "["):
                if items[position + 2] == ("sym", ":"):
                    msb, lsb = int(items[position + 1][1]), int(items[position + 3][1])
                    step = -1 if msb >= lsb else 1
                    bits.extend(f"{value}[{bit}]" for bit in range(msb, lsb + step, step))
                    position += 5
                else:
                    bits.append(f"{value}[{items[position + 1][1]}]")
                    position += 3
            else:
                bits.extend(self.expand_name(value))
        return bits

    def join(self):
        """Merge the nets that assign statements join; a constant or a port names the merged net."""
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        ports = set(self.inputs) | set(self.outputs)
        for left, right in self.aliases:
            a, b = find(left), find(right)
            if a == b:
                continue
            # Keep a constant or a port as the name of the merged net
            if b.endswith("'") or (b in ports and not a.endswith("'")):
                parent[a] = b
            else:
                parent[b] = a
        self.canonical = {bit: find(bit) for bit in parent}
        for name, (master, pins) in self.instances.items():
            for pin, bit in pins.items():
                pins[pin] = self.canonical.get(bit, bit)
        self.output_nets = {port: self.canonical.get(port, port) for port in self.outputs}


class Design:
    """A netlist with its drivers and loads resolved, and signatures of its nets."""

    def __init__(self, netlist, cells, hold):
        self.netlist = netlist
        self.cells = cells
        self.hold = hold
        self.driver = {}
        self.loads = defaultdict(list)
        self.sequential = set()
        undecided = []
        for name, (master, pins) in netlist.instances.items():
            # Registers and macros hold a value; a cell without outputs, such as a diode, holds none
            outputs = [pin for pin in pins if cells.direction(master, pin) == "output"]
            unknown = [pin for pin in pins if cells.direction(master, pin) is None]
            if not cells.is_logic(master) and (outputs or unknown):
                self.sequential.add(name)
            for pin, bit in pins.items():
                direction = cells.direction(master, pin)
                if direction is None:
                    undecided.append((name, pin, bit))
                elif direction == "output":
                    self.set_driver(bit, ("pin", name, pin))
                else:
                    self.loads[bit].append((name, pin))
        for port in netlist.inputs:
            self.set_driver(netlist.canonical.get(port, port), ("port", port))
        # A macro pin without a direction drives a net that nothing else drives
        for name, pin, bit in undecided:
            if bit in self.driver or bit.endswith("'"):
                self.loads[bit].append((name, pin))
            else:
                self.set_driver(bit, ("pin", name, pin))

    def set_driver(self, bit, driver):
        if bit in self.driver and self.driver[bit] != driver:
            raise SystemExit(f"{self.netlist.path}: net {bit} has two drivers, {self.driver[bit]} and {driver}")
        self.driver[bit] = driver

    def leaf_key(self, bit):
        """Name of the value that a net carries from outside the logic, or None for logic."""
        if bit.endswith("'"):
            return bit
        driver = self.driver.get(bit)
        if driver is None:
            return "undriven"
        if driver[0] == "port":
            return f"port:{driver[1]}"
        name, pin = driver[1], driver[2]
        if name in self.sequential:
            return f"pin:{name}/{pin}"
        return None

    def simulate(self, leaves):
        """Signatures of every net, from the leaves' values (a function of the leaf key)."""
        values = {}
        mask = leaves.mask
        order = []
        for bit in list(self.driver) + [bit for bit in self.loads if bit not in self.driver]:
            if bit in values:
                continue
            stack = [(bit, False)]
            while stack:
                net, expanded = stack.pop()
                if net in values:
                    continue
                key = self.leaf_key(net)
                if key is not None:
                    values[net] = leaves.value(key)
                    continue
                name, pin = self.driver[net][1], self.driver[net][2]
                master, pins = self.netlist.instances[name]
                arguments, function = self.cells.logic[master][pin]
                inputs = [pins.get(argument) for argument in arguments]
                if not expanded:
                    stack.append((net, True))
                    for input_net in inputs:
                        if input_net is not None and input_net not in values:
                            stack.append((input_net, False))
                    continue
                values[net] = function(mask, *[values[input_net] if input_net is not None else 0
                                               for input_net in inputs])
        self.values = values
        return values


class Leaves:
    """Random values of the leaves, the same for a key in every netlist. The patterns come in
    blocks, and in each block every leaf is 1 with the block's probability, so that wide
    decodes of mostly 0 or mostly 1 are excited too: a 10-bit address decode is hit once in
    1,024 uniform patterns and 26 times in 1,024 with a probability of 1/8."""

    WEIGHTS = (4, 1, 7, 4, 2, 6, 1, 7)  # eighths, block by block

    def __init__(self, words, seed, held):
        self.bits = 64 * words
        self.mask = (1 << self.bits) - 1
        self.seed = seed
        self.held = held
        self.blocks = len(self.WEIGHTS) if words % len(self.WEIGHTS) == 0 else 1
        self.block_bits = self.bits // self.blocks
        self.cache = {}

    def value(self, key):
        if key in self.cache:
            return self.cache[key]
        if key.endswith("'"):
            value = self.mask if key == "1'" else 0
        elif key.startswith("port:") and key[5:] in self.held:
            value = self.mask if self.held[key[5:]] else 0
        elif key == "undriven":
            value = 0
        else:
            generator = random.Random(f"{self.seed}:{key}")
            value = 0
            for block in range(self.blocks):
                weight = self.WEIGHTS[block] if self.blocks > 1 else 4
                value |= self.weighted(generator, weight) << (block * self.block_bits)
        self.cache[key] = value
        return value

    def weighted(self, generator, eighths):
        """Bits that are 1 with a probability of eighths/8."""
        a, b, c = (generator.getrandbits(self.block_bits) for _ in range(3))
        table = {1: a & b & c, 2: a & b, 4: a, 6: a | b, 7: a | b | c}
        return table[eighths]


def register_sinks(design):
    """Input pins whose function the ECO keeps: every input of a register, latch, clock gate
    or macro but the clock, and the output ports."""
    sinks = {}
    for name in design.sequential:
        master, pins = design.netlist.instances[name]
        for pin, bit in pins.items():
            if pin in ("CLK", "GATE_N") or design.cells.direction(master, pin) == "output":
                continue
            if bit in design.driver and design.driver[bit] == ("pin", name, pin):
                continue
            sinks[f"{name}/{pin}"] = bit
    for port, bit in design.netlist.output_nets.items():
        sinks[f"port:{port}"] = bit
    return sinks


def rare(value, leaves):
    ones = bin(value).count("1")
    return ones < RARE_BITS or leaves.bits - ones < RARE_BITS


def compare(release, changed, leaves, ignored):
    """Sinks whose function differs, new registers and removed ones."""
    old = release.simulate(leaves)
    new = changed.simulate(leaves)
    old_sinks = register_sinks(release)
    new_sinks = register_sinks(changed)
    differing = []
    for sink, bit in sorted(new_sinks.items()):
        if any(pattern.match(sink) for pattern in ignored):
            continue
        if sink in old_sinks and old[old_sinks[sink]] != new[bit]:
            differing.append(sink)
    new_registers = sorted(changed.sequential - release.sequential)
    removed = sorted(release.sequential - changed.sequential)
    return differing, new_registers, removed


class Patch:
    """The cells and connections that give the database the changed netlist's sinks."""

    def __init__(self, changed, database, leaves, places, nets, max_fanout, prefix):
        self.changed = changed
        self.database = database
        self.leaves = leaves
        self.places = places
        self.nets = nets
        self.max_fanout = max_fanout
        self.prefix = prefix
        self.new_values = changed.values
        self.second_database = database.second_values
        self.second_new = changed.second_values
        self.wide_mask = (1 << (2 * leaves.bits)) - 1
        self.index = defaultdict(list)
        for bit, value in database.values.items():
            if self.usable(bit):
                self.index[value].append(bit)
        self.added_loads = defaultdict(int)
        self.memo = {}
        self.cells = []
        self.new_nets = []
        self.reused = 0
        self.inverted = 0
        self.rectified = 0
        self.overloaded = []
        self.leaf_nets = {}
        for bit in database.driver:
            key = database.leaf_key(bit)
            if key is not None and not key.endswith("'"):
                self.leaf_nets[key] = bit
        self.count = 0

    def usable(self, bit):
        """A database net that new logic may read: a logic net or a register's output, with no
        hold on it for the clock tree, a delay cell or a port."""
        if bit.endswith("'") or bit not in self.database.driver:
            return False
        driver = self.database.driver[bit]
        if driver[0] == "port":
            return False
        info = self.nets.get(bit)
        if info is not None and (info["dont_touch"] or info["type"] == "CLOCK"):
            return False
        master = self.database.netlist.instances[driver[1]][0]
        if re.search(r"sg13g2_(tie|slgcp|lgcp)", master):
            return False
        return True

    def location(self, bit):
        driver = self.database.driver.get(bit)
        if driver is None or driver[0] != "pin":
            return None
        return self.places.get(driver[1])

    def room(self, bit):
        loads = self.nets[bit]["loads"] if bit in self.nets else len(self.database.loads.get(bit, []))
        return loads + self.added_loads[bit] < self.max_fanout

    def pick(self, candidates, near):
        """The candidate with room for a load, nearest to a point where one is given."""
        roomy = [bit for bit in candidates if self.room(bit)]
        if not roomy:
            return None
        if near is None:
            return min(roomy)

        def distance(bit):
            place = self.location(bit)
            if place is None:
                return float("inf")
            return abs(place[0] - near[0]) + abs(place[1] - near[1])
        return min(roomy, key=lambda bit: (distance(bit), bit))

    def new_name(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def fanin(self, bit):
        """The database's nets in the cone of a net, leaves included."""
        seen = set()
        stack = [bit]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.database.leaf_key(net) is not None:
                continue
            name = self.database.driver[net][1]
            master, pins = self.database.netlist.instances[name]
            for pin, input_net in pins.items():
                if self.database.cells.direction(master, pin) != "output":
                    stack.append(input_net)
        return seen

    def wide(self, bit, new=False):
        """A net's values on both pattern sets, the second above the first."""
        first, second = (self.new_values, self.second_new) if new else (self.database.values, self.second_database)
        return first[bit] | (second[bit] << self.leaves.bits)

    def literals(self, cover, cone, near):
        """Nets of the old cone and their complements that are 1 wherever cover is, with room
        for a load: (value, reference, inverted), on both pattern sets."""
        found = []
        groups = {}
        for bit in sorted(cone):
            if self.usable(bit):
                groups.setdefault(self.database.values[bit], []).append(bit)
        for value, bits in groups.items():
            bits = self.index.get(value, bits)
            wide = self.wide(bits[0])
            for inverted, literal in ((False, wide), (True, wide ^ self.wide_mask)):
                if literal & cover == cover:
                    bit = self.pick(bits, near)
                    if bit is not None:
                        found.append((literal, ("db", bit), inverted))
        for name, net in self.register_outputs.items():
            wide = self.wide(net, new=True)
            for inverted, literal in ((False, wide), (True, wide ^ self.wide_mask)):
                if literal & cover == cover:
                    found.append((literal, ("new", net), inverted))
        return found

    def conjunction(self, cover, forbidden, cone, near, limit=6):
        """At most limit literals whose AND is 1 wherever cover is and 0 wherever forbidden is,
        chosen greedily, or None."""
        candidates = self.literals(cover, cone, near)
        chosen = []
        value = self.wide_mask
        while value & forbidden:
            if len(chosen) == limit or not candidates:
                return None
            best = min(candidates, key=lambda entry: (value & entry[0] & forbidden).bit_count())
            if (value & best[0] & forbidden) == (value & forbidden):
                return None
            chosen.append(best)
            value &= best[0]
            candidates = [entry for entry in candidates if entry is not best]
        return chosen

    def literal_net(self, entry):
        """The net of a literal, through a new inverter where it is complemented."""
        literal, reference, inverted = entry
        if reference[0] == "db":
            self.added_loads[reference[1]] += 1
        if not inverted:
            return reference
        net = self.new_name("net")
        self.cells.append((self.new_name("cell"), INVERTER, {"A": reference, "Y": ("new", net)}))
        self.new_nets.append(net)
        return ("new", net)

    def gate(self, master, connections, output):
        net = self.new_name("net")
        connections = dict(connections)
        connections[output] = ("new", net)
        self.cells.append((self.new_name("cell"), master, connections))
        self.new_nets.append(net)
        return ("new", net)

    def rectify(self, old_bit, new_bit, near):
        """The changed function as the old net with a few literals set or cleared, where the
        change only sets or only clears bits: O | AND(literals) or O & !AND(literals). The
        literals come from the old cone and the new registers, which hold the terms that a
        change of a constant or of a mux input touches."""
        old = self.wide(old_bit)
        new = self.wide(new_bit, new=True)
        mask = self.wide_mask
        sets = new & ~old & mask
        clears = old & ~new & mask
        if sets and clears:
            return None
        cover, forbidden = (sets, ~new & mask) if sets else (clears, new)
        # Too few patterns tell the change: the cone is copied instead
        if cover.bit_count() < CHANGE_BITS:
            return None
        chosen = self.conjunction(cover, forbidden, self.old_cones, near)
        if chosen is None:
            return None
        # AND the literals, four to a gate
        nets = [self.literal_net(entry) for entry in chosen]
        while len(nets) > 1:
            group, nets = nets[:4], nets[4:]
            master = {2: "sg13g2_and2_1", 3: "sg13g2_and3_1", 4: "sg13g2_and4_1"}[len(group)]
            nets.append(self.gate(master, dict(zip("ABCD", group)), "X"))
        term = nets[0]
        self.added_loads[old_bit] += 1
        if sets:
            result = self.gate("sg13g2_or2_1", {"A": ("db", old_bit), "B": term}, "X")
        else:
            result = self.gate("sg13g2_nor2b_1", {"A": term, "B_N": ("db", old_bit)}, "Y")
        self.rectified += 1
        say(f"  {len(chosen)} literals {'set' if sets else 'clear'} {old_bit} in {cover.bit_count()} patterns")
        return result

    def build(self, bit, near):
        """A reference to the net that carries the changed netlist's net: ('db', name) or
        ('new', name)."""
        if bit in self.memo:
            return self.memo[bit]
        value = self.new_values[bit]
        reference = None
        key = self.changed.leaf_key(bit)
        if key is not None and key.startswith("pin:") and key[4:].split("/")[0] in self.new_registers:
            name = key[4:].split("/")[0]
            reference = ("new", self.register_outputs[name])
        elif not rare(value, self.leaves):
            found = self.pick(self.index.get(value, []), near)
            if found is not None:
                reference = ("db", found)
                self.reused += 1
            else:
                found = self.pick(self.index.get(value ^ self.leaves.mask, []), near)
                if found is not None:
                    net = self.new_name("net")
                    self.cells.append((self.new_name("cell"), INVERTER, {"A": ("db", found), "Y": ("new", net)}))
                    self.new_nets.append(net)
                    reference = ("new", net)
                    self.inverted += 1
        if reference is None and key is not None:
            # A leaf whose nets are all full takes a load over the limit; repair buffers it
            candidates = [net for net in self.index.get(value, []) if self.database.leaf_key(net) == key]
            if not candidates and key in self.leaf_nets:
                candidates = [self.leaf_nets[key]]
            if candidates:
                reference = ("db", min(candidates))
                self.overloaded.append(reference[1])
        if reference is None:
            if key is not None:
                raise SystemExit(f"eco_cones: {bit} of the changed netlist ({key}) has no net in the database")
            name, pin = self.changed.driver[bit][1], self.changed.driver[bit][2]
            master, pins = self.changed.netlist.instances[name]
            net = self.new_name("net")
            connections = {}
            for input_pin, input_bit in pins.items():
                if input_pin == pin:
                    continue
                if self.changed.cells.direction(master, input_pin) == "output":
                    raise SystemExit(f"eco_cones: {name} has a second output, which the patch does not copy")
                connections[input_pin] = self.build(input_bit, near)
            connections[pin] = ("new", net)
            self.cells.append((self.new_name("cell"), master, connections))
            self.new_nets.append(net)
            reference = ("new", net)
        if reference[0] == "db":
            self.added_loads[reference[1]] += 1
        self.memo[bit] = reference
        return reference


def write_patch(path, patch, connects, registers, removed):
    with open(path, "w") as handle:
        handle.write("# ECO patch from the changed netlist; each line a Tcl list\n")
        for name in removed:
            handle.write(f"remove {{{name}}}\n")
        for name, master, connections, place, clocks in registers:
            pins = " ".join(f"{pin} {{{reference[0]} {{{reference[1]}}}}}" for pin, reference in sorted(connections.items()))
            nets = " ".join(f"{{{net}}}" for net in clocks)
            handle.write(f"register {{{name}}} {master} {{{pins}}} {place[0]} {place[1]} {{{nets}}}\n")
        for name, master, connections, place in patch.placed_cells:
            pins = " ".join(f"{pin} {{{reference[0]} {{{reference[1]}}}}}" for pin, reference in sorted(connections.items()))
            handle.write(f"cell {name} {master} {{{pins}}} {place[0]} {place[1]}\n")
        for (name, pin), reference in connects:
            handle.write(f"connect {{{name}}} {pin} {{{reference[0]} {{{reference[1]}}}}}\n")


def read_places(path):
    places = {}
    if path:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 3:
                    raise SystemExit(f"{path}:{number}: unparsed line: {line.rstrip()}")
                places[fields[0]] = (int(fields[1]), int(fields[2]))
    return places


def read_nets(path):
    nets = {}
    if path:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 4:
                    raise SystemExit(f"{path}:{number}: unparsed line: {line.rstrip()}")
                nets[fields[0]] = {"loads": int(fields[1]), "dont_touch": fields[2] == "1", "type": fields[3]}
    return nets


def place_cells(patch, sinks_near):
    """Put each new cell at the mean of the placed objects on its nets, in a few rounds so that
    cells between new cells settle between their neighbours."""
    places = {}
    net_members = defaultdict(list)
    for name, master, connections in patch.cells:
        for pin, reference in connections.items():
            if reference[0] == "new":
                net_members[reference[1]].append(name)
    fixed = {}
    for reference, point in sinks_near:
        fixed.setdefault(reference, []).append(point)
    for round_number in range(20):
        for name, master, connections in patch.cells:
            points = []
            for pin, reference in connections.items():
                if reference[0] == "db":
                    point = patch.location(reference[1])
                    if point is not None:
                        points.append(point)
                else:
                    points.extend(fixed.get(reference, []))
                    points.extend(places[other] for other in net_members[reference[1]] if other != name and other in places)
            if points:
                places[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    patch.placed_cells = []
    for name, master, connections in patch.cells:
        if name not in places and not patch.places:
            places[name] = (0, 0)
        if name not in places:
            raise SystemExit(f"eco_cones: no placed object near new cell {name}")
        patch.placed_cells.append((name, master, connections, places[name]))


def make_patch(changed, database, leaves, places, nets, arguments, differing, new_registers, no_rectify):
    """The patch: new cells, the reconnected inputs and the new registers with their places."""
    cells = changed.cells
    patch = Patch(changed, database, leaves, places, nets, arguments.max_fanout, arguments.prefix)
    patch.new_registers = set(new_registers)
    patch.register_outputs = {}
    patch.rectified_sinks = set()
    for name in new_registers:
        master, pins = changed.netlist.instances[name]
        if cells.is_logic(master):
            raise SystemExit(f"eco_cones: new instance {name} is logic")
        for pin, bit in pins.items():
            if cells.direction(master, pin) == "output":
                patch.register_outputs[name] = bit

    # Literals for changes on old nets come from the old cones of every changed input
    patch.old_cones = set()
    for sink in differing:
        name, pin = sink.rsplit("/", 1)
        old_bit = database.netlist.instances.get(name, (None, {}))[1].get(pin)
        if old_bit is not None and old_bit in database.values:
            patch.old_cones |= patch.fanin(old_bit)

    # Build the cones of the changed inputs, each from the place of its register
    connects = []
    sinks_near = []
    for sink in differing:
        if sink.startswith("port:"):
            raise SystemExit(f"eco_cones: output port {sink[5:]} changed, which the patch does not handle")
        name, pin = sink.rsplit("/", 1)
        if name not in database.netlist.instances:
            raise SystemExit(f"eco_cones: {name} is not in the database")
        near = places.get(name)
        bit = changed.netlist.instances[name][1][pin]
        reference = patch.memo.get(bit)
        if reference is None and sink not in no_rectify:
            old_bit = database.netlist.instances[name][1].get(pin)
            if old_bit is not None and old_bit in database.values:
                reference = patch.rectify(old_bit, bit, near)
                if reference is not None:
                    patch.memo[bit] = reference
                    patch.rectified_sinks.add(sink)
        if reference is None:
            reference = patch.build(bit, near)
        connects.append(((name, pin), reference))
        if near is not None:
            sinks_near.append((reference, near))

    # New registers: their inputs, then their place at the mean of what they read and feed
    registers = []
    for name in new_registers:
        master, pins = changed.netlist.instances[name]
        connections = {}
        for pin, bit in pins.items():
            if cells.direction(master, pin) == "output" or pin == "CLK":
                continue
            connections[pin] = patch.build(bit, None)
        registers.append([name, master, connections])
    place_cells(patch, sinks_near)
    placed = []
    for name, master, connections in registers:
        output = patch.register_outputs[name]
        points = []
        for reference in connections.values():
            if reference[0] == "db" and patch.location(reference[1]) is not None:
                points.append(patch.location(reference[1]))
        for cell, cell_master, cell_connections, point in patch.placed_cells:
            if ("new", output) in cell_connections.values() or any(
                    reference[0] == "new" and reference in connections.values() for reference in cell_connections.values()):
                points.append(point)
        if not points and places:
            raise SystemExit(f"eco_cones: nothing placed near new register {name}")
        if not points:
            points = [(0, 0)]
        place = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
        connections = dict(connections)
        connections["Q"] = ("new", output)
        # Clock nets of the database that carry the new register's clock to other registers
        clock = changed.values[changed.netlist.instances[name][1]["CLK"]]
        clocks = sorted(bit for bit, value in database.values.items() if value == clock and any(
            pin in ("CLK",) and load in database.sequential for load, pin in database.loads.get(bit, [])))
        if not clocks:
            raise SystemExit(f"eco_cones: no clock net of the database carries the clock of {name}")
        placed.append((name, master, connections, place, clocks))
    return patch, connects, placed


def patched_netlist(netlist, patch, connects, registers, removed):
    """A copy of the database's netlist with the patch applied, for checking it."""
    copy = Netlist.__new__(Netlist)
    copy.path = netlist.path + " (patched)"
    copy.inputs = netlist.inputs
    copy.outputs = netlist.outputs
    copy.canonical = netlist.canonical
    copy.output_nets = netlist.output_nets
    copy.instances = {name: (master, dict(pins)) for name, (master, pins) in netlist.instances.items()
                      if name not in removed}
    existing = set()
    for master, pins in copy.instances.values():
        existing.update(pins.values())
    for name, master, connections, place in list(patch.placed_cells) + [entry[:4] for entry in registers]:
        for pin, reference in connections.items():
            if reference[0] == "new" and reference[1] in existing:
                raise SystemExit(f"eco_cones: new net {reference[1]} has the name of a database net")
        copy.instances[name] = (master, {pin: reference[1] for pin, reference in connections.items()})
    for (name, pin), reference in connects:
        copy.instances[name][1][pin] = reference[1]
    return copy


def main():
    parser = argparse.ArgumentParser(description="Find the registers that a changed netlist changes and "
                                     "the logic that the database needs for them, or check a patched database.")
    parser.add_argument("--release", help="release's synthesised netlist")
    parser.add_argument("--changed", required=True, help="changed synthesised netlist")
    parser.add_argument("--database", required=True, help="database's netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pins", help="master pin direction, of every master in the database")
    parser.add_argument("--places", help="instance x y, in database units")
    parser.add_argument("--nets", help="net loads dont_touch type, of the database's signal nets")
    parser.add_argument("--top", default="sqm_top")
    parser.add_argument("--words", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="ports held at a value")
    parser.add_argument("--ignore", nargs="*", default=[], help="sinks left out of the comparison (regular expressions)")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--patch", help="patch to write")
    parser.add_argument("--report", help="report to write")
    parser.add_argument("--check", action="store_true", help="compare the database with the changed netlist")
    arguments = parser.parse_args()

    start = time.time()
    held = {}
    for entry in arguments.hold:
        port, value = entry.split("=")
        held[port] = int(value)
    ignored = [re.compile(pattern) for pattern in arguments.ignore]
    cells = Cells(arguments.liberty, arguments.pins)
    leaves = Leaves(arguments.words, arguments.seed, held)
    say(f"{leaves.bits} patterns in {leaves.blocks} blocks, seed {arguments.seed}")

    def load(path):
        netlist = Netlist(path, arguments.top)
        design = Design(netlist, cells, held)
        say(f"read {path}: {len(netlist.instances)} instances, {len(design.sequential)} registers and macros")
        return design

    changed = load(arguments.changed)
    database = load(arguments.database)
    report = []

    if arguments.check:
        # Every sink of the changed netlist against the database's, the layout's own registers aside
        new = changed.simulate(leaves)
        old = database.simulate(leaves)
        new_sinks = register_sinks(changed)
        old_sinks = register_sinks(database)
        missing = [sink for sink in new_sinks if sink not in old_sinks and not any(p.match(sink) for p in ignored)]
        differing = [sink for sink, bit in sorted(new_sinks.items())
                     if sink in old_sinks and not any(p.match(sink) for p in ignored)
                     and new[bit] != old[old_sinks[sink]]]
        extra = sorted({sink.split("/")[0] for sink in old_sinks if sink not in new_sinks}
                       - {sink.split("/")[0] for sink in new_sinks})
        extra = [name for name in extra if not LAYOUT_ONLY.match(name) and not any(p.match(name) for p in ignored)]
        # Clock gates that the clock trees split, each against the gate it was split from
        for name in list(extra):
            base = CLOCK_GATE_COPY.sub("", name)
            if base != name and f"{base}/GATE" in new_sinks and f"{name}/GATE" in old_sinks:
                extra.remove(name)
                if new[new_sinks[f"{base}/GATE"]] != old[old_sinks[f"{name}/GATE"]]:
                    differing.append(f"{name}/GATE")
        compared = len([sink for sink in new_sinks if sink in old_sinks])
        say(f"compared {compared} register, macro and port inputs over {leaves.bits} patterns")
        for label, items in (("differ", differing), ("missing from the database", missing),
                             ("only in the database", extra)):
            say(f"{len(items)} {label}{': ' + ', '.join(items[:10]) if items else ''}")
        if arguments.report:
            with open(arguments.report, "w") as handle:
                handle.write(f"compared {compared} inputs over {leaves.bits} patterns, seed {arguments.seed}\n")
                for label, items in (("differ", differing), ("missing", missing), ("extra", extra)):
                    for item in items:
                        handle.write(f"{label} {item}\n")
        say(f"{time.time() - start:.1f} s")
        if differing or missing or extra or compared == 0:
            print("ECO CHECK FAIL")
            return 1
        print("ECO CHECK PASS")
        return 0

    release = load(arguments.release)
    differing, new_registers, removed = compare(release, changed, leaves, ignored)
    say(f"{len(differing)} inputs changed, {len(new_registers)} new registers, {len(removed)} removed")
    for sink in differing:
        say(f"  changed {sink}")
    for name in new_registers:
        say(f"  new {name}")
    for name in removed:
        say(f"  removed {name}")
    if not differing and not new_registers and not removed:
        raise SystemExit("eco_cones: the two netlists have the same registers and functions")

    # A second pattern set for changes made on old nets, whose literals must hold on both
    second = Leaves(arguments.words, arguments.seed + 1, held)
    database.second_values = database.simulate(second)
    changed.second_values = changed.simulate(second)
    changed.simulate(leaves)
    database.simulate(leaves)
    places = read_places(arguments.places)
    nets = read_nets(arguments.nets)

    # Build the patch and check it in memory on patterns of a third seed. A sink that was set or
    # cleared on its old net and then differs is built again from its cone.
    check_leaves = Leaves(arguments.words, arguments.seed + 2, held)
    changed_check = dict(changed.simulate(check_leaves))
    changed.simulate(leaves)
    no_rectify = set()
    for attempt in range(3):
        patch, connects, placed = make_patch(changed, database, leaves, places, nets, arguments,
                                             differing, new_registers, no_rectify)
        patched = Design(patched_netlist(database.netlist, patch, connects, placed, removed), cells, held)
        patched_values = patched.simulate(check_leaves)
        patched_sinks = register_sinks(patched)
        wrong = [sink for sink, bit in register_sinks(changed).items()
                 if sink in patched_sinks and not any(pattern.match(sink) for pattern in ignored)
                 and changed_check[bit] != patched_values[patched_sinks[sink]]]
        say(f"patch checked in memory on seed {arguments.seed + 2}: {len(wrong)} inputs differ")
        if not wrong:
            break
        retry = {sink for sink in wrong if sink in patch.rectified_sinks}
        if not retry:
            raise SystemExit(f"eco_cones: the patched database differs from the changed netlist at {', '.join(wrong[:10])}")
        no_rectify |= retry
        say(f"building {', '.join(sorted(retry))} from their cones instead")
    else:
        raise SystemExit("eco_cones: no patch passed the check in memory")
    changed.simulate(leaves)

    by_master = defaultdict(int)
    for name, master, connections in patch.cells:
        by_master[master] += 1
    say(f"patch: {len(patch.cells)} new cells ({patch.inverted} inverters for complemented nets, "
        f"{patch.rectified} inputs set or cleared on their old nets), "
        f"{len(new_registers)} new registers, {patch.reused} database nets reused, "
        f"{len(connects)} inputs reconnected, {len(removed)} registers removed")
    report.append(f"changed inputs {len(differing)}")
    report.extend(f"changed {sink}" for sink in differing)
    report.extend(f"new {name}" for name in new_registers)
    report.extend(f"removed {name}" for name in removed)
    report.append(f"cells {len(patch.cells)}")
    report.extend(f"cells {master} {count}" for master, count in sorted(by_master.items()))
    report.append(f"inverters {patch.inverted}")
    report.append(f"rectified {patch.rectified}")
    report.extend(f"overloaded {net}" for net in patch.overloaded)
    report.append(f"reused {patch.reused}")
    if arguments.patch:
        write_patch(arguments.patch, patch, connects, placed, removed)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
    say(f"{time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
