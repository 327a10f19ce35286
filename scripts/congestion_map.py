#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : routing demand map of a trial from its global routes
# ============================================================================
"""Routing demand map of a layout and its tightest places beside the context stacks."""

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

# Track pitches (um) and directions of the signal layers of the partition.
LAYERS = {"M2": (0.039, "H"), "M3": (0.036, "V"), "M4": (0.048, "H"),
          "M5": (0.048, "V"), "M6": (0.064, "H")}


# A net whose route guide covers a gcell on a layer takes one track of that
# layer there; capacity is the tracks that cross the gcell, less the layers
# under a macro's obstructions. Power straps and the router's own derating
# are left out, so the figure reads below the router's and serves to compare
# places and trials.
def read_guides(path):
    """{(layer, gx, gy): set(net)} and the gcell size, from a guide file."""
    cover = defaultdict(set)
    boxes = []
    with open(path) as handle:
        net = None
        for line in handle:
            line = line.strip()
            if not line or line == "(":
                continue
            if line == ")":
                net = None
                continue
            words = line.split()
            if len(words) == 1:
                net = words[0]
                continue
            if net is None or len(words) != 5:
                raise ValueError(f"{path}: cannot read '{line}'")
            x0, y0, x1, y1 = (int(word) for word in words[:4])
            boxes.append((net, words[4], x0, y0, x1, y1))
    if not boxes:
        raise ValueError(f"{path}: no guides")
    size = min(min(x1 - x0, y1 - y0) for _, _, x0, y0, x1, y1 in boxes)
    for net, layer, x0, y0, x1, y1 in boxes:
        if layer not in LAYERS:
            continue
        for gx in range(x0 // size, (x1 + size - 1) // size):
            for gy in range(y0 // size, (y1 + size - 1) // size):
                cover[(layer, gx, gy)].add(net)
    return cover, size


def read_def(path):
    """Units, die box and placed macros {name: (master, x0, y0, x1, y1)} in dbu."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    placed = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(fake\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section, re.M):
        placed[name] = (master, int(x), int(y), orient)
    return units, die, placed


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            obs = re.search(r"^\s*OBS(.*?)^\s*END", body, re.M | re.S)
            layers = set(re.findall(r"LAYER\s+(\S+)", obs.group(1))) if obs else set()
            sizes[name] = (float(size.group(1)), float(size.group(2)), layers)
    return sizes


def colour(value):
    """Dark blue (idle) through green and yellow to red at 100 %, white above."""
    stops = [(0.0, (10, 10, 60)), (0.4, (20, 120, 60)), (0.7, (230, 220, 40)),
             (1.0, (220, 30, 20)), (1.2, (255, 255, 255))]
    if value >= stops[-1][0]:
        return stops[-1][1]
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            f = max(0.0, (value - v0) / (v1 - v0))
            return tuple(int(a + (b - a) * f) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for px in row for v in px) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("guides")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=int, default=3, help="pixels a gcell")
    parser.add_argument("--window", type=int, default=4, help="gcells a side of a place in the table")
    args = parser.parse_args()

    cover, size = read_guides(args.guides)
    units, die, placed = read_def(args.def_file)
    sizes = macro_sizes(args.lef)
    nx = (die[2] - die[0] + size - 1) // size
    ny = (die[3] - die[1] + size - 1) // size
    gcell_um = size / units

    # Capacity of each gcell, less the layers under a macro's obstructions.
    full = {layer: gcell_um / pitch for layer, (pitch, _) in LAYERS.items()}
    blocked = defaultdict(set)
    boxes = []
    for name, (master, x, y, orient) in placed.items():
        if master not in sizes:
            raise ValueError(f"{master} of {name} is in no LEF given")
        w, h, layers = sizes[master]
        box = (x, y, x + int(round(w * units)), y + int(round(h * units)))
        boxes.append((name, box))
        for gx in range(box[0] // size, box[2] // size):
            for gy in range(box[1] // size, box[3] // size):
                blocked[(gx, gy)] |= layers
    usage = [[0.0] * nx for _ in range(ny)]
    for gy in range(ny):
        for gx in range(nx):
            cap = sum(full[layer] for layer in LAYERS if layer not in blocked[(gx, gy)])
            use = sum(len(cover.get((layer, gx, gy), ())) for layer in LAYERS)
            usage[gy][gx] = use / cap if cap else (2.0 if use else 0.0)

    # Picture: north up, macros outlined in grey.
    scale = args.scale
    width, height = nx * scale, ny * scale
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for gy in range(ny):
        for gx in range(nx):
            c = colour(usage[gy][gx])
            for dy in range(scale):
                row = pixels[height - 1 - (gy * scale + dy)]
                for dx in range(scale):
                    row[gx * scale + dx] = c
    for _, (x0, y0, x1, y1) in boxes:
        px0, px1 = x0 * scale // size, min(width - 1, x1 * scale // size)
        py0, py1 = y0 * scale // size, min(height - 1, y1 * scale // size)
        for px in range(px0, px1 + 1):
            pixels[height - 1 - py0][px] = pixels[height - 1 - py1][px] = (160, 160, 160)
        for py in range(py0, py1 + 1):
            pixels[height - 1 - py][px0] = pixels[height - 1 - py][px1] = (160, 160, 160)
    write_png(args.png, pixels, width, height)

    # Tightest windows: whole die, and the strip beside each lane's stack pin edge.
    win = args.window

    def window_usage(gx, gy):
        cells = [(x, y) for x in range(gx, gx + win) for y in range(gy, gy + win) if x < nx and y < ny]
        return sum(usage[y][x] for x, y in cells) / len(cells)

    def worst(gx0, gx1, gy0, gy1):
        best = (-1.0, 0, 0)
        for gx in range(max(0, gx0), min(nx - win, gx1) + 1):
            for gy in range(max(0, gy0), min(ny - win, gy1) + 1):
                value = window_usage(gx, gy)
                if value > best[0]:
                    best = (value, gx, gy)
        return best

    print(f"gcell {gcell_um:.3f} um, {nx} x {ny} gcells, guides of {len({n for s in cover.values() for n in s}):,} nets")
    value, gx, gy = worst(0, nx, 0, ny)
    print(f"die            worst {win}x{win} window {100 * value:5.1f} % at ({gx * gcell_um:.1f}, {gy * gcell_um:.1f}) um")
    stacks = defaultdict(list)
    for name, box in boxes:
        lane = re.search(r"lane[^0-9]*([0-9]+)", name)
        if lane and "context" in name:
            stacks[int(lane.group(1))].append((name, box, placed[name][3]))
    for lane in sorted(stacks):
        items = stacks[lane]
        x0 = min(b[0] for _, b, _ in items)
        x1 = max(b[2] for _, b, _ in items)
        y0 = min(b[1] for _, b, _ in items)
        y1 = max(b[3] for _, b, _ in items)
        orient = items[0][2]
        # R0 has its pins west, MY east; the windows slide across the pin edge,
        # from wholly outside the stack to wholly inside it.
        edge = x0 // size if orient in ("N", "R0") else x1 // size
        side = "west" if orient in ("N", "R0") else "east"
        g0, g1 = edge - win, edge
        value, gx, gy = worst(g0, g1, y0 // size, y1 // size)
        print(f"lane {lane} stack  {side} pin edge worst {win}x{win} window {100 * value:5.1f} % at "
              f"({gx * gcell_um:.1f}, {gy * gcell_um:.1f}) um")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, AttributeError) as error:
        print(f"congestion map: {error}", file=sys.stderr)
        sys.exit(1)
