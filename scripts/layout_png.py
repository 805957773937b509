import os
import sys
import tempfile

import odb
import klayout.db as kdb
import klayout.lay as klay

# USAGE: openroad -python -exit scripts/layout_png.py DATABASE.odb PICTURE.png [CONGESTION.rpt]
arguments = [argument for argument in sys.argv[1:] if not argument.startswith("-")]
database_path, picture_path = arguments[0], arguments[1]
congestion_path = arguments[2] if len(arguments) > 2 else None

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("lecco_fdu")
scale = 1000.0 / block.getDbUnitsPerMicron()

# LAYERS BY KIND
kinds = {
    "outline": (1, 0x000000, 1),
    "macro": (2, 0x7030a0, 0),
    "lane": (3, 0x2e8b57, 0),
    "sweep": (4, 0xd2691e, 0),
    "io": (5, 0x1e6fd0, 0),
    "other": (6, 0x909090, 0),
    "blockage": (7, 0xe0a020, 9),
    "pin": (8, 0xd02020, 0),
    "congestion": (9, 0xff0000, 0),
}
layers = {name: layout.layer(number, 0) for name, (number, _, _) in kinds.items()}


def box_of(rect):
    return kdb.Box(int(rect.xMin() * scale), int(rect.yMin() * scale),
                   int(rect.xMax() * scale), int(rect.yMax() * scale))


def kind_of(instance):
    if instance.getMaster().isBlock():
        return "macro"
    name = instance.getName()
    if name.startswith("g_lane") or name.startswith("u_recip"):
        return "lane"
    if name.startswith("u_seq") or name.startswith("u_xbar") or name.startswith("u_xform"):
        return "sweep"
    if name.startswith("u_ingress") or name.startswith("u_egress"):
        return "io"
    return "other"


top.shapes(layers["outline"]).insert(box_of(block.getDieArea()))
for instance in block.getInsts():
    if not instance.isPlaced():
        continue
    master = instance.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"):
        continue
    top.shapes(layers[kind_of(instance)]).insert(box_of(instance.getBBox()))
for blockage in block.getBlockages():
    top.shapes(layers["blockage"]).insert(box_of(blockage.getBBox()))
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for pin_box in pin.getBoxes():
            area = box_of(pin_box).enlarged(kdb.Vector(2000, 2000))
            top.shapes(layers["pin"]).insert(area)

# GLOBAL-ROUTE OVERFLOW
# Each overflowed tile of the router's congestion report is drawn enlarged, so that it shows at
# the picture's scale.
if congestion_path:
    import re
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    for line in open(congestion_path):
        match = pattern.search(line)
        if match:
            x0, y0, x1, y1 = (float(value) * 1000 for value in match.groups())
            tile = kdb.Box(int(x0), int(y0), int(x1), int(y1)).enlarged(kdb.Vector(6000, 6000))
            top.shapes(layers["congestion"]).insert(tile)

gds_path = os.path.join(tempfile.mkdtemp(), "picture.gds")
layout.write(gds_path)

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
view.clear_layers()
for name, (number, color, pattern) in kinds.items():
    properties = klay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture_path, 900, 620)
