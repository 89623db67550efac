#!/usr/bin/env python3
# ============================================================================
# gcr_part_cones.py : changed register cones, written as a netlist patch
# ============================================================================
#
# usage: gcr_part_cones.py FROZEN_NETLIST ECO_NETLIST --liberty LIB
#                          --macro-lef LEF... --patch PATCH.tcl --report REPORT.txt
#
# Both netlists are flat, as OpenROAD writes them. Registers match by name
# without Yosys's cell-type suffix, so that the frozen scan flop
# "u_control/access$_DFFE_PN0P_" and its plain twin in the ECO netlist are
# one register.

import argparse
import os
import re
import subprocess
import sys
import tempfile
import zlib
from collections import defaultdict

import numpy

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
SEED = 20240101

# The frozen flow adds these ports and pins for scan, and equivalence
# compares the functional mode only
INSERTED_PORTS = re.compile(r"^scan_out\[\d+\]$")
FLOP_SCAN_PINS = {"SCD", "SCE"}


# ============================================================================
# Liberty and LEF
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.source = {}

    @property
    def is_buffer(self):
        return (self.kind == "comb" and len(self.inputs) == 1 and len(self.outputs) == 1
                and self.source[self.outputs[0]].strip("() ") == self.inputs[0])


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
    return eval(f"lambda v: ({expression})")


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
            if match and cell is None:
                cell = Cell(match.group(1))
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', stripped)
                if match and pin is None:
                    pin = {"name": match.group(1), "direction": None, "function": None}
                    pin_depth = depth
                elif re.match(r"(ff|ff_bank)\s*\(", stripped):
                    cell.kind = "flop"
                elif re.match(r"latch\s*\(", stripped):
                    cell.kind = "latch"
                elif stripped.startswith("clock_gating_integrated_cell"):
                    cell.kind = "icg"
                elif pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)', stripped)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match:
                        pin["function"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                if pin["direction"] == "input":
                    cell.inputs.append(pin["name"])
                elif pin["direction"] == "output":
                    cell.outputs.append(pin["name"])
                    if pin["function"] is not None:
                        cell.source[pin["name"]] = pin["function"]
                pin = None
            if cell is not None and depth <= cell_depth:
                if cell.kind == "comb":
                    if not cell.outputs:
                        cell.kind = "passive"
                    elif all(cell.source.get(out) in ("0", "1") for out in cell.outputs):
                        cell.kind = "tie"
                if cell.kind == "comb":
                    for out in cell.outputs:
                        cell.functions[out] = compile_function(cell.source[out], cell.inputs)
                cells[cell.name] = cell
                cell = None
    return cells


def read_macro_lef(path, cells):
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = Cell(words[1])
                macro.kind = "macro"
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                if words[1] == "OUTPUT":
                    macro.outputs.append(pin)
                elif words[1] == "INPUT":
                    macro.inputs.append(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif macro is not None and words[1] == macro.name:
                    cells[macro.name] = macro
                    macro = None


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.alias = {}
        self.read(path)
        self.index()

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in split_statements(text):
            words = statement.split(None, 1)
            if not words:
                continue
            head = words[0]
            if head in ("module", "endmodule", "wire"):
                continue
            if head in ("input", "output"):
                for name in port_names(words[1]):
                    (self.inputs if head == "input" else self.outputs).append(name)
                continue
            if head == "assign":
                left, right = [part.strip() for part in words[1].split("=", 1)]
                self.alias[identifier(left)] = identifier(right)
                continue
            master = head
            rest = words[1]
            name, rest = read_identifier(rest)
            self.instances[name] = (master, self.connections(master, rest))

    def connections(self, master, text):
        pins = {}
        position = text.index("(") + 1
        while True:
            dot = text.find(".", position)
            if dot < 0:
                break
            open_paren = text.index("(", dot)
            pin = text[dot + 1:open_paren].strip()
            close = matching_paren(text, open_paren)
            expression = text[open_paren + 1:close].strip()
            position = close + 1
            if not expression:
                continue
            if expression.startswith("{"):
                bits = [identifier(item) for item in split_concatenation(expression[1:-1])]
                width = len(bits)
                for offset, net in enumerate(bits):
                    pins[f"{pin}[{width - 1 - offset}]"] = net
            else:
                pins[pin] = identifier(expression)
        return pins

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                raise SystemExit(f"gcr_part_cones.py: no view of {master} ({name})")
            for pin, net in pins.items():
                if net.startswith("const:"):
                    continue
                base_pin = re.sub(r"\[\d+\]$", "", pin)
                if pin in cell.outputs or base_pin in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output_net(self, port):
        return self.alias.get(port, port)


def split_statements(text):
    statements = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    return statements


def escaped(name):
    """Database form of an escaped Verilog name, whose brackets are quoted"""
    return name.replace("[", "\\[").replace("]", "\\]")


def read_identifier(text):
    text = text.lstrip()
    if text.startswith("\\"):
        end = 0
        while end < len(text) and not text[end].isspace():
            end += 1
        return escaped(text[1:end]), text[end:]
    match = re.match(r"[\w$]+", text)
    return match.group(0), text[match.end():]


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return escaped(text[1:].strip())
    match = re.fullmatch(r"(\d+)'b([01])", text)
    if match:
        return f"const:{match.group(2)}"
    return text.replace(" ", "")


def matching_paren(text, open_paren):
    depth = 0
    index = open_paren
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise SystemExit("gcr_part_cones.py: unbalanced parenthesis in netlist")


def split_concatenation(text):
    items = []
    current = ""
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end] + " "
            index = end
            continue
        if char == ",":
            items.append(current)
            current = ""
        else:
            current += char
        index += 1
    items.append(current)
    return [item for item in items if item.strip()]


def port_names(text):
    match = re.match(r"\s*\[(\d+):(\d+)\]\s*(\S+)", text)
    if match:
        high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
        return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    return [identifier(text)]


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


# ============================================================================
# Signatures
# ============================================================================

def bus_of(leaf):
    match = re.match(r"^(.*?)\\?\[(\d+)\\?\]$", leaf)
    if match:
        return match.group(1), int(match.group(2))
    return leaf, 0


def leaf_patterns(leaves):
    """Random values for every leaf. Half of the patterns are uniform. In
    the other half each bus takes a value near one shared per pattern, so
    that equal and adjacent values meet as often as compares need."""
    generator = numpy.random.default_rng(SEED)
    buses = defaultdict(dict)
    for leaf in sorted(leaves):
        bus, bit = bus_of(leaf)
        buses[bus][bit] = leaf

    half = PATTERNS // 2
    shared = numpy.concatenate([
        generator.integers(0, 16, half // 4),
        generator.integers(0, 1024, half // 4),
        -generator.integers(1, 17, half // 4),
        generator.integers(0, 1 << 62, half - 3 * (half // 4)),
    ]).astype(numpy.int64)
    values = {}
    for bus in sorted(buses):
        bits = buses[bus]
        width = max(bits) + 1
        uniform = generator.integers(0, 2, (half, width), dtype=numpy.uint8)
        offset = generator.integers(-1, 2, half)
        near = shared + offset
        own = generator.random(half) < 0.25
        near = numpy.where(own, generator.integers(0, 1 << 62, half), near)
        structured = ((near[:, None] >> numpy.arange(width)[None, :]) & 1).astype(numpy.uint8)
        table = numpy.concatenate([uniform, structured])
        for bit, leaf in bits.items():
            packed = numpy.packbits(table[:, bit], bitorder="little")
            values[leaf] = int.from_bytes(packed.tobytes(), "little")
    return values


class Evaluator:
    def __init__(self, netlist, leaf_values, rename=None):
        self.netlist = netlist
        self.leaf_values = leaf_values
        self.rename = rename or {}
        self.values = {}

    def leaf(self, net):
        """Leaf name of a net, or None where a gate computes it"""
        if net.startswith("const:"):
            return net
        driver = self.netlist.driver.get(net)
        if driver is None:
            return f"open:{net}"
        instance, pin = driver
        if instance == "port":
            return f"port:{pin}"
        master = self.netlist.instances[instance][0]
        cell = self.netlist.cells[master]
        if cell.kind == "flop":
            register = register_name(instance)
            return f"reg:{self.rename.get(register, register)}"
        if cell.kind in ("latch", "icg"):
            return f"{cell.kind}:{instance}"
        if cell.kind == "macro":
            return f"pin:{instance}/{pin}"
        if cell.kind == "tie":
            return f"const:{cell.source[pin]}"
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
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf == "const:0":
                    self.values[current] = 0
                elif leaf == "const:1":
                    self.values[current] = MASK
                else:
                    if leaf not in self.leaf_values:
                        seed = zlib.crc32(leaf.encode())
                        self.leaf_values[leaf] = int.from_bytes(
                            numpy.random.default_rng(seed).bytes(PATTERNS // 8), "little")
                    self.values[current] = self.leaf_values[leaf]
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[instance]
            cell = self.netlist.cells[master]
            missing = [pins[name] for name in cell.inputs if pins.get(name) is not None
                       and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: (self.values[pins[name]] if name in pins else 0) for name in cell.inputs}
            self.values[current] = cell.functions[pin](inputs) & MASK
            stack.pop()
        return self.values[net]


# ============================================================================
# Endpoints
# ============================================================================

def clock_source(netlist, net):
    """The port or clock gate that a clock net comes from, through buffers"""
    seen = 0
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            return f"open:{net}"
        instance, pin = driver
        if instance == "port":
            return f"port:{pin}"
        master, pins = netlist.instances[instance]
        cell = netlist.cells[master]
        if cell.kind == "comb" and cell.is_buffer:
            net = pins[cell.inputs[0]]
            seen += 1
            continue
        return f"{cell.kind}:{instance}"


def endpoints(netlist):
    """Data endpoints by key, each with the net that reaches it, and the
    clock source of every register and clock gate"""
    data = {}
    clocks = {}
    registers = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        if cell.kind == "flop":
            register = register_name(name)
            registers[register] = name
            data[f"D:{register}"] = pins.get("D", "const:0")
            data[f"R:{register}"] = pins.get("RESET_B", "const:1")
            clocks[f"C:{register}"] = clock_source(netlist, pins["CLK"])
        elif cell.kind == "icg":
            for pin in ("GATE", "SCE"):
                data[f"pin:{name}/{pin}"] = pins.get(pin, "const:0")
            clocks[f"C:{name}"] = clock_source(netlist, pins["CLK"])
        elif cell.kind == "macro":
            for pin, net in pins.items():
                base_pin = re.sub(r"\[\d+\]$", "", pin)
                if pin in cell.inputs or base_pin in cell.inputs:
                    if base_pin.endswith("CLK"):
                        clocks[f"C:{name}/{pin}"] = clock_source(netlist, net)
                    else:
                        data[f"pin:{name}/{pin}"] = net
    for port in netlist.outputs:
        if not INSERTED_PORTS.match(port):
            data[f"out:{port}"] = netlist.output_net(port)
    return data, clocks, registers


# ============================================================================
# Patch
# ============================================================================

class Patch:
    """Copies the ECO netlist's cones into the frozen one. A net of the ECO
    netlist maps to a frozen net of equal signature where one exists, so
    that unchanged logic is reused, and otherwise to a copy of its gate."""

    def __init__(self, frozen, eco, frozen_eval, eco_eval, frozen_registers, eco_registers, verdicts):
        self.frozen = frozen
        self.eco = eco
        self.frozen_eval = frozen_eval
        self.eco_eval = eco_eval
        self.frozen_registers = frozen_registers
        self.eco_registers = eco_registers
        self.image = {}
        self.cells = []
        self.flops = []
        self.names = set(frozen.instances) | set(frozen.driver) | set(frozen.loads)
        self.reusable = self.frozen_nets_by_signature()
        self.verdicts = verdicts
        self.unproved = set()

    def frozen_nets_by_signature(self):
        """Frozen nets that new logic may take, by signature. Nets that are
        nearly constant over the patterns are left out, since a rare
        difference could hide there."""
        table = {}
        for net, driver in self.frozen.driver.items():
            instance, pin = driver
            if instance != "port":
                master = self.frozen.instances[instance][0]
                cell = self.frozen.cells[master]
                if cell.kind not in ("comb", "flop", "macro"):
                    continue
            if not self.frozen.loads.get(net) and instance != "port":
                continue
            value = self.frozen_eval.value(net)
            ones = bin(value).count("1")
            if ones < PATTERNS // 256 or ones > PATTERNS - PATTERNS // 256:
                continue
            rank = (self.is_delay(net), len(self.frozen.loads.get(net, [])), net)
            table.setdefault(value, []).append(rank)
        return {value: [rank[-1] for rank in sorted(ranks)] for value, ranks in table.items()}

    def frozen_twin(self, net, value, inverted):
        """First frozen net of the signature that the proof has not
        refuted. One that is not yet proved is taken and listed."""
        for candidate in self.reusable.get(value, []):
            pair = (net, candidate, inverted)
            verdict = self.verdicts.get(pair)
            if verdict is False:
                continue
            if verdict is None:
                self.unproved.add(pair)
            return candidate
        return None

    def is_delay(self, net):
        instance, pin = self.frozen.driver[net]
        if instance == "port":
            return 0
        master = self.frozen.instances[instance][0]
        return 1 if self.frozen.cells[master].is_buffer else 0

    def new_name(self, name):
        prefix, slash, leaf = name.rpartition("/")
        candidate = name
        if candidate in self.names:
            candidate = f"{prefix}{slash}eco_{leaf}"
        number = 0
        while candidate in self.names:
            number += 1
            candidate = f"{prefix}{slash}eco{number}_{leaf}"
        self.names.add(candidate)
        return candidate

    def reference(self, net):
        """Frozen net, new net or constant that stands for an ECO net"""
        if net in self.image:
            return self.image[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.image:
                stack.pop()
                continue
            result, pending = self.map_net(current)
            if pending:
                stack.extend(pending)
                continue
            self.image[current] = result
            stack.pop()
        return self.image[net]

    def map_net(self, net):
        leaf = self.eco_eval.leaf(net)
        if leaf in ("const:0", "const:1"):
            return ("const", leaf[-1]), []
        instance, pin = self.eco.driver.get(net, (None, None))
        if leaf is not None and leaf.startswith("reg:"):
            register = leaf[4:]
            if register not in self.frozen_registers and register in self.eco_registers:
                return ("new", self.new_flop(register)), []
        value = self.eco_eval.value(net)
        twin = self.frozen_twin(net, value, False)
        if twin is not None:
            return ("old", twin), []
        twin = self.frozen_twin(net, value ^ MASK, True) if leaf is None else None
        if twin is not None:
            output = self.new_name(net)
            inverter = self.new_name(f"{instance.rpartition('/')[0]}/inverse_{len(self.cells)}")
            self.cells.append((inverter, "sg13g2_inv_1",
                               [("A", ("old", twin)), ("Y", ("new", output))]))
            return ("new", output), []
        if leaf is not None:
            if leaf.startswith("reg:"):
                frozen_instance = self.frozen_registers[leaf[4:]]
                return ("old", self.frozen.instances[frozen_instance][1]["Q"]), []
            if leaf.startswith("port:"):
                return ("old", leaf[5:]), []
            if leaf.startswith("pin:"):
                return ("pin", leaf[4:]), []
            raise SystemExit(f"gcr_part_cones.py: no frozen net for {leaf} ({net})")
        master, pins = self.eco.instances[instance]
        cell = self.eco.cells[master]
        if cell.is_buffer:
            source = pins[cell.inputs[0]]
            if source not in self.image:
                return None, [source]
            return self.image[source], []
        pending = [pins[name] for name in cell.inputs if pins[name] not in self.image]
        if pending:
            return None, pending
        output = self.new_name(net)
        connections = [(name, self.image[pins[name]]) for name in cell.inputs]
        connections.append((pin, ("new", output)))
        self.cells.append((self.new_name(instance), master, connections))
        return ("new", output), []

    def new_flop(self, register):
        instance = self.eco_registers[register]
        master, pins = self.eco.instances[instance]
        output = self.new_name(pins["Q"])
        self.image[pins["Q"]] = ("new", output)
        self.flops.append((instance, master, register, pins, output))
        return output


# ============================================================================
# Proof
# ============================================================================

class Prover:
    """Proves ECO nets equal to frozen nets with ABC, as functions of the
    registers, ports and SRAM outputs that both read. Equal signatures
    alone let a frozen net stand in for an ECO net that differs from it
    only on inputs that the patterns never met."""

    def __init__(self, frozen, eco, rename):
        self.sides = {"f": (frozen, Evaluator(frozen, {})), "e": (eco, Evaluator(eco, {}, rename))}
        self.tables = {}

    def truth_table(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.tables:
            size = 1 << len(cell.inputs)
            mask = (1 << size) - 1
            inputs = {}
            for index, name in enumerate(cell.inputs):
                inputs[name] = sum(1 << row for row in range(size) if row >> index & 1)
            self.tables[key] = cell.functions[pin](inputs) & mask
        return self.tables[key]

    def node(self, side, net, names, lines):
        """BLIF node of a net and its cone, written once"""
        netlist, evaluator = self.sides[side]
        stack = [net]
        while stack:
            current = stack[-1]
            key = (side, current)
            if key in names:
                stack.pop()
                continue
            leaf = evaluator.leaf(current)
            if leaf is not None:
                if leaf in ("const:0", "const:1"):
                    names[key] = "one" if leaf == "const:1" else "zero"
                else:
                    if leaf.startswith("open:"):
                        leaf = f"open:{side}:{leaf[5:]}"
                    names[key] = names.setdefault(("leaf", leaf), f"i{len(names)}")
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            master, pins = netlist.instances[instance]
            cell = netlist.cells[master]
            missing = [pins[name] for name in cell.inputs if name in pins and (side, pins[name]) not in names]
            if missing:
                stack.extend(missing)
                continue
            inputs = [names[(side, pins[name])] if name in pins else "zero" for name in cell.inputs]
            output = f"n{len(names)}"
            table = self.truth_table(cell, pin)
            lines.append(".names " + " ".join(inputs + [output]))
            for row in range(1 << len(inputs)):
                if table >> row & 1:
                    lines.append("".join(str(row >> index & 1) for index in range(len(inputs))) + " 1")
            names[key] = output
            stack.pop()
        return names[(side, net)]

    def prove(self, pairs):
        """Verdict of each pair (eco net, frozen net, inverted): True where
        proved equal, False where refuted or undecided"""
        names = {}
        lines = []
        outputs = []
        for index, (eco_net, frozen_net, inverted) in enumerate(pairs):
            left = self.node("e", eco_net, names, lines)
            right = self.node("f", frozen_net, names, lines)
            outputs.append(f"m{index}")
            if left == right:
                lines.append(f".names m{index}")
                lines.extend(["1"] if inverted else [])
                continue
            lines.append(f".names {left} {right} m{index}")
            lines.extend(["11 1", "00 1"] if inverted else ["10 1", "01 1"])
        inputs = sorted({name for key, name in names.items() if key[0] == "leaf"})
        with tempfile.TemporaryDirectory() as folder:
            with open(os.path.join(folder, "miter.blif"), "w") as handle:
                handle.write(".model miter\n")
                handle.write(".inputs " + " ".join(inputs) + "\n")
                handle.write(".outputs " + " ".join(outputs) + "\n")
                handle.write(".names zero\n.names one\n1\n")
                handle.write("\n".join(lines) + "\n.end\n")
            subprocess.run(["yosys-abc", "-c",
                            "read_blif miter.blif; strash; &get -n; &fraig -x -C 2000; "
                            "&sat -a -z -C 2000; &put; write_blif proved.blif"],
                           cwd=folder, check=True, stdout=subprocess.DEVNULL)
            proved = set()
            with open(os.path.join(folder, "proved.blif")) as handle:
                text = handle.read()
        # ABC may write an output as a buffer of another constant one
        nodes = {}
        for block in text.split(".names")[1:]:
            rows = [row.split() for row in block.split(".end")[0].strip().split("\n")]
            nodes[rows[0][-1]] = (rows[0][:-1], [row for row in rows[1:] if row])
        constants = {}

        def constant(name):
            if name not in constants:
                constants[name] = None
                inputs, rows = nodes.get(name, (None, None))
                if inputs is not None:
                    values = [constant(item) for item in inputs]
                    if None not in values:
                        value = 0
                        for row in rows:
                            cube = row[0] if inputs else ""
                            if all(bit == "-" or int(bit) == values[index] for index, bit in enumerate(cube)):
                                value = int(row[-1])
                        constants[name] = value
            return constants[name]

        for index, output in enumerate(outputs):
            if constant(output) == 0:
                proved.add(index)
        return [index in proved for index in range(len(pairs))]


# ============================================================================
# Main
# ============================================================================

def copy_cones(patch, eco, eco_data, eco_registers, changed, added):
    for key in changed:
        patch.reference(eco_data[key])
    for register in added:
        patch.reference(eco.instances[eco_registers[register]][1]["Q"])
    index = 0
    while index < len(patch.flops):
        pins = patch.flops[index][3]
        patch.reference(pins["D"])
        patch.reference(pins.get("RESET_B", "const:1"))
        index += 1


def tcl_reference(reference):
    kind, value = reference
    return f"{{{kind} {{{value}}}}}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("eco")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    for path in arguments.macro_lef:
        read_macro_lef(path, cells)

    frozen = Netlist(arguments.frozen, cells)
    eco = Netlist(arguments.eco, cells)
    frozen_data, frozen_clocks, frozen_registers = endpoints(frozen)
    eco_data, eco_clocks, eco_registers = endpoints(eco)

    # ---------------------------------------------------------------- signatures
    leaves = set()
    for netlist in (frozen, eco):
        for net in list(netlist.driver) + list(netlist.loads):
            leaf = Evaluator(netlist, {}).leaf(net)
            if leaf is not None and not leaf.startswith("const:"):
                leaves.add(leaf)
    values = leaf_patterns(leaves)

    # ---------------------------------------------------------------- register pairs
    # Synthesis merges equal registers and keeps either name, such as the
    # equal low bits of a butterfly's sum and difference. A register of
    # one netlist without a namesake in the other pairs with one of equal
    # next state, reset and clock, found again after each round of pairs.
    rename = {}
    while True:
        frozen_eval = Evaluator(frozen, values)
        eco_eval = Evaluator(eco, values, rename)
        paired = set(rename.values())
        frozen_only = {}
        for register in set(frozen_registers) - set(eco_registers) - paired:
            key = (frozen_eval.value(frozen_data[f"D:{register}"]),
                   frozen_eval.value(frozen_data[f"R:{register}"]),
                   frozen_clocks[f"C:{register}"].split(":")[0])
            frozen_only.setdefault(key, register)
        found = 0
        for register in sorted(set(eco_registers) - set(frozen_registers) - set(rename)):
            key = (eco_eval.value(eco_data[f"D:{register}"]),
                   eco_eval.value(eco_data[f"R:{register}"]),
                   eco_clocks[f"C:{register}"].split(":")[0])
            if key in frozen_only:
                rename[register] = frozen_only.pop(key)
                found += 1
        if not found:
            break

    def frozen_key(key):
        kind, name = key.split(":", 1)
        if kind in ("D", "R", "C"):
            return f"{kind}:{rename.get(name, name)}"
        return key

    # ---------------------------------------------------------------- compare
    # An endpoint of equal signature is unchanged only where ABC proves it,
    # and so is each pair of renamed registers
    prover = Prover(frozen, eco, rename)
    pairs = []
    for register, frozen_register in sorted(rename.items()):
        for kind in ("D", "R"):
            pairs.append((eco_data[f"{kind}:{register}"], frozen_data[f"{kind}:{frozen_register}"], False))
    refuted = [pair for pair, proved in zip(pairs, prover.prove(pairs)) if not proved]
    if refuted:
        raise SystemExit(f"gcr_part_cones.py: renamed registers not proved equal {refuted}")

    changed = []
    equal = []
    for key in sorted(eco_data):
        if frozen_key(key) not in frozen_data:
            continue
        if frozen_eval.value(frozen_data[frozen_key(key)]) != eco_eval.value(eco_data[key]):
            changed.append(key)
        else:
            equal.append(key)
    pairs = [(eco_data[key], frozen_data[frozen_key(key)], False) for key in equal]
    hidden = [key for key, proved in zip(equal, prover.prove(pairs)) if not proved]
    changed = sorted(changed + hidden)
    paired = {rename.get(register, register) for register in eco_registers}
    added = sorted(set(eco_registers) - set(frozen_registers) - set(rename))
    removed = sorted(set(frozen_registers) - paired)
    missing = sorted(key for key in frozen_data if key not in eco_data
                     and not key.startswith(("D:", "R:")))
    reclocked = sorted(key for key in eco_clocks if frozen_key(key) in frozen_clocks
                       and frozen_clocks[frozen_key(key)].split(":")[0] != eco_clocks[key].split(":")[0])
    if missing or reclocked:
        raise SystemExit(f"gcr_part_cones.py: endpoints without a twin {missing}, clocks changed {reclocked}")

    # ---------------------------------------------------------------- cones
    # The cones are copied again until every frozen net that they take is
    # proved equal. A refuted net is copied, and its inputs are tried in
    # the next round.
    verdicts = {}
    rounds = 0
    while True:
        patch = Patch(frozen, eco, frozen_eval, eco_eval, frozen_registers, eco_registers, verdicts)
        copy_cones(patch, eco, eco_data, eco_registers, changed, added)
        if not patch.unproved:
            break
        pairs = sorted(patch.unproved)
        verdicts.update(zip(pairs, prover.prove(pairs)))
        rounds += 1

    reconnect = []
    for key in changed:
        kind, name = key.split(":", 1)
        reference = patch.reference(eco_data[key])
        if kind in ("D", "R"):
            reconnect.append((frozen_registers[rename.get(name, name)], "D" if kind == "D" else "RESET_B", reference))
        elif kind == "pin":
            instance, pin = name.rsplit("/", 1)
            reconnect.append((instance, pin, reference))
        else:
            reconnect.append(("port", name, reference))
    for register in added:
        patch.reference(eco.instances[eco_registers[register]][1]["Q"])

    flops = []
    for instance, master, register, pins, output in patch.flops:
        data = patch.reference(pins["D"])
        reset = patch.reference(pins.get("RESET_B", "const:1"))
        clock = eco_clocks[f"C:{register}"]
        flops.append((instance, master, data, reset, output, clock))

    # ---------------------------------------------------------------- patch file
    with open(arguments.patch, "w") as handle:
        handle.write("# Generated by eco/gcr_part_cones.py\n\n")
        handle.write("set patch_flops {\n")
        for instance, master, data, reset, output, clock in flops:
            kind, source = clock.split(":", 1)
            handle.write(f"  {{{{{instance}}} {master} {{{kind} {{{source}}}}} "
                         f"{tcl_reference(data)} {tcl_reference(reset)} {{{output}}}}}\n")
        handle.write("}\n\nset patch_cells {\n")
        for instance, master, connections in patch.cells:
            pins = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in connections)
            handle.write(f"  {{{{{instance}}} {master} {{{pins}}}}}\n")
        handle.write("}\n\nset patch_reconnect {\n")
        for instance, pin, reference in reconnect:
            handle.write(f"  {{{{{instance}}} {{{pin}}} {tcl_reference(reference)}}}\n")
        handle.write("}\n\nset patch_removed {\n")
        for register in removed:
            handle.write(f"  {{{frozen_registers[register]}}}\n")
        handle.write("}\n")

    # ---------------------------------------------------------------- report
    by_unit = defaultdict(int)
    for key in changed:
        name = key.split(":", 1)[1]
        by_unit[re.sub(r"/.*$", "", name) if "/" in name else "ports"] += 1
    reused = sum(1 for reference in patch.image.values() if reference[0] == "old")
    with open(arguments.report, "w") as handle:
        handle.write(f"Endpoints compared       {sum(1 for key in eco_data if key in frozen_data)}\n")
        handle.write(f"Endpoints changed        {len(changed)}\n")
        for unit in sorted(by_unit):
            handle.write(f"  {unit:<28} {by_unit[unit]}\n")
        handle.write(f"Registers added          {len(added)}\n")
        handle.write(f"Registers removed        {len(removed)}\n")
        handle.write(f"Registers renamed        {len(rename)}\n")
        handle.write(f"Gates copied             {len(patch.cells)}\n")
        handle.write(f"ECO nets on frozen nets  {reused}\n")
        handle.write(f"Equal signatures refuted {sum(1 for proved in verdicts.values() if not proved)}"
                     f" in {rounds} rounds\n")
        handle.write(f"Endpoints changed unseen {len(hidden)}\n")
        handle.write("\nChanged endpoints\n")
        for key in changed:
            handle.write(f"  {key}\n")
        handle.write("\nAdded registers\n")
        for register in added:
            handle.write(f"  {register}\n")
        handle.write("\nRemoved registers\n")
        for register in removed:
            handle.write(f"  {register}\n")
    with open(arguments.report) as handle:
        print("".join(handle.readlines()[:12]), end="")


if __name__ == "__main__":
    sys.exit(main())
