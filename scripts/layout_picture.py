# -----------------------------------------------------------------------------
# layout_picture.py  Placement picture of a DEF
# -----------------------------------------------------------------------------

import os
import sys

import klayout.db as db
import klayout.lay as lay

LEF_DIR = os.path.join(os.environ["PLATFORM_DIR"], "lef")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")

# Drawn layers and their colours
LAYERS = {
    "macro": (1, 0x4a6fa5),
    "flop":  (2, 0xf0a030),
    "logic": (3, 0x5fbf5f),
    "pin":   (4, 0xffffff),
    "edge":  (5, 0x808080),
}


def main(def_path, png_path):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef")] + [
        os.path.join(LEF_DIR, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
    ] + [os.path.join(LEF_DIR, f"{macro}.lef") for macro in MACROS]
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"

    source = db.Layout()
    source.read(def_path, options)
    top = source.top_cell()

    picture = db.Layout()
    picture.dbu = source.dbu
    drawing = picture.create_cell("placement")
    index = {name: picture.layer(number, 0) for name, (number, _) in LAYERS.items()}

    for instance in top.each_inst():
        name = instance.cell.name
        box = instance.bbox()
        if name in MACROS:
            drawing.shapes(index["macro"]).insert(box)
        elif name.startswith("TAPCELL") or "_ASAP7_75t_" not in name:
            continue
        elif name.startswith(("SDF", "DFF")):
            drawing.shapes(index["flop"]).insert(box)
        else:
            drawing.shapes(index["logic"]).insert(box)

    # Signal pins are drawn larger than life, so that the edges read at this
    # scale. The supply pins on M8 and M9 are left out.
    for layer in source.layer_indexes():
        name = source.get_info(layer).name
        if name.endswith(".PIN") and name[:2] not in ("M8", "M9"):
            for shape in top.shapes(layer).each():
                drawing.shapes(index["pin"]).insert(shape.bbox().enlarged(400, 400))

    die = top.bbox()
    for side in (db.Box(die.left, die.bottom, die.right, die.bottom + 100),
                 db.Box(die.left, die.top - 100, die.right, die.top),
                 db.Box(die.left, die.bottom, die.left + 100, die.top),
                 db.Box(die.right - 100, die.bottom, die.right, die.top)):
        drawing.shapes(index["edge"]).insert(side)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    for name, (number, colour) in LAYERS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 1600, 820)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
