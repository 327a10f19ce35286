#!/usr/bin/env python3
# ============================================================================
# check_reserved_tracks.py : M7 shapes on reserved chip-net tracks
# ============================================================================
"""Lists every M7 shape of a DEF that touches a reserved M7 track.

The reserved tracks are every fourth M7 track of the DEF's TRACKS statement,
counted from the die's first track. A shape touches a track when it comes
within half the layer's minimum width of the track's centre line. Wires,
vias, special wires and pins count, power included. Exit status 1 when any
shape is found.

"check_reserved_tracks.py report" writes the hand-off report: every reserved
track of the top with the count of signal, clock and power shapes on it,
the hardened blocks' shapes taken to each of their placements, and the
commit and layouts read. It exits 1 when any shape lies on a reserved track.
"""

import argparse
import hashlib
import re
import subprocess
import sys
import time
from pathlib import Path

LAYER = "M7"
EVERY = 4
PHASE = 0


def lef_vias(paths):
    """{via name: [(layer, x0, y0, x1, y1)]} in microns, and the M7 width."""
    vias, width = {}, None
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
            rects, layer = [], None
            for line in body.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    rects.append((layer, *map(float, words[1:5])))
            vias[name] = rects
        found = re.search(rf"^LAYER {LAYER}\s*$.*?^\s*WIDTH ([\d.]+)", text, re.M | re.S)
        if found:
            width = float(found.group(1))
    return vias, width


def def_vias(section, scale):
    """Vias defined in the DEF's VIAS section, by their RECT lines."""
    vias = {}
    for name, body in re.findall(r"-\s+(\S+)(.*?);", section, re.S):
        rects = [(layer, *(float(v) / scale for v in coords))
                 for layer, *coords in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)]
        if rects:
            vias[name] = rects
            continue
        # Generated vias: cut size, spacing, enclosures and row and column counts.
        fields = dict(re.findall(r"\+\s*(CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|LAYERS)\s+([^+;]+)", body))
        if "LAYERS" not in fields:
            continue
        bottom, cut, top = fields["LAYERS"].split()
        cut_w, cut_h = (float(v) / scale for v in fields["CUTSIZE"].split())
        space_x, space_y = (float(v) / scale for v in fields["CUTSPACING"].split())
        ebx, eby, etx, ety = (float(v) / scale for v in fields["ENCLOSURE"].split())
        rows, columns = map(int, fields.get("ROWCOL", "1 1").split())
        half_w = (columns * cut_w + (columns - 1) * space_x) / 2
        half_h = (rows * cut_h + (rows - 1) * space_y) / 2
        vias[name] = [(bottom, -half_w - ebx, -half_h - eby, half_w + ebx, half_h + eby),
                      (top, -half_w - etx, -half_h - ety, half_w + etx, half_h + ety)]
    return vias


def net_class(section, text):
    """power, clock or signal, from the section and the USE of a net or pin."""
    use = re.search(r"\+\s*USE\s+(\S+)", text)
    use = use.group(1) if use else "SIGNAL"
    if section == "SPECIALNETS" or use in ("POWER", "GROUND"):
        return "power"
    return "clock" if use == "CLOCK" else "signal"


def shapes(text, vias, scale, width):
    """Yield (what, x0, y0, x1, y1, kind) for every M7 shape of the DEF."""
    def via_at(name, x, y, owner):
        for layer, x0, y0, x1, y1 in vias.get(name, []):
            if layer == LAYER:
                yield f"{owner} via {name}", x + x0, y + y0, x + x1, y + y1, kind

    for section in ("SPECIALNETS", "NETS"):
        found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not found:
            continue
        for net in re.split(r"\n\s*-\s+", found.group(1)):
            name = net.split()[0] if net.split() else "?"
            kind = net_class(section, net)
            for piece in re.split(r"\b(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NEW)\s+", net)[1:]:
                piece = re.sub(r"\+\s*(?:SHAPE|STYLE|MASK)\s+\S+", " ", piece)
                piece = re.split(r"\+|;", piece)[0]
                words = piece.replace("(", " ( ").replace(")", " ) ").split()
                layer, words = words[0], words[1:]
                wire_w = width
                if section == "SPECIALNETS" and words and words[0].isdigit():
                    wire_w, words = float(words[0]) / scale, words[1:]
                points, last, at = [], None, 0
                while at < len(words):
                    if words[at] == "(":
                        coords = words[at + 1:words.index(")", at)]
                        at = words.index(")", at) + 1
                        x = last[0] if coords[0] == "*" else float(coords[0]) / scale
                        y = last[1] if coords[1] == "*" else float(coords[1]) / scale
                        last = (x, y)
                        points.append(last)
                    elif words[at] == "RECT" and last:
                        dx0, dy0, dx1, dy1 = (float(v) / scale for v in words[at + 2:at + 6])
                        if layer == LAYER:
                            yield f"{name} patch", last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1, kind
                        at += 7
                    else:
                        if words[at] in vias and last:
                            yield from via_at(words[at], *last, name)
                        at += 1
                if layer == LAYER:
                    half = wire_w / 2
                    for (xa, ya), (xb, yb) in zip(points, points[1:]):
                        yield (f"{name} wire", min(xa, xb) - half, min(ya, yb) - half,
                               max(xa, xb) + half, max(ya, yb) + half, kind)
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", net):
                if layer == LAYER:
                    yield (f"{name} rect", *(float(v) / scale for v in (x0, y0, x1, y1)), kind)

    found = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for pin in re.split(r"\n\s*-\s+", found.group(1)) if found else []:
        kind = net_class("PINS", pin)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pin)
        for layer, x0, y0, x1, y1 in re.findall(
                r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pin):
            if layer == LAYER and place:
                px, py = (float(v) / scale for v in place.groups()[:2])
                xs = sorted(float(v) / scale for v in (x0, x1))
                ys = sorted(float(v) / scale for v in (y0, y1))
                yield f"pin {pin.split()[0]}", px + xs[0], py + ys[0], px + xs[1], py + ys[1], kind


