# Layout picture with the cells of a functional change marked, and its nets

import pya

design_def = globals()["def"]
lefs = lefs.split()
width = int(width)

# Read the DEF with the cells' outlines and each component's name
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = 1
options.lefdef_config.net_property_name = 2
layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# Read the change's cells by kind
kinds = {}
with open(cells) as file:
    for line in file:
        fields = line.split()
        if len(fields) >= 2 and fields[0] in ("added", "moved", "resized", "used"):
            kinds[fields[1]] = fields[0]

# Draw each component as its box on a layer of its own kind, the change's
# cells enlarged so that they show at the picture's scale
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(pya.LayerInfo(number, 0, name))
          for number, name in ((1, "die"), (2, "cells"), (3, "macros"), (4, "added"), (5, "changed"), (6, "nets"))}
canvas.shapes(layers["die"]).insert(top.bbox())
margin = int(round(0.4 / layout.dbu))
marked = 0
for inst in top.each_inst():
    name = inst.property(1)
    if name is None or inst.cell.name.startswith(("FILLER", "TAPCELL")):
        continue
    box = inst.bbox()
    if name in kinds:
        layer = layers["added" if kinds[name] in ("added", "used") else "changed"]
        canvas.shapes(layer).insert(box.enlarged(margin, margin))
        marked += 1
    elif inst.cell.name.startswith("fake"):
        canvas.shapes(layers["macros"]).insert(box)
    else:
        canvas.shapes(layers["cells"]).insert(box)
if marked != len(kinds):
    raise SystemExit(f"image: {len(kinds) - marked} cells of {cells} are not in {design_def}")
print(f"image: {marked} cells marked")

# Draw the wires of the change's nets, where a list of them is given
net_names = set()
if globals().get("nets"):
    with open(nets) as file:
        net_names = {line.split()[0] for line in file if line.strip()}
wires = 0
if net_names:
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            if shape.property(2) in net_names:
                canvas.shapes(layers["nets"]).insert(shape.bbox().enlarged(margin // 4, margin // 4))
                wires += 1
    print(f"image: {wires} wire shapes of {len(net_names)} nets drawn")

# Draw the change on top, in red where added or used, in blue where moved or
# resized, and its wires in orange
view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for source, frame, fill, pattern in (("4/0", 0xd00000, 0xff2020, 0), ("5/0", 0x0000d0, 0x2020ff, 0),
                                     ("6/0", 0xe07000, 0xff9000, 0),
                                     ("3/0", 0x606060, 0xb0b0b0, 0), ("2/0", 0xa0a0a0, 0xd8d8d8, 0),
                                     ("1/0", 0x000000, 0xffffff, 1)):
    node = pya.LayerPropertiesNode()
    node.source = f"{source}@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
box = top.bbox()
view.save_image(image, width, int(round(width * box.height() / box.width())))
print(f"image: wrote {image}")
