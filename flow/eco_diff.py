#!/usr/bin/env python3
# Functional ECO patch from two synthesized netlists

import argparse
import glob
import gzip
import hashlib
import re
import subprocess
import sys
import tempfile
import threading

sys.setrecursionlimit(1000000)

CELL_RE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
PIN_RE = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)")
PORT_RE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);")
TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+")


EXIT = [1]


def fail(message):
    print(f"eco_diff: FAIL {message}")
    raise SystemExit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    """Register name without the suffix that synthesis gives its flop type"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


# Read pin directions from the LEF files
def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                    directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# Split a connection into its bit nets, most significant first
def bit_nets(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    nets = []
    for token in TOKEN_RE.findall(text):
        if "'" in token:
            width, value = token.split("'")
            base = 2 if value[0] == "b" else 16
            number = int(value[1:], base)
            nets.extend(f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width))))
        else:
            nets.append(plain(token))
    return nets


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.read(path, directions)

    def read(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in text.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            words = statement.split(" ", 2)
            if words[0] in ("module", "endmodule", "wire", "assign"):
                if words[0] == "assign":
                    fail(f"{path}: assign statements are not read")
                continue
            if words[0] in ("input", "output"):
                port = PORT_RE.match(statement + ";")
                kind, high, low, name = port.groups()
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            if words[0] == "endmodule":
                continue
            if len(words) < 3:
                fail(f"{path}: unread statement '{statement[:80]}'")
            master, name, rest = words[0], plain(words[1]), words[2]
            if master not in directions:
                fail(f"{path}: no LEF view of {master} ({name})")
            pins = {}
            for pin, connection in PIN_RE.findall(rest):
                pins[pin] = bit_nets(connection)
            self.cells[name] = (master, pins)
            for pin, nets in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                for bit, net in enumerate(nets):
                    if direction == "OUTPUT":
                        if net in self.driver:
                            fail(f"{path}: net {net} has two drivers")
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, bit))


# Match a name against patterns in which * is the only wildcard
def matcher(patterns):
    expressions = [re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
                   for pattern in patterns]
    return lambda name: any(expression.match(name) for expression in expressions)


# Name a cell's function without its drive strength and threshold voltage
def function_of(master):
    return re.sub(r"x[0-9p]+_ASAP7_75t_[A-Z]+$", "", master)


# Classify masters
def kind_of(master):
    if master.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "register"
    return "logic"


class Cones:
    """Structural signature of every net: its driver and, through logic, its leaves"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        netlist = self.netlist
        if net.startswith("1'b"):
            return f"constant {net[-1]}"
        if net in netlist.inputs:
            return f"port {net}"
        if net not in netlist.driver:
            return f"undriven {net}"
        name, pin, bit = netlist.driver[net]
        master, _ = netlist.cells[name]
        kind = kind_of(master)
        if kind == "register":
            return f"register {register_name(name)} {pin}"
        if kind == "macro":
            return f"macro {name} {pin}[{bit}]"
        if kind == "gate":
            return f"gate {name}"
        return None

    def signature(self, net):
        # Walk the cone without recursion, since logic can be thousands of gates deep
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            text = self.leaf(top)
            if text is None:
                name, pin, _ = self.netlist.driver[top]
                master, pins = self.netlist.cells[name]
                inputs = [(input_pin, pins[input_pin][0]) for input_pin in sorted(pins)
                          if DIRECTIONS[master].get(input_pin) != "OUTPUT"]
                pending = [input_net for _, input_net in inputs if input_net not in self.memo]
                if pending:
                    stack.extend(pending)
                    continue
                text = f"{function_of(master)}.{pin}(" + ",".join(f"{input_pin}={self.memo[input_net]}"
                                                      for input_pin, input_net in inputs) + ")"
            self.memo[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


class Reach:
    """Whether a net's cone reads any register that a test selects"""

    def __init__(self, netlist, selected):
        self.netlist = netlist
        self.selected = selected
        self.memo = {}

    def reaches(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            netlist = self.netlist
            value = None
            if top.startswith("1'b") or top in netlist.inputs or top not in netlist.driver:
                value = False
            else:
                name, pin, _ = netlist.driver[top]
                master, pins = netlist.cells[name]
                kind = kind_of(master)
                if kind == "register":
                    value = self.selected(register_name(name))
                elif kind != "logic":
                    value = False
                else:
                    inputs = [pins[input_pin][0] for input_pin in pins
                              if DIRECTIONS[master].get(input_pin) != "OUTPUT"]
                    pending = [input_net for input_net in inputs if input_net not in self.memo]
                    if pending:
                        stack.extend(pending)
                        continue
                    value = any(self.memo[input_net] for input_net in inputs)
            self.memo[top] = value
            stack.pop()
        return self.memo[net]


# Read the logic function of every output pin from the Liberty files
# Functions are kept by the cell's function name, since the drive strengths and
# threshold voltages of one function share them.
def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                match = re.match(r"\s*cell\s*\((\S+)\)", line)
                if match:
                    cell = without_threshold(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\((\S+)\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = python_function(match.group(1))
    return functions


def without_threshold(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def python_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    expression = re.sub(r"\b1\b", "mask", expression)
    return eval(f"lambda mask, {', '.join(names) if names else '_'}: mask & ({expression})"), names


class Values:
    """Bit-parallel simulation of every net under random values of the cone leaves

    A leaf takes the same values in every netlist, drawn from its name, so equal
    values mean the same function of the registers, ports and macros, up to the
    patterns drawn."""

    def __init__(self, netlist, functions, width, bias=0):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.bias = bias
        self.mask = (1 << width) - 1
        self.memo = {}

    # Draw a leaf's patterns, with ones at 1/2^bias of them for a positive bias,
    # and zeros so for a negative one
    def random(self, text):
        words = max(1, abs(self.bias))
        drawn = hashlib.shake_128(text.encode()).digest(words * self.width // 8)
        parts = [int.from_bytes(drawn[index * self.width // 8:(index + 1) * self.width // 8], "little")
                 for index in range(words)]
        value = parts[0]
        for part in parts[1:]:
            value = value & part if self.bias > 0 else value | part
        return value

    def leaf(self, net):
        netlist = self.netlist
        if net.startswith("1'b"):
            return self.mask if net[-1] == "1" else 0
        if net in netlist.inputs:
            return self.random(f"port {net}")
        if net not in netlist.driver:
            return self.random(f"undriven {net}")
        name, pin, bit = netlist.driver[net]
        master, _ = netlist.cells[name]
        kind = kind_of(master)
        if kind == "register":
            value = self.random(f"register {register_name(name)}")
            return value if pin.startswith("Q") and not pin.startswith("QN") else self.mask ^ value
        if kind == "macro":
            return self.random(f"macro {name} {pin}[{bit}]")
        if kind == "gate":
            return self.random(f"gate {name}")
        return None

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            value = self.leaf(top)
            if value is None:
                name, pin, _ = self.netlist.driver[top]
                master, pins = self.netlist.cells[name]
                cell = self.functions.get(without_threshold(master), {})
                if pin not in cell:
                    fail(f"{self.netlist.path}: no Liberty function of {master} pin {pin}")
                function, inputs = cell[pin]
                nets = [pins[input_pin][0] if input_pin in pins else "1'b0" for input_pin in inputs]
                pending = [input_net for input_net in nets if input_net not in self.memo]
                if pending:
                    stack.extend(pending)
                    continue
                value = function(self.mask, *[self.memo[input_net] for input_net in nets]) if inputs else function(self.mask, 0)
            self.memo[top] = value
            stack.pop()
        return self.memo[net]

    def mixed(self, value, least):
        ones = bin(value).count("1")
        return least <= ones <= self.width - least


class Term:
    """SMT-LIB term that the Liberty functions can be evaluated on"""

    def __init__(self, text):
        self.text = text

    def __and__(self, other):
        return self if isinstance(other, int) else Term(f"(and {self.text} {other.text})")

    __rand__ = __and__

    def __or__(self, other):
        return Term(f"(or {self.text} {other.text})")

    def __xor__(self, other):
        return Term(f"(xor {self.text} {other.text})")

    def __invert__(self):
        return Term(f"(not {self.text})")


class Formulas:
    """SMT-LIB definitions of the cones of one netlist, over leaves named as Values names them"""

    def __init__(self, netlist, functions, prefix, leaves, lines):
        self.netlist = netlist
        self.functions = functions
        self.prefix = prefix
        self.leaves = leaves
        self.lines = lines
        self.memo = {}

    def leaf_term(self, text, inverted=False):
        if text not in self.leaves:
            self.leaves[text] = f"leaf_{len(self.leaves)}"
            self.lines.append(f"(declare-const {self.leaves[text]} Bool)")
        return f"(not {self.leaves[text]})" if inverted else self.leaves[text]

    def leaf(self, net):
        netlist = self.netlist
        if net.startswith("1'b"):
            return "true" if net[-1] == "1" else "false"
        if net in netlist.inputs:
            return self.leaf_term(f"port {net}")
        if net not in netlist.driver:
            return self.leaf_term(f"undriven {net}")
        name, pin, bit = netlist.driver[net]
        master, _ = netlist.cells[name]
        kind = kind_of(master)
        if kind == "register":
            return self.leaf_term(f"register {register_name(name)}", not (pin.startswith("Q") and not pin.startswith("QN")))
        if kind == "macro":
            return self.leaf_term(f"macro {name} {pin}[{bit}]")
        if kind == "gate":
            return self.leaf_term(f"gate {name}")
        return None

    def term(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            text = self.leaf(top)
            if text is None:
                name, pin, _ = self.netlist.driver[top]
                master, pins = self.netlist.cells[name]
                function, inputs = self.functions[without_threshold(master)][pin]
                nets = [pins[input_pin][0] if input_pin in pins else "1'b0" for input_pin in inputs]
                pending = [input_net for input_net in nets if input_net not in self.memo]
                if pending:
                    stack.extend(pending)
                    continue
                expression = function(-1, *[Term(self.memo[input_net]) for input_net in nets]) if inputs else function(-1, 0)
                if isinstance(expression, int):
                    expression = Term("true" if expression else "false")
                text = f"{self.prefix}{len(self.memo)}"
                self.lines.append(f"(define-fun {text} () Bool {expression.text})")
            self.memo[top] = text
            stack.pop()
        return self.memo[net]


# Prove pairs of cones equal with the SMT solver
# The answers come back in order: unsat proves a pair equal, and sat or unknown
# (the time limit) takes the endpoint as changed.
def prove_equal(pairs, first, second, functions, seconds):
    if not pairs:
        return []
    lines = ["(set-option :print-success false)", f"(set-option :timeout {seconds * 1000})"]
    leaves = {}
    first_formulas = Formulas(first, functions, "first_", leaves, lines)
    second_formulas = Formulas(second, functions, "second_", leaves, lines)
    checks = []
    for first_net, second_net in pairs:
        new_term = first_formulas.term(first_net)
        old_term = second_formulas.term(second_net)
        checks.append(f"(push 1)\n(assert (distinct {new_term} {old_term}))\n(check-sat)\n(pop 1)")
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write("\n".join(lines + checks) + "\n")
        path = handle.name
    result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
    answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
    if len(answers) != len(pairs):
        fail(f"the SMT solver gave {len(answers)} answers to {len(pairs)} questions: {result.stderr.strip()[:200]}")
    return [answer == "unsat" for answer in answers]


# List the endpoints of a netlist: register, gate and macro inputs, and outputs
def endpoints(netlist):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        kind = kind_of(master)
        if kind == "logic":
            continue
        key_name = register_name(name) if kind == "register" else name
        for pin, nets in pins.items():
            if DIRECTIONS[master].get(pin) == "OUTPUT" or pin in CLOCK_PINS:
                continue
            for bit, net in enumerate(nets):
                found[(key_name, pin, bit)] = (name, net)
    for port in netlist.outputs:
        found[("port", port, 0)] = (None, port)
    return found


# Unit of a cell name, with the port index as a wildcard
def unit_of(name):
    parts = name.split(".")
    depth = 2 if parts[0].startswith("g_") else 1
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:depth])) if len(parts) > depth else "top"


# Endpoints whose function changed, and the layout's nets by function
# An endpoint is kept when its cone in the changed netlist computes what it
# computes in the frozen one. A cone whose patterns are nearly all equal (a
# wide compare, a constant) is drawn again with biased patterns, and one that
# they leave nearly constant too is judged as --match structure judges it.
# The layout may differ from the frozen netlist where the flow inserted logic
# (the scan outputs), and such endpoints are kept. Nets of the layout serve a copied cone wherever they compute one
# of its nets, so the copy stops at the first gate that the layout already has.
def function_match(args, old, new, layout, old_ends, new_ends, added, in_unit, new_reach, old_reach,
                   old_cones, new_cones):
    liberty_files = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]
    if not liberty_files:
        fail("no Liberty file found")
    functions = read_functions(liberty_files)
    FUNCTIONS.update(functions)
    print(f"eco_diff: functions of {len(functions)} cells from {len(liberty_files)} Liberty files")
    least = 16
    old_values = Values(old, functions, args.patterns)
    new_values = Values(new, functions, args.patterns)
    layout_values = Values(layout, functions, args.patterns)
    layout_ends = endpoints(layout)

    # Draw biased patterns for cones that the even ones leave nearly constant
    biased = [(Values(new, functions, args.patterns, bias), Values(old, functions, args.patterns, bias))
              for bias in (2, -2, 3, -3, 4, -4, 6, -6)]

    changed = []
    units = {}
    layout_differs = 0
    added_reach = Reach(new, lambda name: name in added)
    questions = []
    for key, (name, net) in sorted(new_ends.items()):
        unit = "ports" if key[0] == "port" else unit_of(key[0])
        counts = units.setdefault(unit, [0, 0, 0, 0])
        counts[0] += 1
        if key[0] in added:
            changed.append(key)
            counts[1] += 1
            continue
        if key not in layout_ends:
            fail(f"endpoint {key} of a kept cell is not in the layout")
        old_net = old_ends[key][1]
        new_value = new_values.value(net)
        old_value = old_values.value(old_net)
        if old_value != layout_values.value(layout_ends[key][1]):
            layout_differs += 1
        differs = new_value != old_value
        mixed = new_values.mixed(new_value, least)
        for new_biased, old_biased in biased:
            if differs or mixed:
                break
            value = new_biased.value(net)
            differs = value != old_biased.value(old_net)
            mixed = new_biased.mixed(value, least)
        if differs:
            changed.append(key)
            counts[1] += 1
            continue

        # Prove the endpoints whose patterns could hide a change
        # Equal patterns miss a change that shows only under a rare condition, so
        # a cone of a changed unit, or one that reads a changed or new register,
        # is proved unless it is the same gate for gate.
        suspect = (not mixed or (key[0] != "port" and in_unit(key[0])) or added_reach.reaches(net)
                   or new_reach.reaches(net) or old_reach.reaches(old_net))
        if suspect and new_cones.signature(net) != old_cones.signature(old_net):
            questions.append((key, net, old_net))
        else:
            counts[3] += 1
    print(f"eco_diff: {len(questions)} endpoints with equal patterns to prove")
    proved = prove_equal([(net, old_net) for _, net, old_net in questions], new, old, functions, 20)
    for (key, _, _), equal in zip(questions, proved):
        counts = units["ports" if key[0] == "port" else unit_of(key[0])]
        if equal:
            counts[3] += 1
        else:
            changed.append(key)
            counts[2] += 1
    changed.sort()
    print("eco_diff: unit                           endpoints  patterns  proof  kept")
    for unit, (total, function, proof, same) in sorted(units.items()):
        if function or proof:
            print(f"eco_diff: {unit:<30} {total:>9} {function:>9} {proof:>6} {same:>5}")
    print(f"eco_diff: {len(added)} registers added, {len(changed)} of {len(new_ends)} endpoints changed, "
          f"{sum(counts[2] for counts in units.values())} of them found by the solver")
    if layout_differs:
        print(f"eco_diff: {layout_differs} endpoints of the layout differ from the frozen netlist (inserted logic)")

    # Index the layout's nets by function, each by the driver with fewest loads
    clock_values = {new_values.value(port) for port in new.inputs if "clk" in port}
    layout_nets = {}
    loads_of = {}
    for net, (name, pin, bit) in layout.driver.items():
        master, pins = layout.cells[name]
        if kind_of(master) == "gate":
            continue
        value = layout_values.value(net)
        if not layout_values.mixed(value, least) or value in clock_values:
            continue
        loads = len(layout.loads.get(net, []))
        if value not in layout_nets or loads < loads_of[value]:
            text = pin if len(pins[pin]) == 1 else f"{pin}[{len(pins[pin]) - 1 - bit}]"
            layout_nets[value] = (("output", name, text), net)
            loads_of[value] = loads
    print(f"eco_diff: {len(layout_nets)} functions of the layout can serve the copied cones")
    return changed, new_values, layout_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the frozen design")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", action="append", required=True, help="LEF file or pattern")
    parser.add_argument("--out", required=True, help="patch for the layout, as Tcl")
    parser.add_argument("--prefix", default="eco_", help="name prefix of new cells and nets")
    parser.add_argument("--unit", action="append", required=True,
                        help="pattern of the cells of a changed unit (* is the wildcard)")
    parser.add_argument("--keep", action="append", default=[],
                        help="pattern of a unit's registers that keep their meaning for other units")
    parser.add_argument("--match", choices=("structure", "function"), default="structure",
                        help="decide changed endpoints by cone structure, or by the function of each cone")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file or pattern with the cell functions (--match function)")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns of the function match")
    parser.add_argument("--through-port-buffers", action="store_true",
                        help="read an input port through the layout's buffer of that port")
    args = parser.parse_args()

    lef_files = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    if not lef_files:
        fail("no LEF file found")
    global DIRECTIONS
    DIRECTIONS = read_directions(lef_files)

    print(f"eco_diff: reading {args.old}")
    old = Netlist(args.old, DIRECTIONS)
    print(f"eco_diff: reading {args.new}")
    new = Netlist(args.new, DIRECTIONS)
    print(f"eco_diff: reading {args.layout}")
    layout = Netlist(args.layout, DIRECTIONS)
    print(f"eco_diff: {len(old.cells)} cells before, {len(new.cells)} after, {len(layout.cells)} in the layout")
    if old.inputs != new.inputs or old.outputs != new.outputs:
        fail("the ports differ, which an ECO cannot change")

    old_cones = Cones(old)
    new_cones = Cones(new)
    old_ends = endpoints(old)
    new_ends = endpoints(new)

    # Registers, gates and macros by name
    def sequential(netlist):
        names = {}
        for name, (master, _) in netlist.cells.items():
            kind = kind_of(master)
            if kind != "logic":
                names[register_name(name) if kind == "register" else name] = (name, master, kind)
        return names
    old_seq = sequential(old)
    new_seq = sequential(new)
    layout_seq = sequential(layout)

    # Output net of each input port's buffer in the layout
    # The layout has a buffer of its own behind every switching input, which
    # the synthesized netlist lacks. A copied cone that read the port's net
    # would take that buffer's last load, and the edit would sweep the buffer,
    # leaving the port to drive logic directly. With --through-port-buffers the
    # cones read the buffer's output instead.
    port_buffer_output = {}
    if args.through_port_buffers:
        for port in sorted(layout.inputs):
            loads = layout.loads.get(port, [])
            if len(loads) != 1:
                continue
            master, pins = layout.cells[loads[0][0]]
            if not master.startswith("BUF"):
                continue
            outputs = [nets[0] for pin, nets in pins.items() if DIRECTIONS[master].get(pin) == "OUTPUT"]
            if len(outputs) == 1:
                port_buffer_output[port] = outputs[0]
        print(f"eco_diff: {len(port_buffer_output)} input ports read through their buffers")
    removed = sorted(set(old_seq) - set(new_seq))
    added = sorted(set(new_seq) - set(old_seq))
    for key in added:
        if new_seq[key][2] != "register":
            fail(f"new {new_seq[key][2]} {key}: only registers can be added")
    for key in removed:
        if old_seq[key][2] != "register":
            fail(f"removed {old_seq[key][2]} {key}: only registers can be removed")
    for key in set(old_seq) & set(new_seq):
        if key not in layout_seq:
            fail(f"{key} is in both netlists but not in the layout")

    # Endpoints whose cone changed
    # Synthesis maps the whole block afresh, so cones are compared by unit, not by
    # gates. An endpoint of a changed unit is taken unless its cone is the same gate
    # for gate; an endpoint elsewhere is taken if its cone reads a register of a
    # changed unit other than those that keep their meaning, or a removed register.
    in_unit = matcher(args.unit)
    kept = matcher(args.keep)
    removed_set = set(removed)
    inner = lambda name: in_unit(name) and not kept(name)
    new_reach = Reach(new, inner)
    old_reach = Reach(old, lambda name: inner(name) or name in removed_set)
    changed = []
    same = 0
    if args.match == "function":
        changed, new_values, layout_nets = function_match(args, old, new, layout, old_ends, new_ends, added,
                                                           in_unit, new_reach, old_reach, old_cones, new_cones)
    for key, (name, net) in sorted(new_ends.items()) if args.match == "structure" else []:
        if key[0] in added:
            changed.append(key)
            continue
        if key not in old_ends:
            fail(f"endpoint {key} of a kept cell is new")
        old_net = old_ends[key][1]
        if key[0] != "port" and in_unit(key[0]):
            if new_cones.signature(net) == old_cones.signature(old_net):
                same += 1
            else:
                changed.append(key)
        elif new_reach.reaches(net) or old_reach.reaches(old_net):
            changed.append(key)
    outside = sum(1 for key in changed if key[0] == "port" or not in_unit(key[0]))
    if args.match == "structure":
        print(f"eco_diff: {len(removed)} registers removed, {len(added)} added, "
              f"{len(changed)} of {len(new_ends)} endpoints changed ({outside} outside the units, "
              f"{same} in the units unchanged gate for gate)")

    # Copy the changed cones whole, down to registers, macros and ports
    # A gate's net of the frozen netlist is not reused even where the layout
    # still has its name: timing repair rebuilds cones in place, and a net so
    # named can then carry another function. Reusing them made the final
    # netlist differ from the RTL at a buffer's read address.
    reuse = {}
    offered = {}
    proven = set()
    refused = set()
    cells = {}
    nets = {}
    counter = [0]

    def new_net_name():
        counter[0] += 1
        return f"{args.prefix}net_{counter[0]}"

    def map_net(net, region):
        if net in nets:
            return nets[net]
        if net.startswith("1'b"):
            result = ("constant", net[-1])
        elif net in new.inputs:
            result = ("net", port_buffer_output.get(net, net))
        else:
            name, pin, bit = new.driver[net]
            master, pins = new.cells[name]
            kind = kind_of(master)
            signature = new_cones.signature(net)
            if kind == "register":
                key = register_name(name)
                if key in added:
                    result = ("output", new_seq[key][0], pin)
                else:
                    result = ("output", layout_seq[key][0], pin)
            elif kind in ("macro", "gate"):
                result = ("output", layout_seq[name][0], f"{pin}" if len(pins[pin]) == 1 else f"{pin}[{len(pins[pin]) - 1 - bit}]")
            elif signature in reuse:
                result = ("net", reuse[signature])
            elif args.match == "function" and net not in refused and new_values.value(net) in layout_nets:
                result, layout_net = layout_nets[new_values.value(net)]
                if net not in proven:
                    offered[net] = layout_net
            else:
                created = new_net_name()
                result = ("net", created)
                nets[net] = result
                if name not in cells:
                    cells[name] = [f"{args.prefix}cell_{len(cells) + 1}", master, {}, None, region]
                entry = cells[name]
                entry[2][pin] = created
                if entry[3] is None:
                    entry[3] = {}
                    for input_pin, input_nets in pins.items():
                        if DIRECTIONS[master].get(input_pin) != "OUTPUT":
                            entry[3][input_pin] = map_net(input_nets[0], region)
                return result
        nets[net] = result
        return result

    # Region of an endpoint's cone: the port site of a port's unit
    def region_of(name):
        match = re.match(r"g_port\[(\d+)\]\.(u_[A-Za-z0-9_]+)\.", name or "")
        if not match or match.group(2) == "u_tod_sync":
            return ""
        return f"port_site_{match.group(1)}"

    # Copy the cones, and prove each net that they take from the layout
    # A net refused by the solver is copied in the next round, and its inputs
    # are offered to the layout in turn.
    connections = []
    for round_number in range(1, 51):
        nets.clear()
        cells.clear()
        counter[0] = 0
        offered.clear()
        connections.clear()
        for key in changed:
            name, net = new_ends[key]
            target = map_net(net, region_of(key[0] if key[0] != "port" else ""))
            if key[0] == "port":
                connections.append(("port", key[1], None, target))
            else:
                master, pins = new.cells[name]
                pin = key[1] if len(pins[key[1]]) == 1 else f"{key[1]}[{len(pins[key[1]]) - 1 - key[2]}]"
                if kind_of(master) == "register":
                    instance = new_seq[key[0]][0] if key[0] in added else layout_seq[key[0]][0]
                else:
                    instance = layout_seq[key[0]][0]
                connections.append((instance, pin, None, target))
        if not offered:
            break
        pairs = sorted(offered.items())
        answers = prove_equal(pairs, new, layout, FUNCTIONS, 20)
        for (net, _), equal in zip(pairs, answers):
            (proven if equal else refused).add(net)
        print(f"eco_diff: round {round_number} of the copy: {sum(answers)} of {len(pairs)} layout nets proved, "
              f"{len(cells)} cells")
    else:
        fail("the copy of the cones did not settle in 50 rounds")

    # New registers with their clocks
    new_registers = []
    for key in added:
        name, master, _ = new_seq[key]
        clock = new.cells[name][1].get("CLK", [None])[0]
        clock_leaf = new_cones.leaf(clock) if clock else None
        if clock_leaf is None or not (clock_leaf.startswith("port ") or clock_leaf.startswith("gate ")):
            fail(f"register {key} has a clock that is neither a port nor a clock gate: {clock}")
        source = clock_leaf.split()[1]
        if clock_leaf.startswith("gate "):
            source = layout_seq[source][0]
        new_registers.append((name, master, clock_leaf.split()[0], source, region_of(key)))

    def tcl_target(target):
        if target[0] == "constant":
            return f"{{constant {target[1]}}}"
        if target[0] == "net":
            return f"{{net {{{target[1]}}}}}"
        return f"{{output {{{target[1]}}} {target[2]}}}"

    with open(args.out, "w") as out:
        out.write("# Functional ECO patch, generated by flow/eco_diff.py\n")
        out.write(f"# from {args.old} and {args.new} against {args.layout}\n")
        out.write("set eco_removed_registers {\n")
        for key in removed:
            out.write(f"  {{{layout_seq[key][0]}}}\n")
        out.write("}\n")
        out.write("set eco_new_registers {\n")
        for key, master, clock_kind, source, region in new_registers:
            out.write(f"  {{{{{key}}} {master} {clock_kind} {{{source}}} {{{region}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for new_name, master, outputs, pins, region in cells.values():
            output_text = " ".join(f"{pin} {net}" for pin, net in sorted(outputs.items()))
            pin_text = " ".join(f"{pin} {tcl_target(target)}" for pin, target in sorted(pins.items()))
            out.write(f"  {{{new_name} {master} {{{output_text}}} {{{pin_text}}} {{{region}}}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for instance, pin, _, target in connections:
            out.write(f"  {{{{{instance}}} {{{pin}}} {tcl_target(target)}}}\n")
        out.write("}\n")
    print(f"eco_diff: {len(cells)} cells and {counter[0]} nets to add, {len(connections)} endpoints to reconnect")
    print(f"eco_diff: wrote {args.out}")
    EXIT[0] = 0


DIRECTIONS = {}
FUNCTIONS = {}
CLOCK_PINS = ("CLK", "clk", "rclk", "wclk")

if __name__ == "__main__":
    # Copying a cone recurses once for each gate on its deepest path
    threading.stack_size(1 << 29)
    worker = threading.Thread(target=main)
    worker.start()
    worker.join()
    sys.exit(EXIT[0])
