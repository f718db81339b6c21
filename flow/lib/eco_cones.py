"""Fan-in cones of an ECO's changed registers, taken from a synthesized netlist.

The layout's ECO stage reads the Tcl that this writes and builds the cones in
the routed database. A cone runs back from a register's D pin through
combinational cells to register outputs, ports and constants, which are its
leaves. Registers are matched by their RTL names, without the suffix that
synthesis appends, since gate and net names differ from one synthesis to the
next.

With the released layout's netlist given, a cone also stops at any net whose
function the layout already has. Both netlists are simulated on the same
random values of their registers and ports, and a net of the cone is taken
from the layout where a layout net gives the same values from the same
registers and ports. Constant nets are never taken. The sign-off equivalence
check proves the result, so a chance match would show there.
"""

import argparse
import gzip
import random
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def register_name(instance):
    return instance.split("$")[0]


def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def is_register(master):
    return re.match(r"(DFF|SDF)", master) is not None


def parse(path):
    text = open(path).read()
    ports = set()
    for direction, high, low, name in PORT.findall(text):
        if direction != "input":
            continue
        if high:
            for bit in range(int(low), int(high) + 1):
                ports.add(f"{name}[{bit}]")
        else:
            ports.add(name)
    cells = {}
    for master, name, body in CELL.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = (master, dict(PIN.findall(body)))
    return ports, cells


PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*$")


def liberty_functions(paths):
    functions = {}
    for path in paths:
        text = gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
        cell = pin = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


def leaf_value(key):
    return random.Random(key).getrandbits(PATTERNS)


