#!/usr/bin/env python3
# ============================================================================
# replay_steps.py : step file to a testbench include
# ============================================================================
#
# usage: replay_steps.py STEPS OUTPUT flat|hierarchical
#
# A step file gives each clock as one digit a step and any other signal as
# step:hex at each change. The include runs every clock for 40 cycles in
# reset with the values of step 0, then applies each step: clocks first,
# the other signals 1 ns later, and the compare at the end of the step.
# A signal with a dot in its name is a macro output, forced in both
# designs. Its last dot parts the macro from the module around it, which
# is one escaped name in a hierarchical netlist and joined by a slash in a
# flat one.

import sys

steps_file, output, netlist_kind = sys.argv[1:4]
if netlist_kind not in ('flat', 'hierarchical'):
    sys.exit(f"netlist kind {netlist_kind} is neither flat nor hierarchical")

clocks = {}
signals = {}
for number, line in enumerate(open(steps_file), 1):
    fields = line.split()
    if not fields or fields[0].startswith('#'):
        continue
    if len(fields) < 2:
        sys.exit(f"{steps_file}:{number}: no values for {fields[0]}")
    if ':' not in fields[1]:
        if len(fields) != 2 or set(fields[1]) - {'0', '1'}:
            sys.exit(f"{steps_file}:{number}: a clock takes one string of 0 and 1")
        clocks[fields[0]] = fields[1]
    else:
        changes = []
        for change in fields[1:]:
            step, _, value = change.partition(':')
            try:
                changes.append((int(step), int(value, 16)))
            except ValueError:
                sys.exit(f"{steps_file}:{number}: {change} is not step:hex")
        signals[fields[0]] = changes

if not clocks:
    sys.exit(f"{steps_file}: no clock")
lengths = {len(digits) for digits in clocks.values()}
if len(lengths) != 1:
    sys.exit(f"{steps_file}: clocks of different lengths")
count = lengths.pop()


def value_at(name, step):
    value = 0
    for change_step, change_value in signals[name]:
        if change_step <= step:
            value = change_value
    return value


def assign(name, value):
    if '.' not in name:
        return [f"    {name} = 'h{value:x};"]
    instance, pin = name.rsplit('.', 1)
    parent, macro = instance.rsplit('.', 1)
    if netlist_kind == 'flat':
        netlist_instance = f"\\{parent}/{macro} "
    else:
        netlist_instance = f"\\{parent} .{macro}"
    return [f"    force rtl.{instance}.{pin} = 'h{value:x};",
            f"    force net.{netlist_instance}.{pin} = 'h{value:x};"]


lines = ["initial begin"]
for name in signals:
    lines += assign(name, value_at(name, 0))
lines.append("    repeat (40) begin")
lines.append("      #5; " + " ".join(f"{clock} = 1'b1;" for clock in clocks))
lines.append("      #5; " + " ".join(f"{clock} = 1'b0;" for clock in clocks))
lines.append("    end")
for step in range(count):
    lines.append(f"    // step {step}")
    lines.append("    #4;")
    lines += [f"    {clock} = 1'b{digits[step]};" for clock, digits in clocks.items()]
    lines.append("    #1;")
    for name in signals:
        value = value_at(name, step)
        if step == 0 or value != value_at(name, step - 1):
            lines += assign(name, value)
    lines.append(f"    #5; compare({step});")
lines.append(f"    finish_case({count - 1});")
lines.append("end")
with open(output, 'w') as handle:
    handle.write("\n".join(lines) + "\n")
