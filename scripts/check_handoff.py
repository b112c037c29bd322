"""Check of the hand-off views, each against the plan and the others."""

import argparse
import bisect
import fnmatch
import hashlib
import json
import os
import re
import sys

# Planned pin edges and layers (specification, Floorplan)
EDGE_PLAN = [
    ("west", "met3", ["gem_*", "pon_*"]),
    ("north", "met2", ["hclk", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*",
                       "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]),
    ("east", "met3", ["trib_*", "tdm_ref", "tdm_rst_n"]),
    ("south", "met2", ["irq", "scan_*", "test_mode", "core_rst_n", "core_clk"]),
]
POWER_PINS = {"VPWR": "POWER", "VGND": "GROUND"}
POWER_LAYERS = {"met4", "met5"}
ROUTING_LAYERS = ["met1", "met2", "met3", "met4", "met5"]

# Process, voltage and temperature that each corner's model must carry
CORNER_PVT = {"slow": (1.60, 100.0), "fast": (1.95, -40.0), "typical": (1.80, 25.0)}

# Clocks whose source is a port of the same name
CLOCK_PORTS = {"core_clk", "hclk", "tdm_ref", "scan_clk"}

# Largest difference allowed between a model arc and flat timing. Input
# arcs come from the same timer, netlist and parasitics and agree within a
# few ps. Output arcs are tables over the total load of the net outside the
# block, and a timer that instantiates the model adds the output pin's own
# capacitance (the block's wire and output buffer pin up to the port) to the
# load on the port: with the constraints' 10 fF on gem_ready and the ss
# model's 6 fF on the pin, sta looks the table up at 16 fF. The check looks
# the tables up the same way.
ARC_TOLERANCE_NS = 0.020
OUTPUT_LOAD_PF = 0.010

# Model arcs that flat timing does not have. The functional constraints drop
# hold on the hclk to core_clk crossing, which the model cannot carry because
# it times each input from no clock.
MODEL_ONLY = {("hresetn", "hold_rising", "core_clk")}

# Commands that a resolved SDC may use, and the ones it may nest in brackets
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_groups", "set_case_analysis",
    "set_input_delay", "set_output_delay", "set_driving_cell", "set_input_transition",
    "set_load", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_timing_derate",
    "set_disable_timing", "set_clock_transition", "set_units",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells",
               "list", "current_design", "all_inputs", "all_outputs", "all_clocks"}


class Check:
    def __init__(self):
        self.failures = []
        self.lines = []

    def fail(self, view, message):
        self.failures.append(f"{view}: {message}")
        self.say(f"FAIL {view}: {message}")

    def say(self, text):
        self.lines.append(text)
        print(text)


def need(check, path, view):
    if not os.path.isfile(path):
        check.fail(view, f"missing {path}")
        return False
    if os.path.getsize(path) == 0:
        check.fail(view, f"empty {path}")
        return False
    return True


# Ports

def rtl_ports(path, design):
    """{name: direction} of every bit of the RTL top module's ports."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    match = re.search(r"\bmodule\s+" + design + r"\b.*?\)\s*\(\s*(.*?)\)\s*;", text, re.S)
    if not match:
        return {}
    ports = {}
    for declaration in match.group(1).split(","):
        found = re.match(r"\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*$",
                         declaration)
        if not found:
            return {}
        direction, high, low, name = found.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def netlist_module(path, design):
    """Port bits and instance names of the netlist's top module."""
    ports = {}
    instances = []
    in_module = False
    header = True
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not in_module:
                if re.match(r"\s*module\s+" + re.escape(design) + r"\b", line):
                    in_module = True
                    statement = line
                    header = ";" not in line
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if header:
                header = False
                continue
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                body = " ".join(words[1:]).rstrip(";").strip()
                found = re.match(r"(?:\[(\d+):(\d+)\]\s*)?(\S+)$", body)
                if not found:
                    continue
                high, low, name = found.groups()
                if high is None:
                    ports[name] = words[0]
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = words[0]
            elif words[0] not in ("wire", "assign", "reg", "supply0", "supply1") and len(words) > 1:
                instances.append(words[1].lstrip("\\"))
    return ports, instances


# GDS

def check_gds(check, path, design, ports, power_instances):
    view = "GDS"
    if not need(check, path, view):
        return
    try:
        import klayout.db as db
    except ImportError:
        check.fail(view, "the klayout module is not available to this Python")
        return
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        check.fail(view, f"top cells {tops}, expected only {design}")
        return
    top = layout.cell(design)
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if ghosts:
        check.fail(view, f"{len(ghosts)} unresolved cell references, such as {ghosts[:3]}")
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != design]
    if empty:
        check.fail(view, f"{len(empty)} referenced cells without shapes, such as {empty[:3]}")
    placed = 0
    for instance in top.each_inst():
        if not instance.cell.name.startswith("VIA_"):
            placed += instance.na * instance.nb if instance.is_regular_array() else 1
    if power_instances is not None and placed != power_instances:
        check.fail(view, f"{placed} cells placed in {design}, {power_instances} in the power netlist")
    labels = set()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    unlabelled = sorted(set(ports) - labels)
    if unlabelled:
        check.fail(view, f"{len(unlabelled)} ports without a label, such as {unlabelled[:3]}")
    check.say(f"GDS: top {design}, {layout.cells()} cells, {placed} placed, {len(ghosts)} unresolved, "
              f"{len(set(ports) & labels)} of {len(ports)} ports labelled")


