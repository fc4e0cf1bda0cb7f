# Functional ECO plan

import argparse
import difflib
import gzip
import json
import re
import sys
from collections import defaultdict

import numpy as np

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{};:,.=#]")
REGISTER_SUFFIX = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")
FIXED_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLAIN_FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = "SDFHx%s_ASAP7_75t_%s"
SCAN_CHAIN_COUNT = 16

# cells of the override gates
AND_GATE = "AND2x2_ASAP7_75t_R"
OR_GATE = "OR2x2_ASAP7_75t_R"
INVERTER = "INVx2_ASAP7_75t_R"
PORT_BUFFER = "BUFx2_ASAP7_75t_R"

# Random words for the leaves, with a share of ones that changes from word to
# word, so that wide compares and decoders also see both values.
WORDS = 96
ONE_SHARES = (0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97, 0.01, 0.99)
LEAVES = {}


class Library:
    """Pin directions from the kit's LEF, and output functions from its Liberty."""

    def __init__(self, lef_paths, liberty_paths):
        self.directions = {}
        self.blocks = set()
        for path in lef_paths:
            self.read_lef(path)
        self.functions = {}
        for path in liberty_paths:
            self.read_liberty(path)

    def read_lef(self, path):
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    self.directions[master] = {}
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
                elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                    self.blocks.add(master)
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    self.directions[master][pin] = words[1]

    def read_liberty(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                if "cell" not in line and "pin" not in line and "function" not in line:
                    continue
                found = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    self.functions.setdefault(cell, {})[pin] = compile_function(found.group(1))

    def pins(self, master):
        if master not in self.directions:
            raise SystemExit("eco_plan: cell %s is in no LEF given" % master)
        return self.directions[master]

    def kind(self, master):
        """macro, register, fixed, constant or logic"""
        if master in self.blocks:
            return "macro"
        pins = self.pins(master)
        if "CLK" in pins:
            return "register"
        if FIXED_CELLS.match(master):
            return "fixed"
        if not [pin for pin, direction in pins.items() if direction == "INPUT"]:
            return "constant"
        return "logic"

    def function(self, master, pin):
        try:
            return self.functions[master][pin]
        except KeyError:
            raise SystemExit("eco_plan: no Liberty function for %s/%s" % (master, pin)) from None


def compile_function(text):
    """A Liberty function as a Python function of a dict of bit-vector ints."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            result = "(~%s)" % primary()
        elif token == "(":
            result = expression()
            if take() != ")":
                raise ValueError("unbalanced function %r" % text)
        elif token in ("0", "1"):
            result = "0" if token == "0" else "-1"
        else:
            result = "v[%r]" % token
        while peek() == "'":
            take()
            result = "(~%s)" % result
        return result

    def term():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = "(%s & %s)" % (result, primary())
        return result

    def exclusive():
        result = term()
        while peek() == "^":
            take()
            result = "(%s ^ %s)" % (result, term())
        return result

    def expression():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = "(%s | %s)" % (result, exclusive())
        return result

    body = expression()
    if position[0] != len(tokens):
        raise ValueError("unread tokens in function %r" % text)
    return eval("lambda v, mask: (%s) & mask" % body)


class Netlist:
    """One flat gate-level module: cells with their pin nets, and the ports."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.read(path)
        self.index()

    def read(self, path):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = tokens.index(";", tokens.index("module")) + 1
        while position < len(tokens):
            word = tokens[position]
            if word == "endmodule":
                break
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if word in ("input", "output", "inout"):
                self.declare(word, statement[1:])
            elif word == "assign":
                raise SystemExit("eco_plan: %s: assign statements are not handled (%s)"
                                 % (self.path, " ".join(statement)))
            elif word != "wire":
                self.instance(statement)

    def declare(self, kind, words):
        width = None
        if words and words[0] == "[":
            width = (int(words[1]), int(words[3]))
            words = words[5:]
        for name in words:
            if name == ",":
                continue
            name = unescape(name)
            bits = [name] if width is None else [
                "%s[%d]" % (name, bit) for bit in range(min(width), max(width) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)

    def instance(self, words):
        master, name = words[0], unescape(words[1])
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] != ".":
                position += 1
                continue
            pin = unescape(words[position + 1])
            depth, close = 0, position + 2
            while True:
                depth += {"(": 1, ")": -1}.get(words[close], 0)
                if depth == 0:
                    break
                close += 1
            inside = words[position + 3:close]
            position = close + 1
            if not inside:
                continue
            if inside[0] == "{":
                parts = split_list(inside[1:-1])
                for bit, part in enumerate(reversed(parts)):
                    pins["%s[%d]" % (pin, bit)] = net_name(part)
            else:
                pins[pin] = net_name(inside)
        self.cells[name] = (master, pins)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            directions = self.library.pins(master)
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if pin not in directions:
                    raise SystemExit("eco_plan: %s: %s has no pin %s" % (self.path, master, pin))
                if directions[pin] == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit("eco_plan: %s: net %s has two drivers" % (self.path, net))
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            if port in self.driver:
                raise SystemExit("eco_plan: %s: input port %s is driven inside" % (self.path, port))
            self.driver[port] = ("port", port)

    def kind(self, name):
        return self.library.kind(self.cells[name][0])


def split_list(words):
    parts, current = [], []
    for word in words:
        if word == ",":
            parts.append(current)
            current = []
        else:
            current.append(word)
    parts.append(current)
    return parts


def unescape(word):
    return word[1:] if word.startswith("\\") else word


def net_name(words):
    name = unescape(words[0])
    if len(words) == 4 and words[1] == "[":
        name = "%s[%s]" % (name, words[2])
    return name


def database_name(name):
    """The layout database's spelling of a netlist name."""
    if re.match(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$", name):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def register_key(name):
    found = REGISTER_SUFFIX.match(name)
    return found.group(1) if found else name


class Simulation:
    """Bit-parallel values of every net from random leaf values.

    Leaves are register and macro outputs, named by register and pin, and the
    input ports. Equal leaf names get equal values in every netlist."""

    def __init__(self, netlist, seed, held=None):
        self.netlist = netlist
        self.seed = seed
        self.width = WORDS * 64
        self.mask = (1 << self.width) - 1
        self.values = {}
        self.held = {"%s %s %s" % name: value for name, value in (held or {}).items()}

    def leaf(self, key):
        if key in self.held:
            return self.held[key]
        if (self.seed, key) in LEAVES:
            return LEAVES[(self.seed, key)]
        generator = np.random.default_rng([self.seed] + list(key.encode()))
        shares = np.repeat(np.resize(np.array(ONE_SHARES), WORDS), 64)
        bits = generator.random(self.width) < shares
        LEAVES[(self.seed, key)] = int.from_bytes(np.packbits(bits, bitorder="little").tobytes(), "little")
        return LEAVES[(self.seed, key)]

    def net(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if net.startswith("1'b"):
                self.values[net] = self.mask if net.endswith("1") else 0
                stack.pop()
                continue
            driver = self.netlist.driver.get(net)
            if driver is None:
                raise SystemExit("eco_plan: %s: net %s has no driver" % (self.netlist.path, net))
            cell, pin = driver
            kind = "port" if cell == "port" else self.netlist.kind(cell)
            if kind in ("port", "register", "macro"):
                name = register_key(cell) if kind == "register" else cell
                self.values[net] = self.leaf("%s %s %s" % (kind, name, pin))
                stack.pop()
                continue
            master, pins = self.netlist.cells[cell]
            inputs = [p for p, d in self.netlist.library.pins(master).items() if d == "INPUT"]
            unknown = [p for p in inputs if p not in pins]
            if unknown:
                raise SystemExit("eco_plan: %s: %s has open inputs %s" % (self.netlist.path, cell, unknown))
            missing = [pins[p] for p in inputs if pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.netlist.library.function(master, pin)
            self.values[net] = function({p: self.values[pins[p]] for p in inputs}, self.mask)
            stack.pop()
        return self.values[start]


def endpoints(netlist):
    """Every input pin of a register or macro, and every output port, with its net."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind not in ("register", "macro"):
            continue
        key = register_key(name) if kind == "register" else name
        for pin, net in pins.items():
            if netlist.library.pins(master).get(pin) == "INPUT":
                found[(key, pin)] = net
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


def copy_cones(keys, added, new, new_ends, database, eco_name, overrides=None, reuse=None, new_values=None):
    """Copy the cones of the changed endpoints and the added registers from the new netlist.

    A cone stops at the registers, macros and ports that it reads, which the
    database holds under the same names, so no other logic is shared. An
    added register keeps the new netlist's name and takes its clock from its
    sibling's pin in the database. An endpoint in overrides gets one gate
    instead, between its present data net and its register. With reuse, a
    net of the cone whose simulated values equal those of a logic net of the
    database in the same unit is taken from the database, and the copy stops
    there."""
    register_names = {register_key(name): name for name in database.cells
                      if database.kind(name) == "register"}
    cells, nets, connections, reconnect = {}, {}, [], []
    counters = defaultdict(int)

    def fresh(prefix, kind):
        counters[kind] += 1
        unit = prefix.rsplit(".", 1)[0] + "." if "." in prefix else ""
        return "%seco_%s_%s%d" % (unit, eco_name, kind, counters[kind])

    def source(net):
        if net.startswith("1'b"):
            raise SystemExit("eco_plan: a cone reads the constant %s, which the layout stage cannot tie" % net)
        cell, pin = new.driver[net]
        if cell == "port":
            return port_source(pin)
        kind = new.kind(cell)
        if kind == "register":
            if cell in added:
                if net not in nets:
                    nets[net] = fresh(cell, "net_")
                return ("new", nets[net])
            if register_key(cell) not in register_names:
                raise SystemExit("eco_plan: register %s is not in the database" % cell)
            return ("pin", register_names[register_key(cell)], pin)
        if kind == "macro":
            if cell not in database.cells:
                raise SystemExit("eco_plan: macro %s is not in the database" % cell)
            return ("pin", cell, pin)
        if reuse is not None and net not in nets:
            # Only a net of the same unit is taken, because a load from
            # across the die would slow the release's paths through it.
            # A net that reads an added register is never taken, because its
            # difference from a database net can lie in values that the
            # random words do not reach, such as a counter's upper carry.
            unit = cell.rsplit(".", 1)[0] if "." in cell else ""
            same_unit = [n for n in reuse.get(new_values.net(net), ())
                         if unit and database.driver[n][0].startswith(unit + ".")]
            if same_unit and not any(register in added for register, _ in register_support(new, net)):
                return ("pin",) + tuple(database.driver[same_unit[0]])
        if net not in nets:
            nets[net] = fresh(cell, "net_")
            pending.append(cell)
        return ("new", nets[net])

    def copy_pending():
        while pending:
            cell = pending.pop()
            if cell in cells:
                continue
            master, pins = new.cells[cell]
            cells[cell] = (fresh(cell, ""), master)
            for pin, net in sorted(pins.items()):
                if new.library.pins(master).get(pin) == "OUTPUT":
                    if net not in nets:
                        nets[net] = fresh(cell, "net_")
                    connections.append((cells[cell][0], pin, ("new", nets[net])))
                else:
                    connections.append((cells[cell][0], pin, source(net)))

    # read an input port behind its port buffer
    # The layout buffers every input port with a cell that the router must
    # keep, so a copied cone takes the buffer's output, as the release's logic
    # does, instead of loading the port's own net.
    def port_source(port):
        buffers = [(cell, pin) for cell, pin in database.loads.get(port, ())
                   if database.kind(cell) == "logic" and database.library.pins(database.cells[cell][0]).get("Y") == "OUTPUT"
                   and len(database.cells[cell][1]) == 2]
        if len(buffers) == 1 and len(database.loads.get(port, ())) == 1:
            return ("pin", buffers[0][0], "Y")
        # A port that the release leaves unread gets a port buffer of its own.
        if not database.loads.get(port):
            if ("port buffer", port) not in cells:
                name = "eco_%s_port_buffer%d" % (eco_name, len(port_buffers) + 1)
                net = "eco_%s_port_net%d" % (eco_name, len(port_buffers) + 1)
                port_buffers[port] = ("new", net)
                nets[("port buffer", port)] = net
                cells[("port buffer", port)] = (name, PORT_BUFFER)
                connections.append((name, "A", ("port", port)))
                connections.append((name, "Y", ("new", net)))
            return port_buffers[port]
        return ("port", port)

    port_buffers = {}

    pending = []
    for key in keys:
        if key[0] == "port" or key[0] not in register_names:
            raise SystemExit("eco_plan: changed endpoint %s/%s is not a register input; "
                             "only register inputs can be rewired" % key)
        reconnect.append((register_names[key[0]], key[1], source(new_ends[key])))
        copy_pending()

    # put a gate in front of each overridden register
    # The gate's data input is the net that the register reads now, which the
    # stage finds by the register's pin before it moves the pin to the gate.
    inverted = {}
    override_reconnect = []
    for key, (x_cell, x_pin, active_high, constant) in sorted((overrides or {}).items()):
        x_net = new.cells[x_cell][1][x_pin]
        x_reference = source(x_net)
        if active_high != bool(constant):
            if x_net not in inverted:
                name = fresh(x_cell, "invert")
                nets[("invert", x_net)] = fresh(x_cell, "net_")
                inverted[x_net] = ("new", nets[("invert", x_net)])
                cells[("invert", x_net)] = (name, INVERTER)
                connections.append((name, "A", x_reference))
                connections.append((name, "Y", inverted[x_net]))
            x_reference = inverted[x_net]
        gate = fresh(key[0], "override")
        nets[("override",) + key] = fresh(key[0], "net_")
        output = ("new", nets[("override",) + key])
        cells[("override",) + key] = (gate, OR_GATE if constant else AND_GATE)
        connections.append((gate, "A", x_reference))
        connections.append((gate, "B", ("data", register_names[key[0]], key[1])))
        connections.append((gate, "Y", output))
        override_reconnect.append((register_names[key[0]], key[1], output))

    # create the added registers, clocked like their siblings
    for name, (master, sibling) in sorted(added.items()):
        cells[name] = (name, master)
        for pin, net in sorted(new.cells[name][1].items()):
            direction = new.library.pins(master).get(pin)
            if pin == "CLK":
                connections.append((name, pin, ("pin", register_names[register_key(sibling)], "CLK")))
            elif direction == "OUTPUT":
                if net not in nets:
                    nets[net] = fresh(name, "net_")
                connections.append((name, pin, ("new", nets[net])))
            else:
                connections.append((name, pin, source(net)))
            copy_pending()
    return cells, nets, connections, reconnect, override_reconnect


def register_support(netlist, start):
    """The register outputs, as (cell, pin), that a net's logic cone reads."""
    found, seen, stack = set(), set(), [start]
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        cell, pin = netlist.driver.get(net, ("port", net))
        if cell == "port":
            continue
        kind = netlist.kind(cell)
        if kind == "register":
            found.add((cell, pin))
        elif kind in ("logic", "constant"):
            master, pins = netlist.cells[cell]
            directions = netlist.library.pins(master)
            stack.extend(n for p, n in pins.items() if directions.get(p) == "INPUT")
    return found


def find_overrides(changed, new, added, old_values, new_values, old_ends, new_ends):
    """Changed data inputs whose new function is 'X ? c : old function'.

    X is the output of a register that the patch adds, read by the new cone,
    of either polarity, and c is a constant. The test is by simulation, so
    the sign-off's equivalence check proves the result."""
    overrides = {}
    mask = new_values.mask
    for key in changed:
        if key[1] != "D":
            continue
        old_value = old_values.net(old_ends[key])
        new_value = new_values.net(new_ends[key])
        difference = old_value ^ new_value
        # Only an added register is taken as X, because a register of the
        # release that happens to fit the few patterns in which the inputs
        # differ is no evidence of an override.
        candidates = sorted(item for item in register_support(new, new_ends[key]) if item[0] in added)
        # With no pattern that tells the two apart, the input is simulated
        # again with each added register that it reads held at 0 and at 1.
        # It takes a gate only if it then equals the old input at one value
        # and a constant at the other; otherwise its cone is copied.
        if not difference:
            for cell, pin in candidates:
                held = [Simulation(new, new_values.seed, {("register", register_key(cell), pin): value})
                        for value in (0, mask)]
                low, high = (sim.net(new_ends[key]) for sim in held)
                if low == high:
                    continue
                for active_high, idle, busy in ((True, low, high), (False, high, low)):
                    if idle == old_value and busy in (0, mask):
                        overrides[key] = (cell, pin, active_high, int(busy == mask))
                        break
                if key in overrides:
                    break
            continue
        for cell, pin in candidates:
            x_value = new_values.net(new.cells[cell][1][pin])
            for active_high, active in ((True, x_value), (False, ~x_value & mask)):
                if difference & ~active or active in (0, mask):
                    continue
                forced = new_value & active
                if forced not in (0, active):
                    continue
                overrides[key] = (cell, pin, active_high, int(forced == active))
                break
            if key in overrides:
                break
    return overrides


def scan_twin(master, library):
    found = PLAIN_FLOP.match(master)
    twin = SCAN_FLOP % found.groups() if found else None
    if twin is None or twin not in library.directions:
        raise SystemExit("eco_plan: flop %s has no scan twin" % master)
    return twin


def buffer_tree(loads, fanout):
    """Buffers of a tree that gives each buffer at most fanout loads."""
    count = 0
    while loads > fanout:
        loads = -(-loads // fanout)
        count += loads
    return count


def bit_index(key):
    found = re.search(r"\[(\d+)\]$", key)
    return found.group(1) if found else None


def unit_of(key):
    base = re.sub(r"\[\d+\]$", "", key)
    return base.rsplit(".", 1)[0] if "." in base else ""


def find_siblings(names, new, database):
    """Pick for each added register a register of the release with the same unit,
    bit and clock net in the new netlist, whose name is nearest to its own.

    Cell types with the same synthesis suffix (the same kind of enable and
    reset) come first, then the name's likeness."""
    known = {register_key(name) for name in database.cells if database.kind(name) == "register"}
    by_clock = defaultdict(list)
    for name, (master, pins) in new.cells.items():
        if new.kind(name) == "register" and register_key(name) in known and "CLK" in pins:
            by_clock[pins["CLK"]].append(name)
    siblings = {}
    for name in names:
        key = register_key(name)
        clock = new.cells[name][1].get("CLK")
        if clock is None:
            raise SystemExit("eco_plan: added register %s has no clock" % name)
        suffix = name[len(key):]
        base = re.sub(r"\[\d+\]$", "", key).rsplit(".", 1)[-1]
        ranked = []
        for other in by_clock[clock]:
            other_key = register_key(other)
            if unit_of(other_key) != unit_of(key) or bit_index(other_key) != bit_index(key):
                continue
            other_base = re.sub(r"\[\d+\]$", "", other_key).rsplit(".", 1)[-1]
            likeness = difflib.SequenceMatcher(None, base, other_base).ratio()
            ranked.append((other[len(other_key):] == suffix, likeness, other))
        if not ranked:
            raise SystemExit("eco_plan: added register %s has no register of the release "
                             "in its unit on clock net %s" % (name, clock))
        ranked.sort(reverse=True)
        if len(ranked) > 1 and ranked[0][:2] == ranked[1][:2]:
            raise SystemExit("eco_plan: added register %s is as near to %s as to %s"
                             % (name, ranked[0][2], ranked[1][2]))
        siblings[name] = ranked[0][2]
        if new.cells[siblings[name]][1].get("CLK") != clock:
            raise SystemExit("eco_plan: %s and its sibling %s are clocked apart" % (name, siblings[name]))
    return siblings


def reusable_nets(database, values):
    """Logic nets of the database by their simulated values.

    Constant nets, clock nets and nets of the scan chains are left out, and so
    are nets without a load, which the layout may have left dangling."""
    clock_nets = {net for net, loads in database.loads.items()
                  if any(pin in ("CLK", "SE", "SI") for _, pin in loads)}
    found = defaultdict(list)
    for net in sorted(database.driver):
        cell, pin = database.driver[net]
        if cell == "port" or database.kind(cell) != "logic" or net in clock_nets or not database.loads.get(net):
            continue
        value = values.net(net)
        if value in (0, values.mask):
            continue
        found[value].append(net)
    return found


def sweep(database, reconnect, read_nets=()):
    """Cells of the database that drive nothing once the endpoints are rewired.

    The nets in read_nets feed a copied cone, so their drivers stay."""
    loads = {net: set(pins) for net, pins in database.loads.items()}
    for net in read_nets:
        loads.setdefault(net, set()).add(("eco", "read"))
    for cell, pin, _ in reconnect:
        loads[database.cells[cell][1][pin]].discard((cell, pin))
    removed = set()
    queue = [database.cells[cell][1][pin] for cell, pin, _ in reconnect]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in database.outputs:
            continue
        cell = database.driver.get(net, ("port",))[0]
        if cell == "port" or cell in removed or database.kind(cell) not in ("logic", "constant"):
            continue
        master, pins = database.cells[cell]
        directions = database.library.pins(master)
        if any(loads.get(n) or n in database.outputs for p, n in pins.items() if directions.get(p) == "OUTPUT"):
            continue
        removed.add(cell)
        for pin, input_net in pins.items():
            if directions.get(pin) == "INPUT" and not input_net.startswith("1'b"):
                loads[input_net].discard((cell, pin))
                queue.append(input_net)
    return removed


def reference(target):
    if target[0] in ("pin", "data"):
        return "%s %s %s" % (target[0], database_name(target[1]), target[2])
    return "%s %s" % (target[0], database_name(target[1]))


def main():
    parser = argparse.ArgumentParser(description="Plan a functional ECO from two synthesised netlists")
    parser.add_argument("--old", required=True, help="synthesised netlist of the frozen release")
    parser.add_argument("--new", required=True, help="synthesised netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="final netlist of the frozen release's layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--name", required=True, help="name of the ECO")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--repair-allowance", type=float, required=True,
                        help="cells allowed for timing repair, as a share of the cells added")
    parser.add_argument("--router-allowance", type=float, required=True,
                        help="neighbour nets allowed for the router, as a share of the nets it routes")
    parser.add_argument("--buffer-fanout", type=int, default=12,
                        help="loads per buffer in the budget of a new net's buffer tree")
    parser.add_argument("--override-gates", action="store_true",
                        help="patch a register whose new input is 'X ? constant : old input' with one gate")
    parser.add_argument("--reuse-nets", action="store_true",
                        help="take a cone's nets from the database where their simulated values are equal")
    parser.add_argument("--scan", action="store_true",
                        help="swap the added registers and the database's plain flops to scan flops")
    parser.add_argument("--first-layout", help="final netlist of the release, when the database is an ECO's; "
                        "the cells that the database adds to it are listed for threshold recovery")
    parser.add_argument("--out", required=True, help="folder of plan.txt, plan.json and edits.txt")
    args = parser.parse_args()

    print("eco_plan: reading the kit's views")
    library = Library(args.lef, args.liberty)
    netlists = []
    for label, path in (("release", args.old), ("patched", args.new), ("layout", args.database)):
        netlists.append(Netlist(path, library))
        print("eco_plan: %s netlist %s, %d cells" % (label, path, len(netlists[-1].cells)))
    old, new, database = netlists

    # changed endpoints by simulated values
    old_ends, new_ends = endpoints(old), endpoints(new)
    added_ends = sorted(new_ends.keys() - old_ends.keys())
    gone_ends = sorted(old_ends.keys() - new_ends.keys())
    for key in gone_ends:
        print("eco_plan: endpoint %s/%s is gone" % key)
    if gone_ends:
        raise SystemExit("eco_plan: registers, macro pins or ports were removed, which the "
                         "layout stage cannot take out of a routed database")

    # Added endpoints are allowed only as every input of a new register.
    register_cells = {register_key(name): name for name in new.cells if new.kind(name) == "register"}
    added_keys = sorted({key[0] for key in added_ends})
    refused = [key for key in added_ends if key[0] == "port" or key[0] not in register_cells]
    for key in refused:
        print("eco_plan: endpoint %s/%s is new and not on a register" % key)
    if refused:
        raise SystemExit("eco_plan: macro pins or ports were added, which a cone copy cannot follow")
    old_keys = {key[0] for key in old_ends}
    partly = [key for key in added_keys if key in old_keys]
    if partly:
        raise SystemExit("eco_plan: registers %s gained inputs, which the stage cannot add" % partly)
    names = [register_cells[key] for key in added_keys]
    siblings = find_siblings(names, new, database)
    added = {}
    for name in names:
        master = new.cells[name][0]
        if {"SE", "SI"} & set(library.pins(master)):
            raise SystemExit("eco_plan: added register %s is a scan flop (%s)" % (name, master))
        added[name] = (master, siblings[name])
        clock = new.cells[name][1]["CLK"]
        print("eco_plan: register %s (%s) is new, clocked with %s from %s" % (
            name, master, siblings[name], "%s/%s" % new.driver.get(clock, ("?", "?"))))

    print("eco_plan: simulating %d endpoints on %d random words" % (len(new_ends), WORDS))
    old_values, new_values = Simulation(old, args.seed), Simulation(new, args.seed)
    changed = sorted(key for key in new_ends if key in old_ends
                     and old_values.net(old_ends[key]) != new_values.net(new_ends[key]))

    # An input that reads an added register is taken as changed too, since
    # random patterns can miss a rare condition (a counter's top bit, say)
    # that the added register now gates.
    reading_added = sorted(key for key in new_ends if key in old_ends and key not in changed
                           and any(cell in added for cell, _ in register_support(new, new_ends[key])))
    for key in reading_added:
        print("eco_plan: %s/%s simulates unchanged but reads an added register, so it is taken as changed" % key)
    changed = sorted(changed + reading_added)
    if not changed:
        raise SystemExit("eco_plan: no endpoint of the patched netlist differs from the release")

    # check the layout netlist against the release, so that the cones land on a
    # layout that still holds the release's logic
    database_ends = endpoints(database)
    database_values = Simulation(database, args.seed)
    functional = {key: net for key, net in database_ends.items() if key in old_ends
                  and not (key[1] in ("SE", "SI") or key[0] == "port" and key[1].startswith("scan_out"))}
    differ = [key for key, net in functional.items()
              if old_values.net(old_ends[key]) != database_values.net(net)]
    missing = sorted(set(old_ends) - set(database_ends))
    if missing or differ:
        for key in (missing + differ)[:20]:
            print("eco_plan: layout endpoint %s/%s is missing or differs from the release" % key)
        raise SystemExit("eco_plan: the layout netlist does not hold the release's logic")
    print("eco_plan: the layout netlist agrees with the release at %d endpoints" % len(functional))

    # overrides, then cones for the rest
    overrides = {}
    if args.override_gates:
        overrides = find_overrides(changed, new, added, old_values, new_values, old_ends, new_ends)
        print("eco_plan: %d of %d changed inputs take an override gate" % (len(overrides), len(changed)))
    cone_keys = [key for key in changed if key not in overrides]
    reuse = None
    if args.reuse_nets:
        reuse = reusable_nets(database, database_values)
        print("eco_plan: %d logic nets of the database can be reused" % sum(len(v) for v in reuse.values()))
    cells, nets, connections, reconnect, override_reconnect = copy_cones(
        cone_keys, added, new, new_ends, database, args.name, overrides, reuse, new_values)
    reused = sum(1 for _, _, target in connections if target[0] == "pin" and database.kind(target[1]) == "logic")
    print("eco_plan: %d cone inputs taken from nets of the database" % reused)
    read_nets = {database.cells[target[1]][1][target[2]] for _, _, target in connections
                 if target[0] in ("pin", "data") and target[1] in database.cells}
    removed = sweep(database, reconnect, read_nets)
    reconnect += override_reconnect

    register_of = {register_key(name): name for name in database.cells if database.kind(name) == "register"}

    # flops to swap to scan flops: the added registers and the database's plain flops
    scan_swaps = {}
    if args.scan:
        for name in database.cells:
            master = database.cells[name][0]
            if database.kind(name) == "register" and "SE" not in library.pins(master):
                scan_swaps[name] = (master, scan_twin(master, library))
        for name, (master, _) in added.items():
            scan_swaps[name] = (master, scan_twin(master, library))
    base_swaps = sorted(name for name in scan_swaps if name not in added)

    # cells that the database adds to the release, for threshold recovery
    recover = []
    if args.first_layout:
        first = Netlist(args.first_layout, library)
        print("eco_plan: release layout netlist %s, %d cells" % (args.first_layout, len(first.cells)))
        recover = sorted(name for name in database.cells
                         if name not in first.cells and database.kind(name) != "fixed")

    # nets whose pins change in the database
    touched = set()
    for _, _, target in connections + reconnect:
        if target[0] in ("pin", "data"):
            touched.add(database.cells[target[1]][1][target[2]])
        elif target[0] == "port":
            touched.add(target[1])
    for cell, pin, _ in reconnect:
        touched.add(database.cells[cell][1][pin])
    for cell in removed:
        touched.update(net for net in database.cells[cell][1].values() if not net.startswith("1'b"))
    gone = {net for net in touched if database.driver.get(net, ("port",))[0] in removed
            and all(load[0] in removed or (load[0], load[1], None) in {(c, p, None) for c, p, _ in reconnect}
                    for load in database.loads.get(net, []))}
    kept = touched - gone

    # buffer trees of the nets that drive the override gates
    gate_names = {name for key, (name, _) in cells.items() if isinstance(key, tuple)}
    loads = defaultdict(int)
    for cell, pin, target in connections:
        if cell in gate_names and pin == "A":
            loads[reference(target)] += 1
    buffers = {net: buffer_tree(count, args.buffer_fanout) for net, count in loads.items()
               if buffer_tree(count, args.buffer_fanout)}

    # Each flop taken into a chain splits a chain net, adds one and joins a
    # leaf of the scan enable tree. A swapped flop of the database also has
    # its own nets routed again, since the scan flop is wider and may move.
    # A chain whose length turns odd may need an inverter at its end.
    scan_nets_added = len(scan_swaps)
    scan_nets_changed = 2 * len(scan_swaps) + 3 * len(base_swaps)
    chain_end_cells = min(SCAN_CHAIN_COUNT, len(scan_swaps))

    # A removed net counts as rerouted too. The allowance covers the nets
    # that the router moves beside those it routes.
    new_cells = len(cells) + sum(buffers.values())
    routed_count = len(nets) + len(kept) + sum(buffers.values()) + scan_nets_added + scan_nets_changed
    budget = {
        "cells_added": new_cells + chain_end_cells + max(4, round(new_cells * args.repair_allowance)),
        "cells_removed": len(removed),
        "cells_moved": len(base_swaps),
        "nets_rerouted": routed_count + len(gone) + max(10, round(routed_count * args.router_allowance)),
    }
    if args.scan or recover:
        budget["cells_resized"] = len(base_swaps) + len(recover)
    registers = sorted({key[0] for key in changed})
    plan = {
        "name": args.name,
        "changed_endpoints": ["%s/%s" % key for key in changed],
        "changed_registers": registers,
        "cells_added": sorted([name, master] for name, master in cells.values()),
        "registers_added": [[name, database_name(name), master, sibling]
                            for name, (master, sibling) in sorted(added.items())],
        "cells_removed": sorted(removed),
        "nets_added": sorted(nets.values()),
        "nets_removed": sorted(gone),
        "nets_changed": sorted(kept),
        "overrides": [[database_name(register_of[key[0]]), key[1], x_cell, x_pin,
                       "high" if active_high else "low", constant]
                      for key, (x_cell, x_pin, active_high, constant) in sorted(overrides.items())],
        "scan_swaps": [[name, database_name(name), master, twin, "base" if name not in added else "added"]
                       for name, (master, twin) in sorted(scan_swaps.items())],
        "recover": [database_name(name) for name in recover],
        "buffers": dict(sorted(buffers.items())),
        "budget": budget,
    }
    with open("%s/plan.json" % args.out, "w") as handle:
        json.dump(plan, handle, indent=1)

    # edits for the layout stage, in the database's spelling
    with open("%s/edits.txt" % args.out, "w") as handle:
        handle.write("# generated by scripts/eco_plan.py, do not edit\n")
        for name, master in sorted(cells.values()):
            handle.write("cell %s %s\n" % (database_name(name), master))
        for net in sorted(nets.values()):
            handle.write("net %s\n" % database_name(net))
        for cell, pin, target in connections:
            handle.write("connect %s %s %s\n" % (database_name(cell), pin, reference(target)))
        for cell, pin, target in reconnect:
            handle.write("endpoint %s %s %s\n" % (database_name(cell), pin, reference(target)))
        for name, (_, twin) in sorted(scan_swaps.items()):
            handle.write("scan %s %s\n" % (database_name(name), twin))
        for name in recover:
            handle.write("recover %s\n" % database_name(name))
        for cell in sorted(removed):
            handle.write("remove %s\n" % database_name(cell))
        for name, (_, sibling) in sorted(added.items()):
            handle.write("register %s %s\n" % (database_name(name), database_name(sibling)))

    by_master = defaultdict(int)
    for _, master in cells.values():
        by_master[master] += 1
    with open("%s/plan.txt" % args.out, "w") as handle:
        handle.write("ECO %s, planned from the synthesised difference\n\n" % args.name)
        handle.write("release netlist  %s\npatched netlist  %s\nlayout netlist   %s\n\n"
                     % (args.old, args.new, args.database))
        handle.write("changed registers: %d, with %d changed inputs\n" % (len(registers), len(changed)))
        for name in registers:
            handle.write("  %s\n" % name)
        if overrides:
            handle.write("\nregisters patched with one gate at the data input: %d\n" % len(overrides))
            for key, (x_cell, x_pin, active_high, constant) in sorted(overrides.items()):
                handle.write("  %-44s %s when %s/%s is %s\n" % ("%s/%s" % (register_of[key[0]], key[1]),
                             constant, x_cell, x_pin, "high" if active_high else "low"))
            handle.write("\nregisters patched with a copied cone: %d\n" % len({key[0] for key in cone_keys}))
            for name in sorted({key[0] for key in cone_keys}):
                handle.write("  %s\n" % name)
        handle.write("\nregisters to add: %d, %s\n" % (
            len(added), "swapped to scan flops in the stage" if args.scan else "plain flops outside the scan chains"))
        for name, (master, sibling) in sorted(added.items()):
            handle.write("  %-44s %-22s clock of %s\n" % (name, master, sibling))
        if args.scan:
            handle.write("\nflops of the database to swap to scan flops: %d\n" % len(base_swaps))
            for name in base_swaps:
                handle.write("  %-44s %s -> %s\n" % (name, *scan_swaps[name]))
            handle.write("\nscan flops to stitch: %d, with %d nets added and %d changed in the chains "
                         "and the scan enable tree, and up to %d chain-end cells\n"
                         % (len(scan_swaps), scan_nets_added, scan_nets_changed, chain_end_cells))
        if recover:
            handle.write("\ncells that the database adds to the release, for threshold recovery: %d\n" % len(recover))
        if buffers:
            handle.write("\nbuffers budgeted on new nets with more than %d loads: %d\n"
                         % (args.buffer_fanout, sum(buffers.values())))
            for net, count in sorted(buffers.items()):
                handle.write("  %-44s %d loads, %d buffers\n" % (net, loads[net], count))
        handle.write("\ncells to add: %d, the registers included\n" % len(cells))
        for master, count in sorted(by_master.items()):
            handle.write("  %-28s %d\n" % (master, count))
        handle.write("\ncells to remove: %d\n" % len(removed))
        for name in sorted(removed):
            handle.write("  %-48s %s\n" % (name, database.cells[name][0]))
        handle.write("\nnets: %d added, %d removed, %d kept with changed pins\n" % (len(nets), len(gone), len(kept)))
        for net in sorted(kept):
            handle.write("  %s\n" % net)
        handle.write("\nbudget (repair allowance %.2f of the cells added, router allowance %.2f of the nets routed)\n"
                     % (args.repair_allowance, args.router_allowance))
        for figure, value in budget.items():
            handle.write("  %-14s %d\n" % (figure, value))
    print("eco_plan: %d registers changed, %d added, %d cells to add, %d to remove, %d nets added, %d removed, %d changed"
          % (len(registers), len(added), len(cells), len(removed), len(nets), len(gone), len(kept)))
    print("eco_plan: budget %s" % ", ".join("%s %d" % item for item in budget.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
