# ----------------------------------------------------------------------------
# picture.py : placement picture of a routed block, by Vt flavor
# ----------------------------------------------------------------------------

import re

import pya

LAYERS = {
    "die": (9, 0x000000),
    "sram": (1, 0x808080),
    "R": (2, 0x2f7ed8),
    "L": (3, 0xf0a030),
    "SL": (4, 0xd03030),
    "other": (5, 0x60a060),
}


def master_sizes(paths):
    sizes = {}
    for path in paths.split():
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    yield units
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    yield die
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for entry in section.split(";"):
        match = pattern.search(entry)
        if match:
            yield match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)


def flavor(master):
    if master.startswith("fakeram"):
        return "sram"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return None
    for suffix in ("SL", "L", "R"):
        if master.endswith("_" + suffix):
            return suffix
    return "other"


sizes = master_sizes(lefs)
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
indices = {name: layout.layer(number, 0) for name, (number, _) in LAYERS.items()}

entries = components(layout_def)
units = next(entries)
die = [value / units for value in next(entries)]
outline = pya.DBox(*die)
top.shapes(indices["die"]).insert(pya.DPath([outline.p1, pya.DPoint(die[0], die[3]), outline.p2,
                                             pya.DPoint(die[2], die[1]), outline.p1], 0.2))
for master, x, y, orient in entries:
    kind = flavor(master)
    if kind is None or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = x / units, y / units
    top.shapes(indices[kind]).insert(pya.DBox(left, bottom, left + width, bottom + height))

view = pya.LayoutView()
cellview = view.create_layout(True)
view.cellview(cellview).layout().assign(layout)
view.select_cell(view.cellview(cellview).layout().cell("placement").cell_index(), cellview)
for name, (number, color) in LAYERS.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{cellview + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, int(pixels), int(pixels))
