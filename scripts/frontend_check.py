#!/usr/bin/env python3
# ============================================================================
# frontend_check.py : module list and co-simulation bench writer
# ============================================================================
#
# usage: frontend_check.py modules FILE...
#        frontend_check.py bench PORTS_JSON MODULE NETLIST_MODULE BENCH_SV
#                          --tree VERILATOR_TREE_JSON --cycles N --seed N

import argparse
import json
import pathlib
import re
import sys


# ---------------------------------------------------------------- module list
def list_modules(paths):
    names = []
    for path in paths:
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r'"(\\.|[^"\\])*"', '""', text)
        names += re.findall(r"\bmodule\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", text)
    return names


# ---------------------------------------------------------------- port kinds
def port_kind(name, direction):
    lower = name.lower()
    if direction != "input":
        return direction
    if "clk" in lower:
        return "clock"
    if re.search(r"(rst|reset)", lower) and lower.endswith("n"):
        return "reset"
    if lower in ("test_mode", "test_enable", "scan_en", "scan_enable"):
        return "test"
    return "data"


def read_ports(json_path, netlist_module):
    design = json.loads(pathlib.Path(json_path).read_text())
    modules = [name for name, body in design["modules"].items()
               if not int(str(body.get("attributes", {}).get("blackbox", "0")), 2)]
    if modules != [netlist_module]:
        sys.exit(f"expected the single module {netlist_module} in {json_path}, found {modules}")
    ports = []
    for name, port in design["modules"][netlist_module]["ports"].items():
        direction = port["direction"]
        if direction not in ("input", "output"):
            sys.exit(f"port {name} is {direction}, which the bench does not drive")
        ports.append((name, direction, len(port["bits"]), port_kind(name, direction)))

    # Bits driven in the netlist. Slang drops the logic of bits that nothing
    # reads, and those bits are left out of the compare.
    body = design["modules"][netlist_module]
    driven = set()
    for port in body["ports"].values():
        if port["direction"] == "input":
            driven.update(bit for bit in port["bits"] if isinstance(bit, int))
    for cell in body["cells"].values():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction != "input":
                driven.update(bit for bit in cell["connections"][pin] if isinstance(bit, int))

    # Named signals of the module and of its submodules, whose values the
    # outputs may not show for a long time. Of the names that share all their
    # bits, such as a port and the net that it connects to, the one nearest
    # the top is kept.
    seen = {tuple(port["bits"]) for port in body["ports"].values()}
    named = []
    for name, net in body["netnames"].items():
        if net.get("hide_name"):
            continue
        path = net.get("attributes", {}).get("hdlname", name).split(" ")
        named.append((len(path), name, path, net["bits"]))
    signals = []
    for _, name, path, bits in sorted(named):
        if tuple(bits) in seen:
            continue
        seen.add(tuple(bits))
        mask = 0
        for index, bit in enumerate(bits):
            if bit in ("0", "1") or bit in driven:
                mask |= 1 << index
        signals.append((name, path, len(bits), mask))
    return ports, signals


# ---------------------------------------------------------------- RTL shapes
# Unpacked dimensions of a variable, as Verilator reads it, found by its
# path through instances and generate blocks
class Shapes:
    def __init__(self, tree_path, module):
        tree = json.loads(pathlib.Path(tree_path).read_text())
        self.nodes = {}
        pending = [tree]
        while pending:
            node = pending.pop()
            if isinstance(node, dict):
                if "addr" in node:
                    self.nodes[node["addr"]] = node
                pending.extend(node.values())
            elif isinstance(node, list):
                pending.extend(node)
        self.top = next((node for node in tree["modulesp"]
                         if node["type"] == "MODULE" and node.get("origName") == module), None)
        if self.top is None:
            sys.exit(f"Verilator's tree holds no module {module}")

    def find(self, path):
        scope = self.top.get("stmtsp", [])
        for segment in path[:-1]:
            item = next((statement for statement in scope
                         if statement["type"] in ("CELL", "GENBLOCK") and statement["name"] == segment), None)
            if item is None:
                return None
            if item["type"] == "CELL":
                scope = self.nodes[item["modp"]].get("stmtsp", [])
            else:
                scope = item.get("stmtsp") or item.get("itemsp") or item.get("genItemsp") or []
        variable = next((statement for statement in scope
                         if statement["type"] == "VAR" and statement["name"] == path[-1]
                         and statement.get("varType") in ("VAR", "WIRE", "PORT")), None)
        if variable is None:
            return None
        ranges = []
        dtype = self.nodes.get(variable["dtypep"])
        while dtype is not None:
            if dtype["type"] == "REFDTYPE":
                dtype = self.nodes.get(dtype["refDTypep"])
            elif dtype["type"] == "UNPACKARRAYDTYPE":
                left, right = re.fullmatch(r"\[(-?\d+):(-?\d+)\]", dtype["declRange"]).groups()
                ranges.append((int(left), int(right)))
                dtype = self.nodes.get(dtype["refDTypep"])
            else:
                break
        return ranges


