import argparse
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--layer-map", required=True, help="the kit's stream layer map")
parser.add_argument("--flow-map", help="the flow's KLayout technology, for layers that the kit's map leaves out")
parser.add_argument("--base", required=True, help="base layer names of the map, separated by spaces")
parser.add_argument("--top", required=True, help="top cell of both layouts")
parser.add_argument("--report", required=True)
parser.add_argument("released")
parser.add_argument("changed")
arguments = parser.parse_args()

started = time.time()
lines = []
failures = []


def fail(text):
    failures.append(text)
    lines.append("FAIL " + text)


def finish():
    seconds = time.time() - started
    if failures:
        lines.append(f"BASE LAYERS FAIL: {len(failures)} differences or errors ({seconds:.0f} s)")
    else:
        lines.append(f"BASE LAYERS PASS ({seconds:.0f} s)")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(lines[-1])
    sys.exit(1 if failures else 0)


# layer map
# Every line is name, purpose, stream layer and datatype. M1, V1 and the
# layers above them are metal; every other layer that the map names is compared.
metal_name = re.compile(r"^[MV]([0-9]+)$")
number_names = {}
try:
    with open(arguments.layer_map) as layer_map:
        for count, line in enumerate(layer_map, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                fail(f"{arguments.layer_map}:{count}: unparsed line {line.strip()!r}")
                continue
            number_names.setdefault(int(words[2]), set()).add(words[0])
except OSError as error:
    fail(f"layer map unreadable: {error}")
    finish()


def is_metal(name):
    match = metal_name.match(name)
    return match is not None and int(match.group(1)) >= 1


# The flow streams the die outline and the V0 labels on layers of its own.
flow_names = {}
if arguments.flow_map:
    try:
        with open(arguments.flow_map) as technology:
            text = technology.read()
    except OSError as error:
        fail(f"flow's layer map unreadable: {error}")
        finish()
    entries = re.findall(r"'([A-Za-z0-9_.]+) : ([0-9]+)/([0-9]+)'", text)
    if not entries:
        fail(f"{arguments.flow_map} names no layer")
        finish()
    for name, number, _ in entries:
        if int(number) not in number_names:
            flow_names.setdefault(int(number), set()).add(name)
    number_names.update(flow_names)

map_names = {name for names in number_names.values() for name in names}
base_names = arguments.base.split()
for name in base_names:
    if name not in map_names:
        fail(f"base layer {name} is not in the layer map")
    elif is_metal(name):
        fail(f"base layer {name} is a metal layer")
for number, names in sorted(number_names.items()):
    if len(names) > 1:
        fail(f"stream layer {number} has several names: {' '.join(sorted(names))}")
if failures:
    finish()
layer_name = {number: names.pop() for number, names in number_names.items()}

lines.append(f"released {arguments.released}")
lines.append(f"changed  {arguments.changed}")
lines.append("")
lines.append("layer        stream  class")
for number, name in sorted(layer_name.items()):
    kind = "base" if name in base_names else "metal" if is_metal(name) else "compared"
    if number in flow_names:
        kind += ", from the flow's map"
    lines.append(f"{name:<12} {number:>6}  {kind}")
lines.append("")


# layouts
def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path} unreadable: {error}")
        return None
    if not layout.has_cell(arguments.top):
        fail(f"{path} has no cell {arguments.top}")
        return None
    return layout


released = read(arguments.released)
changed = read(arguments.changed)
if released is None or changed is None:
    finish()
if abs(released.dbu - changed.dbu) > 1e-12:
    fail(f"database units differ: {released.dbu} and {changed.dbu}")
    finish()


# compared layers of each layout, by stream layer and datatype
def compared_layers(layout, path):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in layer_name:
            fail(f"{path}: stream layer {info.layer}/{info.datatype} is not in the layer map")
        elif not is_metal(layer_name[info.layer]):
            layers[(info.layer, info.datatype)] = index
    return layers


