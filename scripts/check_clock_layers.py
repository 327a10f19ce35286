#!/usr/bin/env python3
# ============================================================================
# check_clock_layers.py : clock trunk layers and insertion delay
# ============================================================================
"""Clock nets above the leaf buffers against their trunk layers, and the
insertion delay to every register at each corner.

At a top level the clock pins of hardened blocks (--blocks) are judged
against their own limit, since the block's tree lies below them.

The clock network is traced in the DEF from the clock port through buffers,
inverters and clock gates. A net of it that reaches a register or memory
clock pin is a leaf net; every other one is a trunk net. Each wire, patch
and via of a trunk net must lie on the trunk layers, except the stack down
to a cell pin, which must stay within the footprint of a cell on that net
(grown by --access-um). Exit status 1 when a trunk shape breaks that rule,
or when a corner's insertion delay or clock-pin slew is over its limit.

"check_clock_layers.py report" writes the hand-off report of several levels
at once: every trunk net with its wire length by layer, the shapes off its
trunk layers, the cells that carry placement padding and the space beside
them, the commit and the layouts read. It exits 1 when any level has a trunk
shape off its layers or a padded cell closer to its neighbour than its
padding.
"""

import argparse
import csv
import hashlib
import re
import subprocess
import sys
import time
from pathlib import Path

PROPAGATING = [(re.compile(r"^(BUF|HB|INV)"), "A", "Y"), (re.compile(r"^ICG"), "CLK", "GCLK")]
REGISTERS = re.compile(r"^(SDF|DFF)")
MEMORIES = re.compile(r"^fake")


# ---------------------------------------------------------------- LEF and DEF

def lef_data(paths):
    """Cell sizes {master: (w, h)} and via layers {via: {layers}} from LEF files."""
    sizes, vias = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if found:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
            vias[name] = set(re.findall(r"LAYER\s+(M\d+)", body))
    return sizes, vias


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return found.group(1) if found else ""


def def_vias(text):
    vias = {}
    for name, body in re.findall(r"-\s+(\S+)(.*?);", section(text, "VIAS"), re.S):
        vias[name] = set(re.findall(r"\b(M\d+)\b", body))
    return vias


def components(text, scale, sizes):
    """{instance: (master, x0, y0, x1, y1)} in microns."""
    found = {}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for entry in section(text, "COMPONENTS").split(";"):
        match = pattern.search(entry)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / scale, float(y) / scale
        found[name] = (master, x, y, x + width, y + height)
    return found


