# Block pin contact

import re
import sys

import klayout.db as db

# Supply nets, and metal layers of the kit (drawing, pin and label datatypes 0, 2 and 25)
SUPPLIES = {"VDD", "VSS"}
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}


def fail(text):
    print(f"pin contact: FAIL {text}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: check_pin_contact.py TOP.gds TOP.def TOP_CELL BLOCK_CELL")
gds, def_file, top_name, block_name = sys.argv[1:]
print(f"pin contact: {block_name} in {top_name}, {gds}")

layout = db.Layout()
layout.read(gds)
if not layout.has_cell(top_name) or not layout.has_cell(block_name):
    fail(f"{gds} lacks cell {top_name} or {block_name}")
top = layout.cell(top_name)
block = layout.cell(block_name)

# Find the block's pins that the top leaves open on purpose
# A net that names one block pin and nothing else is an unloaded output.
with open(def_file) as handle:
    def_text = handle.read()
components = dict(re.findall(r"^\s*- (\S+) (\S+) \+", def_text, re.M))
instances = [name for name, master in components.items() if master == block_name]
if not instances:
    fail(f"{def_file} places no {block_name}")
unloaded = set()
for instance, pin in re.findall(r"^\s*- \S+ \( (\S+) (\S+) \) \+ USE SIGNAL ;", def_text, re.M):
    if instance.replace("\\", "") in [name.replace("\\", "") for name in instances]:
        unloaded.add((instance.replace("\\", ""), pin))

# Name each copy of the block by its placement in the DEF
placed = {}
for name in instances:
    found = re.search(rf"^\s*- {re.escape(name)} {block_name} \+ \S+ \( (-?\d+) (-?\d+) \)", def_text, re.M)
    if not found:
        fail(f"no placement of {name} in {def_file}")
    placed[name.replace("\\", "")] = (int(found.group(1)), int(found.group(2)))
copies = []
for inst in top.each_inst():
    if inst.cell.cell_index() != block.cell_index():
        continue
    box = inst.bbox()
    name = min(placed, key=lambda key: abs(placed[key][0] - box.left) + abs(placed[key][1] - box.bottom))
    if abs(placed[name][0] - box.left) + abs(placed[name][1] - box.bottom) > round(1 / layout.dbu):
        fail(f"the copy of {block_name} at {box.to_dtype(layout.dbu)} matches no placement in {def_file}")
    copies.append((name, inst.cplx_trans))
if len(copies) != len(placed):
    fail(f"{gds} places {len(copies)} copies of {block_name}, {def_file} {len(placed)}")

# Check each pin of each copy against the top's own metal on the pin's layer
# A pin's metal is every drawn shape of the block within 10 um that touches the pin shape, and the
# top's metal is every shape below the top, except those inside the block's copies, that touches it.
reach = round(10 / layout.dbu)
margin = round(1 / layout.dbu)
checked = 0
failures = 0
planted = None


def metal_near(cell, layer, box, skip=None):
    """The merged shapes of a layer below a cell that touch a box."""
    shapes = cell.begin_shapes_rec_touching(layer, box)
    if skip is not None:
        shapes.unselect_cells([skip])
    return db.Region(shapes).merged()


for metal, number in METALS.items():
    drawn, pin_layer, label_layer = (layout.find_layer(number, datatype) for datatype in (0, 2, 25))
    if pin_layer is None or block.shapes(pin_layer).is_empty():
        continue
    labels = [(shape.text_string, shape.text_pos) for shape in block.shapes(label_layer).each() if shape.is_text()] \
        if label_layer is not None else []
    # Supply pins are the grid's, which the decks and the grid check judge
    if not [text for text, _ in labels if text not in SUPPLIES]:
        continue
    pins = []
    for shape in block.shapes(pin_layer).each():
        box = shape.bbox()
        names = [text for text, spot in labels if box.contains(spot)]
        if not names:
            fail(f"{metal} pin shape at {box.to_dtype(layout.dbu)} of {block_name} has no label")
        pin_metal = metal_near(block, drawn, box.enlarged(reach, reach)).interacting(db.Region(box))
        if pin_metal.is_empty():
            fail(f"{metal} pin {names[0]} of {block_name} has no drawn metal")
        pins.append((names[0], pin_metal))
    print(f"pin contact: {metal}, {len(pins)} pin shapes of {block_name} in {len(copies)} copies")

    targets = []
    for copy, place in copies:
        for pin, pin_metal in pins:
            metal_shape = pin_metal.transformed(place)
            top_metal = metal_near(top, drawn, metal_shape.bbox().enlarged(margin, margin), block.cell_index())
            targets.append((copy, pin, metal_shape, top_metal))

    for copy, pin, metal_shape, top_metal in targets:
        checked += 1
        if not top_metal.interacting(metal_shape).is_empty():
            continue
        if (copy, pin) in unloaded:
            print(f"pin contact: --   {copy}/{pin} is open in the top's netlist")
            continue
        failures += 1
        print(f"pin contact: FAIL {copy}/{pin}: no metal of the top touches the pin's {metal}")

    # Planted fault: with the top's metal taken off one connected pin, that pin must be found open
    if planted is None:
        for copy, pin, metal_shape, top_metal in targets:
            if (copy, pin) in unloaded or top_metal.interacting(metal_shape).is_empty():
                continue
            planted = (copy, pin)
            faulty = top_metal - top_metal.interacting(metal_shape)
            if not faulty.interacting(metal_shape).is_empty():
                fail(f"planted fault: with the top's {metal} taken off {copy}/{pin}, the pin was not found open")
            print(f"pin contact: planted fault: with the top's {metal} taken off {copy}/{pin}, the pin is found open")
            break

if planted is None:
    fail("no connected pin to plant a fault on")
if checked == 0:
    fail(f"no pin of {block_name} was checked")
print(f"pin contact: {checked} pins checked, {len(unloaded)} open in the netlist, {failures} without contact")
if failures:
    sys.exit(1)
print("pin contact: PASS")
