import csv
import sys

import klayout.db as db
import klayout.lay as lay

reports = sys.argv[1]
scale = 1000

colours = {
    "die": 0x404040, "macro": 0x4a78c2, "tap": 0x606060, "register": 0xe0a030,
    "buffer": 0x50b050, "logic": 0xc05050, "pin": 0xffffff,
}

def box(x0, y0, x1, y1):
    return db.Box(int(float(x0) * scale), int(float(y0) * scale), int(float(x1) * scale), int(float(y1) * scale))

def render(shapes_by_layer, styles, path, width):
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("txs")
    for number, shapes in shapes_by_layer.items():
        layer = layout.layer(number, 0)
        for shape in shapes:
            top.shapes(layer).insert(shape)
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "0")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, (fill, frame, pattern) in styles.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    die = next(iter(shapes_by_layer[0]))
    view.save_image(path, width, int(width * die.height() / die.width()))

boxes = {}
with open(f"{reports}/3_place_boxes.tsv") as handle:
    for kind, *corners in csv.reader(handle, delimiter="\t"):
        boxes.setdefault(kind, []).append(box(*corners))
die = boxes["die"]
macros = boxes.get("macro", [])

# placement
order = ["die", "tap", "logic", "buffer", "register", "macro", "pin"]
layers = {number: boxes.get(kind, []) for number, kind in enumerate(order)}
styles = {number: (colours[kind], colours[kind], 1 if kind == "die" else 0) for number, kind in enumerate(order)}
styles[0] = (0x202020, 0x808080, 0)
styles[order.index("macro")] = (colours["macro"], 0xd0d0d0, 0)
render(layers, styles, f"{reports}/3_place_layout.png", 1600)

# heat maps in ten steps from blue to red, macros outlined
def heat(name, ceiling):
    steps = {}
    with open(f"{reports}/3_place_{name}.csv") as handle:
        rows = csv.reader(handle)
        next(rows)
        for x0, y0, x1, y1, value in rows:
            step = min(9, int(float(value) / ceiling * 10))
            steps.setdefault(step + 1, []).append(box(x0, y0, x1, y1))
    layers = {0: die}
    styles = {0: (0x000000, 0x808080, 1)}
    for step in range(1, 11):
        red = int(255 * (step - 1) / 9)
        layers[step] = steps.get(step, [])
        colour = (red << 16) | ((255 - red) // 3 << 8) | (255 - red)
        styles[step] = (colour, colour, 0)
    layers[11] = macros
    styles[11] = (0x000000, 0xffffff, 1)
    render(layers, styles, f"{reports}/3_place_{name}.png", 1600)

heat("density", 100.0)
heat("congestion", 100.0)