class Simulation:
    """Values and supports of a netlist's nets, from its register outputs and ports."""

    def __init__(self, ports, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
        self.leaves = {}
        self.memo = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = len(self.leaves)
        return leaf_value(key), 1 << self.leaves[key]

    def source(self, net):
        if re.fullmatch(r"1'b[01]", net):
            return (MASK if net.endswith("1") else 0), 0
        if net not in self.driver:
            return self.leaf("port:" + net)
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if is_register(master):
            return self.leaf("register:" + register_name(name))
        if master not in self.functions or pin not in self.functions[master]:
            return self.leaf("cell:" + name + "/" + pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.source(top)
            if leaf is not None:
                self.memo[top] = leaf
                stack.pop()
                continue
            name, pin = self.driver[top]
            inputs = {key: value for key, value in self.cells[name][1].items() if key not in OUTPUTS}
            waiting = [value for value in inputs.values() if value not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            values = {key: self.memo[value][0] for key, value in inputs.items()}
            support = 0
            for value in inputs.values():
                support |= self.memo[value][1]
            result = eval(self.functions[self.cells[name][0]][pin], {}, values) & MASK
            self.memo[top] = (result, support)
            stack.pop()
        return self.memo[net]


def layout_functions(path, functions, leaves):
    """The released layout's nets by value and support, the nets that cells drive first."""
    ports, cells = parse(path)
    simulation = Simulation(ports, cells, functions)
    simulation.leaves = leaves
    table = {}
    for net, (name, pin) in simulation.driver.items():
        if not SIMPLE_NAME.match(net) or is_register(cells[name][0]):
            continue
        value, support = simulation.value(net)
        if value in (0, MASK):
            continue
        buffered = re.match(r"(BUF|HB|DLY)", cells[name][0]) is not None
        key = (value, support)
        if key not in table or (table[key][1] and not buffered):
            table[key] = (net, buffered)
    return {key: net for key, (net, buffered) in table.items()}


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--base", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--registers", required=True, help="names of the registers whose next state changed, * the only wildcard")
    parser.add_argument("--prefix", required=True, help="prefix of the new cells' and nets' names")
    parser.add_argument("--layout", help="netlist of the released layout, whose nets the cones may take")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files with the cells' functions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, cells = parse(args.netlist)
    _, base_cells = parse(args.base)
    base_registers = {register_name(name) for name, (master, _) in base_cells.items() if is_register(master)}

    driver = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    registers = {name for name, (master, _) in cells.items() if is_register(master)}
    new_registers = sorted(name for name in registers if register_name(name) not in base_registers)
    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [pattern for pattern in patterns if pattern]
    changed = set(new_registers)
    for pattern in patterns:
        matched = [name for name in registers if matches(register_name(name), pattern)]
        if not matched:
            sys.exit(f"no register of {args.netlist} matches {pattern}")
        changed.update(matched)
    removed = sorted(base_registers - {register_name(name) for name in registers})
    if removed:
        sys.exit(f"registers of the frozen netlist are gone: {removed[:10]}")

    # LAYOUT NETS
    simulation = None
    existing = {}
    if args.layout:
        functions = liberty_functions(args.liberty)
        simulation = Simulation(ports, cells, functions)
        existing = layout_functions(args.layout, functions, simulation.leaves)

    # CONES
    cone = set()
    leaves = {}
    stack = [cells[name][1]["D"] for name in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"1'b[01]", net):
            leaves[net] = ("const", net[-1])
            continue
        if net not in driver:
            if net not in ports:
                sys.exit(f"net {net} has no driver and is no input port")
            leaves[net] = ("port", net)
            continue
        name, pin = driver[net]
        master, pins = cells[name]
        if is_register(master):
            leaves[net] = ("register", register_name(name), pin)
            continue
        if master.startswith("ICG"):
            sys.exit(f"the cone reaches the clock gate {name}")
        if simulation:
            key = simulation.value(net)
            if key in existing:
                leaves[net] = ("existing", existing[key])
                continue
        cone.add(name)
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUTS:
                stack.append(input_net)

    # A new register may feed only the cones and changed registers.
    for name in new_registers:
        output = cells[name][1].get("QN")
        for load, pin in loads.get(output, []):
            if load not in cone and not (load in changed and pin == "D"):
                sys.exit(f"new register {name} feeds {load}/{pin}, outside the changed cones")

    # NAMES IN THE DATABASE
    inner = {}
    for name in sorted(cone):
        for pin, net in cells[name][1].items():
            if pin in OUTPUTS and net not in leaves:
                inner.setdefault(net, f"{args.prefix}net_{len(inner)}")

    def reference(net):
        if net in leaves:
            return " ".join(leaves[net])
        return f"net {inner[net]}"

    with open(args.out, "w") as out:
        out.write(f"# Written by flow/lib/eco_cones.py from {args.netlist}.\n")
        out.write(f"set cone_registers_changed {len(changed)}\n")
        out.write("set cone_cells {\n")
        for index, name in enumerate(sorted(cone)):
            master, pins = cells[name]
            terms = []
            for pin, net in sorted(pins.items()):
                if pin in OUTPUTS and net not in inner:
                    continue
                terms.append(f"{pin} {tcl_word(reference(net))}")
            out.write(f"  {{{args.prefix}cell_{index} {master} {{{' '.join(terms)}}}}}\n")
        out.write("}\n")
        out.write("set cone_registers {\n")
        for name in sorted(changed):
            master, pins = cells[name]
            state = "new" if name in new_registers else "changed"
            clock = cells_sharing_clock(cells, pins["CLK"], base_registers) if state == "new" else []
            out.write(f"  {{{tcl_word(name)} {master} {state} {tcl_word(reference(pins['D']))} "
                      f"{tcl_word(' '.join(tcl_word(sibling) for sibling in clock))}}}\n")
        out.write("}\n")
        # Outputs of new registers that the cones read.
        out.write("set cone_register_outputs {\n")
        for name in new_registers:
            output = cells[name][1]["QN"]
            if output in leaves:
                out.write(f"  {{{tcl_word(register_name(name))} QN}}\n")
        out.write("}\n")
    taken = sum(1 for leaf in leaves.values() if leaf[0] == "existing")
    print(f"{len(changed)} registers ({len(new_registers)} new), {len(cone)} cone cells, {len(leaves)} leaves, "
          f"{taken} of them nets of the released layout")


def cells_sharing_clock(cells, clock_net, base_registers):
    siblings = []
    for name, (master, pins) in cells.items():
        if is_register(master) and pins.get("CLK") == clock_net and register_name(name) in base_registers:
            siblings.append(register_name(name))
    if not siblings:
        sys.exit(f"no register of the frozen netlist shares the clock net {clock_net}")
    return sorted(siblings)


if __name__ == "__main__":
    main()
