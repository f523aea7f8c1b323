#!/usr/bin/env python3
# Register bank inventory for clock gating

import argparse
import csv
import json
import os
import re
import statistics
import subprocess
import sys
import time
from collections import Counter, defaultdict

START = time.time()


class InputError(Exception):
    pass


def progress(message):
    print(f"inventory: [{time.time() - START:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"INVENTORY FAIL: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def need_file(path, what):
    if not os.path.isfile(path):
        raise InputError(f"{what} {path} does not exist")
    if os.path.getsize(path) == 0:
        raise InputError(f"{what} {path} is empty")
    return path


# Structural Verilog

COMMENT = re.compile(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*", re.S)
STATEMENT = re.compile(r"([^;]*);", re.S)
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
PIN = re.compile(rf"\.({IDENTIFIER})\s*\(")
DECLARATION = re.compile(r"^(input|output|inout|wire|reg)\b\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)
RANGE_SELECT = re.compile(r"^(.*)\[(-?\d+):(-?\d+)\]$")
KEYWORDS = ("module", "endmodule", "assign", "input", "output", "inout", "wire", "reg", "supply0", "supply1")


def plain_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


class Module:
    def __init__(self, name):
        self.name = name
        self.cells = {}
        self.widths = {}
        self.ports = {}


def split_top_commas(text):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part for part in (p.strip() for p in parts) if part]


def expand_bits(module, text):
    """Return the single-bit nets of a connection expression."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in split_top_commas(text[1:-1]):
            bits.extend(expand_bits(module, part))
        return bits
    if re.match(r"^\d*'[bhdo]", text):
        return ["const"]
    name = plain_name(text)
    selected = RANGE_SELECT.match(name)
    if selected:
        base, high, low = selected.group(1), int(selected.group(2)), int(selected.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]
    if name in module.widths and module.widths[name] is not None:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(path, what):
    """Read a Yosys or OpenROAD gate-level netlist into modules of cells."""
    need_file(path, what)
    with open(path) as handle:
        text = handle.read()
    text = COMMENT.sub(lambda found: "\n" * found.group(0).count("\n"), text)
    modules = {}
    module = None
    line_of = _line_counter(text)
    for match in STATEMENT.finditer(text):
        statement = match.group(1).strip()
        while statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module"):
            header = re.match(rf"module\s+({IDENTIFIER})", statement)
            if not header:
                raise InputError(f"{path}:{line_of(match.start(1))}: cannot read the module header")
            module = Module(plain_name(header.group(1)))
            modules[module.name] = module
            continue
        if module is None:
            raise InputError(f"{path}:{line_of(match.start(1))}: statement outside a module")
        declared = DECLARATION.match(statement)
        if declared:
            width = None
            if declared.group(2):
                width = (int(declared.group(3)), int(declared.group(4)))
            for name in split_top_commas(declared.group(5)):
                name = plain_name(name)
                module.widths[name] = width
                if declared.group(1) in ("input", "output", "inout"):
                    module.ports[name] = declared.group(1)
            continue
        if statement.startswith("assign"):
            raise InputError(f"{path}:{line_of(match.start(1))}: assign statements are not read")
        if statement.split()[0] in KEYWORDS:
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise InputError(f"{path}:{line_of(match.start(1))}: cannot read the statement {statement[:60]!r}")
        cell_type, cell_name, body = instance.groups()
        pins = {}
        positions = [(found.group(1), found.end()) for found in PIN.finditer(body)]
        for pin, start in positions:
            depth, index = 1, start
            while depth:
                if index >= len(body):
                    raise InputError(f"{path}:{line_of(match.start(1))}: unbalanced pin {pin} on {cell_name}")
                depth += {"(": 1, ")": -1}.get(body[index], 0)
                index += 1
            pins[plain_name(pin)] = body[start:index - 1]
        module.cells[plain_name(cell_name)] = (plain_name(cell_type), pins)
    if not modules:
        raise InputError(f"{path}: no module found")
    return modules


def _line_counter(text):
    starts = [0]
    for found in re.finditer("\n", text):
        starts.append(found.end())

    def line_of(offset):
        low, high = 0, len(starts)
        while low + 1 < high:
            middle = (low + high) // 2
            if starts[middle] <= offset:
                low = middle
            else:
                high = middle
        return low + 1
    return line_of


# Sign-off activity and power

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Read toggles per second and high share per pin or port."""
    need_file(path, "activity file")
    activity = {}
    applied = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach {objects setter}"):
                applied = True
            if not line.startswith("set "):
                continue
            found = ACTIVITY_LINE.match(line)
            if not found:
                raise InputError(f"{path}:{number}: cannot read the activity line {line[:80]!r}")
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            try:
                activity[name] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: the activity of {name} is not a number pair")
    if "core_clk" not in activity:
        raise InputError(f"{path}: no activity for core_clk, so the file is cut short or not an activity file")
    if not applied:
        raise InputError(f"{path}: the closing loop that applies the activity is missing, so the file is cut short")
    return activity


def read_power(path):
    """Read internal, switching, leakage and total power in W per instance."""
    need_file(path, "power table")
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            try:
                values = tuple(float(field) for field in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: a power field is not a number")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise InputError(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
            power[fields[0]] = (fields[1],) + values
    return power


# RTL register inventory

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
ENABLE_TYPES = {"$dffe", "$adffe", "$sdffe", "$sdffce", "$aldffe", "$dffsre"}
UNITS = ["u_mp_est", "u_tracker", "u_plist_ctrl", "u_hist_ctrl", "u_fe_fifo", "u_cfg_regs",
         "u_out_tx", "u_fe_rx", "u_spi_slave", "u_core"]


def run_yosys(design_path, liberty_files, work):
    """Elaborate the RTL and map its flip-flops and enables with Yosys."""
    need_file(design_path, "design description")
    root = os.path.dirname(os.path.abspath(design_path))
    with open(design_path) as handle:
        design = json.load(handle)
    sources = [need_file(os.path.join(root, name), "RTL file") for name in design["files"]]
    for path in liberty_files:
        need_file(path, "Liberty file")
    script = os.path.join(work, "rtl.ys")
    netlist = os.path.join(work, "rtl.json")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -lib {' '.join(liberty_files)}\n")
        handle.write(f"read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions "
                     f"--top {design['top']} {' '.join(sources)}\n")
        handle.write(f"hierarchy -top {design['top']}\n")
        handle.write("proc\n")
        # Clean first, because opt_dff finds no feedback through the
        # frontend's buffer wires.
        handle.write("opt_clean\n")
        handle.write("memory -nomap\n")
        handle.write("memory_map\n")
        handle.write("opt_clean\n")
        handle.write("opt_dff\n")
        handle.write("opt_clean\n")
        handle.write(f"write_json {netlist}\n")
    progress(f"Yosys: reading {len(sources)} RTL files, proc, memory_map and opt_dff")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "rtl.log"), "-s", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"Yosys failed on the RTL, see {os.path.join(work, 'rtl.log')}: "
                         f"{(result.stderr or result.stdout).strip()[-300:]}")
    with open(netlist) as handle:
        return design, json.load(handle)


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    return int(value, 2) if set(value) <= {"0", "1"} else default


class Rtl:
    """Hierarchy, drivers and names of the elaborated design."""

    def __init__(self, design, netlist):
        self.top = design["top"]
        self.modules = {name: module for name, module in netlist["modules"].items()
                        if not module.get("attributes", {}).get("blackbox")}
        self.blackboxes = {name for name, module in netlist["modules"].items()
                           if module.get("attributes", {}).get("blackbox")}
        self.parent = {}
        self.path = {self.top: self.top}
        for name, module in self.modules.items():
            for cell_name, cell in module["cells"].items():
                if cell["type"] in self.modules:
                    self.parent[cell["type"]] = (name, cell_name)
        for name in self.modules:
            chain, current = [], name
            while current in self.parent:
                owner, cell_name = self.parent[current]
                chain.append(cell_name)
                current = owner
            if current != self.top:
                raise InputError(f"module {name} is not below {self.top}")
            self.path[name] = "/".join(reversed(chain))
        self.drivers = {}
        self.cone_keys = {}
        self.cone_ids = {}
        self.aliases = {}
        self.bit_names = {}
        for name, module in self.modules.items():
            drivers = {}
            for cell_name, cell in module["cells"].items():
                for port, bits in cell["connections"].items():
                    if cell.get("port_directions", {}).get(port) == "output":
                        for index, bit in enumerate(bits):
                            drivers[bit] = (cell_name, port, index)
            self.drivers[name] = drivers
            names = {}
            for net_name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
                offset = net.get("offset", 0)
                upto = net.get("upto", 0)
                bits = net["bits"]
                for index, bit in enumerate(bits):
                    if isinstance(bit, str) or bit in names:
                        continue
                    if len(bits) == 1:
                        label = net_name
                    else:
                        position = (len(bits) - 1 - index if upto else index) + offset
                        label = f"{net_name}[{position}]"
                    names[bit] = (label, net["hide_name"], net_name)
            self.bit_names[name] = names
            aliases = defaultdict(list)
            for net_name, net in module["netnames"].items():
                if net["hide_name"]:
                    continue
                for index, bit in enumerate(net["bits"]):
                    if not isinstance(bit, str):
                        aliases[bit].append(net_name if len(net["bits"]) == 1 else f"{net_name}[{index + net.get('offset', 0)}]")
            self.aliases[name] = aliases

    COMMUTATIVE = {"$and", "$or", "$xor", "$xnor", "$eq", "$ne", "$logic_and", "$logic_or", "$add", "$mul",
                   "$reduce_and", "$reduce_or", "$reduce_bool", "$reduce_xor"}

    BITWISE = {"$not", "$pos", "$and", "$or", "$xor", "$xnor", "$mux", "$pmux"}

    def bit_inputs(self, cell, index):
        """Return the input bits that decide output bit index of a bitwise cell, or None."""
        kind = cell["type"]
        connections = cell["connections"]
        width = len(connections["Y"])
        if kind in ("$not", "$pos"):
            return [("A", connections["A"][index])] if len(connections["A"]) == width else None
        if kind == "$mux":
            return [("A", connections["A"][index]), ("B", connections["B"][index]), ("S", connections["S"][0])]
        if kind == "$pmux":
            cases = len(connections["S"])
            return ([("A", connections["A"][index])] + [(f"B{case}", connections["B"][case * width + index])
                                                        for case in range(cases)]
                    + [(f"S{case}", connections["S"][case]) for case in range(cases)])
        if len(connections["A"]) == width and len(connections["B"]) == width:
            return [("A", connections["A"][index]), ("B", connections["B"][index])]
        return None

    def cone_key(self, module_name, bit):
        """Number a bit by the logic cone that drives it, so that equal enables built twice compare equal."""
        memo = self.cone_keys.setdefault(module_name, {})
        constant = {"0": self.intern(("const", "0")), "1": self.intern(("const", "1"))}
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if isinstance(current, str):
                memo[current] = constant.get(current, self.intern(("const", current)))
                stack.pop()
                continue
            driver = self.drivers[module_name].get(current)
            cell = self.modules[module_name]["cells"][driver[0]] if driver else None
            if cell is None or cell["type"] in FLOP_TYPES or not cell["type"].startswith("$"):
                memo[current] = self.intern(("bit", module_name, current))
                stack.pop()
                continue
            kind = cell["type"]
            per_bit = self.bit_inputs(cell, driver[2]) if kind in self.BITWISE else None
            if per_bit is not None:
                inputs = [(port, [item]) for port, item in per_bit]
            else:
                inputs = [(port, bits) for port, bits in sorted(cell["connections"].items())
                          if cell["port_directions"].get(port) == "input"]
            missing = [item for _, bits in inputs for item in bits if item not in memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            if per_bit is not None:
                keys = {port: memo[bits[0]] for port, bits in inputs}
                memo[current] = self.fold(kind, keys, constant)
                continue
            if kind.startswith("$reduce"):
                operands = tuple(sorted(memo[item] for _, bits in inputs for item in bits))
            elif kind in self.COMMUTATIVE:
                operands = tuple(sorted(tuple(memo[item] for item in bits) for _, bits in inputs))
            else:
                operands = tuple((port, tuple(memo[item] for item in bits)) for port, bits in inputs)
            parameters = tuple(sorted((name, value) for name, value in cell["parameters"].items()
                                      if not name.endswith("_WIDTH") and name != "WIDTH"))
            memo[current] = self.intern((kind, parameters, operands, driver[1], driver[2]))
        return memo[bit]

    def fold(self, kind, keys, constant):
        """Key one output bit of a bitwise cell, folding constant operands."""
        zero, one = constant["0"], constant["1"]
        if kind == "$pos":
            return keys["A"]
        if kind == "$not":
            return self.intern(("not", keys["A"]))
        if kind == "$mux":
            if keys["A"] == keys["B"]:
                return keys["A"]
            if (keys["A"], keys["B"]) == (zero, one):
                return keys["S"]
            if (keys["A"], keys["B"]) == (one, zero):
                return self.intern(("not", keys["S"]))
            return self.intern(("mux", keys["A"], keys["B"], keys["S"]))
        if kind == "$pmux":
            return self.intern(("pmux", tuple(sorted(keys.items()))))
        left, right = sorted((keys["A"], keys["B"]))
        if kind == "$and":
            if zero in (left, right):
                return zero
            if one in (left, right):
                return right if left == one else left
        if kind == "$or":
            if one in (left, right):
                return one
            if zero in (left, right):
                return right if left == zero else left
        return self.intern((kind, left, right))

    def intern(self, key):
        return self.cone_ids.setdefault(key, len(self.cone_ids))

    def unit_of(self, module_name):
        parts = self.path[module_name].split("/")
        if len(parts) < 2 or parts[0] != "u_core":
            return "chip"
        if len(parts) == 2 and parts[1] not in UNITS:
            return "u_core"
        return parts[1] if len(parts) > 1 else "u_core"

    def trace_clock(self, module_name, bit):
        """Follow a clock bit up to its pad, through clock gates and muxes."""
        gates = []
        for _ in range(64):
            module = self.modules[module_name]
            driver = self.drivers[module_name].get(bit)
            if driver is None:
                port = next(((port_name, port["bits"].index(bit)) for port_name, port in module["ports"].items()
                             if bit in port["bits"] and port["direction"] == "input"), None)
                if port is None or module_name not in self.parent:
                    raise InputError(f"clock bit {bit} of {module_name} has no driver")
                owner, cell_name = self.parent[module_name]
                bit = self.modules[owner]["cells"][cell_name]["connections"][port[0]][port[1]]
                module_name = owner
                continue
            cell_name, port, index = driver
            cell = module["cells"][cell_name]
            if cell["type"] in self.modules:
                inner = self.modules[cell["type"]]
                bit = inner["ports"][port]["bits"][index]
                module_name = cell["type"]
                continue
            if cell["type"] == "sg13g2_slgcp_1":
                gates.append(self.path[module_name])
                bit = cell["connections"]["CLK"][0]
                continue
            if cell["type"] == "sg13g2_mux2_2":
                bit = cell["connections"]["A0"][0]
                continue
            if cell["type"] == "sg13g2_IOPadIn":
                pad_bit = cell["connections"]["pad"][0]
                root = self.bit_names[module_name][pad_bit][0]
                return root, gates
            raise InputError(f"clock of {module_name} comes from a {cell['type']} cell")
        raise InputError(f"clock trace in {module_name} does not end")

    def vector_tree(self, module_name, bits, depth):
        """Build an expression tree for a vector of bits."""
        if all(isinstance(bit, str) for bit in bits):
            return ("const", f"{len(bits)}'b{''.join(reversed(bits))}")
        if len(bits) == 1:
            return self.bit_tree(module_name, bits[0], depth)
        names = self.bit_names[module_name]
        labels = [names.get(bit) for bit in bits]
        if all(label and not label[1] for label in labels) and len({label[2] for label in labels}) == 1:
            net_name = labels[0][2]
            if self.modules[module_name]["netnames"][net_name]["bits"] == bits:
                return ("name", net_name)
            positions = [int(label[0].rsplit("[", 1)[1][:-1]) for label in labels]
            if positions == list(range(positions[0], positions[0] + len(bits))):
                return ("name", f"{net_name}[{positions[-1]}:{positions[0]}]")
        driver = self.drivers[module_name].get(bits[0])
        if driver and depth > 0:
            cell = self.modules[module_name]["cells"][driver[0]]
            if cell["connections"][driver[1]] == bits and cell["type"] in self.OPERATORS:
                return ("compare", self.OPERATORS[cell["type"]],
                        self.vector_tree(module_name, cell["connections"]["A"], depth - 1),
                        self.vector_tree(module_name, cell["connections"]["B"], depth - 1))
        return ("concat", [self.bit_tree(module_name, bit, depth) for bit in reversed(bits)])

    def bit_tree(self, module_name, bit, depth):
        """Build an expression tree for one bit, down to named signals or a depth."""
        if isinstance(bit, str):
            return ("const", f"1'b{bit}")
        label = self.bit_names[module_name].get(bit)
        if label and not label[1]:
            return ("name", label[0])
        driver = self.drivers[module_name].get(bit)
        if driver is None or depth <= 0:
            return ("name", "...")
        cell = self.modules[module_name]["cells"][driver[0]]
        kind = cell["type"]
        connections = cell["connections"]
        index = driver[2]
        below = depth - 1
        if kind in self.BITWISE:
            inputs = self.bit_inputs(cell, index)
            if inputs is None:
                return ("name", "...")
            operand = {port: item for port, item in inputs}
            if kind == "$pos":
                return self.bit_tree(module_name, operand["A"], depth)
            if kind == "$not":
                return ("not", self.bit_tree(module_name, operand["A"], below))
            if kind == "$mux":
                if (operand["A"], operand["B"]) == ("0", "1"):
                    return self.bit_tree(module_name, operand["S"], depth)
                if (operand["A"], operand["B"]) == ("1", "0"):
                    return ("not", self.bit_tree(module_name, operand["S"], below))
                return ("mux", self.bit_tree(module_name, operand["S"], below),
                        self.bit_tree(module_name, operand["B"], below), self.bit_tree(module_name, operand["A"], below))
            if kind in ("$and", "$or"):
                return ("and" if kind == "$and" else "or",
                        [self.bit_tree(module_name, operand["A"], below), self.bit_tree(module_name, operand["B"], below)])
            return ("name", "...")
        if kind in ("$logic_not", "$reduce_and", "$reduce_or", "$reduce_bool", "$logic_and", "$logic_or"):
            operands = []
            for port in ("A", "B"):
                if port in connections:
                    vector = connections[port]
                    tree = self.vector_tree(module_name, vector, below)
                    if len(vector) > 1 and kind != "$reduce_and" and tree[0] == "concat":
                        tree = ("or", tree[1])
                    elif len(vector) > 1 and kind == "$reduce_and" and tree[0] == "concat":
                        tree = ("and", tree[1])
                    elif len(vector) > 1:
                        tree = ("reduce", "&" if kind == "$reduce_and" else "|", tree)
                    operands.append(tree)
            if kind == "$logic_not":
                return ("not", operands[0])
            if kind == "$logic_and":
                return ("and", operands)
            if kind == "$logic_or":
                return ("or", operands)
            return operands[0]
        if kind in ("$eq", "$ne") and all(isinstance(item, str) for item in connections["B"]):
            vector, value = connections["A"], connections["B"]
            equal = kind == "$eq"
            tree = self.vector_tree(module_name, vector, below)
            if len(vector) == 1 or tree[0] == "concat":
                literals = []
                parts = tree[1] if tree[0] == "concat" else [tree]
                for part, constant in zip(parts, reversed(value)):
                    literals.append(part if constant == "1" else ("not", part))
                result = ("and", literals) if len(literals) > 1 else literals[0]
                return result if equal else ("not", result)
            return ("compare", "==" if equal else "!=", tree, ("const", f"{len(value)}'b{''.join(reversed(value))}"))
        if kind in self.OPERATORS:
            return ("compare", self.OPERATORS[kind], self.vector_tree(module_name, connections["A"], below),
                    self.vector_tree(module_name, connections["B"], below))
        return ("name", "...")

    OPERATORS = {"$eq": "==", "$ne": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">=",
                 "$add": "+", "$sub": "-", "$xor": "^", "$and": "&", "$or": "|"}

    def simplify(self, tree):
        kind = tree[0]
        if kind == "not":
            inner = self.simplify(tree[1])
            if inner[0] == "not":
                return inner[1]
            if inner[0] == "or" and all(item[0] == "not" for item in inner[1]):
                return ("and", [item[1] for item in inner[1]])
            if inner[0] == "and" and all(item[0] == "not" for item in inner[1]):
                return ("or", [item[1] for item in inner[1]])
            return ("not", inner)
        if kind in ("and", "or"):
            items = []
            for item in (self.simplify(item) for item in tree[1]):
                if item[0] == kind:
                    items.extend(item[1])
                elif item not in items:
                    items.append(item)
            if kind == "and":
                items = self.absorb(items)
            return (kind, items) if len(items) > 1 else items[0]
        if kind == "mux":
            return ("mux", self.simplify(tree[1]), self.simplify(tree[2]), self.simplify(tree[3]))
        if kind == "compare":
            return ("compare", tree[1], self.simplify(tree[2]), self.simplify(tree[3]))
        if kind == "concat":
            return ("concat", [self.simplify(item) for item in tree[1]])
        if kind == "reduce":
            return ("reduce", tree[1], self.simplify(tree[2]))
        return tree

    @staticmethod
    def negate(tree):
        return tree[1] if tree[0] == "not" else ("not", tree)

    def absorb(self, items):
        """Drop terms of an AND that its other terms already decide."""
        changed = True
        while changed:
            changed = False
            for index, item in enumerate(items):
                context = items[:index] + items[index + 1:]
                replacement = item
                if item[0] == "or":
                    if any(term in context for term in item[1]):
                        replacement = None
                    else:
                        terms = [term for term in item[1] if self.negate(term) not in context]
                        replacement = ("or", terms) if len(terms) > 1 else (terms[0] if terms else item)
                elif item[0] == "not" and item[1][0] == "and":
                    terms = [term for term in item[1][1] if term not in context]
                    if terms:
                        replacement = self.negate(("and", terms) if len(terms) > 1 else terms[0])
                if replacement != item:
                    items = context[:index] + ([] if replacement is None else
                                               (replacement[1] if replacement[0] == "and" else [replacement])) + context[index:]
                    changed = True
                    break
        return items

    def render(self, tree, outer=True):
        kind = tree[0]
        if kind in ("name", "const"):
            return tree[1]
        if kind == "not":
            inner = self.render(tree[1], False)
            return f"!{inner}"
        if kind in ("and", "or"):
            text = (" && " if kind == "and" else " || ").join(self.render(item, False) for item in tree[1])
            return text if outer else f"({text})"
        if kind == "mux":
            text = f"{self.render(tree[1], False)} ? {self.render(tree[2], False)} : {self.render(tree[3], False)}"
            return text if outer else f"({text})"
        if kind == "compare":
            text = f"{self.render(tree[2], False)} {tree[1]} {self.render(tree[3], False)}"
            return text if outer else f"({text})"
        if kind == "concat":
            return "{" + ", ".join(self.render(item) for item in tree[1]) + "}"
        if kind == "reduce":
            return f"{tree[1]}{self.render(tree[2], False)}"
        raise ValueError(kind)

    def expression(self, module_name, bit, inverted=False, limit=100):
        """Write an enable as an RTL-level expression, as deep as fits within a length limit."""
        text = "..."
        for depth in (8, 7, 6, 5, 4, 3, 2, 1):
            tree = self.bit_tree(module_name, bit, depth)
            if inverted:
                tree = ("not", tree)
            text = self.render(self.simplify(tree))
            if len(text) <= limit:
                break
        return text


def source_line(cell):
    found = re.search(r"([\w.]+\.sv):(\d+)", cell.get("attributes", {}).get("src", ""))
    return f"{found.group(1)}:{found.group(2)}" if found else ""


class Group:
    """Flip-flops of one module instance that load together."""

    def __init__(self, module, unit, path, clock, gates, kind, enable_text, clock_bit, load):
        self.module = module
        self.clock_bit = clock_bit
        self.load = load
        self.unit = unit
        self.path = path
        self.clock = clock
        self.gates = gates
        self.kind = kind
        self.enable_text = enable_text
        self.flops = []
        self.registers = {}
        self.sources = set()
        self.counter = None
        self.synth_flops = []
        self.mux_cells = 0
        self.loads = None
        self.edges = None

    @property
    def unit_gate(self):
        return self.gates[0] if self.gates else ""

    def add(self, label, register, source):
        self.flops.append(label)
        self.registers[register] = self.registers.get(register, 0) + 1
        self.sources.add(source)


def register_groups(rtl):
    """Group every flip-flop bit by module instance, clock and load condition."""
    groups = {}
    flops = {}
    for module_name, module in sorted(rtl.modules.items()):
        unit = rtl.unit_of(module_name)
        names = rtl.bit_names[module_name]
        for cell_name, cell in sorted(module["cells"].items()):
            kind = cell["type"]
            if kind.startswith("$") and ("dff" in kind or "latch" in kind) and kind not in FLOP_TYPES:
                raise InputError(f"{module_name}: flip-flop type {kind} of {cell_name} is not handled")
            if kind not in FLOP_TYPES:
                continue
            connections = cell["connections"]
            if parameter(cell, "CLK_POLARITY", 1) != 1:
                raise InputError(f"{module_name}: {cell_name} is clocked on the falling edge")
            clock_bit = connections["CLK"][0]
            load = None
            if kind in ENABLE_TYPES:
                enable = connections["EN"][0]
                polarity = parameter(cell, "EN_POLARITY", 1)
                clear = None
                if kind == "$sdffe":
                    clear = (connections["SRST"][0], parameter(cell, "SRST_POLARITY", 1))
                load = (enable, polarity, clear)
            key = (module_name, clock_bit, None)
            if load:
                clear_key = (rtl.cone_key(module_name, load[2][0]), load[2][1]) if load[2] else None
                key = (module_name, clock_bit, (rtl.cone_key(module_name, load[0]), load[1], clear_key))
            if key not in groups:
                root, gates = rtl.trace_clock(module_name, clock_bit)
                text = ""
                if load:
                    text = rtl.expression(module_name, load[0], inverted=not load[1])
                    if load[2]:
                        text += " or sync clear " + rtl.expression(module_name, load[2][0], inverted=not load[2][1], limit=60)
                groups[key] = Group(module_name, unit, rtl.path[module_name], root, gates,
                                    "load enable" if load else "every cycle", text, clock_bit, load)
            group = groups[key]
            for bit in connections["Q"]:
                label = names.get(bit)
                if label is None:
                    raise InputError(f"{module_name}: output bit {bit} of {cell_name} has no name")
                group.add(label[0], label[2], source_line(cell))
                for alias in set(rtl.aliases[module_name].get(bit, [])) | {label[0]}:
                    flops[(module_name, alias)] = group
    return list(groups.values()), flops


# Load shares from the workload run

COUNTER_MODULE = """// Load counter of the register inventory

module inventory_count #(
    parameter int ID = 0,
    parameter bit LOAD_POLARITY = 1'b1,
    parameter bit HAS_CLEAR = 1'b0,
    parameter bit CLEAR_POLARITY = 1'b1
) (
    input logic clock,
    input logic load,
    input logic clear
);

    longint unsigned edges = 0;
    longint unsigned loads = 0;

    always @(posedge clock) begin
        edges++;
        if (load == LOAD_POLARITY || (HAS_CLEAR && clear == CLEAR_POLARITY)) begin
            loads++;
        end
    end

    final $display("INVENTORY %0d %0d %0d", ID, edges, loads);

endmodule

module sg13g2_IOPadIn (output logic p2c, input logic pad);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output logic pad, input logic c2p);
    assign pad = c2p;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_mux2_2 (output logic X, input logic A0, input logic A1, input logic S);
    assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (output logic GCLK, input logic CLK, input logic GATE, input logic SCE);
    logic open;
    always_latch begin
        if (!CLK) begin
            open = GATE || SCE;
        end
    end
    assign GCLK = CLK && open;
endmodule
"""

ROOT_CLOCKS = ("core_clk", "fe_clk", "spi_sck")


def instrument(rtl, netlist, groups, work):
    """Write a copy of the elaborated RTL with a load counter on every enable group."""
    modules = netlist["modules"]
    modules["inventory_count"] = {
        "attributes": {"blackbox": "00000000000000000000000000000001"},
        "ports": {"clock": {"direction": "input", "bits": [2]},
                  "load": {"direction": "input", "bits": [3]},
                  "clear": {"direction": "input", "bits": [4]}},
        "cells": {}, "netnames": {}}
    directions = {"clock": "input", "load": "input", "clear": "input"}

    def binary(value):
        return format(value, "032b")

    for index, group in enumerate(groups):
        group.counter = index
        enable, polarity, clear = group.load or ("0", 1, None)
        cells = modules[group.module]["cells"]
        cells[f"inventory_count_{index}"] = {
            "hide_name": 0, "type": "inventory_count", "attributes": {}, "port_directions": directions,
            "parameters": {"ID": binary(index), "LOAD_POLARITY": binary(polarity),
                           "HAS_CLEAR": binary(1 if clear else 0), "CLEAR_POLARITY": binary(clear[1] if clear else 1)},
            "connections": {"clock": [group.clock_bit], "load": [enable], "clear": [clear[0] if clear else "0"]}}
    top = modules[rtl.top]
    roots = {}
    for cell in top["cells"].values():
        if cell["type"] == "sg13g2_IOPadIn":
            pad = rtl.bit_names[rtl.top][cell["connections"]["pad"][0]][0]
            if pad in ROOT_CLOCKS:
                roots[pad] = cell["connections"]["p2c"][0]
    if set(roots) != set(ROOT_CLOCKS):
        raise InputError(f"clock pads found for {sorted(roots)} only")
    root_ids = {}
    for offset, name in enumerate(ROOT_CLOCKS):
        index = len(groups) + offset
        root_ids[index] = name
        top["cells"][f"inventory_count_{name}"] = {
            "hide_name": 0, "type": "inventory_count", "attributes": {}, "port_directions": directions,
            "parameters": {"ID": binary(index), "LOAD_POLARITY": binary(1), "HAS_CLEAR": binary(0),
                           "CLEAR_POLARITY": binary(1)},
            "connections": {"clock": [roots[name]], "load": ["1"], "clear": ["0"]}}
    counted = os.path.join(work, "counted.json")
    with open(counted, "w") as handle:
        json.dump(netlist, handle)
    copy = os.path.join(work, "counted.v")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "counted.log"), "-p",
                             f"read_json {counted}; bwmuxmap; write_verilog -noattr {copy}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"Yosys could not write the counted copy: {(result.stderr or result.stdout).strip()[-300:]}")
    with open(os.path.join(work, "counters.sv"), "w") as handle:
        handle.write(COUNTER_MODULE)
    return copy, root_ids


def simulate(design, root, copy, work, threads):
    """Build the locked testbench on the counted copy and run its workload."""
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    srams = [need_file(os.path.join(kit, f"{name}.v"), "SRAM model") for name in
             ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_core_behavioral_bm_bist")]
    bench = []
    for pattern in design["bench"]["files"]:
        folder, name = os.path.split(pattern)
        matched = sorted(os.path.join(root, folder, item) for item in os.listdir(os.path.join(root, folder))
                         if re.fullmatch(name.replace(".", r"\.").replace("*", ".*"), item))
        if not matched:
            raise InputError(f"no testbench file matches {pattern}")
        bench.extend(matched)
    objects = os.path.join(work, "obj")
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--Mdir", objects, "--cc", "--main", "--exe", "--prefix", "Vbench",
               "--top-module", design["bench"]["top"], "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", str(threads), "--output-split-cfuncs", "1000", f"-I{os.path.join(root, 'tb')}",
               os.path.join(work, "counters.sv"), copy] + srams + bench
    progress(f"Verilator: building the testbench on the counted copy ({len(bench)} bench files)")
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise InputError(f"Verilator failed, see {os.path.join(work, 'build.log')}")
        if subprocess.run(["make", "-s", "-C", objects, "-f", "Vbench.mk", f"-j{threads}", "OPT_FAST=-O1",
                           "OPT_GLOBAL=-O1", "OBJCACHE="], stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise InputError(f"the C++ build failed, see {os.path.join(work, 'build.log')}")
    progress("running the workload (+test=workload +period_ns=8.47)")
    log_path = os.path.join(work, "workload.log")
    with open(log_path, "w") as log:
        result = subprocess.run([os.path.join(objects, "bench"), "+verilator+seed+1", "+test=workload",
                                 "+period_ns=8.47"], cwd=root, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise InputError(f"the workload run failed, see {log_path}")
    return log_path


def read_counts(path, groups, root_ids):
    """Read the counters' lines and check that the bench passed."""
    need_file(path, "workload log")
    counts, passed, figure = {}, False, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("INVENTORY "):
                fields = line.split()
                if len(fields) != 4 or not all(field.isdigit() for field in fields[1:]):
                    raise InputError(f"{path}:{number}: cannot read the counter line {line.strip()!r}")
                counts[int(fields[1])] = (int(fields[2]), int(fields[3]))
            elif line.startswith("BENCH PASS"):
                passed = True
            elif line.startswith("FIGURE estimate_cycles"):
                figure = int(line.split()[2])
    if not passed:
        raise InputError(f"{path}: the workload run did not end with BENCH PASS")
    expected = {group.counter for group in groups} | set(root_ids)
    missing = expected - set(counts)
    if missing:
        raise InputError(f"{path}: {len(missing)} counters did not report, for example {sorted(missing)[:5]}")
    for group in groups:
        group.edges, group.loads = counts[group.counter]
    cycles = {name: counts[index][0] for index, name in root_ids.items()}
    return cycles, figure


# Liberty

def read_liberty(path):
    """Read pin directions and clock-pin internal energy tables of the standard cells."""
    need_file(path, "Liberty file")
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for found in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = _liberty_block(text, found.end() - 1)
        pins = {}
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = _liberty_block(body, pin.end() - 1)
            direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", pin_body)
            if not direction:
                raise InputError(f"{path}: pin {pin.group(1)} of {found.group(1)} has no direction")
            energies = []
            for power in re.finditer(r"internal_power\s*\(\s*\)\s*\{", pin_body):
                group = _liberty_block(pin_body, power.end() - 1)
                if "related_pin" in group:
                    continue
                when = re.search(r"when\s*:\s*\"([^\"]*)\"", group)
                tables = []
                for edge in ("rise_power", "fall_power"):
                    table = re.search(edge + r"\s*\(\s*(\w+)\s*\)\s*\{", group)
                    if not table:
                        break
                    table_body = _liberty_block(group, table.end() - 1)
                    index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table_body)
                    values = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
                    numbers = [float(item) for item in re.findall(r"-?[\d.]+(?:e-?\d+)?", values.group(1))]
                    slews = [float(item) for item in index.group(1).split(",")] if index else [0.0]
                    tables.append((slews, numbers))
                if len(tables) == 2:
                    energies.append((when.group(1) if when else "", tables))
            # Keep the first group, because a scan cell repeats its pins in test_cell.
            pins.setdefault(pin.group(1), (direction.group(1), energies))
        cells[found.group(1)] = pins
    if not cells:
        raise InputError(f"{path}: no cell found")
    return cells


def _liberty_block(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening:position + 1]
    raise InputError("a Liberty group is not closed")


def table_value(table, slew):
    slews, values = table
    if len(values) == 1:
        return values[0]
    for index in range(len(slews) - 1):
        if slews[index] <= slew <= slews[index + 1] or index == len(slews) - 2:
            share = (slew - slews[index]) / (slews[index + 1] - slews[index])
            return values[index] + share * (values[index + 1] - values[index])
    return values[-1]


def hold_clock_energy(liberty, cell, slew):
    """Clock-pin energy in J per cycle while the flip-flop holds (D equal to Q, reset off, scan off)."""
    energies = liberty[cell]["CLK"][1]
    holding = []
    for when, tables in energies:
        terms = set(re.sub(r"[()\s]", "", when).split("*")) if when else set()
        if "RESET_B" in terms and "SCE" not in terms and ({"D", "Q"} <= terms or {"!D", "!Q"} <= terms):
            holding.append(tables)
    if not holding:
        raise InputError(f"the Liberty gives no hold-state clock power for {cell}")
    cycle = [table_value(tables[0], slew) + table_value(tables[1], slew) for tables in holding]
    return statistics.mean(cycle) * 1e-12


# Synthesized netlist

FLOP_CELL = re.compile(r"^sg13g2_(dfr|sdf|dll|dlh)")
SYNTH_FLOP_NAME = re.compile(r"^(.*)\$_(S?DFFC?E?)_([A-Z0-9]+)_$")


def unit_of_path(path):
    """Unit of an instance path such as u_core/u_mp_est/u_lane[0]/_123_."""
    parts = path.split("/")
    if parts[0] != "u_core" or len(parts) < 2:
        return "chip"
    if len(parts) == 2 or parts[1] not in UNITS:
        return "u_core"
    return parts[1]


def module_paths(modules, top):
    """Instance path of every module copy of a hierarchical netlist."""
    parent = {}
    for name, module in modules.items():
        for cell_name, (cell_type, _) in module.cells.items():
            if cell_type in modules:
                parent[cell_type] = (name, cell_name)
    paths = {}
    for name in modules:
        chain, current = [], name
        while current in parent:
            chain.append(parent[current][1])
            current = parent[current][0]
        if current != top:
            raise InputError(f"module {name} of the synthesized netlist is not below {top}")
        paths[name] = "/".join(reversed(chain))
    return paths


def output_pins(liberty, cell_type, pins):
    if cell_type in liberty:
        return [pin for pin in pins if liberty[cell_type].get(pin, ("input",))[0] == "output"]
    if cell_type.startswith("RM_"):
        return [pin for pin in pins if pin.startswith("A_DOUT")]
    if cell_type == "sg13g2_IOPadIn":
        return ["p2c"]
    if cell_type == "sg13g2_IOPadOut16mA":
        return ["pad"]
    if pad_like(cell_type):
        return []
    return None


class Connectivity:
    """Drivers and loads of every net of one netlist module."""

    def __init__(self, module, liberty, submodules):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell_type, pins) in module.cells.items():
            outputs = output_pins(liberty, cell_type, pins)
            if outputs is None and cell_type in submodules:
                outputs = [pin for pin in pins if submodules[cell_type].ports.get(pin) == "output"]
            if outputs is None:
                raise InputError(f"no pin directions for cell type {cell_type}")
            for pin, text in pins.items():
                for net in expand_bits(module, text):
                    if net == "const":
                        continue
                    if pin in outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        for port, direction in module.ports.items():
            if direction == "output":
                for net in expand_bits(module, port):
                    self.loads[net].append(("", port))


def enable_mux_cells(module, connect, flop, depth=3):
    """Cells that only hold a flip-flop's value: exclusive to its D input and fed from its Q."""
    cell_type, pins = module.cells[flop]
    d_net = plain_name(pins["D"])
    q_net = plain_name(pins["Q"])
    exclusive, frontier = set(), [d_net]
    for _ in range(depth):
        found = []
        for net in frontier:
            driver = connect.driver.get(net)
            if driver is None or driver[0] in exclusive or FLOP_CELL.match(module.cells[driver[0]][0]):
                continue
            name = driver[0]
            loads = connect.loads.get(net, [])
            if all(load == (flop, "D") or load[0] in exclusive for load in loads):
                exclusive.add(name)
                found.extend(plain_name(text) for pin, text in module.cells[name][1].items() if pin != driver[1])
        frontier = found
    sources = {q_net}
    for name, pin in connect.loads.get(q_net, []):
        kind = module.cells[name][0] if name else ""
        if kind.startswith(("sg13g2_inv", "sg13g2_buf")):
            sources.add(plain_name(module.cells[name][1]["Y" if "Y" in module.cells[name][1] else "X"]))
            if name in exclusive or all(load[0] in exclusive for load in
                                        connect.loads.get(plain_name(module.cells[name][1].get("Y", "")), [])):
                exclusive.add(name)
    held = set()
    changed = True
    while changed:
        changed = False
        for name in exclusive - held:
            kind, cell_pins = module.cells[name]
            if kind.startswith(("sg13g2_xor", "sg13g2_xnor")):
                continue
            if kind.startswith("sg13g2_buf"):
                # Pass through synthesis buffers, which the cell count leaves out.
                sources.add(plain_name(cell_pins["X"]))
                continue
            inputs = {plain_name(text) for text in cell_pins.values()}
            if inputs & sources or any(plain_name(module.cells[other][1].get("Y", module.cells[other][1].get("X", "")))
                                       in inputs for other in held):
                held.add(name)
                changed = True
    return held


class SynthFlop:
    def __init__(self, group, label, enable, clear, instance):
        self.group = group
        self.label = label
        self.enable = enable
        self.clear = clear
        self.instance = instance
        self.mux = set()


class SynthCount:
    def __init__(self):
        self.kinds = defaultdict(Counter)
        self.buffers = Counter()
        self.flops = {}
        self.mux = {}


KINDS = ("flip-flops", "enable multiplexers", "other multiplexers", "arithmetic", "other logic")


def count_synthesis(path, liberty, flops_by_name, top):
    """Count cells per unit and kind as the synthesis cell count does, and find the enable multiplexers."""
    modules = read_netlist(path, "synthesized netlist")
    paths = module_paths(modules, top)
    count = SynthCount()
    count.paths = paths
    for module_name, module in modules.items():
        path_text = paths[module_name]
        if not path_text:
            continue
        unit = unit_of_path(path_text + "/x")
        connect = Connectivity(module, liberty, modules)
        held_by = {}
        for name, (cell_type, pins) in module.cells.items():
            if not FLOP_CELL.match(cell_type) or cell_type.startswith(("sg13g2_dll", "sg13g2_dlh")):
                continue
            found = SYNTH_FLOP_NAME.match(name)
            if not found:
                raise InputError(f"{path}: flip-flop {name} in {module_name} has no Yosys type in its name")
            label, kind = found.group(1), found.group(2)
            group = flops_by_name.get((module_name, label))
            count.flops[(module_name, name)] = SynthFlop(group, label, "E" in kind, kind.startswith("SDFF"),
                                                         f"{path_text}/{name}")
            if "E" in kind:
                cells = enable_mux_cells(module, connect, name)
                for cell in cells:
                    held_by[cell] = name
                count.flops[(module_name, name)].mux = {f"{path_text}/{cell}" for cell in cells}
                count.mux[(module_name, name)] = cells
        for name, (cell_type, pins) in module.cells.items():
            if not cell_type.startswith("sg13g2_") or cell_type.startswith("sg13g2_IOPad"):
                continue
            if cell_type.startswith("sg13g2_buf_"):
                count.buffers[unit] += 1
                continue
            if FLOP_CELL.match(cell_type):
                kind = "flip-flops"
            elif name in held_by:
                kind = "enable multiplexers"
            elif cell_type.startswith("sg13g2_mux"):
                kind = "other multiplexers"
            elif cell_type.startswith(("sg13g2_xor", "sg13g2_xnor")):
                kind = "arithmetic"
            else:
                kind = "other logic"
            count.kinds[unit][kind] += 1
            if unit == "u_mp_est" and "/u_lane[" in path_text + "/":
                count.kinds["lanes"][kind] += 1
    return count


def read_synth_cells(path):
    """Read the per-unit cells and flip-flops of the synthesis cell count record."""
    need_file(path, "synthesis cell count")
    rows, current = {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("   * - "):
                current = [line[7:].strip()]
            elif line.startswith("     - ") and current:
                current.append(line[7:].strip())
                if len(current) == 5 and current[0] != "Unit":
                    try:
                        rows[current[0]] = (int(current[1]), int(current[2]))
                    except ValueError:
                        raise InputError(f"{path}:{number}: the row of {current[0]} is not a count")
    if "Total" not in rows:
        raise InputError(f"{path}: no Total row")
    return rows


# Routed netlist and power

PARTS = ("clock network", "flip-flops", "combinational", "SRAMs", "pads")
CLOCK_CELLS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate", "sg13g2_slgcp", "sg13g2_mux2")


def pad_like(cell_type):
    return cell_type.startswith(("sg13g2_IOPad", "bondpad", "sg13g2_Filler", "sg13g2_Corner"))


class ClockTree:
    """Clock cells of the routed netlist, their sinks and their units."""

    def __init__(self, module, liberty):
        self.module = module
        self.connect = Connectivity(module, liberty, {})
        self.cells = set()
        self.children = defaultdict(list)
        self.sinks = defaultdict(list)
        roots = []
        for name, (cell_type, pins) in module.cells.items():
            if cell_type == "sg13g2_IOPadIn" and plain_name(pins.get("pad", "")) in ROOT_CLOCKS:
                roots.append((name, plain_name(pins["p2c"])))
        if len(roots) != len(ROOT_CLOCKS):
            raise InputError(f"the routed netlist has clock pads for {[name for name, _ in roots]} only")
        self.roots = [name for name, _ in roots]
        stack = [(name, net) for name, net in roots]
        seen = set()
        while stack:
            parent, net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.connect.loads.get(net, []):
                cell_type = module.cells[load][0] if load else ""
                passes = cell_type.startswith(CLOCK_CELLS) and not (
                    (cell_type.startswith("sg13g2_slgcp") and pin != "CLK")
                    or (cell_type.startswith("sg13g2_mux2") and pin == "S"))
                if passes:
                    self.cells.add(load)
                    self.children[parent].append(load)
                    out = [item for item in module.cells[load][1] if item in ("X", "Y", "GCLK")][0]
                    stack.append((load, plain_name(module.cells[load][1][out])))
                elif load:
                    self.sinks[parent].append(load)
        self.units = {}
        for name in self.roots:
            self._units(name)

    def _units(self, name):
        """Count the sinks below a clock cell per unit."""
        order, stack = [], [name]
        while stack:
            current = stack.pop()
            order.append(current)
            stack.extend(self.children[current])
        for current in reversed(order):
            units = Counter(unit_of_path(sink) for sink in self.sinks[current])
            for child in self.children[current]:
                units.update(self.units[child])
            self.units[current] = units


def power_parts(final_path, power_path, liberty, activity):
    """Split the power of every instance by unit and part."""
    modules = read_netlist(final_path, "routed netlist")
    if len(modules) != 1:
        raise InputError(f"{final_path}: expected one flat module, found {len(modules)}")
    module = next(iter(modules.values()))
    progress(f"routed netlist: {len(module.cells)} instances")
    tree = ClockTree(module, liberty)
    progress(f"clock network: {len(tree.cells)} cells from {len(tree.roots)} clock pads, "
             f"{sum(len(items) for items in tree.sinks.values())} sinks")
    power = read_power(power_path)
    missing = set(module.cells) - set(power)
    if missing:
        raise InputError(f"{power_path}: no power for {len(missing)} instances, for example {sorted(missing)[:3]}")
    extra = set(power) - set(module.cells)
    if extra:
        raise InputError(f"{power_path}: {len(extra)} instances are not in the routed netlist, for example {sorted(extra)[:3]}")
    table = defaultdict(float)
    chip_level = defaultdict(float)
    for name, (cell_type, internal, switching, leakage, total) in power.items():
        if cell_type.startswith("RM_"):
            part = "SRAMs"
        elif pad_like(cell_type):
            part = "pads"
        elif name in tree.cells:
            part = "clock network"
        elif FLOP_CELL.match(cell_type):
            part = "flip-flops"
        else:
            part = "combinational"
        if part == "clock network":
            units = tree.units[name]
            sinks = sum(units.values())
            for unit, number in units.items():
                table[(unit, part)] += total * number / sinks
            continue
        unit = unit_of_path(name)
        if unit == "chip" and part == "combinational":
            unit = owner_unit(module, tree.connect, name)
            chip_level[unit] += total
        table[(unit, part)] += total
    return module, tree, power, table, chip_level


def owner_unit(module, connect, name, limit=6):
    """Unit of a cell that placement or repair added at the top, from the cells that it drives."""
    frontier = [name]
    for _ in range(limit):
        units = Counter()
        following = []
        for current in frontier:
            pins = module.cells[current][1]
            for pin in ("X", "Y"):
                if pin in pins:
                    for load, _ in connect.loads.get(plain_name(pins[pin]), []):
                        if load and "/" in load:
                            units[unit_of_path(load)] += 1
                        elif load:
                            following.append(load)
        if units:
            return units.most_common(1)[0][0]
        frontier = following
    return "chip"


# Estimate

def pin_rate(activity, instance, pin):
    key = f"{instance.replace('/', '.')}.{pin}"
    if key not in activity:
        raise InputError(f"the activity file has no entry for {key}")
    return activity[key][0] / 2


class Estimate:
    """Cell and power saving of gating a set of banks."""

    def __init__(self):
        self.banks = 0
        self.flops = 0
        self.gated_flops = 0
        self.cells_high = 0
        self.cells_low = 0
        self.flop_power = 0.0
        self.flop_power_liberty = 0.0
        self.leaf_power = 0.0
        self.leaf_power_strict = 0.0
        self.mux_power = 0.0
        self.gate_power = 0.0
        self.data_penalty = 0.0
        self.data_penalty_liberty = 0.0
        self.per_group = defaultdict(lambda: [0.0, 0.0])

    def central(self):
        return self.flop_power + self.leaf_power + self.mux_power - self.gate_power - self.data_penalty

    def low(self):
        return (self.flop_power_liberty + self.leaf_power_strict + self.mux_power - self.gate_power
                - self.data_penalty)

    def high(self):
        return self.flop_power + self.leaf_power + self.mux_power - self.gate_power - self.data_penalty_liberty


def clock_energy(power, activity):
    """Energy per cycle at the clock pin of a holding flip-flop, from the sign-off's own figures."""
    quiet = []
    for name, (cell_type, internal, _, _, _) in power.items():
        if cell_type != "sg13g2_sdfrbpq_1":
            continue
        if pin_rate(activity, name, "D") == 0 and pin_rate(activity, name, "Q") == 0:
            rate = pin_rate(activity, name, "CLK")
            if rate > 0:
                quiet.append(internal / rate)
    if len(quiet) < 100:
        raise InputError(f"only {len(quiet)} flip-flops hold for the whole workload, too few to read the clock-pin energy")
    return statistics.median(quiet), len(quiet)


def gate_model(power, activity):
    """Fit a gate's power as energy per input cycle plus energy per output cycle."""
    points = []
    for name, (cell_type, _, _, _, total) in power.items():
        if cell_type == "sg13g2_slgcp_1":
            points.append((pin_rate(activity, name, "CLK"), pin_rate(activity, name, "GCLK"), total, name))
    if len(points) < 2:
        raise InputError("fewer than two clock gates to fit their power")
    sxx = sum(a * a for a, _, _, _ in points)
    sxy = sum(a * b for a, b, _, _ in points)
    syy = sum(b * b for _, b, _, _ in points)
    sxp = sum(a * p for a, _, p, _ in points)
    syp = sum(b * p for _, b, p, _ in points)
    determinant = sxx * syy - sxy * sxy
    per_input = (sxp * syy - syp * sxy) / determinant
    per_output = (sxx * syp - sxy * sxp) / determinant
    return per_input, per_output, points


def estimate(groups, synth, tree, power, activity, liberty, cycles, period_ns, scope):
    """Saving if every bank in the scope gets a gate and loses its enable multiplexers."""
    result = Estimate()
    energy, _ = clock_energy(power, activity)
    liberty_energy = hold_clock_energy(liberty, "sg13g2_sdfrbpq_1", 0.1)
    d_pin = liberty["sg13g2_sdfrbpq_1"]["D"][1]
    d_energy_liberty = statistics.mean(table_value(tables[0], 0.1) + table_value(tables[1], 0.1)
                                       for _, tables in d_pin) / 2 * 1e-12
    d_energy = d_energy_liberty * energy / liberty_energy
    per_input, per_output, _ = gate_model(power, activity)
    seconds = cycles["core_clk"] * period_ns * 1e-9
    flops_of = defaultdict(list)
    for flop in synth.flops.values():
        if flop.group is not None:
            flops_of[id(flop.group)].append(flop)
    bank_of = {}
    for group in groups:
        if not scope(group):
            continue
        load_rate = group.loads / seconds
        result.banks += 1
        result.flops += len(group.flops)
        parent_rate = group.edges / seconds
        result.gate_power += per_input * parent_rate + per_output * load_rate
        members = flops_of[id(group)]
        shared = Counter()
        for flop in members:
            for cell in flop.mux:
                if cell in power:
                    for pin, net in data_pins(tree, cell, flop):
                        shared[net] += 1
        for flop in members:
            bank_of[flop.instance] = (group, load_rate)
            result.gated_flops += 1
            saving = max(len(flop.mux) - (1 if flop.clear else 0), 0)
            result.cells_high += saving
            result.cells_low += min(saving, 1)
            clock_rate = pin_rate(activity, flop.instance, "CLK")
            result.flop_power += energy * max(clock_rate - load_rate, 0)
            result.per_group[id(group)][0] += energy * max(clock_rate - load_rate, 0)
            result.flop_power_liberty += liberty_energy * max(clock_rate - load_rate, 0)
            data_rate = 0.0
            for cell in flop.mux:
                if cell in power:
                    result.mux_power += power[cell][4]
                    for pin, net in data_pins(tree, cell, flop):
                        if shared[net] <= 1 or len(members) == 1:
                            data_rate = max(data_rate, pin_rate(activity, cell, pin))
            extra = max(2 * (data_rate - pin_rate(activity, flop.instance, "D")), 0)
            result.data_penalty += d_energy * extra
            result.data_penalty_liberty += d_energy_liberty * extra
        result.cells_high -= 1
        result.cells_low -= 1
    for leaf, sinks in tree.sinks.items():
        if leaf not in tree.cells or not sinks:
            continue
        leaf_power = power[leaf][4]
        clock_rate = pin_rate(activity, leaf, "X") if "X" in tree.module.cells[leaf][1] else None
        if clock_rate is None or clock_rate == 0:
            continue
        gated = [bank_of[sink] for sink in sinks if sink in bank_of]
        for group, load_rate in gated:
            result.leaf_power += leaf_power / len(sinks) * max(1 - load_rate / clock_rate, 0)
            result.per_group[id(group)][1] += leaf_power / len(sinks) * max(1 - load_rate / clock_rate, 0)
        if len(gated) == len(sinks):
            rates = {id(group): load_rate for group, load_rate in gated}
            result.leaf_power_strict += leaf_power * max(1 - min(sum(rates.values()), clock_rate) / clock_rate, 0)
    return result


def data_pins(tree, cell, flop):
    """Input pins of an enable multiplexer cell that carry data, not the flip-flop's own state."""
    module = tree.module
    q_net = plain_name(module.cells[flop.instance][1]["Q"])
    inside = {q_net}
    for load, _ in tree.connect.loads.get(q_net, []):
        if load and module.cells[load][0].startswith(("sg13g2_inv", "sg13g2_buf")):
            pins = module.cells[load][1]
            inside.add(plain_name(pins.get("Y", pins.get("X", ""))))
    outputs = {plain_name(module.cells[other][1].get("Y", module.cells[other][1].get("X", "")))
               for other in flop.mux if other in module.cells}
    found = []
    for pin, text in module.cells[cell][1].items():
        net = plain_name(text)
        if pin in ("X", "Y") or net in inside or net in outputs:
            continue
        found.append((pin, net))
    return found


# Tables

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def percent(value, digits=2):
    return f"{100 * value:.{digits}f}"


def milliwatts(value):
    return f"{value * 1e3:.2f}"


BINS = [(0.0, 0.0, "never"), (0.0, 0.001, "under 0.1%"), (0.001, 0.01, "0.1% to 1%"), (0.01, 0.05, "1% to 5%"),
        (0.05, 0.2, "5% to 20%"), (0.2, 0.5, "20% to 50%"), (0.5, 0.999999, "50% to under 100%"),
        (0.999999, 2.0, "every cycle")]


def share_bin(share):
    if share == 0:
        return "never"
    for low, high, label in BINS[1:]:
        if low <= share < high:
            return label
    return "every cycle"


def gate_label(path):
    return {"u_core/u_mp_est/u_lane_clock": "lanes (u_mp_est/u_lane_clock)",
            "u_core/u_tracker/u_clk_gate": "tracker (u_tracker/u_clk_gate)",
            "u_core/u_tracker/u_mf_eq/u_dec_buf/u_clk_gate": "decided-symbol buffer (u_dec_buf/u_clk_gate)"}.get(path, path)


def write_csv(path, groups, synth_counts, savings, cycles, generated):
    with open(path, "w", newline="") as handle:
        handle.write(f"# {generated}\n")
        writer = csv.writer(handle)
        writer.writerow(["unit", "instance", "registers", "rtl_flops", "synth_flops", "bank", "enable",
                         "unit_gate", "clock", "clock_open_share", "load_share", "loads",
                         "synth_flops_with_enable", "enable_mux_cells", "clock_pin_saving_uw", "leaf_saving_uw",
                         "source"])
        for group in sorted(groups, key=lambda item: (UNITS.index(item.unit) if item.unit in UNITS else 99,
                                                       item.path, -len(item.flops))):
            if group.load is None:
                continue
            root = cycles[group.clock]
            synth_flops, mux, with_enable = synth_counts.get(id(group), (0, 0, 0))
            flop_saving, leaf_saving = savings.get(id(group), (0.0, 0.0))
            writer.writerow([group.unit, group.path, " ".join(f"{name}:{count}" for name, count in group.registers.items()),
                             len(group.flops), synth_flops, "yes" if len(group.flops) >= 8 else "no", group.enable_text,
                             group.unit_gate, group.clock, f"{group.edges / root:.6f}", f"{group.loads / root:.6f}",
                             group.loads, with_enable, mux, f"{flop_saving * 1e6:.2f}", f"{leaf_saving * 1e6:.2f}",
                             " ".join(sorted(group.sources))])


def report(args, rtl, groups, cycles, figure, synth, reference, tree, power, table, activity, liberty):
    tables = []
    enabled = [group for group in groups if group.load is not None]
    banks = [group for group in enabled if len(group.flops) >= 8]
    for group in groups:
        group.share = group.loads / cycles[group.clock]
        group.open_share = group.edges / cycles[group.clock]

    # Count synthesized flip-flops and enable multiplexers per group
    synth_counts = defaultdict(lambda: [0, 0, 0])
    removed_fsm = 0
    for flop in synth.flops.values():
        if flop.group is None:
            removed_fsm += 1
            continue
        synth_counts[id(flop.group)][0] += 1
        synth_counts[id(flop.group)][1] += len(flop.mux)
        synth_counts[id(flop.group)][2] += 1 if flop.enable else 0

    # Flip-flops per unit
    rows = []
    totals = Counter()
    lane_row = Counter()
    synth_flops_unit = Counter(unit_of_path(flop.instance) for flop in synth.flops.values())
    synth_lanes = sum(1 for flop in synth.flops.values() if "/u_lane[" in flop.instance)
    for unit in UNITS:
        members = [group for group in groups if group.unit == unit]
        line = Counter()
        for group in members:
            line["rtl"] += len(group.flops)
            if group.load is not None:
                line["enable"] += len(group.flops)
                if len(group.flops) >= 8:
                    line["bank"] += len(group.flops)
                    line["banks"] += 1
            if group.gates:
                line["gated"] += len(group.flops)
            if "/u_lane[" in group.path + "/":
                lane_row["rtl"] += len(group.flops)
                lane_row["enable"] += len(group.flops) if group.load else 0
                lane_row["bank"] += len(group.flops) if group.load and len(group.flops) >= 8 else 0
                lane_row["banks"] += 1 if group.load and len(group.flops) >= 8 else 0
                lane_row["gated"] += len(group.flops) if group.gates else 0
        totals.update(line)
        rows.append([unit if unit != "u_core" else "u_core (own logic, synchronizers, clock multiplexers)", line["rtl"],
                     synth_flops_unit[unit], line["enable"], f"{line['bank']} in {line['banks']}", line["gated"]])
        if unit == "u_mp_est":
            rows.append(["of which the 4 lanes", lane_row["rtl"], synth_lanes, lane_row["enable"],
                         f"{lane_row['bank']} in {lane_row['banks']}", lane_row["gated"]])
    rows.append(["Total", totals["rtl"], sum(synth_flops_unit.values()), totals["enable"],
                 f"{totals['bank']} in {totals['banks']}", totals["gated"]])
    tables.append(list_table("Flip-flops per unit", ["Unit", "RTL (Yosys)", "Synthesis", "Behind a load enable",
                                                     "In banks of 8 or more", "Behind a unit gate"], rows))

    # Flip-flops per existing gate
    rows = []
    for gate in ("u_core/u_mp_est/u_lane_clock", "u_core/u_tracker/u_clk_gate",
                 "u_core/u_tracker/u_mf_eq/u_dec_buf/u_clk_gate"):
        behind = [group for group in groups if gate in group.gates]
        direct = [group for group in behind if group.unit_gate == gate]
        share = max(group.edges / cycles[group.clock] for group in direct)
        rows.append([gate_label(gate), percent(share, 3),
                     sum(len(group.flops) for group in direct),
                     sum(len(group.flops) for group in behind),
                     sum(len(group.flops) for group in behind if group.load is not None and len(group.flops) >= 8)])
    tables.append(list_table("Flip-flops per existing clock gate", ["Gate", "Open (% of core cycles)",
                                                                   "Flip-flops on its clock", "Below it, nested gates included",
                                                                   "Below it, in banks of 8 or more"], rows))

    # Banks per unit with their load shares
    rows = []
    for unit in UNITS:
        members = [group for group in banks if group.unit == unit]
        if not members:
            continue
        flops = sum(len(group.flops) for group in members)
        mean = sum(group.share * len(group.flops) for group in members) / flops
        rows.append([unit, len(members), flops, sum(len(group.flops) for group in members if group.gates),
                     percent(mean, 2), percent(min(group.share for group in members), 3),
                     percent(max(group.share for group in members), 1)])
    flops = sum(len(group.flops) for group in banks)
    mean_all = sum(group.share * len(group.flops) for group in banks) / flops
    rows.append(["Total", len(banks), flops, sum(len(group.flops) for group in banks if group.gates),
                 percent(mean_all, 2), percent(min(group.share for group in banks), 3),
                 percent(max(group.share for group in banks), 1)])
    tables.append(list_table("Banks of 8 or more flip-flops per unit", ["Unit", "Banks", "Flip-flops",
                                                                       "Behind a unit gate",
                                                                       "Load share, flip-flop weighted (%)",
                                                                       "Lowest (%)", "Highest (%)"], rows))

    # Load-share distribution
    rows = []
    for _, _, label in BINS:
        members = [group for group in banks if share_bin(group.share) == label]
        rows.append([label, len(members), sum(len(group.flops) for group in members),
                     sum(len(group.flops) for group in members if group.gates)])
    tables.append(list_table("Banks by load share", ["Loads in", "Banks", "Flip-flops", "Of which behind a unit gate"],
                             rows))

    # Largest banks
    rows = []
    for group in sorted(banks, key=lambda item: (-len(item.flops), item.path))[:15]:
        registers = ", ".join(f"``{name}``" for name in list(group.registers)[:4])
        if len(group.registers) > 4:
            registers += f" and {len(group.registers) - 4} more"
        rows.append([f"``{group.path.replace('u_core/', '', 1)}``", registers, len(group.flops),
                     f"``{group.enable_text}``", gate_label(group.unit_gate).split(" (")[0] if group.gates else "",
                     percent(group.share, 3)])
    tables.append(list_table("The 15 largest banks", ["Instance", "Registers", "Flip-flops", "Enable", "Unit gate",
                                                      "Load share (%)"], rows))

    # Cells per unit and kind
    rows = []
    cell_total = Counter()
    reference_units = {"u_core": 0}
    for name, (cells, _) in reference.items():
        if name == "Total":
            continue
        key = name if name in UNITS else "u_core"
        reference_units[key] = reference_units.get(key, 0) + cells
    mismatches = []
    for unit in UNITS:
        kinds = synth.kinds[unit]
        total = sum(kinds.values())
        cell_total.update(kinds)
        if total != reference_units.get(unit, 0):
            mismatches.append(f"{unit} {total} against {reference_units.get(unit, 0)}")
        label = unit if unit != "u_core" else "u_core (own logic, synchronizers, clock multiplexers)"
        rows.append([label] + [kinds[kind] for kind in KINDS] + [total, synth.buffers[unit]])
        if unit == "u_mp_est":
            lanes = synth.kinds["lanes"]
            rows.append(["of which the 4 lanes"] + [lanes[kind] for kind in KINDS] + [sum(lanes.values()), ""])
    rows.append(["Total"] + [cell_total[kind] for kind in KINDS] + [sum(cell_total.values()),
                                                                      sum(synth.buffers.values())])
    if mismatches:
        raise InputError("the cell count differs from the synthesis cell count record: " + ", ".join(mismatches))
    if sum(cell_total.values()) != reference["Total"][0]:
        raise InputError(f"the cell total {sum(cell_total.values())} differs from the record's {reference['Total'][0]}")
    tables.append(list_table("Cells per unit and kind at synthesis", ["Unit", "Flip-flops", "Enable multiplexers",
                                                                      "Other multiplexers", "Arithmetic", "Other logic",
                                                                      "Cells", "Buffers (not counted)"], rows))

    # Power per unit and part
    rows = []
    part_total = Counter()
    for unit in UNITS + ["chip"]:
        values = [table.get((unit, part), 0.0) for part in PARTS]
        part_total.update(dict(zip(PARTS, values)))
        rows.append([unit if unit != "chip" else "chip (pads, top-level cells)"] + [milliwatts(value) for value in values]
                    + [milliwatts(sum(values))])
    rows.append(["Total"] + [milliwatts(part_total[part]) for part in PARTS] + [milliwatts(sum(part_total.values()))])
    tables.append(list_table("Power per unit and part on the workload, typical corner (mW)",
                             ["Unit", "Clock network", "Flip-flops", "Combinational", "SRAMs", "Pads", "Total"], rows))

    # Estimates
    energy, quiet = clock_energy(power, activity)
    liberty_energy = hold_clock_energy(liberty, "sg13g2_sdfrbpq_1", 0.1)
    per_input, per_output, gates = gate_model(power, activity)
    scopes = [("every bank", lambda group: group.load is not None and len(group.flops) >= 8),
              ("banks outside the unit gates", lambda group: group.load is not None and len(group.flops) >= 8
               and not group.gates)]
    results = []
    for label, scope in scopes:
        progress(f"estimating the saving for {label}")
        results.append((label, estimate(groups, synth, tree, power, activity, liberty, cycles, args.period_ns, scope)))
    rows = []
    for label, key in (("Banks gated", "banks"), ("Flip-flops gated (synthesis)", "gated_flops")):
        rows.append([label] + [getattr(result, key) for _, result in results])
    rows.append(["Cells removed, the cell at each D only, less one gate per bank"]
                + [result.cells_low for _, result in results])
    rows.append(["Cells removed, every enable multiplexer cell, less one gate per bank"]
                + [result.cells_high for _, result in results])
    for label, key in (("Flip-flop clock pins (mW)", "flop_power"), ("Leaf clock buffers (mW)", "leaf_power"),
                       ("Enable multiplexer cells (mW)", "mux_power"), ("New gates (mW)", "gate_power"),
                       ("D pins that follow their data (mW)", "data_penalty")):
        sign = "-" if key in ("gate_power", "data_penalty") else ""
        rows.append([label] + [f"{sign}{milliwatts(getattr(result, key))}" for _, result in results])
    rows.append(["Saving (mW)"] + [milliwatts(result.central()) for _, result in results])
    rows.append(["Flip-flop clock pins at the Liberty's hold energy (mW)"]
                + [milliwatts(result.flop_power_liberty) for _, result in results])
    rows.append(["Leaf clock buffers whose every sink is gated today (mW)"]
                + [milliwatts(result.leaf_power_strict) for _, result in results])
    rows.append(["Range of the saving (mW)"] + [f"{milliwatts(result.low())} to {milliwatts(result.high())}"
                                               for _, result in results])
    total_power = sum(part_total.values())
    rows.append(["Power after gating (mW)"] + [f"{milliwatts(total_power - result.central())} "
                                               f"({milliwatts(total_power - result.high())} to "
                                               f"{milliwatts(total_power - result.low())})" for _, result in results])
    rows.append(["Logic cells after gating"] + [f"{reference_units_total(reference) - result.cells_high} to "
                                                f"{reference_units_total(reference) - result.cells_low}"
                                                for _, result in results])
    tables.append(list_table("Estimated saving", ["Item"] + [label.capitalize() for label, _ in results], rows))

    # Cross-check against the activity of the routed netlist
    rows = []
    by_label = {(module_name, flop.label): flop for (module_name, _), flop in synth.flops.items()}
    for group in sorted(banks, key=lambda item: item.path):
        if not re.fullmatch(r"\w+", group.enable_text):
            continue
        source = by_label.get((group.module, group.enable_text))
        if source is None:
            continue
        high = activity.get(f"{source.instance.replace('/', '.')}.Q")
        if high is None:
            continue
        rows.append([f"``{group.path.replace('u_core/', '', 1)}``", f"``{group.enable_text}``",
                     "yes" if group.gates else "", percent(group.loads / cycles[group.clock], 4), percent(high[1], 4)])
    tables.append(list_table("Load share against the enable's high share in the routed netlist's activity",
                             ["Instance", "Enable (a flip-flop)", "Behind a unit gate", "Load share (%)",
                              "High share in the activity (%)"], rows))

    # Notes for the record
    notes = {
        "core_cycles": cycles["core_clk"], "fe_cycles": cycles["fe_clk"], "spi_edges": cycles["spi_sck"],
        "estimate_cycles": figure, "removed_fsm": removed_fsm, "clock_energy_fj": energy * 1e15,
        "quiet_flops": quiet, "liberty_energy_fj": liberty_energy * 1e15,
        "gate_input_fj": per_input * 1e15, "gate_output_fj": per_output * 1e15,
        "enable_groups": len(enabled), "enable_flops": sum(len(group.flops) for group in enabled),
        "banks": len(banks), "bank_flops": sum(len(group.flops) for group in banks),
        "bank_flops_gated": sum(len(group.flops) for group in banks if group.gates),
        "gated_flops": sum(len(group.flops) for group in groups if group.gates),
        "rtl_flops": sum(len(group.flops) for group in groups), "mean_share": mean_all,
        "always_loading": [group.path for group in banks if group.share >= 0.999999],
    }
    savings = {key: tuple(value) for key, value in results[0][1].per_group.items()}
    return tables, notes, {key: tuple(value) for key, value in synth_counts.items()}, savings


def reference_units_total(reference):
    return sum(cells for name, (cells, _) in reference.items() if name in UNITS[:-1])


def main():
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
    srams = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    parser = argparse.ArgumentParser(description="Register bank inventory of the RTL with load shares, cells and power")
    parser.add_argument("--design", required=True, help="design.json of the RTL")
    parser.add_argument("--synth", required=True, help="synthesized netlist (1_synth.v)")
    parser.add_argument("--synth-cells", required=True, help="synthesis cell count record (runs/synth_cells.rst)")
    parser.add_argument("--final", required=True, help="routed netlist (final.v)")
    parser.add_argument("--activity", required=True, help="sign-off activity of the workload (activity.tcl)")
    parser.add_argument("--power", required=True, help="sign-off power per instance (instances.tsv)")
    parser.add_argument("--liberty", default=os.path.join(kit, "sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--blackbox-liberty", nargs="*", default=[
        os.path.join(kit, "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
        os.path.join(srams, "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"),
        os.path.join(srams, "RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib")])
    parser.add_argument("--work", required=True, help="folder for the counted copy, its testbench and logs")
    parser.add_argument("--workload-log", help="log of an earlier counted workload run, to skip the simulation")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--period-ns", type=float, default=8.47)
    parser.add_argument("--csv", required=True, help="bank table to write")
    parser.add_argument("--tables", required=True, help="reStructuredText tables to write")
    args = parser.parse_args()

    try:
        for path, what in ((args.design, "design description"), (args.synth, "synthesized netlist"),
                           (args.synth_cells, "synthesis cell count"), (args.final, "routed netlist"),
                           (args.activity, "activity file"), (args.power, "power table"), (args.liberty, "Liberty file")):
            need_file(path, what)
        if args.workload_log:
            need_file(args.workload_log, "workload log")
        os.makedirs(args.work, exist_ok=True)
        root = os.path.dirname(os.path.abspath(args.design))

        design, netlist = run_yosys(args.design, [args.liberty] + args.blackbox_liberty, args.work)
        rtl = Rtl(design, netlist)
        groups, flops = register_groups(rtl)
        progress(f"RTL: {sum(len(group.flops) for group in groups)} flip-flops in {len(groups)} groups, "
                 f"{sum(1 for group in groups if group.load)} of them with a load enable")

        copy, root_ids = instrument(rtl, netlist, groups, args.work)
        log = args.workload_log or simulate(design, root, copy, args.work, args.threads)
        cycles, figure = read_counts(log, groups, root_ids)
        progress(f"workload: {cycles['core_clk']} core_clk cycles, estimate in {figure} cycles, bench passed")

        liberty = read_liberty(args.liberty)
        progress("reading the synthesized netlist")
        synth = count_synthesis(args.synth, liberty, flops, rtl.top)
        reference = read_synth_cells(args.synth_cells)
        progress(f"synthesis: {sum(sum(kinds.values()) for unit, kinds in synth.kinds.items() if unit in UNITS)} cells, "
                 f"{len(synth.flops)} flip-flops, {sum(len(flop.mux) for flop in synth.flops.values())} enable multiplexer cells")

        progress("reading the activity")
        activity = read_activity(args.activity)
        module, tree, power, table = power_parts(args.final, args.power, liberty, activity)[:4]
        progress(f"power: {sum(table.values()) * 1e3:.3f} mW in {len(power)} instances")

        tables, notes, synth_counts, savings = report(args, rtl, groups, cycles, figure, synth, reference, tree, power,
                                                      table, activity, liberty)
        write_csv(args.csv, groups, synth_counts, savings, cycles,
                  "Generated by scripts/inventory.py: load-enable groups of the RTL, banks of 8 or more marked")
        with open(args.tables, "w") as handle:
            handle.write("\n".join(tables))
        for key, value in notes.items():
            print(f"inventory: {key} = {value}")
        progress(f"wrote {args.csv} and {args.tables}")
        print("INVENTORY DONE")
    except InputError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
