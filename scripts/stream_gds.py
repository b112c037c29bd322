"""GDS of a routed block from its DEF and the kit's cell layouts."""

import argparse
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", dest="map_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # KLayout looks for a relative LEF path in the DEF's folder and, when it
    # is not there, only warns
    for path in [arguments.def_file, arguments.map_file] + arguments.lef + arguments.gds:
        if not os.path.isfile(path):
            sys.exit(f"stream_gds: missing input {path}")
    arguments.lef = [os.path.abspath(path) for path in arguments.lef]
    arguments.map_file = os.path.abspath(arguments.map_file)
    return arguments


# Vias that the DEF places: any name after a point of a wire, where a
# DO n BY m array counts n times m
WIRE_WORDS = {"(", ")", "NEW", "+", ";", "-", "RECT", "VIRTUAL", "MASK"}


def def_via_count(def_file):
    count = 0
    section = None
    previous = ""
    pending = False
    with open(def_file) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] in ("SPECIALNETS", "NETS") and section is None:
                section = tokens[0]
                continue
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section:
                section = None
                continue
            if section is None:
                continue
            for index, token in enumerate(tokens):
                if pending and token == "DO":
                    count += int(tokens[index + 1]) * int(tokens[index + 3]) - 1
                pending = False
                if previous == ")" and token not in WIRE_WORDS:
                    count += 1
                    pending = True
                previous = token
    return count


def main():
    arguments = parse_arguments()
    errors = []
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    # DEF with the LEF views that the layout was made with
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = arguments.map_file
    config.read_lef_with_def = False
    config.lef_files = arguments.lef
    config.produce_via_geometry = True
    config.via_cellname_prefix = "VIA_"
    config.produce_pins = True
    config.produce_labels = True
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"stream_gds: no top cell {arguments.top} in {arguments.def_file}")

    # Every master loses its abstract, and the kit's layout takes its place.
    # Cells that the files share (the two SRAMs' bit cells) are overwritten,
    # not added twice.
    masters = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            masters.add(cell.name)
            cell.clear()
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for gds in arguments.gds:
        layout.read(gds, gds_options)

    # The top's tree alone, without the libraries' unused cells
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(arguments.top)
    result_top.copy_tree(top)

    # Checks: every master has a layout, the top holds cells and wires, and
    # every via of the DEF is there
    for cell in result.each_cell():
        if cell.name in masters and cell.is_empty():
            errors.append(f"no GDS for cell {cell.name}")
    instances = result_top.child_instances()
    shapes = sum(result_top.shapes(layer).size() for layer in result.layer_indexes())
    if instances == 0 or shapes == 0:
        errors.append(f"top cell {arguments.top} is empty ({instances} instances, {shapes} shapes)")
    cut_layers = [result.layer(number, 44) for number in range(66, 72)]
    for cell in result.each_cell():
        if cell.name.startswith("VIA_") and all(cell.shapes(layer).is_empty() for layer in cut_layers):
            errors.append(f"via {cell.name} has no cut")
    gds_vias = 0
    for instance in result_top.each_inst():
        if not instance.cell.name.startswith("VIA_"):
            continue
        gds_vias += instance.na * instance.nb if instance.is_regular_array() else 1
    expected_vias = def_via_count(arguments.def_file)
    if gds_vias != expected_vias:
        errors.append(f"{gds_vias} vias in the GDS, {expected_vias} in the DEF")

    # Pin labels go on the pin purpose too. Magic, which extracts the layout
    # for LVS, makes a port only of a label there, and KLayout's LVS reads
    # the label purpose.
    labels = 0
    for number in range(67, 73):
        label_layer = result.find_layer(number, 5)
        if label_layer is None:
            continue
        pin_layer = result.layer(number, 16)
        for shape in result_top.shapes(label_layer).each(db.Shapes.STexts):
            result_top.shapes(pin_layer).insert(shape.text)
            labels += 1
    if labels == 0:
        errors.append("no pin labels in the top cell")

    for error in errors:
        print(f"stream_gds: {error}", file=sys.stderr)
    if errors:
        sys.exit(1)
    result.write(arguments.out)
    print(f"stream_gds: {arguments.out}: {len(masters)} masters, {instances} instances, "
          f"{gds_vias} vias, {labels} pin labels")


if __name__ == "__main__":
    main()
