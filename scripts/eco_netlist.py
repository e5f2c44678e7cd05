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
        instances[plain(name)] = (master, pins)
    return ports, instances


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
        self.ports, self.instances = read_netlist(path, top)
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


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--changed", required=True, help="compare points that differ, one a line")
    parser.add_argument("--top", default="arras_gfu")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro", nargs="+", default=[])
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="inputs held at a constant")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # LIBRARY AND NETLISTS
    masters = set()
    for path in (args.routed, args.patched):
        masters |= set(re.findall(r"^\s*(\w+_ASAP7_\w+|\w+)\s+\\?\S+\s*\(", Path(path).read_text(), re.M))
    bodies = read_cells(args.lib, masters)
    cells = {name: Cell(name, body, name in args.macro) for name, body in bodies.items()}
    held = dict(entry.split("=") for entry in args.hold)
    constants = {name: int(value) for name, value in held.items()}
    routed = Netlist(args.routed, args.top, cells, constants)
    patched = Netlist(args.patched, args.top, cells, constants)

    # CHANGED REGISTERS
    changed = []
    for line in Path(args.changed).read_text().split():
        name, _, point = line.rpartition(":")
        if point != "data":
            sys.exit(f"eco: only register data points are handled, not {line}")
        changed.append(register_name(name))
    if not changed:
        sys.exit("eco: no changed register")

    def flop_by_register(netlist):
        table = {}
        for name, (master, pins) in netlist.instances.items():
            if netlist.cells[master].kind == "flop":
                table[register_name(name)] = name
        return table

    routed_flops = flop_by_register(routed)
    patched_flops = flop_by_register(patched)
    missing = [name for name in changed if name not in routed_flops or name not in patched_flops]
    if missing:
        sys.exit(f"eco: registers not found in both netlists: {', '.join(missing)}")

    # FUNCTIONS OF THE ROUTED NETLIST
    mask = (1 << PATTERNS) - 1
    cache = {}

    def assign(key):
        if key not in cache:
            cache[key] = variable_value(key)
        return cache[key]

    routed_values = {}
    signatures = defaultdict(list)
    for net in sorted(set(routed.drivers) | set(routed.variables)):
        signatures[routed.evaluate(net, routed_values, assign, mask)].append(net)
    routed_support = {}
    patched_support = {}

    # An equal pattern signature is confirmed on every input combination of the support, when the
    # support is small enough. Otherwise the cell is copied.
    def same_function(new_net, old_net):
        support = patched.support(new_net, patched_support)
        if support != routed.support(old_net, routed_support) or len(support) > EXHAUSTIVE_LIMIT:
            return False
        order = sorted(support)
        size = 1 << len(order)
        full = (1 << size) - 1
        exhaustive = {}
        for index, key in enumerate(order):
            period = 1 << index
            word = ((1 << period) - 1) << period
            length = 2 * period
            while length < size:
                word |= word << length
                length *= 2
            exhaustive[key] = word & full
        take = exhaustive.__getitem__
        return patched.evaluate(new_net, {}, take, full) == routed.evaluate(old_net, {}, take, full)

    # Of several nets with one function, such as the branches of a buffer tree, the one that the old cone
    # of a changed register used is taken first, since it runs where the new cells will be placed.
    old_cone = set()
    pending = [routed.instances[routed_flops[register]][1].get("D") for register in changed]
    while pending:
        net = pending.pop()
        if net is None or net in old_cone:
            continue
        old_cone.add(net)
        if net in routed.variables or net not in routed.drivers:
            continue
        instance, _ = routed.drivers[net]
        master, pins = routed.instances[instance]
        if routed.cells[master].kind == "logic":
            pending.extend(pins[pin] for pin in routed.cells[master].inputs if pin in pins)
    for value, nets in signatures.items():
        nets.sort(key=lambda net: net not in old_cone)

    patched_values = {}
    mapping = {}
    new_cells = []
    new_nets = []

    def build(net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in mapping:
                pending.pop()
                continue
            value = patched.evaluate(current, patched_values, assign, mask)
            match = next((old for old in signatures.get(value, []) if same_function(current, old)), None)
            if match is not None:
                mapping[current] = match
                pending.pop()
                continue
            driver = patched.drivers.get(current)
            if driver is None:
                sys.exit(f"eco: net {current} of the patched netlist has no driver and no match")
            instance, output = driver
            master, pins = patched.instances[instance]
            if patched.cells[master].kind != "logic":
                sys.exit(f"eco: {instance} ({master}) would have to be copied, which is not a gate")
            waiting = [pins[p] for p in patched.cells[master].inputs if p in pins and pins[p] not in mapping]
            if waiting:
                pending.extend(waiting)
                continue
            name = f"{args.prefix}_cell_{len(new_cells)}"
            new_net = f"{args.prefix}_net_{len(new_nets)}"
            new_nets.append(new_net)
            connections = {p: mapping[pins[p]] for p in patched.cells[master].inputs if p in pins}
            connections[output] = new_net
            new_cells.append((name, master, connections, instance))
            mapping[current] = new_net
            pending.pop()

    # CONES OF THE CHANGED REGISTERS
    # Each changed register's new fan-in cone is copied from the patched synthesis, down to the nets that
    # the routed netlist already carries.
    reconnect = []
    for register in changed:
        old_instance = routed_flops[register]
        new_instance = patched_flops[register]
        old_master, old_pins = routed.instances[old_instance]
        new_master, new_pins = patched.instances[new_instance]
        if "D" not in old_pins or "D" not in new_pins:
            sys.exit(f"eco: {register} has no D pin in one netlist")
        build(new_pins["D"])
        if mapping[new_pins["D"]] != old_pins["D"]:
            reconnect.append((old_instance, "D", old_pins["D"], mapping[new_pins["D"]]))

    # GATES LEFT WITHOUT LOADS
    loads = {net: set(entries) for net, entries in routed.loads.items()}
    for instance, pin, old_net, new_net in reconnect:
        loads[old_net].discard((instance, pin))
    for name, master, connections, _ in new_cells:
        for pin, net in connections.items():
            if pin in cells[master].inputs:
                loads.setdefault(net, set()).add((name, pin))
    removed = []
    candidates = [net for _, _, net, _ in reconnect]
    while candidates:
        net = candidates.pop()
        if loads.get(net) or routed.ports.get(net) == "output" or net not in routed.drivers:
            continue
        instance, _ = routed.drivers[net]
        master, pins = routed.instances[instance]
        if routed.cells[master].kind != "logic" or instance in removed:
            continue
        outputs = [pins[p] for p in routed.cells[master].outputs if p in pins]
        if any(loads.get(n) or routed.ports.get(n) == "output" for n in outputs):
            continue
        removed.append(instance)
        for pin in routed.cells[master].inputs:
            if pin in pins:
                loads[pins[pin]].discard((instance, pin))
                candidates.append(pins[pin])

    # NETS WHOSE PINS CHANGED
    touched = set()
    for instance, pin, old_net, new_net in reconnect:
        touched |= {old_net, new_net}
    for name, master, connections, _ in new_cells:
        touched |= set(connections.values())
    for instance in removed:
        touched |= set(routed.instances[instance][1].values())
    deleted = {net for net in touched if net not in new_nets and not loads.get(net)
               and (net not in routed.drivers or routed.drivers[net][0] in removed)
               and net not in routed.ports}
    rerouted = sorted(touched - deleted - set(routed.constants))

    # ODB EDITS
    def tcl_name(name):
        return "{" + name + "}"

    lines = ["set block [ord::get_db_block]"]
    for instance, pin, old_net, new_net in reconnect:
        lines.append(f"eco_disconnect {tcl_name(instance)} {pin}")
    for net in new_nets:
        lines.append(f"eco_net {tcl_name(net)}")
    for name, master, connections, _ in new_cells:
        lines.append(f"eco_cell {tcl_name(name)} {master}")
    for name, master, connections, _ in new_cells:
        for pin, net in sorted(connections.items()):
            lines.append(f"eco_connect {tcl_name(name)} {pin} {tcl_name(net)}")
    for instance, pin, old_net, new_net in reconnect:
        lines.append(f"eco_connect {tcl_name(instance)} {pin} {tcl_name(new_net)}")
    for instance in removed:
        lines.append(f"eco_remove {tcl_name(instance)}")
    for net in sorted(deleted):
        lines.append(f"eco_remove_net {tcl_name(net)}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    Path(args.nets).write_text("".join(net + "\n" for net in rerouted))

    # FIGURES
    added_by_master = Counter(master for _, master, _, _ in new_cells)
    removed_by_master = Counter(routed.instances[name][0] for name in removed)
    report = [
        f"eco: {len(changed)} changed registers: {' '.join(changed)}",
        f"eco: {len(reconnect)} register inputs reconnected",
        f"eco: {len(new_cells)} cells added: " + ", ".join(f"{n} {m}" for m, n in sorted(added_by_master.items())),
        f"eco: {len(removed)} cells removed: " + ", ".join(f"{n} {m}" for m, n in sorted(removed_by_master.items())),
        f"eco: {len(new_nets)} nets added, {len(deleted)} nets removed, {len(rerouted)} nets whose pins changed",
        f"eco: {sum(1 for net, old in mapping.items() if not old.startswith(args.prefix + '_'))} nets of the "
        "patched synthesis matched by function in the routed netlist",
    ]
    report += [f"added {name} {master} copies {source}" for name, master, _, source in new_cells]
    report += [f"removed {name} {routed.instances[name][0]}" for name in removed]
    report += [f"rerouted {net}" for net in rerouted]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:6]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
