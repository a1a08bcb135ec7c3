#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_cells.py  Approved-cell, clock-net Vt and Vt-mix check
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

MACROS = {"fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"}
CLOCK_PORTS = ["clk", "ref_clk"]
MAX_SLVT_PERCENT = 28.0
SHOWN = 20


class ParseError(Exception):
    pass


# ============================================================================
# Connectivity
# ============================================================================
class Design:
    """Flat instances, and bit nets joined by assigns through union-find."""

    def __init__(self):
        self.instances = {}
        self.pins = defaultdict(list)
        self.ports = {}
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def add_instance(self, name, cell):
        if name in self.instances:
            raise ParseError(f"instance {name} appears twice")
        self.instances[name] = cell

    def connect(self, instance, pin, net):
        self.pins[net].append((instance, pin))

    def loads(self):
        merged = defaultdict(list)
        for net, users in self.pins.items():
            merged[self.find(net)].extend(users)
        return merged


# ============================================================================
# Verilog netlist
# ============================================================================
TOKEN = re.compile(r"""
      (?P<escaped>\\\S+)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>[()\[\]{}:;,.=])
    | (?P<space>\s+)
    | (?P<other>.)
""", re.VERBOSE)


def tokenize(path, text, line_of):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise ParseError(f"{path}:{line_of(match.start())}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value, match.start()))
    return tokens


def strip_text(text):
    """Blank comments and attributes, keeping offsets for line numbers."""
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group())
    text = re.sub(r"/\*.*?\*/", blank, text, flags=re.S)
    text = re.sub(r"//[^\n]*", blank, text)
    text = re.sub(r"\(\*.*?\*\)", blank, text, flags=re.S)
    return text


def constant_bits(literal):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", literal)
    if not match:
        return [f"'const{int(literal) & 1}"] if literal.isdigit() else None
    width = int(match.group(1)) if match.group(1) else 32
    return [f"'const{literal}[{i}]" for i in range(width)]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ranges = {}
        self.directions = {}
        self.assigns = []
        self.instances = []


def parse_verilog(path):
    raw = open(path).read()
    text = strip_text(raw)
    starts = [0] + [m.end() for m in re.finditer(r"\n", text)]

    def line_of(offset):
        low, high = 0, len(starts) - 1
        while low < high:
            middle = (low + high + 1) // 2
            if starts[middle] <= offset:
                low = middle
            else:
                high = middle - 1
        return low + 1

    tokens = tokenize(path, text, line_of)
    modules = {}
    position = 0

    def fail(message, at=None):
        offset = tokens[min(at if at is not None else position, len(tokens) - 1)][2]
        raise ParseError(f"{path}:{line_of(offset)}: {message}")

    def statement():
        nonlocal position
        begin = position
        depth = 0
        while position < len(tokens):
            value = tokens[position][1]
            position += 1
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == ";" and depth == 0:
                return tokens[begin:position - 1]
        fail("statement does not end", begin)

    while position < len(tokens):
        kind, value, _ = tokens[position]
        if value != "module":
            fail(f"expected module, found {value!r}")
        position += 1
        header = statement()
        module = Module(header[0][1])
        for kind, value, _ in header[1:]:
            if kind == "name":
                module.port_order.append(value)
        modules[module.name] = module
        while True:
            if position >= len(tokens):
                fail("file ends inside a module")
            kind, value, offset = tokens[position]
            if value == "endmodule":
                position += 1
                break
            parts = statement()
            head = parts[0][1]
            if head in ("input", "output", "inout", "wire", "reg", "tri"):
                index = 1
                bounds = None
                if index < len(parts) and parts[index][1] == "[":
                    try:
                        high, low = int(parts[index + 1][1]), int(parts[index + 3][1])
                    except (ValueError, IndexError):
                        fail("range is not numeric", position - 1)
                    bounds = (high, low)
                    index += 5
                for kind, name, _ in parts[index:]:
                    if name == ",":
                        continue
                    if kind != "name":
                        fail(f"cannot read declaration near {name!r}", position - 1)
                    module.ranges[name] = bounds
                    if head in ("input", "output", "inout"):
                        module.directions[name] = head
            elif head == "assign":
                split = [i for i, t in enumerate(parts) if t[1] == "="]
                if len(split) != 1:
                    fail("cannot read assign", position - 1)
                module.assigns.append((parts[1:split[0]], parts[split[0] + 1:], offset))
            elif parts[0][0] == "name" and len(parts) >= 3 and parts[1][0] == "name" \
                    and parts[2][1] == "(":
                connections = {}
                body = parts[3:-1] if parts[-1][1] == ")" else None
                if body is None:
                    fail("cannot read instance", position - 1)
                index = 0
                while index < len(body):
                    if body[index][1] == ",":
                        index += 1
                        continue
                    if body[index][1] != "." or body[index + 1][0] != "name" \
                            or body[index + 2][1] != "(":
                        fail(f"instance {parts[1][1]}: only named connections are read",
                             position - 1)
                    pin = body[index + 1][1]
                    depth = 1
                    end = index + 3
                    while depth:
                        if end >= len(body):
                            fail(f"instance {parts[1][1]}: unbalanced connection", position - 1)
                        if body[end][1] == "(":
                            depth += 1
                        elif body[end][1] == ")":
                            depth -= 1
                        end += 1
                    connections[pin] = (body[index + 3:end - 1], offset)
                    index = end
                module.instances.append((parts[0][1], parts[1][1], connections, offset))
            else:
                fail(f"cannot read statement starting with {head!r}", position - 1)
    return modules, line_of


