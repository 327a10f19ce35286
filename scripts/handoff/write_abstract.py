#!/usr/bin/env python3
# ============================================================================
# write_abstract.py : top-level LEF abstract with open reserved tracks
# ============================================================================
"""Writes the LEF abstract of a finished level from its DEF.

The abstract holds the outline, every signal pin as placed, the supply
straps on the power layers as pin shapes, and obstructions over the whole
outline on the blocked layers. On the layer with reserved tracks the
obstruction leaves a strip open around every reserved track, wide enough for
a minimum-width wire at minimum spacing, so that the chip can route there.
"""

import argparse
import re
import sys


def read_section(path, name):
    """Text of one DEF section, from its header line to its END line."""
    lines, inside = [], False
    with open(path) as handle:
        for line in handle:
            if not inside and line.startswith(name + " "):
                inside = True
            if inside:
                lines.append(line)
                if line.startswith("END " + name):
                    break
    return "".join(lines)


def read_header(path):
    """Design name, units, die area and TRACKS lines, read up to COMPONENTS."""
    header = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            if not line.startswith("ROW "):
                header.append(line)
    text = "".join(header)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(v) for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks.setdefault((layer, axis), (int(start), int(count), int(step)))
    return design, scale, die, tracks


def layer_rules(path, layer):
    """Minimum width and spacing of a routing layer from the technology LEF."""
    text = open(path).read()
    body = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", text, re.M | re.S).group(1)
    width = float(re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M).group(1))
    spacing = float(re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M).group(1))
    direction = re.search(r"DIRECTION (\S+) ;", body).group(1)
    return width, spacing, direction


def signal_pins(section):
    """[(name, direction, use, [(layer, x0, y0, x1, y1)])] in DEF units."""
    pins = []
    for block in re.split(r"\n\s*-\s+", section)[1:]:
        name = block.split()[0]
        if "+ SPECIAL" in block:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", block).group(1)
        use = re.search(r"\+ USE (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not place:
            sys.exit(f"pin {name} is not placed")
        px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient != "N":
            sys.exit(f"pin {name} has orientation {orient}; only N is handled")
        rects = [(layer, px + int(x0), py + int(y0), px + int(x1), py + int(y1))
                 for layer, x0, y0, x1, y1 in re.findall(
                     r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)]
        pins.append((name, direction, use.group(1) if use else "SIGNAL", rects))
    return pins


def supply_straps(section, layers):
    """{net: [(layer, x0, y0, x1, y1)]}: the stripes of each supply net on the given layers."""
    straps = {}
    for block in re.split(r"\n\s*-\s+", section)[1:]:
        net = block.split()[0]
        use = re.search(r"\+ USE (\S+)", block)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                block):
            if layer not in layers:
                continue
            half = int(width) // 2
            xa, ya = int(x0), int(y0)
            xb = xa if x1 == "*" else int(x1)
            yb = ya if y1 == "*" else int(y1)
            if xa == xb:
                rect = (layer, xa - half, min(ya, yb), xa + half, max(ya, yb))
            else:
                rect = (layer, min(xa, xb), ya - half, max(xa, xb), ya + half)
            straps.setdefault(net, []).append((use.group(1), rect))
    return straps


def reserved_setting(config):
    """(layer, every, phase) from the level's RESERVED_TRACKS setting."""
    found = re.search(r"^\s*set\s+RESERVED_TRACKS\s+\{(\S+)\s+(\d+)\s+(\d+)\}", open(config).read(), re.M)
    if not found:
        sys.exit(f"no RESERVED_TRACKS in {config}")
    return found.group(1), int(found.group(2)), int(found.group(3))


def open_strips(die, tracks, layer, every, phase, width, spacing, direction, scale):
    """Reserved track centres and the obstruction rectangles between their strips."""
    axis = "X" if direction == "VERTICAL" else "Y"
    if (layer, axis) not in tracks:
        sys.exit(f"no {axis} tracks of {layer} in the DEF")
    start, count, step = tracks[(layer, axis)]
    centres = [start + index * step for index in range(phase, count, every)]
    half = round((width / 2 + spacing) * scale)
    low, high = (die[0], die[2]) if axis == "X" else (die[1], die[3])
    blocked, edge = [], low
    for centre in centres:
        if centre - half > edge:
            blocked.append((edge, centre - half))
        edge = centre + half
    if edge < high:
        blocked.append((edge, high))
    if axis == "X":
        rects = [(x0, die[1], x1, die[3]) for x0, x1 in blocked]
    else:
        rects = [(die[0], y0, die[2], y1) for y0, y1 in blocked]
    return centres, half, rects