released_layers = compared_layers(released, arguments.released)
changed_layers = compared_layers(changed, arguments.changed)
if failures:
    finish()
all_layers = sorted(set(released_layers) | set(changed_layers))


# A cell's own shapes on the compared layers, in a form that two reads of the
# same shapes give alike.
def own_shapes(layout, layers, cell):
    shapes = {}
    for key in all_layers:
        if key not in layers:
            continue
        items = []
        for shape in cell.shapes(layers[key]).each():
            if shape.is_text():
                items.append(f"text {shape.text_string} {shape.text_trans}")
            elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                items.append(str(shape.polygon))
            elif not shape.is_null():
                items.append(f"other {shape}")
        if items:
            shapes[key] = sorted(items)
    return shapes


# which cells hold a compared shape anywhere below them
def carrying_cells(layout, layers):
    carrying = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        holds = any(not cell.shapes(layer).is_empty() for layer in layers.values())
        if not holds:
            holds = any(child in carrying for child in cell.each_child_cell())
        if holds:
            carrying.add(index)
    return carrying


released_carrying = carrying_cells(released, released_layers)
changed_carrying = carrying_cells(changed, changed_layers)


def placements(layout, carrying, cell):
    result = []
    for instance in cell.each_inst():
        if instance.cell_index not in carrying:
            continue
        child = layout.cell(instance.cell_index).name
        array = ""
        if instance.is_regular_array():
            array = f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
        result.append((child, f"{instance.dcplx_trans}{array}"))
    return sorted(result)


def layer_label(key):
    return f"{layer_name[key[0]]} ({key[0]}/{key[1]})"


# Cells are compared by name from the top cell down, through every instance
# of a cell that holds compared shapes. Equal own shapes and equal placements
# of such children in every cell give equal flat geometry on those layers.
shown = 0
show_limit = 40
compared_cells = 0
compared_instances = 0
pending = [arguments.top]
seen = set()
while pending:
    name = pending.pop()
    if name in seen:
        continue
    seen.add(name)
    if not changed.has_cell(name):
        fail(f"cell {name} is missing from the changed layout")
        continue
    old_cell = released.cell(name)
    new_cell = changed.cell(name)
    compared_cells += 1

    old_shapes = own_shapes(released, released_layers, old_cell)
    new_shapes = own_shapes(changed, changed_layers, new_cell)
    for key in all_layers:
        old = old_shapes.get(key, [])
        new = new_shapes.get(key, [])
        if old != new:
            fail(f"cell {name}: {layer_label(key)} differs, {len(old)} shapes released and {len(new)} changed")

    old_places = placements(released, released_carrying, old_cell)
    new_places = placements(changed, changed_carrying, new_cell)
    compared_instances += len(old_places)
    if old_places != new_places:
        old_set = {}
        new_set = {}
        for place in old_places:
            old_set[place] = old_set.get(place, 0) + 1
        for place in new_places:
            new_set[place] = new_set.get(place, 0) + 1
        gone = sorted(place for place in old_set if old_set[place] > new_set.get(place, 0))
        added = sorted(place for place in new_set if new_set[place] > old_set.get(place, 0))
        fail(f"cell {name}: {len(gone)} placements of cells with base shapes only in the released layout, "
             f"{len(added)} only in the changed one")
        for child, trans in gone:
            if shown < show_limit:
                lines.append(f"     released only: {child} at {trans}")
                shown += 1
        for child, trans in added:
            if shown < show_limit:
                lines.append(f"     changed only:  {child} at {trans}")
                shown += 1
    for child, _ in old_places:
        pending.append(child)
    for child, _ in new_places:
        if not released.has_cell(child):
            fail(f"cell {child} is placed in the changed layout only")
        else:
            pending.append(child)

lines.append(f"{compared_cells} cells and {compared_instances} placements compared on "
             f"{len(all_layers)} layers: {', '.join(layer_label(key) for key in all_layers)}")
finish()
