#!/usr/bin/env python3

import argparse
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import read_cells, verilog  # noqa: E402

PATTERNS = 4096
EXHAUSTIVE_LIMIT = 20


# NETLIST READING
def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        parts = name[1:].split()
        return parts[0] + "".join(parts[1:])
    return re.sub(r"\s+", "", name)


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        raise ValueError(f"{path}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    statements = body.split(";")[1:]
    ports = {}
    instances = {}
    tokens = {}
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            for name in names.split(","):
                name = plain(name)
                if high is None:
                    ports[name] = kind
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = kind
            continue
        if statement.startswith("assign"):
            raise ValueError(f"{path}: assign statements are not read: {statement[:60]}")
        match = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError(f"{path}: unread statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                # a bus pin, most significant bit first
                bits = [plain(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = plain(net)
                tokens[pins[pin]] = net
        instances[plain(name)] = (master, pins)
    return ports, instances, tokens


# CELL FUNCTIONS
def python_expression(text, pins):
    expression = verilog(text).replace("(~", "(MASK^").replace("1'b1", "MASK").replace("1'b0", "0")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) == "MASK" else f"v[{m.group(1)!r}]",
                  expression)


class Cell:
    def __init__(self, name, body, macro):
        attributes, groups = body
        self.name = name
        self.kind = "macro" if macro else "logic"
        self.inputs = []
        self.outputs = {}
        self.state_pins = {}
        self.next_state = None
        self.enable_pins = []
        self.output_buses = set()
        for kind, arguments, (pin_attributes, _) in groups:
            if kind == "bus" and pin_attributes.get("direction") == "output":
                self.output_buses.add(arguments[0])
            if kind == "pin":
                direction = pin_attributes.get("direction")
                if direction == "input":
                    self.inputs.append(arguments[0])
                    if pin_attributes.get("clock_gate_enable_pin") == "true":
                        self.enable_pins.append(arguments[0])
                elif direction == "output":
                    self.outputs[arguments[0]] = pin_attributes.get("function") or pin_attributes.get("state_function")
        for kind, arguments, (group_attributes, _) in groups:
            if macro:
                break
            if kind == "ff":
                self.kind = "flop"
                self.next_state = group_attributes["next_state"]
                for pin, function in self.outputs.items():
                    if function and function.strip() in (arguments[0], arguments[1]):
                        self.state_pins[pin] = function.strip() == arguments[1]
            elif kind in ("latch", "statetable"):
                self.kind = "gate" if self.enable_pins else "latch"
        if self.kind == "logic":
            self.functions = {pin: eval(f"lambda v, MASK: {python_expression(function, self.inputs)}")
                              for pin, function in self.outputs.items()}
        if self.kind == "flop":
            self.next_function = eval(f"lambda v, MASK: {python_expression(self.next_state, self.inputs)}")


# SIMULATION
# Every register output, input port, macro output and latch is a variable. Its value is drawn from its
# name, so both netlists see the same patterns. Blocks of patterns lean towards 0 or 1, so that wide
# compares, such as an address decode, are met now and then.
def variable_value(key):
    generator = random.Random(key)
    block = PATTERNS // 4
    value = 0
    for index, lean in enumerate((0, 1, 2, 3)):
        word = generator.getrandbits(block)
        if lean == 1:
            word &= generator.getrandbits(block) & generator.getrandbits(block)
        elif lean == 2:
            word |= generator.getrandbits(block) | generator.getrandbits(block)
        elif lean == 3:
            word &= generator.getrandbits(block)
        value |= word << (index * block)
    return value


def register_name(instance):
    return re.sub(r"\$_\w+_$", "", instance)


class Netlist:
    def __init__(self, path, top, cells, constants):
        self.path = path
        self.ports, self.instances, self.tokens = read_netlist(path, top)
        self.cells = cells
        self.drivers = {}
        self.loads = defaultdict(list)
        self.variables = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise ValueError(f"{path}: no library cell {master} for {name}")
            for pin, net in pins.items():
                if pin in cell.outputs or pin.split("[")[0] in cell.output_buses:
                    if net in self.drivers:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if cell.kind == "flop":
                for pin, inverted in cell.state_pins.items():
                    if pin in pins:
                        self.variables[pins[pin]] = (register_name(name), inverted)
            elif cell.kind in ("macro", "latch", "gate"):
                for pin, net in pins.items():
                    if pin in cell.outputs or pin.split("[")[0] in cell.output_buses:
                        self.variables[net] = (f"{name}/{pin}", False)
        for port, direction in self.ports.items():
            if direction == "input":
                self.variables[port] = (port, False)
        self.constants = constants

    def support(self, net, memo):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in self.constants:
                memo[current] = frozenset([current])
                stack.pop()
                continue
            if current in self.variables:
                memo[current] = frozenset([self.variables[current][0]])
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                memo[current] = frozenset()
                stack.pop()
                continue
            instance, _ = driver
            master, pins = self.instances[instance]
            inputs = [pins[pin] for pin in self.cells[master].inputs if pin in pins]
            waiting = [n for n in inputs if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            memo[current] = frozenset().union(*(memo[n] for n in inputs)) if inputs else frozenset()
            stack.pop()
        return memo[net]

    def evaluate(self, net, values, assign, mask):
        """The net's value, with variables taken from assign(key)."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in self.constants:
                values[current] = mask if self.constants[current] else 0
                stack.pop()
                continue
            if current in self.variables:
                key, inverted = self.variables[current]
                value = assign(key)
                values[current] = value ^ mask if inverted else value
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            instance, pin = driver
            master, pins = self.instances[instance]
            cell = self.cells[master]
            inputs = {p: pins.get(p) for p in cell.inputs}
            waiting = [n for n in inputs.values() if n is not None and n not in values]
            if waiting:
                stack.extend(waiting)
                continue
            pin_values = {p: (values[n] if n is not None else 0) for p, n in inputs.items()}
            values[current] = cell.functions[pin](pin_values, mask) & mask
            stack.pop()
        return values[net]


# PATCH
# The patch is a short gate-level description: terms are nets that the routed netlist already carries,
# found by their function of named registers and input ports, cells are new gates, spares are gates
# taken from the layout's spare sets, and inputs name the register whose D pin each new net drives.
# old(REGISTER) is the net on that register's D pin before the patch, and net(INSTANCE/PIN) the net on
# a pin. A term net that feeds an instance named after an avoid line is taken only if no other does.
def read_patch(path):
    terms = {}
    cells = []
    inputs = []
    avoid = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        kind, _, rest = line.partition(" ")
        rest = rest.strip()
        if kind == "term":
            name, _, text = rest.partition(" ")
            terms[name] = Expression(text.strip(), f"{path}:{number}")
        elif kind in ("cell", "spare"):
            name, master, *connections = rest.split()
            spare_kind = None
            if kind == "spare":
                if not connections or connections[0] not in ("wide", "general"):
                    sys.exit(f"eco: {path}:{number}: a spare names its kind of set, wide or general")
                spare_kind = connections.pop(0)
            if any("=" not in connection for connection in connections):
                sys.exit(f"eco: {path}:{number}: connections are written PIN=NET")
            cells.append((name, master, dict(connection.split("=", 1) for connection in connections), spare_kind))
        elif kind == "avoid":
            avoid.append(rest)
        elif kind == "input":
            register, source = rest.split()
            inputs.append((register, source))
        else:
            sys.exit(f"eco: {path}:{number}: unread line")
    return terms, cells, inputs, avoid


TOKEN = re.compile(r"\s*(?:(?P<number>0x[0-9a-fA-F]+|\d+)|(?P<name>[A-Za-z_][\w.]*(?:\[\d+\])?)|(?P<operator>==|[!&|()]))")


class Expression:
    """A term: registers, !, &, |, parentheses, and a bus compared with a number."""

    def __init__(self, text, place):
        self.text = text
        self.place = place
        self.tokens = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match or match.end() == position:
                if text[position:].strip():
                    sys.exit(f"eco: {place}: unread term at '{text[position:]}'")
                break
            kind = match.lastgroup
            self.tokens.append((kind, match.group(kind)))
            position = match.end()
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.tokens):
            sys.exit(f"eco: {place}: unread term at token {self.position + 1}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self, value=None):
        kind, text = self.peek()
        if kind is None or (value is not None and text != value):
            sys.exit(f"eco: {self.place}: expected {value or 'more'} in the term")
        self.position += 1
        return kind, text

    def either(self):
        node = self.both()
        while self.peek()[1] == "|":
            self.take("|")
            node = ("or", node, self.both())
        return node

    def both(self):
        node = self.single()
        while self.peek()[1] == "&":
            self.take("&")
            node = ("and", node, self.single())
        return node

    def single(self):
        kind, text = self.peek()
        if text == "!":
            self.take("!")
            return ("not", self.single())
        if text == "(":
            self.take("(")
            node = self.either()
            self.take(")")
            return node
        kind, name = self.take()
        if kind != "name":
            sys.exit(f"eco: {self.place}: expected a register, not {name}")
        if self.peek()[1] == "==":
            self.take("==")
            kind, number = self.take()
            if kind != "number":
                sys.exit(f"eco: {self.place}: a bus is compared with a number")
            return ("equal", name, int(number, 0))
        return ("bit", name)

    def keys(self, buses, node=None):
        node = self.tree if node is None else node
        if node[0] == "bit":
            return {node[1]}
        if node[0] == "equal":
            return set(buses(node[1], self.place))
        return set().union(*(self.keys(buses, child) for child in node[1:]))

    def value(self, buses, rtl, mask, node=None):
        node = self.tree if node is None else node
        if node[0] == "bit":
            return rtl(node[1])
        if node[0] == "equal":
            word = mask
            for index, key in enumerate(buses(node[1], self.place)):
                word &= rtl(key) if (node[2] >> index) & 1 else rtl(key) ^ mask
            if node[2] >> len(buses(node[1], self.place)):
                word = 0
            return word
        if node[0] == "not":
            return self.value(buses, rtl, mask, node[1]) ^ mask
        left = self.value(buses, rtl, mask, node[1])
        right = self.value(buses, rtl, mask, node[2])
        return left & right if node[0] == "and" else left | right


def exhaustive_words(keys):
    size = 1 << len(keys)
    full = (1 << size) - 1
    words = {}
    for index, key in enumerate(keys):
        period = 1 << index
        word = ((1 << period) - 1) << period
        length = 2 * period
        while length < size:
            word |= word << length
            length *= 2
        words[key] = word & full
    return words, full


def read_places(path):
    """Cell origins in um from a DEF, by the netlist's names."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M)
    if not start:
        sys.exit(f"eco: {path} has no COMPONENTS")
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text[start.end():text.index("END COMPONENTS", start.end())]):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def verilog_name(netlist, net):
    if net in netlist.tokens:
        return netlist.tokens[net]
    return net if re.fullmatch(r"[A-Za-z_][\w$]*", net) else "\\" + net + " "


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--changed", required=True, help="compare points that differ, one a line")
    parser.add_argument("--patch", required=True, help="gate-level patch at the changed registers' inputs")
    parser.add_argument("--top", default="arras_gfu")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro", nargs="+", default=[])
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="inputs held at a constant")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--loaded", required=True, help="old nets that gain a load")
    parser.add_argument("--verilog", required=True, help="edited netlist")
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", help="routed layout, for the places of spares and registers")
    parser.add_argument("--branch", help="old nets that only gain pins, one a line")
    parser.add_argument("--cut", help="old nets that lose pins and keep their wiring, each with its lost pins")
    args = parser.parse_args()

    # LIBRARY AND NETLISTS
    masters = set()
    for path in (args.routed, args.patched):
        masters |= set(re.findall(r"^\s*(\w+_ASAP7_\w+|\w+)\s+\\?\S+\s*\(", Path(path).read_text(), re.M))
    terms, patch_cells, inputs, avoid = read_patch(args.patch)
    masters |= {master for _, master, _, _ in patch_cells}
    bodies = read_cells(args.lib, masters)
    cells = {name: Cell(name, body, name in args.macro) for name, body in bodies.items()}
    unknown = sorted({master for _, master, _, _ in patch_cells} - set(cells))
    if unknown:
        sys.exit(f"eco: no library cell {', '.join(unknown)}")
    held = dict(entry.split("=") for entry in args.hold)
    constants = {name: int(value) for name, value in held.items()}
    routed = Netlist(args.routed, args.top, cells, constants)
    patched = Netlist(args.patched, args.top, cells, constants)

    def flop_by_register(netlist):
        table = {}
        for name, (master, pins) in netlist.instances.items():
            if netlist.cells[master].kind == "flop":
                table[register_name(name)] = name
        return table

    routed_flops = flop_by_register(routed)
    patched_flops = flop_by_register(patched)

    # CHANGED REGISTERS
    # The patch must drive exactly the registers whose function changed, and no other.
    changed = set()
    for line in Path(args.changed).read_text().split():
        name, _, point = line.rpartition(":")
        if point != "data":
            sys.exit(f"eco: only register data points are handled, not {line}")
        changed.add(register_name(name))
    patched_registers = [register for register, _ in inputs]
    if changed != set(patched_registers) or len(patched_registers) != len(changed):
        sys.exit("eco: the patch's registers differ from the changed ones: "
                 f"not patched {sorted(changed - set(patched_registers))}, "
                 f"not changed {sorted(set(patched_registers) - changed)}")
    missing = [name for name in changed if name not in routed_flops or name not in patched_flops]
    if missing:
        sys.exit(f"eco: registers not found in both netlists: {', '.join(missing)}")

    # REGISTER VALUES
    # A register's value is its D input. The flops keep the inverse in their state, which the library's
    # next-state function shows.
    def inverted_state(register):
        if register not in routed_flops:
            return False
        master, _ = routed.instances[routed_flops[register]]
        cell = cells[master]
        values = {pin: 0 for pin in cell.inputs}
        values["D"] = 1
        return cell.next_function(values, 1) == 0

    def buses(name, place):
        bits = []
        for register in routed_flops:
            match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", register)
            if match:
                bits.append((int(match.group(1)), register))
        if not bits:
            sys.exit(f"eco: {place}: no register bits of {name}")
        return [register for _, register in sorted(bits)]

    # TERMS
    # A term's net has exactly the term's registers in its support and equals it on every combination
    # of them. Of several such nets, a gate's output is taken before a register's own, so that no
    # register's paths slow down, then one in the old input cones, then the strongest driver by the
    # drive in its cell's name, then the one with fewer loads.
    old_inputs = {register: routed.instances[routed_flops[register]][1].get("D") for register in changed}
    if None in old_inputs.values():
        sys.exit("eco: a changed register has no D pin")
    old_cone = set()
    pending = list(old_inputs.values())
    while pending:
        net = pending.pop()
        if net in old_cone:
            continue
        old_cone.add(net)
        if net in routed.variables or net not in routed.drivers:
            continue
        instance, _ = routed.drivers[net]
        master, pins = routed.instances[instance]
        if routed.cells[master].kind == "logic":
            pending.extend(pins[pin] for pin in routed.cells[master].inputs if pin in pins)

    routed_support = {}
    all_nets = sorted(set(routed.drivers) | set(routed.variables))
    by_support = defaultdict(list)
    for net in all_nets:
        by_support[routed.support(net, routed_support)].append(net)
    def drive(net):
        if net not in routed.drivers:
            return 0
        master = routed.instances[routed.drivers[net][0]][0]
        found = re.search(r"x(\d+)", master.split("_")[0])
        return int(found.group(1)) if found else 0

    # Nets that feed an avoided instance, through gates, back to the registers and ports.
    avoided = set()
    pending = [net for instance, (master, pins) in routed.instances.items()
               if any(instance.startswith(prefix) for prefix in avoid)
               for pin, net in pins.items() if pin not in routed.cells[master].outputs
               and pin.split("[")[0] not in routed.cells[master].output_buses]
    while pending:
        net = pending.pop()
        if net in avoided:
            continue
        avoided.add(net)
        if net in routed.variables or net not in routed.drivers:
            continue
        instance, _ = routed.drivers[net]
        master, pins = routed.instances[instance]
        if routed.cells[master].kind == "logic":
            pending.extend(pins[pin] for pin in routed.cells[master].inputs if pin in pins)
    if avoid and not avoided:
        sys.exit(f"eco: no net feeds {', '.join(avoid)}")

    # PLACES
    # A patch of spares is made in the metal layers alone, so its terms are also ranked by the distance
    # from their driver to the registers that the patch feeds.
    spares_used = any(kind for _, _, _, kind in patch_cells)
    places = {}
    if args.def_file:
        places = read_places(args.def_file)
    elif spares_used:
        sys.exit("eco: a patch of spares needs the routed layout (--def)")
    patched_places = [places[routed_flops[register]] for register, _ in inputs if routed_flops[register] in places]
    patch_centre = (sum(x for x, _ in patched_places) / len(patched_places),
                    sum(y for _, y in patched_places) / len(patched_places)) if patched_places else None

    def distance(net):
        if not spares_used or patch_centre is None or net not in routed.drivers:
            return 0
        place = places.get(routed.drivers[net][0])
        if place is None:
            return 0
        return round(abs(place[0] - patch_centre[0]) + abs(place[1] - patch_centre[1]))

    term_nets = {}
    report_terms = []
    for name, expression in terms.items():
        keys = sorted(expression.keys(buses))
        unknown = [key for key in keys if key not in routed_flops and routed.ports.get(key) != "input"]
        if unknown:
            sys.exit(f"eco: term {name}: no register or input port {', '.join(unknown)}")
        if len(keys) > EXHAUSTIVE_LIMIT:
            sys.exit(f"eco: term {name} has {len(keys)} registers, more than {EXHAUSTIVE_LIMIT}")
        words, full = exhaustive_words(keys)
        rtl = {key: words[key] ^ full if inverted_state(key) else words[key] for key in keys}
        target = expression.value(buses, rtl.__getitem__, full)
        values = {}
        matches = [net for net in by_support.get(frozenset(keys), [])
                   if routed.evaluate(net, values, words.__getitem__, full) == target]
        if not matches:
            sys.exit(f"eco: term {name} ({expression.text}) is carried by no net of the routed netlist")
        matches.sort(key=lambda net: (net in avoided, net in routed.variables, net not in old_cone, distance(net),
                                      -drive(net), len(routed.loads.get(net, [])), net))
        term_nets[name] = matches[0]
        report_terms.append(f"term {name} = {matches[0]} ({len(routed.loads.get(matches[0], []))} loads"
                            + (f", {distance(matches[0])} um from the patched registers" if spares_used else "")
                            + (", feeds an avoided instance" if matches[0] in avoided else "")
                            + f"), also {' '.join(matches[1:6]) or 'none'}")

    # EDITS
    before = {net: set(loads) for net, loads in routed.loads.items()}
    before_drivers = dict(routed.drivers)
    new_cells = []
    new_nets = {}
    for name, master, connections, spare_kind in patch_cells:
        cell = cells[master]
        if cell.kind != "logic" or len(cell.outputs) != 1:
            sys.exit(f"eco: cell {name}: {master} is not a gate with one output")
        if set(connections) != set(cell.inputs):
            sys.exit(f"eco: cell {name}: pins {sorted(connections)} against {sorted(cell.inputs)} of {master}")
        new_nets[name] = f"{args.prefix}_net_{name}"

    def resolve(reference, place):
        match = re.fullmatch(r"old\((.+)\)", reference)
        if match:
            if match.group(1) not in old_inputs:
                sys.exit(f"eco: {place}: {match.group(1)} is not a changed register")
            return old_inputs[match.group(1)]
        match = re.fullmatch(r"net\((.+)/(\w+)\)", reference)
        if match:
            instance, pin = match.groups()
            if instance not in routed.instances or pin not in routed.instances[instance][1]:
                sys.exit(f"eco: {place}: no pin {instance}/{pin}")
            return routed.instances[instance][1][pin]
        if reference in term_nets:
            return term_nets[reference]
        if reference in new_nets:
            return new_nets[reference]
        sys.exit(f"eco: {place}: no term or cell {reference}")

    # SPARES
    # Each spare of the patch is the nearest unused gate of its master: those of the register-width kind
    # all from the one such set nearest the registers that they feed, those of the general kind from any
    # general set. A spare is unused while every input is held by a tie cell.
    chosen = {}
    spare_cells = [(name, master, kind) for name, master, _, kind in patch_cells if kind]
    if spare_cells:
        spare_sets = defaultdict(dict)
        for instance, (master, pins) in routed.instances.items():
            match = re.fullmatch(r"spare_((general|wide)\d+)_\w+", instance)
            if match and cells[master].kind == "logic" and cells[master].inputs:
                spare_sets[match.group(1)][instance] = master
        if not spare_sets:
            sys.exit("eco: the layout holds no spare sets")

        def unused(instance):
            master, pins = routed.instances[instance]
            for pin in cells[master].inputs:
                driver = routed.drivers.get(pins.get(pin))
                if driver is None or cells[routed.instances[driver[0]][0]].inputs:
                    return False
            return True

        def place_of(instance):
            if instance not in places:
                sys.exit(f"eco: {instance} is not placed in {args.def_file}")
            return places[instance]

        targets = {}
        for register, source in inputs:
            if source in new_nets:
                targets.setdefault(source, []).append(place_of(routed_flops[register]))
        for _ in range(len(patch_cells)):
            for name, master, connections, kind in patch_cells:
                for pin, reference in connections.items():
                    if reference in new_nets and name in targets:
                        targets.setdefault(reference, []).extend(targets[name])
        centres = {}
        for name, points in targets.items():
            centres[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        missing = [name for name, _, _ in spare_cells if name not in centres]
        if missing:
            sys.exit(f"eco: spares {', '.join(missing)} feed no patched register")

        def manhattan(a, b):
            return abs(a[0] - b[0]) + abs(a[1] - b[1])

        wide = [(name, master) for name, master, kind in spare_cells if kind == "wide"]
        if wide:
            needed = Counter(master for _, master in wide)
            middle = (sum(centres[name][0] for name, _ in wide) / len(wide),
                      sum(centres[name][1] for name, _ in wide) / len(wide))
            candidates = []
            for set_name, members in spare_sets.items():
                if not set_name.startswith("wide"):
                    continue
                free = Counter(master for instance, master in members.items() if unused(instance))
                if all(free[master] >= count for master, count in needed.items()):
                    points = [place_of(instance) for instance in members]
                    centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                    candidates.append((manhattan(centre, middle), set_name))
            if not candidates:
                sys.exit(f"eco: no register-width set has {dict(needed)} unused")
            _, set_name = min(candidates)
            for name, master in sorted(wide):
                free = [instance for instance, kind in spare_sets[set_name].items()
                        if kind == master and unused(instance) and instance not in chosen.values()]
                chosen[name] = min(free, key=lambda instance: (manhattan(place_of(instance), centres[name]), instance))
        for name, master, kind in spare_cells:
            if kind != "general":
                continue
            free = [instance for set_name, members in spare_sets.items() if set_name.startswith("general")
                    for instance, kind_master in members.items()
                    if kind_master == master and unused(instance) and instance not in chosen.values()]
            if not free:
                sys.exit(f"eco: no unused general spare {master}")
            chosen[name] = min(free, key=lambda instance: (manhattan(place_of(instance), centres[name]), instance))

    taken = []
    for name, master, connections, kind in patch_cells:
        output = next(iter(cells[master].outputs))
        pins = {pin: resolve(reference, f"cell {name}") for pin, reference in connections.items()}
        if kind:
            instance = chosen[name]
            spare_master, old_pins = routed.instances[instance]
            if spare_master != master:
                sys.exit(f"eco: spare {instance} is {spare_master}, not {master}")
            for pin, net in old_pins.items():
                if pin in cells[master].inputs:
                    routed.loads[net].remove((instance, pin))
        else:
            instance = f"{args.prefix}_cell_{name}"
        for pin, net in pins.items():
            routed.loads[net].append((instance, pin))
        pins[output] = new_nets[name]
        routed.instances[instance] = (master, pins)
        routed.drivers[new_nets[name]] = (instance, output)
        if kind:
            distance_um = abs(places[instance][0] - centres[name][0]) + abs(places[instance][1] - centres[name][1])
            taken.append((instance, master, pins, name, distance_um))
        else:
            new_cells.append((instance, master, pins))
    reconnect = []
    for register, source in inputs:
        flop = routed_flops[register]
        net = resolve(source, f"input {register}")
        old = routed.instances[flop][1]["D"]
        routed.instances[flop][1]["D"] = net
        routed.loads[old].remove((flop, "D"))
        routed.loads[net].append((flop, "D"))
        reconnect.append((flop, old, net))
    for name, net in new_nets.items():
        if not routed.loads.get(net):
            sys.exit(f"eco: cell {name} drives nothing")

    # FUNCTION OF THE PATCHED INPUTS
    # A quick compare on drawn patterns against the patched synthesis. The proof follows in the flow.
    mask = (1 << PATTERNS) - 1
    cache = {}

    def assign(key):
        if key not in cache:
            cache[key] = variable_value(key)
        return cache[key]

    edited_values = {}
    patched_values = {}
    for register in sorted(changed):
        edited = routed.evaluate(routed.instances[routed_flops[register]][1]["D"], edited_values, assign, mask)
        expected = patched.evaluate(patched.instances[patched_flops[register]][1]["D"], patched_values, assign,
                                    mask)
        if edited != expected:
            sys.exit(f"eco: the patched input of {register} differs from the patched synthesis on "
                     f"{bin(edited ^ expected).count('1')} of {PATTERNS} patterns")

    # NETS WHOSE PINS CHANGED
    # Counted as sign-off counts them: every new net, every deleted net, and every net that gains or
    # loses a pin.
    created = set(new_nets.values())
    deleted = {net for net in before if net not in routed.drivers and not routed.loads.get(net)
               and net not in routed.ports}
    altered = {net for net, loads in routed.loads.items()
               if net not in created and set(loads) != before.get(net, set())}
    rerouted = sorted(created | altered)
    loaded = sorted(net for net in altered if set(routed.loads[net]) - before.get(net, set()))
    # An old net that only gains pins keeps its wiring and gets a branch; one that loses a pin is routed
    # again whole. In a change of the metal layers alone an old net that loses a pin is cut there instead,
    # and gets a branch too if it also gains one.
    kept_driver = {net for net in altered if before_drivers.get(net) == routed.drivers.get(net)}
    cut = sorted(net for net in kept_driver if before.get(net, set()) - set(routed.loads[net])) if args.cut else []
    branched = sorted(net for net in kept_driver if set(routed.loads[net]) - before.get(net, set())
                      and (args.cut or before.get(net, set()) <= set(routed.loads[net])))

    # ODB EDITS
    def tcl_name(name):
        return "{" + name + "}"

    lines = []
    for flop, old, net in reconnect:
        lines.append(f"eco_disconnect {tcl_name(flop)} D")
    for net in new_nets.values():
        lines.append(f"eco_net {tcl_name(net)}")
    for instance, master, pins in new_cells:
        lines.append(f"eco_cell {tcl_name(instance)} {master}")
    for instance, master, pins, _, _ in taken:
        lines.append(f"eco_take {tcl_name(instance)}")
    for instance, master, pins in new_cells + [entry[:3] for entry in taken]:
        for pin, net in sorted(pins.items()):
            lines.append(f"eco_connect {tcl_name(instance)} {pin} {tcl_name(net)}")
    for flop, old, net in reconnect:
        lines.append(f"eco_connect {tcl_name(flop)} D {tcl_name(net)}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    Path(args.nets).write_text("".join(net + "\n" for net in rerouted))
    Path(args.loaded).write_text("".join(net + "\n" for net in loaded))
    if args.branch:
        Path(args.branch).write_text("".join(
            f"{net} " + " ".join(f"{instance}/{pin}" for instance, pin in sorted(set(routed.loads[net]) - before[net]))
            + "\n" for net in branched))
    if args.cut:
        Path(args.cut).write_text("".join(
            f"{net} " + " ".join(f"{instance}/{pin}" for instance, pin in sorted(before[net] - set(routed.loads[net])))
            + "\n" for net in cut))

    # EDITED NETLIST
    # The routed netlist's text with the register inputs moved and the new cells added, for the proof
    # against the patched RTL ahead of placement.
    text = Path(args.routed).read_text()
    for flop, old, net in reconnect:
        found = list(re.finditer(r"(?<=\s)" + re.escape(verilog_name(routed, flop).strip()) + r"\s*\(", text))
        if len(found) != 1:
            found = list(re.finditer(r"(?<=\s)\\" + re.escape(flop) + r"\s+\(", text))
        if len(found) != 1:
            sys.exit(f"eco: {flop} found {len(found)} times in {args.routed}")
        start = found[0].start()
        end = text.index(";", start)
        statement, count = re.subn(r"\.D\s*\([^()]*\)", f".D({net})", text[start:end])
        if count != 1:
            sys.exit(f"eco: {flop} has {count} D connections in {args.routed}")
        text = text[:start] + statement + text[end:]
    for instance, master, pins, _, _ in taken:
        found = list(re.finditer(r"(?<=\s)" + re.escape(master) + r"\s+" + re.escape(instance) + r"\s*\(", text))
        if len(found) != 1:
            sys.exit(f"eco: spare {instance} found {len(found)} times in {args.routed}")
        start = found[0].start()
        end = text.index(";", start)
        connections = ",\n    ".join(f".{pin}({verilog_name(routed, net)})" for pin, net in sorted(pins.items()))
        text = text[:start] + f"{master} {instance} ({connections})" + text[end:]
    # The new wires are declared ahead of their first use, right after the port list.
    module = re.search(r"\bmodule\s+%s\b" % re.escape(args.top), text)
    header = text.index(";", module.end()) + 1
    end = text.index("endmodule", module.end())
    declarations = "".join(f"\n wire {net};" for net in new_nets.values())
    added = []
    for instance, master, pins in new_cells:
        connections = ",\n    ".join(f".{pin}({verilog_name(routed, net)})" for pin, net in sorted(pins.items()))
        added.append(f" {master} {instance} ({connections});\n")
    text = text[:header] + declarations + text[header:end] + "".join(added) + text[end:]
    Path(args.verilog).write_text(text)

    # FIGURES
    added_by_master = Counter(master for _, master, _ in new_cells)
    report = [
        f"eco: {len(changed)} changed registers: {' '.join(sorted(changed))}",
        f"eco: {len(reconnect)} register inputs reconnected",
        f"eco: {len(new_cells)} cells added" + (": " if new_cells else "")
        + ", ".join(f"{n} {m}" for m, n in sorted(added_by_master.items())),
        f"eco: {len(taken)} spares taken" + (": " if taken else "")
        + ", ".join(f"{instance} as {name} {distance_um:.1f} um from its registers"
                    for instance, _, _, name, distance_um in taken),
        "eco: 0 cells removed, 0 cells resized",
        f"eco: {len(rerouted) + len(deleted)} nets changed: {len(created)} created, {len(deleted)} deleted, "
        f"{len(altered)} gain or lose a pin",
        f"eco: {len(loaded)} old nets gain a load"
        + (f", {len(branched)} of them only gain pins and get a branch" if args.branch and not args.cut else "")
        + (f", {len(branched)} of them get a branch" if args.cut else ""),
    ]
    if args.cut:
        report.append(f"eco: {len(cut)} old nets lose a pin and are cut there, {len(set(cut) - set(branched))} "
                      "of them with nothing to route")
    report += report_terms
    report += [f"added {instance} {master} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
               for instance, master, pins in new_cells]
    report += [f"input {flop} from {old} to {net}" for flop, old, net in reconnect]
    report += [f"loaded {net}" for net in loaded]
    report += [f"rerouted {net}" for net in rerouted]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:(8 if args.cut else 7) + len(report_terms)]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