def bits_of(module, expression, scope, fail):
    """Bit nets, most significant first, of one connection expression."""
    bits = []
    index = 0
    while index < len(expression):
        kind, value, _ = expression[index]
        if value in "{},":
            index += 1
            continue
        if kind == "number":
            constant = constant_bits(value)
            if constant is None:
                fail(f"cannot read constant {value}")
            bits.extend(reversed(constant))
            index += 1
            continue
        if kind != "name":
            fail(f"cannot read connection near {value!r}")
        if value not in module.ranges:
            fail(f"net {value} is not declared")
        bounds = module.ranges[value]
        if index + 1 < len(expression) and expression[index + 1][1] == "[":
            if bounds is None:
                fail(f"scalar {value} is indexed")
            try:
                high = int(expression[index + 2][1])
                if expression[index + 3][1] == ":":
                    low = int(expression[index + 4][1])
                    index += 6
                else:
                    low = high
                    index += 4
            except (ValueError, IndexError):
                fail(f"cannot read the index of {value}")
            step = -1 if high >= low else 1
            bits.extend(f"{scope}{value}[{i}]" for i in range(high, low + step, step))
        else:
            if bounds is None:
                bits.append(f"{scope}{value}")
            else:
                high, low = bounds
                step = -1 if high >= low else 1
                bits.extend(f"{scope}{value}[{i}]" for i in range(high, low + step, step))
            index += 1
    return bits


