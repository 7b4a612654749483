# klayout -zz -r scripts/layout_image.py -rd dump=CELLS.txt -rd out=IMAGE.png [-rd width=500]
# Draws the placed cells coloured by the unit that holds them, from the list that
# scripts/layout_dump.tcl writes.
import pya

units = [
    ("g_unit", "lanes", "#d62728"),
    ("u_cell_file", "cell file", "#ff9896"),
    ("u_xbuf", "xbuf", "#ff7f0e"),
    ("u_boundary", "boundary", "#1f77b4"),
    ("u_sequencer", "sequencer", "#9467bd"),
    ("u_stacker", "stacker", "#2ca02c"),
    ("u_rate", "rate", "#8c564b"),
    ("u_res_out", "interfaces", "#17becf"),
    ("u_desc_queue", "interfaces", "#17becf"),
    ("u_chan_load", "interfaces", "#17becf"),
    ("u_ahb_regs", "interfaces", "#17becf"),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("qrd")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def box(x1, y1, x2, y2):
    return pya.DBox(float(x1), float(y1), float(x2), float(y2))


for line in open(dump):
    kind, name, *numbers = line.split()
    if kind == "die":
        top.shapes(layer("die")).insert(box(name, *numbers[:3]))
        continue
    if kind == "macro":
        target = "macros"
    elif kind == "blockage":
        target = "blockages"
    else:
        target = next((label for prefix, label, _ in units if name.startswith(prefix)), "other")
    top.shapes(layer(target)).insert(box(*numbers))

colours = {label: colour for _, label, colour in units}
colours.update({"die": "#000000", "macros": "#555555", "blockages": "#bbbbbb", "other": "#e377c2"})

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for name, number in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{name}@1"
    info = layout.get_info(number)
    properties.source_layer = info.layer
    properties.source_datatype = 0
    properties.fill_color = int(colours[name][1:], 16)
    properties.frame_color = int(colours[name][1:], 16)
    properties.dither_pattern = 1 if name == "die" else 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

width = int(globals().get("width", "500"))
extent = layout.top_cell().dbbox()
height = int(width * extent.height() / extent.width())
view.save_image(out, width, height)
print(f"wrote {out} ({width} x {height}); layers: {', '.join(layers)}")
