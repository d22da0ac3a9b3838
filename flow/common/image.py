# ============================================================================
# image.py                      Layout picture of a placed level
# ============================================================================

import os

import klayout.db as db
import klayout.lay as lay

definition = os.environ["IMAGE_DEF"]
picture = os.environ["IMAGE_PNG"]
lefs = os.environ["IMAGE_LEFS"].split()
scale = float(os.environ.get("IMAGE_PIXELS_PER_UM", "6"))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()
unit = layout.dbu

# ----------------------------------------------------------------------------
# Canvas
# ----------------------------------------------------------------------------

outline = top.bbox()
width = int(outline.width() * unit * scale) + 1
height = int(outline.height() * unit * scale) + 1
canvas = lay.PixelBuffer(width, height)
canvas.fill(0xFFFFFFFF)


def paint(box, colour):
    x1 = int((box.left - outline.left) * unit * scale)
    x2 = max(x1 + 1, int((box.right - outline.left) * unit * scale))
    y1 = int((outline.top - box.top) * unit * scale)
    y2 = max(y1 + 1, int((outline.top - box.bottom) * unit * scale))
    for y in range(max(0, y1), min(height, y2)):
        for x in range(max(0, x1), min(width, x2)):
            canvas.set_pixel(x, y, colour)


# ----------------------------------------------------------------------------
# Cells by class, then straps and pins
# ----------------------------------------------------------------------------

classes = [
    ("SDFH", 0xFF3060B0),
    ("DHL", 0xFFE02020),
    ("ICG", 0xFFE0A000),
    ("BUF", 0xFF60B060),
    ("TAPCELL", 0xFFB0B0B0),
]
paint(outline, 0xFFF0F0F0)
for instance in top.each_inst():
    name = instance.cell.name
    if "_ASAP7_" not in name:
        continue
    colour = next((value for prefix, value in classes if name.startswith(prefix)), 0xFF90A8C8)
    paint(instance.bbox(), colour)

for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.name in ("M6", "M6.PIN"):
        for shape in top.shapes(layer_index).each():
            box = shape.bbox()
            if box.height() * unit < 1.0:
                paint(box, 0xFFA05050)
    if info.name in ("M4.PIN", "M5.PIN"):
        for shape in top.shapes(layer_index).each():
            paint(shape.bbox().enlarged(100, 100), 0xFF000000)

canvas.write_png(picture)
print(f"image: {picture} {width} x {height}")
