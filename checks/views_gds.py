# Layout of a level's GDS against its LEF
#
# Run as: $PYTHON_EXE checks/views_gds.py LEVEL FOLDER [EMPTY_PATTERN] [BLOCK=GDS ...]

import re
import sys

import klayout.db as db

level = sys.argv[1]
folder = sys.argv[2]
empty_allowed = re.compile(sys.argv[3]) if len(sys.argv) > 3 and sys.argv[3] else None
blocks = dict(argument.split("=", 1) for argument in sys.argv[4:])
gds_path = f"{folder}/{level}.gds"
lef_path = f"{folder}/{level}.lef"


def fail(message):
    print(f"views: FAIL gds {level}: {message}")
    sys.exit(1)


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except (RuntimeError, OSError) as error:
        fail(f"{path} was not read: {error}")
    return layout


# Read the LEF's pins and outline
try:
    with open(lef_path) as source:
        lef = source.read()
except OSError as error:
    fail(f"{lef_path} was not read: {error}")
macro = re.search(rf"^MACRO {re.escape(level)}\n(.*?)^END {re.escape(level)}", lef, re.S | re.M)
if macro is None:
    fail(f"{lef_path} holds no macro {level}")
lef_pins = set(re.findall(r"^\s+PIN (\S+)", macro.group(1), re.M))
size = re.search(r"^\s+SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1), re.M)
if size is None:
    fail(f"{lef_path} gives no SIZE for {level}")
lef_size = (float(size.group(1)), float(size.group(2)))
print(f"views: LEF {lef_path} has {len(lef_pins)} pins and an outline of {lef_size[0]} by {lef_size[1]} um")

# Stream in the GDS and find its top cell
layout = read_gds(gds_path)
tops = layout.top_cells()
if [cell.name for cell in tops] != [level]:
    fail(f"top cells are {[cell.name for cell in tops]}, not {level} alone")
top = tops[0]
box = top.bbox().to_dtype(layout.dbu)
print(f"views: GDS {gds_path} has {layout.cells()} cells, top cell {level} of {box.width():.3f} by {box.height():.3f} um")

# Count the top cell's labels and compare them with the LEF's pins
labels = set()
label_count = 0
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.add(shape.text.string)
        label_count += 1
print(f"views: {label_count} labels on the top cell, {len(labels)} names")
only_lef = sorted(lef_pins - labels)
only_gds = sorted(labels - lef_pins)
if only_lef or only_gds:
    fail(f"pins differ: {len(only_lef)} in the LEF alone {only_lef[:5]}, {len(only_gds)} labels in the GDS alone {only_gds[:5]}")
print(f"views: the GDS labels name the LEF's {len(lef_pins)} pins")

# Compare the outline with the LEF's
if abs(box.width() - lef_size[0]) > 0.001 or abs(box.height() - lef_size[1]) > 0.001:
    fail(f"outline {box.width():.3f} by {box.height():.3f} um differs from the LEF's")

# List the cells without layout
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unexpected = [name for name in empty if empty_allowed is None or not empty_allowed.match(name)]
if unexpected:
    fail(f"{len(unexpected)} cells have no layout, such as {unexpected[0]}")
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()
for name in empty:
    print(f"views: cell {name} has no layout, placed {placed.get(name, 0)} times")

# Compare each hardened block with its own GDS
for name, path in blocks.items():
    inside = layout.cell(name)
    if inside is None or inside.is_empty():
        fail(f"the GDS holds no layout of {name}")
    own = read_gds(path)
    own_cell = own.cell(name)
    if own_cell is None:
        fail(f"{path} holds no cell {name}")
    # Count every difference but a layer that one layout has and the other lacks,
    # since the merged GDS carries the top's own layers too
    events = []
    difference = db.LayoutDiff()
    for event in [attribute for attribute in dir(difference) if attribute.startswith("on_")]:
        if not re.match(r"on_(begin|end)_|on_layer_in_._only", event):
            setattr(difference, event, lambda *arguments, event=event: events.append(event))
    difference.compare(inside, own_cell, db.LayoutDiff.SmartCellMapping)
    if events:
        fail(f"the layout of {name} differs from {path} in {len(events)} places, first {events[0]}")
    print(f"views: cell {name}, placed {placed.get(name, 0)} times, matches {path} shape for shape")

print(f"views: PASS gds {level}")
