#!/usr/bin/env python3
"""Give each sink of a reset view in a mapped netlist its own arrival.

usage: crossing_sinks.py NETLIST_IN NETLIST_OUT VIEW LATE_VECTOR NAME_FUNCTION HEADER_OUT

The view is followed through buffers and inverters. A gate whose output
reaches only the active-low reset pins of flops is reset gating, and its
reset pins are the sinks. Every other pin that the view reaches is a data
sink. Each sink is cut from its net and driven by LATE_VECTOR[k] ? value
before the fall : net, so that a bench can hold any set of sinks one edge
behind the others. HEADER_OUT gets the sink count and their names.
"""

import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}
RESET_PINS = {"RESET_B", "SET_B"}
INSTANCE = re.compile(r"^(\s*)(sky130_fd_sc_hd__\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"crossing_sinks: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 7:
        fail("usage: NETLIST_IN NETLIST_OUT VIEW LATE_VECTOR NAME_FUNCTION HEADER_OUT")
    netlist_in, netlist_out, view, late_vector, name_function, header_out = sys.argv[1:]
    text = open(netlist_in).read()

    # Instances and the loads of every net
    instances = []
    loads = {}
    for match in INSTANCE.finditer(text):
        cell = match.group(2)
        name = match.group(3).strip()
        pins = [(pin, net.strip()) for pin, net in PIN.findall(match.group(4))]
        index = len(instances)
        instances.append((cell, name, pins, match))
        for pin, net in pins:
            if pin not in OUTPUT_PINS and net:
                loads.setdefault(net, []).append((index, pin))
    if not instances:
        fail(f"no kit cell in {netlist_in}")
    if view not in loads:
        fail(f"view {view} drives nothing in {netlist_in}")

    def outputs(index):
        return [net for pin, net in instances[index][2] if pin in OUTPUT_PINS]

    def is_buffer(cell):
        return re.search(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$", cell) is not None

    def is_inverter(cell):
        return re.search(r"__(inv|clkinv)_\d+$", cell) is not None

    def reset_only(net, seen):
        # True when the net reaches reset pins alone, through buffers and inverters
        for index, pin in loads.get(net, []):
            cell = instances[index][0]
            if pin in RESET_PINS:
                continue
            if is_buffer(cell) or is_inverter(cell):
                for out in outputs(index):
                    if out in seen:
                        continue
                    seen.add(out)
                    if not reset_only(out, seen):
                        return False
                continue
            return False
        return True

    def reset_pins(net, seen, found):
        for index, pin in loads.get(net, []):
            cell = instances[index][0]
            if pin in RESET_PINS:
                found.append((index, pin, "1'b1"))
            elif is_buffer(cell) or is_inverter(cell):
                for out in outputs(index):
                    if out not in seen:
                        seen.add(out)
                        reset_pins(out, seen, found)

    # Sinks with the value that each pin holds before the view falls
    sinks = []
    visited = {view}
    stack = [(view, 1)]
    while stack:
        net, before = stack.pop()
        for index, pin in loads.get(net, []):
            cell = instances[index][0]
            outs = outputs(index)
            if pin in RESET_PINS:
                sinks.append((index, pin, "1'b1"))
            elif is_buffer(cell) or is_inverter(cell):
                value = before ^ 1 if is_inverter(cell) else before
                for out in outs:
                    if out not in visited:
                        visited.add(out)
                        stack.append((out, value))
            elif outs and all(reset_only(out, {out}) for out in outs) and not cell.startswith("sky130_fd_sc_hd__df"):
                for out in outs:
                    reset_pins(out, {out}, sinks)
            else:
                sinks.append((index, pin, f"1'b{before}"))
    if not sinks:
        fail(f"no sink of {view} found")

    # Cut each sink from its net
    edits = {}
    for number, (index, pin, value) in enumerate(sinks):
        edits.setdefault(index, []).append((number, pin, value))
    pieces = []
    declarations = []
    extra = []
    position = 0
    for index, entries in sorted(edits.items()):
        cell, name, pins, match = instances[index]
        block = match.group(0)
        for number, pin, value in entries:
            net = dict(pins)[pin]
            wire = f"crossing_{view}_sink_{number}"
            block, count = re.subn(r"\." + pin + r"\(" + re.escape(net) + r"\)", f".{pin}({wire})", block)
            if count != 1:
                fail(f"pin {pin} of {name} not found once")
            declarations.append(f"  wire {wire};\n")
            extra.append(f"  assign {wire} = {late_vector}[{number}] ? {value} : {net};\n")
        pieces.append(text[position:match.start()])
        pieces.append(block)
        position = match.end()
    pieces.append(text[position:])
    edited = "".join(pieces)
    end = edited.rfind("endmodule")
    if end < 0:
        fail(f"no endmodule in {netlist_in}")
    edited = edited[:end] + "".join(extra) + edited[end:]
    header = re.search(r"^module\s[^;]*;\n", edited, re.M)
    if header is None:
        fail(f"no module header in {netlist_in}")
    edited = edited[:header.end()] + "".join(declarations) + edited[header.end():]
    open(netlist_out, "w").write(edited)

    # Count and names for the bench
    with open(header_out, "w") as handle:
        handle.write(f"localparam integer {name_function.upper()}_COUNT = {len(sinks)};\n")
        handle.write(f"function automatic string {name_function}(input integer number);\n")
        handle.write("    case (number)\n")
        for number, (index, pin, value) in enumerate(sinks):
            label = instances[index][1].lstrip("\\").replace("\\", "").replace('"', "")
            handle.write(f'        {number}: {name_function} = "{label}/{pin}";\n')
        handle.write('        default: ' + name_function + ' = "none";\n')
        handle.write("    endcase\n")
        handle.write("endfunction\n")
    print(f"crossing_sinks: {view}: {len(sinks)} sinks")


main()
