# -----------------------------------------------------------------------------
# net_picture.py  Picture of one routed net among the macros
# -----------------------------------------------------------------------------

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

LEF_DIR = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")

# Layer numbers and colours
COLOURS = {
    "macro": (1, 0x4a6fa5),
    "M2":    (12, 0xff4040),
    "M3":    (13, 0xffa020),
    "M4":    (14, 0xffff40),
    "M5":    (15, 0x40ff40),
    "M6":    (16, 0x40ffff),
    "M7":    (17, 0xff40ff),
    "pin":   (4, 0xffffff),
}


def macro_sizes():
    sizes = {}
    for macro in MACROS:
        with open(os.path.join(LEF_DIR, f"{macro}.lef")) as lef:
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
        if not found:
            raise SystemExit(f"net_picture: no SIZE in {macro}.lef")
        sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path, net_name):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = macro_sizes()
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (fakeram\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((name, int(x) / units, int(y) / units, width, height))

    nets = text[text.index("\nNETS "):]
    start = re.search(r"^\s*- " + re.escape(net_name) + r" ", nets, re.M)
    if not start:
        raise SystemExit(f"net_picture: net {net_name} not in {path}")
    body = nets[start.start():nets.index(";\n", start.start())]
    segments = []
    for piece in re.split(r"\bNEW\b|\+ ROUTED", body)[1:]:
        found = re.match(r"\s*(M\d)\s+(.*)", piece, re.S)
        if not found:
            continue
        points = re.findall(r"\(\s*([\d*-]+)\s+([\d*-]+)(?:\s+\d+)?\s*\)", found.group(2))
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None and (x, y) != last:
                segments.append((found.group(1), last, (x, y)))
            last = (x, y)
    return units, macros, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("net")
    parser.add_argument("png")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="region in um (default: the net's extent with 20 um round it)")
    parser.add_argument("--pins", nargs="*", type=float, default=[],
                        help="x y pairs in um to mark (driver and loads)")
    args = parser.parse_args()

    units, macros, segments = read_def(args.def_path, args.net)
    if not segments:
        raise SystemExit(f"net_picture: {args.net} has no routed segment")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    cell = layout.create_cell("net")
    index = {name: layout.layer(number, 0) for name, (number, _) in COLOURS.items()}
    for _, x, y, width, height in macros:
        cell.shapes(index["macro"]).insert(db.DBox(x, y, x + width, y + height))
    length = {}
    for layer, (x0, y0), (x1, y1) in segments:
        if layer not in index:
            continue
        box = db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)).enlarged(150, 150)
        cell.shapes(index[layer]).insert(box)
        length[layer] = length.get(layer, 0) + (abs(x1 - x0) + abs(y1 - y0)) / units
    for x, y in zip(args.pins[0::2], args.pins[1::2]):
        cell.shapes(index["pin"]).insert(db.DBox(x - 1.0, y - 1.0, x + 1.0, y + 1.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for name, (number, colour) in COLOURS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if name in ("macro", "pin") else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    if args.window:
        window = db.DBox(*args.window)
    else:
        window = cell.dbbox().enlarged(20.0, 20.0)
    view.zoom_box(window)
    view.save_image(args.png, 1200, int(1200 * window.height() / window.width()))
    print(f"net_picture: {args.net}, " + ", ".join(
        f"{layer} {length[layer]:.1f} um" for layer in sorted(length)) +
        f", {sum(length.values()):.1f} um of wire, written to {args.png}")


if __name__ == "__main__":
    main()