# LEF

def die_size(def_path):
    with open(def_path) as handle:
        units = None
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words and words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                if units is None or len(numbers) != 4:
                    return None
                return ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
            if words and words[0] in ("COMPONENTS", "PINS"):
                return None
    return None


def read_lef(path, design):
    size = None
    pins = {}
    obstructions = {}
    current = None
    in_macro = False
    in_obs = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == design
                continue
            if not in_macro:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                current = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = current
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END":
                if len(words) > 1 and words[1] in pins:
                    current = None
                elif len(words) == 1 and in_obs:
                    in_obs = False
                elif len(words) > 1 and words[1] == design:
                    in_macro = False
            elif words[0] == "DIRECTION" and current is not None:
                current["direction"] = words[1]
            elif words[0] == "USE" and current is not None:
                current["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(word) for word in words[1:5])
                if in_obs:
                    obstructions.setdefault(layer, []).append(box)
                elif current is not None:
                    current["shapes"].append((layer, box))
    return size, pins, obstructions


def planned(name):
    for edge, layer, patterns in EDGE_PLAN:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return edge, layer
    return None, None


def touches(box, edge, size):
    x1, y1, x2, y2 = box
    return {"west": x1 <= 0.0, "east": x2 >= size[0], "south": y1 <= 0.0, "north": y2 >= size[1]}[edge]


def check_lef(check, path, design, ports, die):
    view = "LEF"
    if not need(check, path, view):
        return
    size, pins, obstructions = read_lef(path, design)
    if size is None:
        check.fail(view, f"no MACRO {design} with a SIZE")
        return
    if die is None:
        check.fail(view, "no die area in the final DEF to compare with")
    elif abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        check.fail(view, f"size {size[0]} x {size[1]} um, die {die[0]} x {die[1]} um")
    for name in sorted(ports):
        if name not in pins:
            check.fail(view, f"no pin {name}")
            continue
        edge, layer = planned(name)
        if edge is None:
            check.fail(view, f"{name} has no planned edge")
            continue
        shapes = pins[name]["shapes"]
        if not shapes:
            check.fail(view, f"{name} has no shape")
            continue
        for shape_layer, box in shapes:
            if shape_layer != layer or not touches(box, edge, size):
                check.fail(view, f"{name} on {shape_layer} at {box}, planned on {layer} at the {edge} edge")
    extra = sorted(set(pins) - set(ports) - set(POWER_PINS))
    if extra:
        check.fail(view, f"pins that the design lacks: {extra[:5]}")
    for name, use in POWER_PINS.items():
        pin = pins.get(name)
        if pin is None:
            check.fail(view, f"no supply pin {name}")
            continue
        if pin["use"] != use:
            check.fail(view, f"{name} is USE {pin['use']}, not {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        if not layers or not layers <= POWER_LAYERS:
            check.fail(view, f"{name} on {sorted(layers)}, expected met4 or met5")
    for layer in ROUTING_LAYERS:
        covered = any(box[0] <= 0.0 and box[1] <= 0.0 and box[2] >= size[0] and box[3] >= size[1]
                      for box in obstructions.get(layer, []))
        if not covered:
            check.fail(view, f"no obstruction over the whole block on {layer}")
    check.say(f"LEF: {size[0]} x {size[1]} um, {len(pins)} pins, obstructions on {sorted(obstructions)}")


# Liberty

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unparsed text at offset {position}")
            break
        position = match.end()
        if match.group(1) or match.group(4):
            continue
        tokens.append(match.group(2) or match.group(3) or match.group(5))
    return tokens


def parse_liberty(text):
    """Nested groups: {'type', 'args', 'attributes', 'groups'}. Raises on a syntax error."""
    tokens = liberty_tokens(text)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise ValueError(f"expected {token!r}, found {found!r} at token {position}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def group(kind, args):
        nonlocal position
        node = {"type": kind, "args": args, "attributes": {}, "groups": []}
        expect("{")
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = tokens[position].strip('"')
                position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                node["attributes"][name] = value
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    node["groups"].append(group(name, values))
                else:
                    if tokens[position] == ";":
                        position += 1
                    node["attributes"].setdefault(name, values)
            else:
                raise ValueError(f"unexpected {tokens[position]!r} after {name!r}")
        position += 1
        return node

    kind = tokens[position]
    position += 1
    top = group(kind, arguments())
    if position != len(tokens):
        raise ValueError("text after the library group")
    return top


def liberty_pins(cell):
    pins = {}
    for node in cell["groups"]:
        if node["type"] == "pin":
            pins[node["args"][0]] = node
        elif node["type"] == "bus":
            for child in node["groups"]:
                if child["type"] == "pin":
                    pins[child["args"][0]] = child
    return pins


def model_arcs(pin, direction):
    """{(kind, clock, edge): value, or (loads, values, pin capacitance) of a
    clock-to-output table} of one pin. The capacitance is None where the pin
    has none, which the caller fails."""
    arcs = {}
    try:
        capacitance = float(pin["attributes"].get("capacitance"))
    except (TypeError, ValueError):
        capacitance = None
    for timing in pin["groups"]:
        if timing["type"] != "timing":
            continue
        clock = timing["attributes"].get("related_pin")
        kind = timing["attributes"].get("timing_type")
        for table in timing["groups"]:
            values = table["attributes"].get("values")
            if values is None:
                continue
            numbers = [float(value) for value in ",".join(values).split(",")]
            index = table["attributes"].get("index_1")
            if table["type"] in ("rise_constraint", "fall_constraint"):
                arcs[(kind, clock, table["type"].split("_")[0])] = numbers[0]
            elif table["type"] in ("cell_rise", "cell_fall") and index:
                loads = [float(value) for value in ",".join(index).split(",")]
                arcs[(kind, clock, table["type"].split("_")[1])] = (loads, numbers, capacitance)
    return arcs


def interpolate(loads, values, load):
    position = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
    x0, x1 = loads[position - 1], loads[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def check_liberty(check, path, design, corner, ports):
    view = f"Liberty {corner}"
    if not need(check, path, view):
        return None
    try:
        with open(path) as handle:
            library = parse_liberty(handle.read())
    except ValueError as error:
        check.fail(view, f"does not parse: {error}")
        return None
    except IndexError:
        check.fail(view, "does not parse: the file ends inside a group")
        return None
    if library["args"] != [f"{design}_{corner}"]:
        check.fail(view, f"library {library['args']}, expected {design}_{corner}")
    voltage, temperature = CORNER_PVT[corner]
    try:
        found = (float(library["attributes"].get("nom_voltage")), float(library["attributes"].get("nom_temperature")))
    except (TypeError, ValueError):
        found = None
    if found != (voltage, temperature):
        check.fail(view, f"operating point {found}, expected {voltage} V and {temperature} C")
    cells = [node for node in library["groups"] if node["type"] == "cell"]
    if [cell["args"] for cell in cells] != [[design]]:
        check.fail(view, f"cells {[cell['args'] for cell in cells]}, expected only {design}")
        return None
    pins = liberty_pins(cells[0])
    missing = sorted(set(ports) - set(pins))
    if missing:
        check.fail(view, f"{len(missing)} ports missing, such as {missing[:3]}")
    for name, direction in ports.items():
        if name in pins and pins[name]["attributes"].get("direction") != direction:
            check.fail(view, f"{name} is {pins[name]['attributes'].get('direction')}, not {direction}")
    arcs = {name: model_arcs(pin, ports.get(name)) for name, pin in pins.items()}
    for name, pin_arcs in sorted(arcs.items()):
        if any(isinstance(value, tuple) and value[2] is None for value in pin_arcs.values()):
            check.fail(view, f"{name} has clock-to-output tables but no pin capacitance")
    count = sum(len(value) for value in arcs.values())
    if count == 0:
        check.fail(view, "no timing arcs")
    check.say(f"{view}: parses, {len(pins)} pins, {count} arc values")
    return arcs


# Flat timing of the netlist against the model

def flat_arcs(check, path, corner):
    """{(port, kind, clock, edge): ns} in the model's terms, from the flat run's JSON."""
    view = f"flat timing {corner}"
    if not need(check, path, view):
        return None
    with open(path) as handle:
        text = handle.read()
    parts = re.split(r"^# (\S+) (input|output) (rise|fall)\n", text, flags=re.M)
    if parts[0].strip():
        check.fail(view, "text before the first query")
        return None
    found = {}
    queries = 0
    for index in range(1, len(parts), 4):
        port, direction, edge, body = parts[index:index + 4]
        queries += 1
        body = body.strip()
        if not body.startswith('{"checks"'):
            check.fail(view, f"{port} {edge}: not a JSON report: {body[:80]!r}")
            continue
        try:
            checks = json.loads(body)["checks"]
        except (ValueError, KeyError) as error:
            check.fail(view, f"{port} {edge}: {error}")
            continue
        for path_end in checks:
            clock = path_end.get("target_clock" if direction == "input" else "source_clock")
            if clock not in CLOCK_PORTS:
                continue
            maximum = path_end["path_type"] == "max"
            data = path_end["source_path"]
            if direction == "input":
                target = path_end["target_clock_path"]
                latency = (target[-1]["arrival"] - target[0]["arrival"]) * 1e9
                delay = (data[-1]["arrival"] - data[0]["arrival"]) * 1e9
                margin = path_end["margin"] * 1e9
                side = "rising" if path_end["target_clock_edge"] == "rise" else "falling"
                kind = f"setup_{side}" if maximum else f"hold_{side}"
                value = delay - latency + margin if maximum else latency - delay + margin
            else:
                # The last point's arrival, because the path's own data
                # arrival leaves out the clock latency under
                # -ignore_clock_latency and adds the launch shift of a
                # multicycle path
                side = "rising" if path_end["source_clock_edge"] == "rise" else "falling"
                kind = f"{side}_edge" if maximum else f"{side}_edge_early"
                value = (data[-1]["arrival"] - path_end["source_clock_path"][0]["arrival"]) * 1e9
            key = (port, kind, clock, edge)
            if kind.endswith("_early"):
                found[key] = min(found.get(key, value), value)
            else:
                found[key] = max(found.get(key, value), value)
    if queries == 0:
        check.fail(view, "no queries")
    return found


def compare(check, corner, model, flat, derated, arc_rows):
    view = f"Liberty {corner} against flat"
    if model is None or flat is None or derated is None:
        check.fail(view, "not compared, an input is missing")
        return
    worst = (0.0, None)
    worst_derated = (0.0, None)
    compared = 0
    for port, arcs in model.items():
        for (kind, clock, edge), value in arcs.items():
            if kind in ("rising_edge", "falling_edge"):
                loads, values, capacitance = value
                if capacitance is None:
                    continue
                value = interpolate(loads, values, OUTPUT_LOAD_PF + capacitance)
            key = (port, kind, clock, edge)
            if key not in flat:
                if (port, kind, clock) not in MODEL_ONLY:
                    check.fail(view, f"{port} {kind} {edge} against {clock} has no flat path")
                continue
            difference = value - flat[key]
            compared += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, key)
            if abs(difference) > ARC_TOLERANCE_NS:
                check.fail(view, f"{port} {kind} {edge} against {clock}: model {value:.3f} ns, "
                                 f"flat {flat[key]:.3f} ns")
            if key not in derated:
                check.fail(view, f"{port} {kind} {edge} against {clock} has no flat path with derates")
                continue
            # Setup, hold and clock-to-output all grow worse upwards
            short = derated[key] - value
            if short > worst_derated[0]:
                worst_derated = (short, key)
    modelled = {(port, *arc) for port, arcs in model.items() for arc in arcs}
    for key in sorted(key for key in set(flat) - modelled if not key[1].endswith("_early")):
        check.fail(view, f"flat path {' '.join(key)} has no arc in the model")
    if compared == 0:
        check.fail(view, "no arc compared")
        return
    arc_rows.append((corner, compared, worst, worst_derated))
    check.say(f"{view}: {compared} arcs, largest difference {worst[0] * 1000:+.1f} ps "
              f"({' '.join(worst[1]) if worst[1] else '-'}), tolerance {ARC_TOLERANCE_NS * 1000:.0f} ps; "
              f"with the sign-off derates flat timing is up to {worst_derated[0] * 1000:.0f} ps worse "
              f"({' '.join(worst_derated[1]) if worst_derated[1] else '-'})")


def early_outputs(check, corner, derated):
    """Earliest clock-to-output of each output bus, which the model lacks."""
    if derated is None:
        return
    earliest = {}
    for (port, kind, clock, edge), value in derated.items():
        if kind.endswith("_early"):
            bus = re.sub(r"\[\d+\]$", "", port)
            key = (bus, clock)
            earliest[key] = min(earliest.get(key, value), value)
    for (bus, clock), value in sorted(earliest.items()):
        check.say(f"early clock-to-output {corner}: {bus} from {clock} {value:.3f} ns")


# Netlists, parasitics and constraints

def check_netlist(check, path, design, ports, view, supplies):
    if not need(check, path, view):
        return None
    found, instances = netlist_module(path, design)
    expected = dict(ports)
    if supplies:
        expected.update({name: "inout" for name in POWER_PINS})
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    if missing:
        check.fail(view, f"{len(missing)} ports missing, such as {missing[:3]}")
    if extra:
        check.fail(view, f"ports that the design lacks: {extra[:3]}")
    for name in set(expected) & set(found):
        if supplies and name in POWER_PINS:
            continue
        if found[name] != expected[name]:
            check.fail(view, f"{name} is {found[name]}, not {expected[name]}")
    if not instances:
        check.fail(view, "no instances")
    check.say(f"{view}: {len(found)} ports, {len(instances)} instances")
    return instances


def check_spef(check, path, design, corner, ports):
    view = f"SPEF {corner}"
    if not need(check, path, view):
        return None
    names = {}
    listed = set()
    nets = 0
    section = None
    design_seen = False
    last = ""
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for raw in handle:
            digest.update(raw)
            line = raw.decode("ascii", "replace").strip()
            if not line:
                continue
            last = line
            words = line.split()
            if words[0] == "*DESIGN":
                design_seen = line.split(None, 1)[1].strip('"') == design
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] == "*D_NET":
                section = None
                nets += 1
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                listed.add(names.get(words[0], words[0]).replace("\\", ""))
    if not design_seen:
        check.fail(view, f"no *DESIGN \"{design}\"")
    if nets == 0:
        check.fail(view, "no *D_NET")
    if last != "*END":
        check.fail(view, "the last net does not end, the file is cut short")
    missing = sorted(set(ports) - listed)
    if missing:
        check.fail(view, f"{len(missing)} ports not in *PORTS, such as {missing[:3]}")
    check.say(f"{view}: {nets} nets, {len(listed)} ports")
    return digest.hexdigest()


def sdc_statements(text):
    statements = []
    current = ""
    for line in text.splitlines():
        stripped = line.strip()
        if not current and (not stripped or stripped.startswith("#")):
            continue
        if stripped.endswith("\\"):
            current += stripped[:-1] + " "
            continue
        statements.append(current + stripped)
        current = ""
    if current:
        statements.append(current)
    return statements


def nested_commands(statement):
    """First word of every bracketed command outside braces."""
    found = []
    depth = 0
    escaped = False
    for index, character in enumerate(statement):
        if escaped:
            escaped = False
        elif character == "\\":
            escaped = True
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == "[" and depth == 0:
            words = statement[index + 1:].replace("]", " ").split()
            found.append(words[0] if words else "")
    return found


def check_sdc(check, path, mode, instances):
    view = f"SDC {mode}"
    if not need(check, path, view):
        return
    with open(path) as handle:
        text = handle.read()
    clocks = 0
    delays = 0
    references = set()
    for statement in sdc_statements(text):
        command = statement.split()[0]
        if command not in SDC_COMMANDS:
            check.fail(view, f"command {command!r} is not plain SDC: {statement[:80]}")
        for nested in nested_commands(statement):
            if nested not in SDC_QUERIES:
                check.fail(view, f"nested command {nested!r}: {statement[:80]}")
        if command in ("create_clock", "create_generated_clock"):
            clocks += 1
        if command in ("set_input_delay", "set_output_delay"):
            delays += 1
        for braced, bare in re.findall(r"-reference_pin \[get_pins (?:\{([^}]*)\}|([^\s\]]+))\]", statement):
            references.add((braced or bare).strip())
    header = re.findall(r"^# (\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s*$", text, flags=re.M)
    if not header:
        check.fail(view, "no clock insertion in the header")
    if clocks == 0 or delays == 0:
        check.fail(view, f"{clocks} clocks and {delays} port delays")
    known = set(instances or [])
    for pin in sorted(references):
        if pin.rsplit("/", 1)[0] not in known:
            check.fail(view, f"reference pin {pin} is not in the netlist")
    check.say(f"{view}: {clocks} clocks, {delays} port delays, {len(references)} reference pins, "
              f"insertion of {', '.join(name for name, _, _ in header)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    check = Check()
    design = arguments.design
    folder = arguments.handoff

    ports = rtl_ports(arguments.rtl, design) if os.path.isfile(arguments.rtl) else {}
    if not ports:
        check.fail("ports", f"no port list read from {arguments.rtl}")

    instances = check_netlist(check, f"{folder}/{design}.v", design, ports, "netlist", False)
    power_instances = check_netlist(check, f"{folder}/{design}_power.v", design, ports, "power netlist", True)
    if instances is not None and power_instances is not None:
        unknown = set(instances) - set(power_instances)
        if unknown:
            check.fail("netlist", f"{len(unknown)} instances not in the power netlist, such as {sorted(unknown)[:3]}")

    check_gds(check, f"{folder}/{design}.gds", design, ports,
              len(power_instances) if power_instances is not None else None)
    die = die_size(arguments.def_file) if os.path.isfile(arguments.def_file) else None
    check_lef(check, f"{folder}/{design}.lef", design, ports, die)

    digests = {}
    arc_rows = []
    for corner in arguments.corners:
        digest = check_spef(check, f"{folder}/{design}_{corner}.spef", design, corner, ports)
        if digest in digests.values():
            check.fail(f"SPEF {corner}", "the same file as another corner")
        digests[corner] = digest
        model = check_liberty(check, f"{folder}/{design}_{corner}.lib", design, corner, ports)
        flat = flat_arcs(check, f"{arguments.flat}/ports_{corner}.txt", corner)
        derated = flat_arcs(check, f"{arguments.flat}/ports_{corner}_derated.txt", f"{corner} derated")
        compare(check, corner, model, flat, derated, arc_rows)
        early_outputs(check, corner, derated)

    for mode in arguments.modes:
        check_sdc(check, f"{folder}/{design}.{mode}.sdc", mode, instances)

    for name in ("offsets.rst", "pins.rst"):
        need(check, f"{folder}/{name}", "tables")

    check.say("")
    check.say(f"{'corner':8} {'arcs':>5} {'model - flat':>13}  {'derated excess':>15}  arcs")
    for corner, compared, worst, worst_derated in arc_rows:
        check.say(f"{corner:8} {compared:5d} {worst[0] * 1000:+10.1f} ps  {worst_derated[0] * 1000:12.0f} ps  "
                  f"{' '.join(worst[1]) if worst[1] else '-'}; {' '.join(worst_derated[1]) if worst_derated[1] else '-'}")
    check.say(f"HANDOFF CHECK {'FAIL' if check.failures else 'PASS'}"
              + (f": {len(check.failures)} failures" if check.failures else ""))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(check.lines) + "\n")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