def rtl_value(path, ranges):
    # Elements from the left bound of each dimension to its right, first
    # element leftmost, as slang lays an unpacked array out in the netlist
    reference = "u_rtl." + ".".join(path)
    if not ranges:
        return reference
    selects = [""]
    for left, right in ranges:
        step = 1 if right >= left else -1
        selects = [select + f"[{index}]" for select in selects
                   for index in range(left, right + step, step)]
    return "{" + ", ".join(reference + select for select in selects) + "}"


def netlist_value(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return f"u_netlist.{name}"
    return f"u_netlist.\\{name} "


# ---------------------------------------------------------------- bench text
def declaration(width):
    return "logic" if width == 1 else f"logic [{width - 1}:0]"


def write_bench(ports, signals, module, netlist_module, cycles, seed):
    clocks = [port for port in ports if port[3] == "clock"]
    resets = [port for port in ports if port[3] == "reset"]
    tests = [port for port in ports if port[3] == "test"]
    data_inputs = [port for port in ports if port[3] == "data"]
    outputs = [port for port in ports if port[3] == "output"]
    if not outputs:
        sys.exit(f"{module} has no outputs to compare")
    watched = [("output", name, f"rtl_{name}", f"netlist_{name}", width, (1 << width) - 1)
               for name, _, width, _ in outputs]
    watched += [("signal", ".".join(path), f"rtl_signal_{index}", f"netlist_signal_{index}", width, mask)
                for index, (_, path, width, mask, _) in enumerate(signals)]

    # The first clock named clk* counts the cycles, any other clock is driven
    # in step with it, stopped or free
    primary = next((port for port in clocks if port[0].lower().startswith("clk")),
                   clocks[0] if clocks else None)
    secondary = [port for port in clocks if port is not primary]
    widest = max([port[2] for port in data_inputs] + [1])
    widest = 64 * ((widest + 63) // 64)
    lines = []
    add = lines.append

    add("// " + "=" * 76)
    add(f"// frontend_tb.sv : {module} RTL against its slang netlist")
    add("// " + "=" * 76)
    add("")
    add("`timescale 1ns/1ps")
    add("")
    add("module frontend_tb;")
    add("")
    add("  // " + "-" * 64 + " run length")
    add(f"  localparam longint CYCLES       = {cycles};")
    add("  localparam int     RESET_CYCLES = 4;")
    add(f"  localparam int     WIDEST       = {widest};")
    add(f"  localparam int     DATA_INPUTS  = {max(len(data_inputs), 1)};")
    add(f"  localparam int     TEST_INPUTS  = {max(len(tests), 1)};")
    add(f"  localparam int     RESETS       = {max(len(resets), 1)};")
    add(f"  localparam int     CLOCKS       = {max(len(secondary), 1)};")
    add(f"  localparam int     WATCHED      = {len(watched)};")
    add("")

    add("  // " + "-" * 64 + " inputs")
    for name, _, width, kind in ports:
        if kind == "output":
            continue
        start = "1'b0" if width == 1 else "'0"
        add(f"  {declaration(width):16} in_{name} = {start};")
    add("")
    add("  // " + "-" * 64 + " outputs")
    for name, _, width, _ in outputs:
        add(f"  {declaration(width):16} rtl_{name};")
        add(f"  {declaration(width):16} netlist_{name};")
    add("")

    for label, instance, target, prefix in (("source RTL", "u_rtl", module, "rtl"),
                                            ("slang netlist", "u_netlist", netlist_module, "netlist")):
        add("  // " + "-" * 64 + " " + label)
        add(f"  {target} {instance} (")
        connections = []
        for name, _, _, kind in ports:
            signal = f"{prefix}_{name}" if kind == "output" else f"in_{name}"
            connections.append(f"    .{name} ({signal})")
        add(",\n".join(connections))
        add("  );")
        add("")

    add("  // " + "-" * 64 + " signals")
    for index, (_, _, width, _, _) in enumerate(signals):
        add(f"  {declaration(width):16} rtl_signal_{index};")
        add(f"  {declaration(width):16} netlist_signal_{index};")
    for index, (name, path, _, _, ranges) in enumerate(signals):
        add(f"  assign rtl_signal_{index} = {rtl_value(path, ranges)};")
        add(f"  assign netlist_signal_{index} = {netlist_value(name)};")
    add("")
    for index, (_, _, _, _, width, _) in enumerate(watched):
        add(f"  {declaration(width):16} last_{index} = '0;")
    add("")

    add("  // " + "-" * 64 + " random source")
    add(f"  logic [63:0] random_state = 64'h{seed:016x};")
    add("")
    add("  // xorshift64*, so that a seed gives the same run on every simulator")
    add("  function automatic logic [63:0] random64();")
    add("    random_state = random_state ^ (random_state >> 12);")
    add("    random_state = random_state ^ (random_state << 25);")
    add("    random_state = random_state ^ (random_state >> 27);")
    add("    return random_state * 64'h2545_f491_4f6c_dd1d;")
    add("  endfunction")
    add("")
    add("  function automatic int unsigned below(int unsigned limit);")
    add("    return int'(random64() % 64'(limit));")
    add("  endfunction")
    add("")
    add("  // ---------------------------------------------------------------- input values")
    add("  // Full range, short values, extremes, single bits, a neighbour of the last")
    add("  // value, and a few values shared by all inputs of one width, so that a")
    add("  // wide threshold also sits in a narrow datapath's range and two tags can")
    add("  // be equal")
    add("  function automatic logic [63:0] mix(logic [63:0] key);")
    add("    key = (key ^ (key >> 30)) * 64'hbf58_476d_1ce4_e5b9;")
    add("    key = (key ^ (key >> 27)) * 64'h94d0_49bb_1331_11eb;")
    add("    return key ^ (key >> 31);")
    add("  endfunction")
    add("")
    add("  function automatic logic [WIDEST-1:0] draw(int width, logic [WIDEST-1:0] previous);")
    add("    logic [WIDEST-1:0] value;")
    add("    logic [WIDEST-1:0] mask;")
    add("    int unsigned       choice;")
    add("    int unsigned       shared;")
    add("    mask   = {WIDEST{1'b1}} >> (WIDEST - width);")
    add("    choice = below(16);")
    add("    shared = below(4);")
    add("    for (int word = 0; word < WIDEST / 64; word++) begin")
    add("      value[word*64 +: 64] = (choice >= 14) ? mix(64'(width * 64 + shared * 8 + word))")
    add("                                            : random64();")
    add("    end")
    add("    case (choice)")
    add("      6, 7, 8: value = value & (mask >> below(width));")
    add("      9:       value = '0;")
    add("      10:      value = mask;")
    add("      11:      value = WIDEST'(1) << below(width);")
    add("      12:      value = mask ^ (value & WIDEST'(15));")
    add("      13:      value = previous ^ (WIDEST'(1) << below(width));")
    add("      default: value = value;")
    add("    endcase")
    add("    return value & mask;")
    add("  endfunction")
    add("")
    add("  // ---------------------------------------------------------------- input pace")
    add("  // Each input keeps a pace for a stretch: a change every cycle, every few")
    add("  // cycles, every few hundred, held for thousands, or a resting value left")
    add("  // for single cycles at random, as a start or valid pulse is")
    add("  int unsigned       pace      [DATA_INPUTS];")
    add("  int unsigned       pace_left [DATA_INPUTS];")
    add("  int unsigned       hold      [DATA_INPUTS];")
    add("  int unsigned       period    [DATA_INPUTS];")
    add("  logic [WIDEST-1:0] rest      [DATA_INPUTS];")
    add("  logic [WIDEST-1:0] current   [DATA_INPUTS];")
    add("")
    add("  function automatic int unsigned next_hold(int unsigned kind);")
    add("    case (kind)")
    add("      0:       return 0;")
    add("      1:       return below(4);")
    add("      2:       return 8 + below(248);")
    add("      default: return 1024 + below(7168);")
    add("    endcase")
    add("  endfunction")
    add("")
    add("  function automatic logic step(int index, int width);")
    add("    if (pace_left[index] == 0) begin")
    add("      pace[index]      = below(5);")
    add("      pace_left[index] = 64 + below(8192);")
    add("      hold[index]      = 0;")
    add("      period[index]    = 2 << below(12);")
    add("      rest[index]      = (below(4) == 0) ? draw(width, current[index]) : '0;")
    add("    end else begin")
    add("      pace_left[index] = pace_left[index] - 1;")
    add("    end")
    add("    if (pace[index] == 4) begin")
    add("      current[index] = (below(period[index]) == 0) ? draw(width, rest[index]) : rest[index];")
    add("      return 1'b1;")
    add("    end")
    add("    if (hold[index] == 0) begin")
    add("      hold[index]  = next_hold(pace[index]);")
    add("      current[index] = draw(width, current[index]);")
    add("      return 1'b1;")
    add("    end")
    add("    hold[index] = hold[index] - 1;")
    add("    return 1'b0;")
    add("  endfunction")
    add("")
    add("  // ---------------------------------------------------------------- resets and test inputs")
    add("  // Resets are asserted for the first cycles and then rarely, for up to")
    add("  // eight cycles. Test inputs are rarely asserted, for up to 64 cycles.")
    add("  int unsigned reset_left [RESETS];")
    add("  int unsigned test_left  [TEST_INPUTS];")
    add("  longint      cycle;")
    add("")
    add("  function automatic logic reset_level(int index);")
    add("    if (cycle < RESET_CYCLES) begin")
    add("      return 1'b0;")
    add("    end")
    add("    if (reset_left[index] != 0) begin")
    add("      reset_left[index] = reset_left[index] - 1;")
    add("      return 1'b0;")
    add("    end")
    add("    if (below(8192) == 0) begin")
    add("      reset_left[index] = below(8);")
    add("      return 1'b0;")
    add("    end")
    add("    return 1'b1;")
    add("  endfunction")
    add("")
    add("  function automatic logic test_level(int index);")
    add("    if (test_left[index] != 0) begin")
    add("      test_left[index] = test_left[index] - 1;")
    add("      return 1'b1;")
    add("    end")
    add("    if (below(4096) == 0) begin")
    add("      test_left[index] = below(64);")
    add("      return 1'b1;")
    add("    end")
    add("    return 1'b0;")
    add("  endfunction")
    add("")
    add("  task automatic drive();")
    for index, (name, _, _, _) in enumerate(resets):
        add(f"    in_{name} = reset_level({index});")
    for index, (name, _, _, _) in enumerate(tests):
        add(f"    in_{name} = test_level({index});")
    for index, (name, _, width, _) in enumerate(data_inputs):
        add(f"    if (step({index}, {width})) begin")
        add(f"      in_{name} = {width}'(current[{index}]);")
        add("    end")
    add("  endtask")
    add("")

    add("  // ---------------------------------------------------------------- other clocks")
    add("  // Modes: in step with the counting clock, stopped low, or free running")
    add("  // with its own half period at points between the counting clock's edges")
    add("  int unsigned clock_mode      [CLOCKS];")
    add("  int unsigned clock_mode_left [CLOCKS];")
    add("  int unsigned clock_half      [CLOCKS];")
    add("  int unsigned clock_half_left [CLOCKS];")
    add("")
    add("  task automatic clock_modes();")
    add("    for (int index = 0; index < CLOCKS; index++) begin")
    add("      if (clock_mode_left[index] == 0) begin")
    add("        clock_mode[index]      = below(3);")
    add("        clock_mode_left[index] = 16 + below(4096);")
    add("        clock_half[index]      = below(4);")
    add("      end else begin")
    add("        clock_mode_left[index] = clock_mode_left[index] - 1;")
    add("      end")
    add("    end")
    add("  endtask")
    add("")
    add("  task automatic clock_edge(logic level);")
    if primary is not None:
        add(f"    in_{primary[0]} = level;")
    for index, (name, _, _, _) in enumerate(secondary):
        add(f"    if (clock_mode[{index}] == 0 || (clock_mode[{index}] == 1 && !level)) begin")
        add(f"      in_{name} = level;")
        add("    end")
    add("  endtask")
    add("")
    add("  task automatic clock_free();")
    for index, (name, _, _, _) in enumerate(secondary):
        add(f"    if (clock_mode[{index}] == 2) begin")
        add(f"      if (clock_half_left[{index}] == 0) begin")
        add(f"        in_{name} = !in_{name};")
        add(f"        clock_half_left[{index}] = clock_half[{index}];")
        add("      end else begin")
        add(f"        clock_half_left[{index}] = clock_half_left[{index}] - 1;")
        add("      end")
        add("    end")
    add("  endtask")
    add("")

    add("  // ---------------------------------------------------------------- compare")
    add("  logic        failed = 1'b0;")
    add("  longint      changes [WATCHED];")
    add("")
    # Each group of 32 is its own process, woken by a count of compare
    # points, so that its code is a C++ function of its own and the compile
    # stays short
    add("  string       compare_point;")
    add("  longint      compare_count = 0;")
    add("")
    add("  task automatic compare(string point);")
    add("    compare_point = point;")
    add("    compare_count = compare_count + 1;")
    add("  endtask")
    add("")
    groups = [watched[start:start + 32] for start in range(0, len(watched), 32)]
    for group_index, group in enumerate(groups):
        add("  always @(compare_count) begin")
        for offset, (kind, name, rtl, netlist, width, mask) in enumerate(group):
            index = group_index * 32 + offset
            if mask == (1 << width) - 1:
                add(f"    if (!failed && {rtl} !== {netlist}) begin")
                bits = ""
            else:
                add(f"    if (!failed && (({rtl} ^ {netlist}) & {width}'h{mask:x}) != '0) begin")
                bits = f" bits \'h{mask:x}"
            add(f'      $display("FRONTEND MISMATCH cycle %0d after %s {kind} {name}{bits} rtl \'h%h netlist \'h%h",')
            add(f"               cycle, compare_point, {rtl}, {netlist});")
            add("      failed = 1'b1;")
            add("    end")
            add(f"    if ({rtl} != last_{index}) begin")
            add(f"      changes[{index}] = changes[{index}] + 1;")
            add(f"      last_{index} = {rtl};")
            add("    end")
        add("  end")
        add("")

    add("  // ---------------------------------------------------------------- cycle")
    add("  // Rise at 0, compare at 2, free clocks at 3, compare at 4, fall at 5,")
    add("  // compare at 6, inputs at 7, free clocks at 8, compare at 9")
    add("  initial begin")
    add("    for (cycle = 0; cycle < CYCLES && !failed; cycle++) begin")
    add("      clock_modes();")
    add("      clock_edge(1'b1);")
    add("      #2;")
    add('      compare("rise");')
    add("      #1;")
    add("      clock_free();")
    add("      #1;")
    add('      compare("free clock");')
    add("      #1;")
    add("      clock_edge(1'b0);")
    add("      #1;")
    add('      compare("fall");')
    add("      #1;")
    add("      drive();")
    add("      #1;")
    add("      clock_free();")
    add("      #1;")
    add('      compare("inputs");')
    add("      #1;")
    add("    end")
    for index, (kind, name, _, _, _, _) in enumerate(watched):
        add(f'    $display("NOTE {kind} {name} changed %0d times", changes[{index}]);')
    add("    if (!failed) begin")
    add('      $display("FRONTEND PASS %0d cycles", CYCLES);')
    add("    end")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------- commands
parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
modules_command = commands.add_parser("modules")
modules_command.add_argument("files", nargs="+")
bench_command = commands.add_parser("bench")
bench_command.add_argument("ports")
bench_command.add_argument("module")
bench_command.add_argument("netlist_module")
bench_command.add_argument("output")
bench_command.add_argument("--tree", required=True)
bench_command.add_argument("--cycles", type=int, required=True)
bench_command.add_argument("--seed", type=int, required=True)
arguments = parser.parse_args()

if arguments.command == "modules":
    print(" ".join(list_modules(arguments.files)))
else:
    ports, named = read_ports(arguments.ports, arguments.netlist_module)
    shapes = Shapes(arguments.tree, arguments.module)
    signals = []
    unmatched = []
    undriven = []
    for name, path, width, mask in named:
        ranges = shapes.find(path)
        if ranges is None:
            unmatched.append(".".join(path))
        elif not mask:
            undriven.append(".".join(path))
        else:
            signals.append((name, path, width, mask, ranges))
    seed = arguments.seed & 0xFFFF_FFFF_FFFF_FFFF or 1
    text = write_bench(ports, signals, arguments.module, arguments.netlist_module,
                       arguments.cycles, seed)
    pathlib.Path(arguments.output).write_text(text)
    kinds = {}
    for name, _, width, kind in ports:
        kinds.setdefault(kind, []).append(f"{name}[{width}]")
    kinds["signal"] = [".".join(path) + f"[{width}]" + ("" if mask == (1 << width) - 1 else f"&'h{mask:x}")
                       for _, path, width, mask, _ in signals]
    kinds["unmatched"] = unmatched
    kinds["undriven"] = undriven
    for kind in ("clock", "reset", "test", "data", "output", "signal", "unmatched", "undriven"):
        print(f"{kind:8} {' '.join(kinds.get(kind, [])) or '-'}")