def layout(def_file, lef_files):
    """The DEF's text and scale, its reserved track centres and the M7 width and pitch."""
    text = open(def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias, width = lef_vias(lef_files)
    if width is None:
        sys.exit(f"no {LAYER} width in the LEF files given")
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    vias.update(def_vias(section.group(1), scale) if section else {})

    tracks = re.search(rf"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {LAYER} ;", text)
    if not tracks:
        sys.exit(f"no vertical {LAYER} tracks in {def_file}")
    start, count, step = (int(v) for v in tracks.groups())
    reserved = [(start + index * step) / scale for index in range(PHASE, count, EVERY)]
    return text, scale, vias, width, reserved, start / scale, step / scale


def touched(x0, x1, reserved, start, step, half):
    """Indices of the reserved tracks that a shape from x0 to x1 touches."""
    first = max(0, int((x0 - half - start) // (EVERY * step)) - 1)
    hits = []
    for index in range(first, len(reserved)):
        centre = reserved[index]
        if centre - half + 1e-6 >= x1:
            break
        if x0 < centre + half - 1e-6:
            hits.append(index)
    return hits


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF with the via definitions")
    parser.add_argument("--limit", type=int, default=20, help="shapes listed at most")
    args = parser.parse_args()

    text, scale, vias, width, reserved, start, step = layout(args.def_file, args.lef)
    half = width / 2

    found, total = [], 0
    for what, x0, y0, x1, y1, _ in shapes(text, vias, scale, width):
        total += 1
        hits = touched(x0, x1, reserved, start, step, half)
        if hits:
            found.append((what, x0, y0, x1, y1, reserved[hits[0]]))

    print(f"{len(reserved)} reserved {LAYER} tracks (index {PHASE} mod {EVERY}), {total} {LAYER} shapes read")
    for what, x0, y0, x1, y1, centre in found[:args.limit]:
        print(f"  {what}: ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f}) on the track at x = {centre:.3f}")
    if len(found) > args.limit:
        print(f"  and {len(found) - args.limit} more")
    print(f"{len(found)} {LAYER} shapes on reserved tracks")
    return 1 if found else 0


# ---------------------------------------------------------------- hand-off report

RULE = (f"Every fourth {LAYER} track over the block, counted from the die's first track (index {PHASE} mod {EVERY}), "
        "is reserved for the chip's nets crossing it. No block shape, signal, clock or power, may come within "
        f"half the minimum {LAYER} width of a reserved track's centre line.")
KINDS = ("signal", "clock", "power")


def checkout():
    """Commit of the checkout and whether tracked files differ from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"report: no commit to state ({error})")
    state = f"dirty, {len(changed)} tracked files changed" if changed else "clean"
    return head, state


def layout_lines(level, def_file, odb_file):
    digest = hashlib.sha256(Path(def_file).read_bytes()).hexdigest()
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(Path(def_file).stat().st_mtime))
    lines = [f"  {level:16s} {def_file}  {Path(def_file).stat().st_size:,} bytes  written {stamp}  sha256 {digest[:16]}"]
    if odb_file:
        if not Path(odb_file).exists():
            sys.exit(f"report: no database {odb_file}")
        lines.append(f"  {'':16s} {odb_file}  {Path(odb_file).stat().st_size:,} bytes (the DEF is read)")
    return lines


def placements(text, master, scale):
    """[(instance, x, y, orientation)] of every placed instance of a block."""
    found = re.findall(rf"^\s*-\s+(\S+)\s+{re.escape(master)}\s[^;]*?(?:PLACED|FIXED)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M)
    return [(name, float(x) / scale, float(y) / scale, orient) for name, x, y, orient in found]


def placed(box, at, size):
    """A block's box in the top's coordinates, for the orientations without a turn."""
    x0, y0, x1, y1 = box
    x, y, orient = at
    width, height = size
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return x + x0, y + y0, x + x1, y + y1


def report(argv):
    parser = argparse.ArgumentParser(prog="check_reserved_tracks.py report",
                                     description="reserved-track report of the final layouts")
    parser.add_argument("--top", nargs=2, required=True, metavar=("NAME", "DEF"))
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NAME", "DEF"),
                        help="hardened block placed in the top, its shapes taken to every placement")
    parser.add_argument("--odb", action="append", default=[], metavar="NAME=ODB", help="database beside a level's DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF with the via definitions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    odbs = dict(item.split("=", 1) for item in args.odb)
    head, state = checkout()
    top_name, top_def = args.top
    text, scale, vias, width, reserved, start, step = layout(top_def, args.lef)
    half = width / 2
    counts = [dict.fromkeys(KINDS, 0) for _ in reserved]
    listed, read = [], {}

    read[top_name] = dict.fromkeys(KINDS, 0)
    for what, x0, y0, x1, y1, kind in shapes(text, vias, scale, width):
        read[top_name][kind] += 1
        for index in touched(x0, x1, reserved, start, step, half):
            counts[index][kind] += 1
            listed.append((top_name, what, x0, y0, x1, y1, reserved[index]))

    copies = {}
    for name, block_def in args.block:
        where = placements(text, name, scale)
        if not where:
            sys.exit(f"report: no placed instance of {name} in {top_def}")
        copies[name] = where
        block_text, block_scale, block_vias, _, _, _, _ = layout(block_def, args.lef)
        turned = sorted({orient for *_, orient in where} - {"N", "S", "FN", "FS"})
        if turned:
            sys.exit(f"report: {name} placed turned ({', '.join(turned)}), which the report does not map")
        die = [float(v) / block_scale for v in re.search(
            r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", block_text).groups()]
        size = (die[2] - die[0], die[3] - die[1])
        read[name] = dict.fromkeys(KINDS, 0)
        for what, *box, kind in shapes(block_text, block_vias, block_scale, width):
            read[name][kind] += 1
            for instance, *at in where:
                x0, y0, x1, y1 = placed(box, at, size)
                for index in touched(x0, x1, reserved, start, step, half):
                    counts[index][kind] += 1
                    listed.append((instance, what, x0, y0, x1, y1, reserved[index]))

    used = sum(1 for row in counts if any(row.values()))
    failed = bool(listed)
    lines = ["Reserved-track report", "=====================", "",
             "Rule     " + RULE,
             f"Commit   {head} ({state})",
             f"Run      {time.strftime('%Y-%m-%d %H:%M')}", "Layouts"]
    lines += layout_lines(top_name, top_def, odbs.get(top_name))
    for name, block_def in args.block:
        lines += layout_lines(name, block_def, odbs.get(name))
        lines.append(f"  {'':16s} placed as " + ", ".join(f"{inst} ({orient})" for inst, *_, orient in copies[name]))

    lines += ["", "1 Shapes read", "-" * 40,
              f"Every {LAYER} wire, via, patch, special wire and pin of each layout. Power is the special nets and "
              "nets of USE POWER or GROUND, clock the nets of USE CLOCK, signal every other net.", "",
              f"  {'layout':16s} " + " ".join(f"{kind:>8s}" for kind in KINDS)]
    for name, by_kind in read.items():
        lines.append(f"  {name:16s} " + " ".join(f"{by_kind[kind]:8d}" for kind in KINDS))

    lines += ["", "2 Reserved tracks", "-" * 40,
              f"{len(reserved)} of the top's {LAYER} tracks are reserved, at a pitch of {EVERY * step:.3f} um from "
              f"x = {reserved[0]:.3f} um. Every one is listed with the count of block shapes on it, the "
              "hardened blocks' shapes counted once for each placement.", "",
              f"  {'track':>6s} {'x_um':>9s} " + " ".join(f"{kind:>7s}" for kind in KINDS)]
    for index, row in enumerate(counts):
        lines.append(f"  {PHASE + EVERY * index:6d} {reserved[index]:9.3f} "
                     + " ".join(f"{row[kind]:7d}" for kind in KINDS))
    lines.append(f"  {'all':>6s} {'':9s} " + " ".join(f"{sum(row[kind] for row in counts):7d}" for kind in KINDS))
    for owner, what, x0, y0, x1, y1, centre in listed:
        lines.append(f"  on a reserved track: {owner} {what} ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f}) "
                     f"at x = {centre:.3f}")

    lines += ["", "Verdict", "-------",
              f"{len(reserved)} reserved tracks, {used} with a block shape on them, {len(listed)} shapes in all",
              f"reserved tracks: {'FAIL' if failed else 'PASS'}"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{len(reserved)} reserved tracks, {used} with a block shape on them, {len(listed)} shapes in all")
    print(f"reserved tracks: {'FAIL' if failed else 'PASS'}, report in {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    if sys.argv[1:2] == ["report"]:
        sys.exit(report(sys.argv[2:]))
    sys.exit(main())