def nets(text, scale):
    """{net: (connections, shapes)}; shapes are (kind, layers, x0, y0, x1, y1)."""
    found = {}
    for entry in re.split(r"\n\s*-\s+", "\n" + section(text, "NETS"))[1:]:
        name = entry.split()[0]
        head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT|NONDEFAULTRULE)\b", entry)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        shapes = []
        for piece in re.split(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+", entry)[1:]:
            piece = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|NONDEFAULTRULE|SHAPE)\b|;", piece)[0]
            words = piece.replace("(", " ( ").replace(")", " ) ").split()
            layer, words = words[0], words[1:]
            last, at, points = None, 0, []
            while at < len(words):
                word = words[at]
                if word in ("TAPER", "VIRTUAL"):
                    at += 1
                elif word in ("TAPERRULE", "STYLE", "MASK"):
                    at += 2
                elif word == "(":
                    close = words.index(")", at)
                    coords = words[at + 1:close]
                    x = last[0] if coords[0] == "*" else float(coords[0]) / scale
                    y = last[1] if coords[1] == "*" else float(coords[1]) / scale
                    last = (x, y)
                    points.append(last)
                    at = close + 1
                elif word == "RECT" and last:
                    dx0, dy0, dx1, dy1 = (float(v) / scale for v in words[at + 2:at + 6])
                    shapes.append(("patch", {layer}, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                    at += 7
                else:
                    if last:
                        shapes.append(("via " + word, word, *last, *last))
                    at += 1
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                shapes.append(("wire", {layer}, min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)))
        found[name] = (connections, shapes)
    return found


# ---------------------------------------------------------------- clock network

def clock_network(port, net_table, parts):
    """Trunk and leaf nets reached from the clock port."""
    on_pin = {}
    for name, (connections, _) in net_table.items():
        for inst, pin in connections:
            on_pin[(inst, pin)] = name
    start = next((name for name, (connections, _) in net_table.items()
                  if ("PIN", port) in connections), None)
    if start is None:
        sys.exit(f"no net on port {port}")
    trunk, leaf, frontier, seen = [], [], [start], {start}
    while frontier:
        name = frontier.pop()
        sinks = 0
        for inst, pin in net_table[name][0]:
            master = parts.get(inst, ("",))[0]
            if (REGISTERS.match(master) and pin == "CLK") or MEMORIES.match(master):
                sinks += 1
                continue
            for pattern, input_pin, output_pin in PROPAGATING:
                if pattern.match(master) and pin == input_pin:
                    out = on_pin.get((inst, output_pin))
                    if out and out not in seen:
                        seen.add(out)
                        frontier.append(out)
        (leaf if sinks else trunk).append(name)
    return trunk, leaf


def check_layers(trunk, net_table, parts, vias, allowed, access):
    faults, stubs, trunk_wire = [], [], 0.0
    for name in trunk:
        connections, shapes = net_table[name]
        boxes = [parts[inst][1:] for inst, _ in connections if inst in parts]
        for kind, layers, x0, y0, x1, y1 in shapes:
            if isinstance(layers, str):
                layers = vias.get(layers, {layers})
            if layers <= allowed:
                if kind == "wire":
                    trunk_wire += (x1 - x0) + (y1 - y0)
                continue
            inside = any(bx0 - access <= x0 and x1 <= bx1 + access and by0 - access <= y0 and y1 <= by1 + access
                         for bx0, by0, bx1, by1 in boxes)
            length = (x1 - x0) + (y1 - y0)
            if inside:
                stubs.append(length)
            else:
                faults.append((name, kind, "/".join(sorted(layers)), x0, y0, x1, y1))
    return faults, stubs, trunk_wire


# ---------------------------------------------------------------- hand-off report

PADDED_PIN_COUNT = 5
RULE = ("Clock nets above the leaf buffers run on their level's trunk layers (M5 and M6 in the partition, "
        "M6 and M7 at the top). A shape below them passes only as the stack to a pin of a cell on that net, "
        "inside the cell's footprint grown by {access} um.")
PADDING_RULE = (f"Every core cell with {PADDED_PIN_COUNT} or more signal and clock pins gets one site of "
                "padding on each side in placement and legalization.")


def lef_masters(paths):
    """{master: (class, signal and clock pin count)} from LEF files."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            pins = re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.M | re.S)
            signal = sum(1 for _, pin in pins if not re.search(r"USE\s+(POWER|GROUND)\b", pin))
            masters[name] = (kind.group(1) if kind else "", signal)
    return masters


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


def net_layers(shapes, vias):
    """Wire length by layer and via count of one net's shapes."""
    lengths, cuts = {}, 0
    for kind, layers, x0, y0, x1, y1 in shapes:
        if kind == "wire":
            layer = next(iter(layers))
            lengths[layer] = lengths.get(layer, 0.0) + (x1 - x0) + (y1 - y0)
        elif kind.startswith("via"):
            cuts += 1
    return lengths, cuts


def padding_gaps(parts, masters, site):
    """Padded instances, and those with less than one free site beside them."""
    rows = {}
    padded = []
    for name, (master, x0, y0, x1, y1) in parts.items():
        kind, signal = masters.get(master, ("", 0))
        if kind.endswith("SPACER"):
            continue
        for row in range(round(y0 / 0.27), max(round(y1 / 0.27), round(y0 / 0.27) + 1)):
            rows.setdefault(row, []).append((x0, x1, name, kind))
        if kind == "CORE" and signal >= PADDED_PIN_COUNT:
            padded.append(name)
    close = {"cell": 0, "tap or end cell": 0, "macro or block": 0}
    padded_set = set(padded)
    for row in rows.values():
        row.sort()
        for (ax0, ax1, a, akind), (bx0, bx1, b, bkind) in zip(row, row[1:]):
            need = site * ((a in padded_set) + (b in padded_set))
            if not need or bx0 - ax1 >= need - 1e-6:
                continue
            other = bkind if a in padded_set else akind
            if other in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
                close["cell"] += 1
            elif other.startswith(("CORE", "ENDCAP")):
                close["tap or end cell"] += 1
            else:
                close["macro or block"] += 1
    return padded, close


def report(argv):
    parser = argparse.ArgumentParser(prog="check_clock_layers.py report",
                                     description="clock-tree layer report of the final layouts")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "LAYERS"))
    parser.add_argument("--odb", action="append", default=[], metavar="NAME=ODB", help="database beside a level's DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell, macro and block LEF files")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--access-um", type=float, default=0.3)
    parser.add_argument("--site-um", type=float, default=0.054)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    odbs = dict(item.split("=", 1) for item in args.odb)
    sizes, lef_via_layers = lef_data(args.lef)
    masters = lef_masters(args.lef)
    head, state = checkout()
    lines = ["Clock-tree layer report", "=======================", "",
             "Rule     " + RULE.format(access=args.access_um),
             "Padding  " + PADDING_RULE,
             f"Commit   {head} ({state})",
             f"Run      {time.strftime('%Y-%m-%d %H:%M')}", "Layouts"]
    for name, def_file, _ in args.level:
        lines += layout_lines(name, def_file, odbs.get(name))

    summary, padding, failed, crowded = [], [], False, False
    for number, (name, def_file, layer_list) in enumerate(args.level, 1):
        text = Path(def_file).read_text()
        scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        vias = dict(lef_via_layers)
        vias.update(def_vias(text))
        parts = components(text, scale, sizes)
        unknown = sorted({master for master, *_ in parts.values() if master not in sizes})
        if unknown:
            sys.exit(f"report: {name}: no LEF size for {len(unknown)} masters, first {unknown[0]}")
        net_table = nets(text, scale)
        trunk, leaf = clock_network(args.clock_port, net_table, parts)
        allowed = set(layer_list.split(","))

        rows, used = [], set()
        for net in sorted(trunk):
            faults, stubs, _ = check_layers([net], net_table, parts, vias, allowed, args.access_um)
            lengths, cuts = net_layers(net_table[net][1], vias)
            used |= set(lengths)
            rows.append((net, lengths, cuts, len(stubs), faults))
        layers = sorted(used, key=lambda layer: int(layer[1:]))
        total = {layer: sum(row[1].get(layer, 0.0) for row in rows) for layer in layers}
        faults = [fault for row in rows for fault in row[4]]
        verdict = "FAIL" if faults else "PASS"
        failed |= bool(faults)
        stubs = sum(row[3] for row in rows)
        summary.append(f"  {name:16s} {'/'.join(sorted(allowed)):6s} {len(rows):6d} {len(leaf):6d} "
                       f"{sum(total.values()):10.1f} {stubs:8d} {len(faults):7d}  {verdict}")

        lines += ["", f"{number} {name}, trunk layers {' and '.join(sorted(allowed))}", "-" * 40,
                  f"{len(rows)} clock nets above the leaf buffers and {len(leaf)} leaf nets, traced from port "
                  f"{args.clock_port}.",
                  "Wire length in um by layer; access counts the shapes below the trunk layers inside a cell's "
                  "footprint, off counts every other shape off the trunk layers.", ""]
        width = max([len(row[0]) for row in rows] + [12])
        header = f"{'net':{width}s} " + " ".join(f"{layer:>8s}" for layer in layers) + f" {'vias':>6s} {'access':>7s} {'off':>5s}"
        lines += [header, "-" * len(header)]
        for net, lengths, cuts, access, net_faults in rows:
            lines.append(f"{net:{width}s} " + " ".join(f"{lengths.get(layer, 0.0):8.1f}" for layer in layers)
                         + f" {cuts:6d} {access:7d} {len(net_faults):5d}")
        lines.append(f"{'all':{width}s} " + " ".join(f"{total[layer]:8.1f}" for layer in layers)
                     + f" {sum(row[2] for row in rows):6d} {stubs:7d} {len(faults):5d}")
        for net, kind, on, x0, y0, x1, y1 in faults:
            lines.append(f"  off trunk: {net} {kind} on {on} ({x0:.3f}, {y0:.3f}) ({x1:.3f}, {y1:.3f})")

        padded, close = padding_gaps(parts, masters, args.site_um)
        cells = sum(1 for master, *_ in parts.values() if masters.get(master, ("",))[0] == "CORE")
        kinds = sorted({parts[inst][0] for inst in padded})
        crowded |= any(close.values())
        padding.append(f"  {name:16s} {len(kinds):8d} {len(padded):8,d} {cells:8,d} "
                       + " ".join(f"{close[key]:8d}" for key in close))

    lines += ["", f"{len(args.level) + 1} Cell padding", "-" * 40, PADDING_RULE,
              "Counted from the DEF: core cells whose LEF master has five or more pins other than supplies. "
              "Close counts the neighbours of padded cells with less free space between them than their padding "
              "(one site for each padded cell of the pair), by the kind of neighbour. The padding is a placement "
              "setting and is not kept in the layout, so the spaces are its trace.", "",
              f"  {'level':16s} {'masters':>8s} {'padded':>8s} {'cells':>8s} {'cell':>8s} {'tap':>8s} {'macro':>8s}"]
    lines += padding
    lines += ["", "Verdict", "-------",
              f"  {'level':16s} {'layers':6s} {'trunk':>6s} {'leaf':>6s} {'wire_um':>10s} {'access':>8s} {'off':>7s}"]
    lines += summary
    lines.append(f"clock-tree layers: {'FAIL' if failed else 'PASS'}")
    lines.append(f"cell padding: {'FAIL' if crowded else 'PASS'}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(summary))
    print(f"clock-tree layers: {'FAIL' if failed else 'PASS'}, report in {args.out}")
    print(f"cell padding: {'FAIL' if crowded else 'PASS'}")
    return 1 if failed or crowded else 0


# ---------------------------------------------------------------- insertion delay

def read_corners(folder, corners):
    table = {}
    for corner in corners:
        path = Path(folder) / f"{corner}.tsv"
        if not path.exists():
            sys.exit(f"no clock report {path}")
        with open(path) as handle:
            table[corner] = list(csv.DictReader(handle, delimiter="\t"))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF files")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--layers", default="M5,M6", help="trunk layers")
    parser.add_argument("--access-um", type=float, default=0.3, help="growth of a cell's footprint for pin access")
    parser.add_argument("--timing", help="folder of the clock reports, CORNER.tsv")
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--max-insertion-ps", type=float, default=350.0)
    parser.add_argument("--insertion-corner", default="SS")
    parser.add_argument("--max-slew-ps", type=float, default=60.0)
    parser.add_argument("--slew-corner", default="TT")
    parser.add_argument("--table", help="insertion delay of every register and memory at each corner")
    parser.add_argument("--blocks", help="pins of hardened blocks, a regular expression; judged on their own")
    parser.add_argument("--max-block-insertion-ps", type=float, default=250.0)
    parser.add_argument("--limit", type=int, default=20, help="faults listed at most")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes, vias = lef_data(args.lef)
    vias.update(def_vias(text))
    parts = components(text, scale, sizes)
    net_table = nets(text, scale)
    trunk, leaf = clock_network(args.clock_port, net_table, parts)
    allowed = set(args.layers.split(","))
    faults, stubs, trunk_wire = check_layers(trunk, net_table, parts, vias, allowed, args.access_um)

    failed = False
    print(f"clock layers: {len(trunk)} trunk nets, {len(leaf)} leaf nets, "
          f"{trunk_wire:.1f} um of trunk wire on {'/'.join(sorted(allowed))}")
    print(f"clock layers: {len(stubs)} pin-access shapes below the trunk layers, "
          f"longest {max(stubs, default=0):.3f} um, all inside their cells' footprints")
    if faults:
        failed = True
        print(f"clock layers: FAIL, {len(faults)} trunk shapes off {'/'.join(sorted(allowed))}")
        for name, kind, layers, x0, y0, x1, y1 in faults[:args.limit]:
            print(f"  {name} {kind} on {layers} ({x0:.3f}, {y0:.3f}) ({x1:.3f}, {y1:.3f})")
    else:
        print("clock layers: PASS")

    if args.timing:
        corners = args.corners.split(",")
        table = read_corners(args.timing, corners)
        print(f"{'corner':8s} {'kind':9s} {'pins':>6s} {'min_ps':>8s} {'mean_ps':>8s} {'max_ps':>8s} "
              f"{'spread_ps':>9s} {'slew_ps':>8s}")
        for corner in corners:
            for kind in ("register", "memory", "block", "gate", "tree"):
                rows = [row for row in table[corner] if row["kind"] == kind]
                if not rows:
                    continue
                late = [float(row["late_ps"]) for row in rows]
                slew = max(float(row["slew_ps"]) for row in rows)
                print(f"{corner:8s} {kind:9s} {len(rows):6d} {min(late):8.1f} {sum(late) / len(late):8.1f} "
                      f"{max(late):8.1f} {max(late) - min(late):9.1f} {slew:8.1f}")
        blocks = re.compile(args.blocks) if args.blocks else None
        if blocks:
            for corner in corners:
                for row in table[corner]:
                    if blocks.search(row["pin"]):
                        row["kind"] = "block"
            pins = [row for row in table[args.insertion_corner] if row["kind"] == "block"]
            if not pins:
                sys.exit(f"no clock pin matches --blocks {args.blocks}")
            worst = max(float(row["late_ps"]) for row in pins)
            verdict = "PASS" if worst <= args.max_block_insertion_ps else "FAIL"
            failed |= verdict == "FAIL"
            print(f"block insertion: {verdict}, {worst:.1f} ps at {args.insertion_corner} to {len(pins)} block pins "
                  f"against {args.max_block_insertion_ps:.0f} ps")
        sinks = [row for row in table[args.insertion_corner] if row["kind"] in ("register", "memory")]
        worst = max(float(row["late_ps"]) for row in sinks)
        verdict = "PASS" if worst <= args.max_insertion_ps else "FAIL"
        failed |= verdict == "FAIL"
        print(f"insertion: {verdict}, {worst:.1f} ps at {args.insertion_corner} against {args.max_insertion_ps:.0f} ps")
        pins = [row for row in table[args.slew_corner] if row["kind"] in ("register", "memory", "gate")]
        worst = max(float(row["slew_ps"]) for row in pins)
        verdict = "PASS" if worst <= args.max_slew_ps else "FAIL"
        failed |= verdict == "FAIL"
        print(f"clock-pin slew: {verdict}, {worst:.1f} ps at {args.slew_corner} against {args.max_slew_ps:.0f} ps")
        if args.table:
            by_pin = {}
            for corner in corners:
                for row in table[corner]:
                    if row["kind"] in ("register", "memory"):
                        by_pin.setdefault(row["pin"], [row["kind"]]).extend([row["early_ps"], row["late_ps"]])
            with open(args.table, "w") as handle:
                handle.write("pin\tkind\t" + "\t".join(f"{c}_early_ps\t{c}_late_ps" for c in corners) + "\n")
                for pin in sorted(by_pin):
                    handle.write(pin + "\t" + "\t".join(by_pin[pin]) + "\n")
            print(f"insertion: every register and memory in {args.table}")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    if sys.argv[1:2] == ["report"]:
        sys.exit(report(sys.argv[2:]))
    main()