def flatten_verilog(path, top, cells):
    modules, line_of = parse_verilog(path)
    if not modules:
        raise ParseError(f"{path}: no module")
    if top is None:
        used = {cell for m in modules.values() for cell, _, _, _ in m.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ParseError(f"{path}: cannot pick the top among {tops}; give --top")
        top = tops[0]
    if top not in modules:
        raise ParseError(f"{path}: no module {top}")
    design = Design()
    root = modules[top]
    for name, direction in root.directions.items():
        design.ports[name] = bits_of(root, [("name", name, 0)], "", None)

    def elaborate(module, scope, bindings):
        def fail_at(offset):
            def fail(message):
                raise ParseError(f"{path}:{line_of(offset)}: {message}")
            return fail

        for name, bits in bindings.items():
            local = bits_of(module, [("name", name, 0)], scope, fail_at(0))
            if len(local) != len(bits):
                raise ParseError(f"{path}: port {name} of {module.name} is "
                                 f"{len(local)} bits, connected to {len(bits)}")
            for inner, outer in zip(local, bits):
                design.join(inner, outer)
        for left, right, offset in module.assigns:
            fail = fail_at(offset)
            left_bits = bits_of(module, left, scope, fail)
            right_bits = bits_of(module, right, scope, fail)
            if len(right_bits) < len(left_bits):
                fail("assign is wider on the left")
            for target, source in zip(reversed(left_bits), reversed(right_bits)):
                design.join(target, source)
        for cell, instance, connections, offset in module.instances:
            fail = fail_at(offset)
            full = scope + instance
            if cell in modules:
                child = modules[cell]
                bindings = {}
                for pin, (expression, _) in connections.items():
                    if pin not in child.directions:
                        fail(f"module {cell} has no port {pin}")
                    bindings[pin] = bits_of(module, expression, scope, fail)
                elaborate(child, full + "/", bindings)
                continue
            design.add_instance(full, cell)
            known = cells.get(cell)
            for pin, (expression, _) in connections.items():
                if known is not None and known["kind"] != "macro" \
                        and pin not in known["inputs"] + known["outputs"]:
                    fail(f"cell {cell} has no pin {pin}")
                bits = bits_of(module, expression, scope, fail)
                if known is not None and known["kind"] != "macro" and len(bits) != 1:
                    fail(f"pin {pin} of {full} takes {len(bits)} bits")
                for bit in bits:
                    design.connect(full, pin, bit)

    elaborate(root, "", {})
    return design


# ============================================================================
# DEF and OpenDB
# ============================================================================
def parse_def(path):
    design = Design()
    text = open(path).read()
    section = None
    for number, statement in enumerate(text.split(";")):
        words = statement.split()
        if not words:
            continue
        # Any section's end, read or not (VIAS, NONDEFAULTRULES), may share
        # a statement with the next section's start
        if words[0] == "END" and len(words) > 1:
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
            section = words[0]
            continue
        if section == "COMPONENTS":
            if words[0] != "-" or len(words) < 3:
                raise ParseError(f"{path}: cannot read component {' '.join(words[:4])}")
            design.add_instance(words[1], words[2])
        elif section == "PINS":
            if words[0] != "-" or len(words) < 3:
                raise ParseError(f"{path}: cannot read pin {' '.join(words[:4])}")
            name = words[1]
            net = words[words.index("+") + 2] if "+" in words and words[words.index("+") + 1] == "NET" else name
            port = re.sub(r"\[\d+\]$", "", name)
            design.ports.setdefault(port, []).append(net)
        elif section == "NETS":
            if words[0] != "-" or len(words) < 2:
                raise ParseError(f"{path}: cannot read net {' '.join(words[:4])}")
            net = words[1]
            index = 2
            while index < len(words) and words[index] == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    raise ParseError(f"{path}: cannot read the connections of net {net}")
                owner, pin = words[index + 1], words[index + 2]
                if owner != "PIN":
                    design.connect(owner.replace("\\", ""), pin, net)
                index += 4
    for name in list(design.instances):
        clean = name.replace("\\", "")
        if clean != name:
            design.instances[clean] = design.instances.pop(name)
    return design


def odb_to_def(path, work):
    script = os.path.join(work, "write_def.tcl")
    target = os.path.join(work, "design.def")
    with open(script, "w") as out:
        out.write(f"read_db {{{os.path.abspath(path)}}}\nwrite_def {{{target}}}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not os.path.exists(target):
        sys.stderr.write(result.stdout + result.stderr)
        raise ParseError(f"{path}: openroad could not write a DEF")
    return target


# ============================================================================
# Checks
# ============================================================================
def trace_clocks(design, cells):
    loads = design.loads()
    driven = defaultdict(set)
    for net, users in loads.items():
        for instance, pin in users:
            driven[(instance, pin)].add(net)
    starts = []
    for port in CLOCK_PORTS:
        if port not in design.ports:
            raise ParseError(f"clock port {port} is missing")
        starts.extend(design.find(net) for net in design.ports[port])
    on_clock = {}
    seen = set(starts)
    queue = list(starts)
    while queue:
        net = queue.pop()
        for instance, pin in loads.get(net, []):
            cell = design.instances.get(instance)
            info = cells.get(cell)
            if info is None or info["kind"] == "macro":
                on_clock.setdefault(instance, pin)
                continue
            if pin not in info["inputs"]:
                continue
            on_clock.setdefault(instance, pin)
            outputs = []
            if info["kind"] in ("buffer", "inverter"):
                outputs = info["outputs"]
            elif info["kind"] == "clock_gate" and pin in info["clock_pins"]:
                outputs = info["gated_clock_pins"]
            for output in outputs:
                for next_net in driven.get((instance, output), ()):
                    if next_net not in seen:
                        seen.add(next_net)
                        queue.append(next_net)
    return on_clock


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--top")
    parser.add_argument("--cells", default="build/cells/cells.json")
    parser.add_argument("--report")
    args = parser.parse_args()

    if not os.path.exists(args.cells):
        print(f"FAIL: {args.cells} is missing; run scripts/approved_cells.py first")
        return 2
    cells = json.load(open(args.cells))
    for macro in MACROS:
        cells[macro] = {"kind": "macro", "approved": True, "vt": None,
                        "inputs": [], "outputs": [], "clock_pins": [], "gated_clock_pins": []}

    try:
        if args.netlist:
            name = args.netlist
            design = flatten_verilog(args.netlist, args.top, cells)
        elif args.def_file:
            name = args.def_file
            design = parse_def(args.def_file)
        else:
            name = args.odb
            with tempfile.TemporaryDirectory() as work:
                design = parse_def(odb_to_def(args.odb, work))
        on_clock = trace_clocks(design, cells)
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL: {error}")
        return 2
    if not design.instances:
        print(f"FAIL: {name} holds no instance")
        return 2

    failures = defaultdict(list)
    vt_count = Counter()
    kinds = Counter()
    for instance, cell in sorted(design.instances.items()):
        info = cells.get(cell)
        if info is None:
            failures["cell not in the kit"].append(f"{instance} ({cell})")
            continue
        kinds[info["kind"]] += 1
        if not info["approved"]:
            failures[f"barred cell: {info['reason']}"].append(f"{instance} ({cell})")
        if info["kind"] not in ("macro", "physical"):
            vt_count[info["vt"]] += 1
    for instance, pin in sorted(on_clock.items()):
        info = cells.get(design.instances[instance])
        if info and info["vt"] == "SLVT":
            failures["SLVT cell on a clock net"].append(
                f"{instance} ({design.instances[instance]}, pin {pin})")

    logic = sum(vt_count.values())
    lines = [f"netlist            {name}",
             f"instances          {len(design.instances)}",
             f"  standard cells   {logic}",
             f"  macros           {kinds['macro']}",
             f"  physical         {kinds['physical']}",
             f"clock-net cells    {len(on_clock)}",
             "Vt mix of standard cells"]
    for vt in ("LVT", "RVT", "SLVT"):
        share = 100.0 * vt_count[vt] / logic if logic else 0.0
        lines.append(f"  {vt:5s} {vt_count[vt]:8d} {share:6.1f} %")
    slvt = 100.0 * vt_count["SLVT"] / logic if logic else 0.0
    if slvt > MAX_SLVT_PERCENT:
        failures[f"SLVT share {slvt:.1f} % above {MAX_SLVT_PERCENT:.0f} %"].append(name)
    for reason, items in sorted(failures.items()):
        lines.append(f"FAIL: {reason}: {len(items)}")
        lines.extend(f"  {item}" for item in items[:SHOWN])
        if len(items) > SHOWN:
            lines.append(f"  ... {len(items) - SHOWN} more")
    lines.append("CELL CHECK FAIL" if failures else "CELL CHECK PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as out:
            out.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
