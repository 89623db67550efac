#!/usr/bin/env python3
# ============================================================================
# gcr_part_remap.py : gate count of the ECO patch mapped alone
# ============================================================================
#
# usage: gcr_part_remap.py CONES.tcl OUTPUT_FOLDER
#
# Not a stage of the build. It writes the patch's copied gates as one
# combinational module, whose inputs are the frozen nets and new register
# outputs that the gates read and whose outputs are the nets that new
# registers and reconnected pins take. Yosys maps that module again with
# ABC's default script and with its area mapper, OpenSTA reads the longest
# input-to-output path of each at the slow corner, and ABC proves each
# mapping equal to the copy.

import os
import re
import subprocess
import sys
import tkinter

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
TYPICAL = f"{PLATFORM}/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SLOW = f"{PLATFORM}/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
DONT_USE = ["sg13g2_lgcp_1", "sg13g2_sighold", "sg13g2_slgcp_1", "sg13g2_dfrbp_2"]
OUTPUT_PINS = {"Y", "X"}
SCRIPTS = {
    "default": "",
    "area": "-script +strash;dch,-f;&get,-n;&nf,-p,-a;&put;topo",
}


def fail(message):
    print(f"FAIL gcr_part_remap: {message}")
    sys.exit(1)


def write_patch(cones, path):
    tcl = tkinter.Tcl()
    tcl.eval(open(cones).read())
    split = tcl.splitlist
    nets = {}

    def net(kind, name):
        return nets.setdefault((kind, name), f"n{len(nets)}")

    gates = []
    driven = set()
    read = set()
    for entry in split(tcl.getvar("patch_cells")):
        name, master, pins = split(entry)
        pins = split(pins)
        connections = []
        for index in range(0, len(pins), 2):
            key = tuple(split(pins[index + 1]))
            net(*key)
            connections.append((pins[index], key))
            (driven if pins[index] in OUTPUT_PINS else read).add(key)
        gates.append((master, connections))

    taken = set()
    for entry in split(tcl.getvar("patch_flops")):
        for field in split(entry)[2:5]:
            value = split(field)
            if len(value) == 2 and value[0] == "new":
                taken.add(("new", value[1]))
    for entry in split(tcl.getvar("patch_reconnect")):
        value = split(split(entry)[2])
        if value[0] == "new":
            taken.add(("new", value[1]))

    inputs = sorted(net(*key) for key in read - driven)
    outputs = sorted(net(*key) for key in taken & driven)
    if not gates or not outputs:
        fail(f"{cones} holds no copied gates or no taken nets")
    wires = sorted(set(nets.values()) - set(inputs) - set(outputs))

    with open(path, "w") as file:
        file.write(f"module patch ({', '.join(inputs + outputs)});\n")
        file.writelines(f"  input {name};\n" for name in inputs)
        file.writelines(f"  output {name};\n" for name in outputs)
        file.writelines(f"  wire {name};\n" for name in wires)
        for index, (master, connections) in enumerate(gates):
            pins = ", ".join(f".{pin}({net(*key)})" for pin, key in connections)
            file.write(f"  {master} g{index} ({pins});\n")
        file.write("endmodule\n")
    return len(gates), len(inputs), len(outputs)


def run(command, log):
    with open(log, "w") as file:
        if subprocess.run(command, stdout=file, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"{command[0]} stopped (see {log})")
    return open(log).read()


def main():
    if len(sys.argv) != 3:
        fail("usage: gcr_part_remap.py CONES.tcl OUTPUT_FOLDER")
    cones, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    patch = os.path.join(out, "patch.v")
    gates, inputs, outputs = write_patch(cones, patch)
    print(f"copied gates {gates}, inputs {inputs}, outputs {outputs}")

    netlists = {"copy": patch}
    for name, script in SCRIPTS.items():
        mapped = os.path.join(out, f"patch_{name}.v")
        dont_use = " ".join(f"-dont_use {cell}" for cell in DONT_USE)
        commands = (f"read_liberty -ignore_miss_func {TYPICAL}; read_verilog {patch}; hierarchy -top patch; "
                    f"flatten; delete t:$scopeinfo; opt_clean; abc -liberty {TYPICAL} {dont_use} {script}; "
                    f"opt_clean; write_verilog -noattr {mapped}")
        run(["yosys", "-q", "-p", commands], os.path.join(out, f"yosys_{name}.log"))
        netlists[name] = mapped

        # Equal to the copy
        miter = (f"read_liberty -ignore_miss_func {TYPICAL}; read_verilog {patch}; rename patch gold; "
                 f"read_verilog {mapped}; rename patch gate; flatten; delete t:$scopeinfo; "
                 f"miter -equiv -flatten -make_outputs gold gate miter; hierarchy -top miter; "
                 f"sat -verify -prove trigger 0 -show-ports miter")
        log = run(["yosys", "-p", miter], os.path.join(out, f"equal_{name}.log"))
        if "SUCCESS!" not in log:
            fail(f"no proof that the {name} mapping equals the copy")

    print(f"{'netlist':10} {'gates':>6} {'area um2':>10} {'path ns':>8}")
    for name, path in netlists.items():
        stat = run(["yosys", "-q", "-p", f"read_liberty -lib {TYPICAL}; read_verilog {path}; hierarchy -top patch; "
                    f"tee -o {out}/stat_{name}.txt stat -liberty {TYPICAL}"], os.path.join(out, f"stat_{name}.log"))
        stat = open(f"{out}/stat_{name}.txt").read()
        count = re.search(r"^\s*(\d+)\s+\S+\s+cells$", stat, re.M)
        area = re.search(r"Chip area for module '\\patch': ([\d.]+)", stat)
        sta_script = os.path.join(out, f"sta_{name}.tcl")
        with open(sta_script, "w") as file:
            file.write(f"read_liberty {SLOW}\nread_verilog {path}\nlink_design patch\n"
                       "create_clock -name virtual -period 10\n"
                       "set_input_delay 0 -clock virtual [all_inputs]\n"
                       "set_output_delay 0 -clock virtual [all_outputs]\n"
                       "set_load 0.01 [all_outputs]\n"
                       "report_checks -path_delay max -format end -digits 3\n")
        report = run(["sta", "-no_init", "-exit", sta_script], os.path.join(out, f"sta_{name}.log"))
        path_line = re.search(r"^\S+ \(output\)\s+([\d.]+)\s+([\d.]+)", report, re.M)
        if not (count and area and path_line):
            fail(f"cannot read the gate count, area or path of {name}")
        print(f"{name:10} {int(count.group(1)):6d} {float(area.group(1)):10.1f} {float(path_line.group(2)):8.3f}")


if __name__ == "__main__":
    main()
