#!/usr/bin/env python3
# ============================================================================
# eco_picture.py : map of the cells that an ECO added and removed
# ============================================================================
"""Draw the cells that an ECO added (red) and removed (blue), from the start
and final DEFs, on the die with the partitions' outlines, and ring the first
new register of each given prefix."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    units, die, cells = 1000, None, {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = COMPONENT.match(line)
                if found:
                    name, master, x, y = found.groups()
                    cells[name.replace("\\", "")] = (master, int(x), int(y))
    if die is None:
        raise SystemExit(f"eco_picture: {path} has no DIEAREA")
    return units, die, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the layout after the ECO")
    parser.add_argument("--block", default="beam_pair", help="master of the partitions")
    parser.add_argument("--block-size", required=True, help="partition width and height in microns, as W,H")
    parser.add_argument("--registers", nargs="*", default=[], help="prefixes of new registers to label")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units, die, start = read_def(args.start)
    _, _, final = read_def(args.final)
    logic = lambda cells: {name: cell for name, cell in cells.items() if not cell[0].startswith(("FILLER", "TAPCELL"))}
    start, final = logic(start), logic(final)
    added = {name: final[name] for name in final if name not in start}
    removed = {name: start[name] for name in start if name not in final}
    moved = [name for name in final if name in start and final[name][1:] != start[name][1:]]

    # One layer a kind of shape, drawn by KLayout's layout view.
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(("die", "block", "removed", "added", "register"))}
    top.shapes(layers["die"]).insert(db.Box(*die))
    block_w, block_h = (round(float(value) * units) for value in args.block_size.split(","))
    for name, (master, x, y) in start.items():
        if master == args.block:
            top.shapes(layers["block"]).insert(db.Box(x, y, x + block_w, y + block_h))
    mark = round(1.2 * units)
    for kind, cells in (("removed", removed), ("added", added)):
        for name, (master, x, y) in cells.items():
            top.shapes(layers[kind]).insert(db.Box(x - mark, y - mark, x + mark, y + mark))
    ring = round(6 * units)
    for prefix in args.registers:
        for name, (master, x, y) in sorted(added.items()):
            if name.startswith(prefix):
                top.shapes(layers["register"]).insert(db.Box(x - ring, y - ring, x + ring, y + ring))
                break

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = {"die": ("#404040", 1, 1), "block": ("#8892a6", 1, 1), "removed": ("#2f6fd0", 0, 2),
              "added": ("#d0342f", 0, 2), "register": ("#000000", 1, 2)}
    for kind, index in layers.items():
        color, hollow, width = styles[kind]
        node = lay.LayerPropertiesNode()
        node.source = f"{index}/0@1"
        node.fill_color = node.frame_color = int(color[1:], 16)
        node.dither_pattern = 1 if hollow else 0
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] / units - 2, die[1] / units - 2, die[2] / units + 2, die[3] / units + 2))
    view.save_image(args.output, args.width, round(args.width * (die[3] - die[1]) / (die[2] - die[0])))
    print(f"eco_picture: {len(added)} added, {len(removed)} removed, {len(moved)} moved")


if __name__ == "__main__":
    main()