def micron(value, scale):
    return f"{value / scale:.4f}".rstrip("0").rstrip(".")


def rect_line(rect, scale):
    return "RECT " + " ".join(micron(v, scale) for v in rect)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--config", required=True, help="level settings with RESERVED_TRACKS")
    parser.add_argument("--blocked", default="M1,M2,M3,M4,M5,M6,M7", help="layers obstructed over the outline")
    parser.add_argument("--supply-layers", default="M8,M9", help="layers whose supply stripes become pin shapes")
    parser.add_argument("--report", help="file for the reserved track table")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design, scale, die, tracks = read_header(args.def_file)
    pins = signal_pins(read_section(args.def_file, "PINS"))
    supply_layers = args.supply_layers.split(",")
    straps = supply_straps(read_section(args.def_file, "SPECIALNETS"), supply_layers)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"no {net} stripes on {args.supply_layers} in {args.def_file}")

    layer, every, phase = reserved_setting(args.config)
    width, spacing, direction = layer_rules(args.tech_lef, layer)
    centres, half, reserved_obs = open_strips(die, tracks, layer, every, phase, width, spacing, direction, scale)

    # Pins and obstructions
    out = []
    out.append("VERSION 5.8 ;")
    out.append('BUSBITCHARS "[]" ;')
    out.append('DIVIDERCHAR "/" ;')
    out.append("UNITS")
    out.append(f"    DATABASE MICRONS {scale} ;")
    out.append("END UNITS")
    out.append("")
    out.append(f"MACRO {design}")
    out.append(f"  FOREIGN {design} 0 0 ;")
    out.append("  CLASS BLOCK ;")
    out.append(f"  ORIGIN {micron(-die[0], scale)} {micron(-die[1], scale)} ;")
    out.append(f"  SIZE {micron(die[2] - die[0], scale)} BY {micron(die[3] - die[1], scale)} ;")
    for name, pin_direction, use, rects in pins:
        out.append(f"  PIN {name}")
        out.append(f"    DIRECTION {pin_direction} ;")
        out.append(f"    USE {use} ;")
        out.append("    PORT")
        for pin_layer, *rect in rects:
            out.append(f"      LAYER {pin_layer} ;")
            out.append(f"        {rect_line(rect, scale)} ;")
        out.append("    END")
        out.append(f"  END {name}")
    for net in sorted(straps):
        use = straps[net][0][0]
        out.append(f"  PIN {net}")
        out.append("    DIRECTION INOUT ;")
        out.append(f"    USE {use} ;")
        out.append("    PORT")
        for strap_layer in supply_layers:
            rects = [rect for _, (rect_layer, *rect) in straps[net] if rect_layer == strap_layer]
            if not rects:
                continue
            out.append(f"      LAYER {strap_layer} ;")
            for rect in rects:
                out.append(f"        {rect_line(rect, scale)} ;")
        out.append("    END")
        out.append(f"  END {net}")
    out.append("  OBS")
    for blocked in args.blocked.split(","):
        out.append(f"    LAYER {blocked} ;")
        if blocked == layer:
            for rect in reserved_obs:
                out.append(f"      {rect_line(rect, scale)} ;")
        else:
            out.append(f"      {rect_line(die, scale)} ;")
    out.append("  END")
    out.append(f"END {design}")
    out.append("")
    out.append("END LIBRARY")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")

    # Reserved tracks kept open
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(f"layer\t{layer}\nevery\t{every}\nphase\t{phase}\n")
            handle.write(f"open_half_width_um\t{micron(half, scale)}\ntracks\t{len(centres)}\n")
            handle.write("centres_um\t" + " ".join(micron(c, scale) for c in centres) + "\n")
    print(f"{design}: {len(pins)} signal pins, "
          + ", ".join(f"{net} {len(rects)} stripes" for net, rects in sorted(straps.items()))
          + f", {len(centres)} reserved {layer} tracks open, {len(reserved_obs)} {layer} obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
