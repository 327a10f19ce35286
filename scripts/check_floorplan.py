#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================
"""Placed level against its floorplan, scan and routing-layer targets."""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

from check_clock_layers import PADDED_PIN_COUNT, lef_masters as lef_pin_counts

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("PLATFORM_DIR",
                               os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                            "platforms", "asap7")))
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PLAIN_FLOPS = re.compile(r"^DFF[HL]QN?x\d+_")
SCAN_FLOPS = re.compile(r"^SDF[HL]x\d+_")
RESET_FLOPS = re.compile(r"^DFFASR")

# Utilization of the placed core, by the floorplan's measure, may sit this
# far from the target: the outline is snapped up, and placement adds buffers.
UTILIZATION_BELOW = 1.0
UTILIZATION_ABOVE = 2.0
SITE_AREA = 0.054 * 0.27


# ---------------------------------------------------------------- inputs

def level_settings(level):
    """Variables of the level's config.tcl, as the flow sees them."""
    script = (
        "proc snap_up {v g} {return $v}; proc snap_down {v g} {return $v}\n"
        "set CORNER SS\n"
        f"if {{[catch {{source {ROOT}/flow/{level}/config.tcl}} error]}} {{ puts stderr $error; exit 1 }}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists $name] || [string match tcl* $name] || $name in {env argv argv0 argc}} continue\n"
        "  puts \"$name\\t[set $name]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            cwd=ROOT, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(value):
    return value.replace("{", " ").replace("}", " ").split()


def read_lef_sizes(paths):
    """Cell sizes, classes and, for blocks, the side of their signal pins."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        use = "SIGNAL"
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"class": "CORE", "pins_x": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cells[name]["class"] = words[1]
            elif words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
            elif words[0] == "USE" and pin is not None:
                use = words[1]
            elif words[0] == "RECT" and pin is not None and use == "SIGNAL":
                cells[name]["pins_x"].append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


def read_def(path):
    """Die, components, pins, special-net layers and scan-enable loads of a DEF."""
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "special_layers": set(), "nets": {}}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        named = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, status, int(x), int(y), orient)
        elif named:
            design["components"][named.group(1)] = (named.group(2), "UNPLACED", 0, 0, "N")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][name.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)), int(place.group(2))) if place else None,
        }

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", special.group(1)))

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in nets.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    return design


# ---------------------------------------------------------------- checks

class Checks:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name:<24} {detail}")
        if not ok:
            self.failed += 1


def box_of(component, cells, units):
    master, _, x, y, orient = component
    width, height = cells[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = x / units, y / units
    return (x0, y0, x0 + width, y0 + height)


def pin_side(component, cells, units):
    """Edge of a block that holds its signal pins, after orientation."""
    master, _, _, _, orient = component
    width = cells[master]["size"][0]
    pins = cells[master]["pins_x"]
    west = all(x < width / 2 for x in pins)
    east = all(x > width / 2 for x in pins)
    if not (west or east):
        return None
    if orient in ("FN", "S"):
        west, east = east, west
    return "west" if west else "east"


def edge_of(point, die, units, tolerance):
    x, y = point[0] / units, point[1] / units
    x0, y0, x1, y1 = (v / units for v in die)
    edges = []
    if abs(y - y1) <= tolerance:
        edges.append("top")
    if abs(y - y0) <= tolerance:
        edges.append("bottom")
    if abs(x - x0) <= tolerance:
        edges.append("left")
    if abs(x - x1) <= tolerance:
        edges.append("right")
    return edges


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def check_common(checks, level, settings, design, cells, pins, limits):
    units = design["units"]
    components = design["components"]

    unplaced = [n for n, c in components.items() if c[1] == "UNPLACED"]
    checks.check("placement", not unplaced, f"{len(unplaced)} unplaced of {len(components)}")

    # utilization by the floorplan's measure: cells with their padding, taps
    # and macros over the core, against the level's target
    rows = [c for c in components.values() if cells.get(c[0], {}).get("class") == "CORE"]
    blocks = [c for c in components.values() if cells.get(c[0], {}).get("class") == "BLOCK"]
    cell_area = sum(cells[c[0]]["size"][0] * cells[c[0]]["size"][1] for c in rows)
    cell_area += 2 * SITE_AREA * sum(1 for c in rows if pins[c[0]][1] >= PADDED_PIN_COUNT)
    macro_area = sum(cells[c[0]]["size"][0] * cells[c[0]]["size"][1] for c in blocks)
    margin = float(settings.get("CORE_MARGIN", 0))
    x0, y0, x1, y1 = (v / units for v in design["die"])
    core = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    utilization = 100 * (cell_area + macro_area) / core
    if "CORE_UTILIZATION" in settings:
        target = 100 * float(settings["CORE_UTILIZATION"])
        ok = target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE
        checks.check("utilization", ok, f"{utilization:.1f}% of {core:.0f} um2, target {target:.0f}%")
    else:
        checks.check("utilization", utilization < 100, f"{utilization:.1f}% of {core:.0f} um2")

    # keep-outs: no cell within the halo of a macro
    halo = float(settings.get("MACRO_HALO", 0))
    boxes = [box_of(c, cells, units) for c in blocks]
    intrusions = 0
    for component in rows:
        if component[0].startswith("TAPCELL"):
            continue
        cx0, cy0, cx1, cy1 = box_of(component, cells, units)
        for bx0, by0, bx1, by1 in boxes:
            if cx0 < bx1 + halo - 1e-3 and cx1 > bx0 - halo + 1e-3 and \
               cy0 < by1 + halo - 1e-3 and cy1 > by0 - halo + 1e-3:
                intrusions += 1
                break
    checks.check("keep-outs", intrusions == 0, f"{intrusions} cells within {halo} um of a macro")

    # routing layers: settings against the locked limits and the product rule
    top_layer = limits.get("routing", {}).get("top_layer")
    supply_layer = limits.get("routing", {}).get("top_supply_layer")
    signal = tcl_list(settings["SIGNAL_LAYERS"])
    trunks = tcl_list(settings["CLOCK_TRUNK_LAYERS"])
    checks.check("signal layers", layer_index(signal[-1]) <= layer_index(top_layer),
                 f"{'-'.join(signal)} against top layer {top_layer}")
    pin_layers = {p["layer"] for p in design["pins"].values() if p["use"] not in ("POWER", "GROUND")}
    high = [layer for layer in pin_layers if layer_index(layer) > layer_index(top_layer)]
    checks.check("pin layers", not high, f"{sorted(pin_layers)} against top layer {top_layer}")
    high = [layer for layer in design["special_layers"] if layer_index(layer) > layer_index(supply_layer)]
    checks.check("supply layers", not high,
                 f"{sorted(design['special_layers'], key=layer_index)} against {supply_layer}")
    expected = {"beam_pair": ["M5", "M6"], "downlink_synth": ["M6", "M7"]}[level]
    checks.check("clock trunk layers", trunks == expected, f"{'-'.join(trunks)}, rule {'-'.join(expected)}")

    # scan: every plain flop swapped, each scan flop on the scan enable
    masters = [c[0] for c in components.values()]
    plain = sum(1 for m in masters if PLAIN_FLOPS.match(m))
    scan = [n for n, c in components.items() if SCAN_FLOPS.match(c[0])]
    reset = sum(1 for m in masters if RESET_FLOPS.match(m))
    checks.check("scan flops", plain == 0 and scan, f"{len(scan)} scan, {plain} plain, {reset} with reset")
    enable = settings.get("SCAN_ENABLE", "scan_en")
    # the enable may be buffered: follow buffers and inverters, with polarity
    output_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if pin == "Y":
                output_net[inst] = net
    start = [net for net, connections in design["nets"].items() if ("PIN", enable) in connections]
    parity = {net: 0 for net in start}
    pending = list(start)
    while pending:
        net = pending.pop()
        for inst, pin in design["nets"][net]:
            master = components.get(inst, ("",))[0]
            if pin == "A" and master.startswith(("BUF", "HB", "INV")):
                out = output_net.get(inst)
                if out and out not in parity:
                    parity[out] = parity[net] ^ master.startswith("INV")
                    pending.append(out)
    on_enable = {inst for net, odd in parity.items() if not odd
                 for inst, pin in design["nets"][net] if pin == "SE"}
    missing = [n for n in scan if n not in on_enable]
    checks.check("scan enable", not missing, f"{len(scan) - len(missing)} of {len(scan)} SE pins on {enable}")
    return rows, blocks


def check_beam_pair(checks, settings, design, cells):
    units = design["units"]
    components = design["components"]
    die = design["die"]
    margin = float(settings["CORE_MARGIN"])
    core_x0 = die[0] / units + margin
    core_y0 = die[1] / units + margin
    core_x1 = die[2] / units - margin

    # pins: signals on the pin edge and layer, clock on its layer mid-edge
    edge = settings["PIN_EDGE"]
    clock = settings["CLOCK_PIN"]
    wrong_edge = []
    wrong_layer = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None or edge not in edge_of(pin["at"], die, units, 0.5):
            wrong_edge.append(name)
        layer = settings["CLOCK_PIN_LAYER"] if name == clock else settings["PIN_LAYER"]
        if pin["layer"] != layer:
            wrong_layer.append(name)
    checks.check("pin edge", not wrong_edge, f"{len(wrong_edge)} pins off the {edge} edge {wrong_edge[:4]}")
    checks.check("pin layers by kind", not wrong_layer, f"{len(wrong_layer)} pins off their layer {wrong_layer[:4]}")
    clock_pin = design["pins"].get(clock)
    middle = (die[0] + die[2]) / 2 / units
    offset = abs(clock_pin["at"][0] / units - middle) if clock_pin and clock_pin["at"] else 1e9
    checks.check("clock pin", offset < 1.0, f"{clock} {offset:.3f} um from the middle of the edge")

    # macros: kinds, edges, orientation and pin sides
    def of(master):
        return {n: c for n, c in components.items() if c[0] == master}

    queues = of("fakeram_256x128")
    payload = [n for n in queues if re.search(settings["PAYLOAD_PATTERN"], n, re.I)]
    descriptor = [n for n in queues if n not in payload]
    second = list(of("fakeram_256x64"))
    contexts = of("fakeregfile_32x46")
    lanes = int(settings["LANES"])
    checks.check("macro count", len(payload) == 1 and len(descriptor) == 1 and len(second) == 1
                 and len(contexts) == 3 * lanes,
                 f"{len(payload)} payload, {len(descriptor)} descriptor, {len(second)} second half, "
                 f"{len(contexts)} context macros")
    if not (payload and descriptor and second):
        return

    def placed(name, side, orient, facing):
        component = components[name]
        x0, y0, x1, _ = box_of(component, cells, units)
        at = {"west": abs(x0 - core_x0) < 0.01, "east": abs(x1 - core_x1) < 0.5,
              "south": abs(y0 - core_y0) < 0.01}[side]
        pins = pin_side(component, cells, units)
        checks.check(f"macro {name.split('.')[0]}", at and component[4] == orient and pins == facing,
                     f"{side} edge {at}, orientation {component[4]} (want {orient}), pins {pins}")

    placed(payload[0], "west", "FN", "east")
    placed(descriptor[0], "east", "N", "west")
    placed(second[0], "south", "N", "west")

    # context stacks: three a lane, at the south edge, pins facing their pipeline
    # and never the back of another macro closer than the halo
    by_lane = {}
    for name in contexts:
        lane = re.search(settings["LANE_PATTERN"], name, re.I)
        by_lane.setdefault(lane.group(1) if lane else "?", []).append(name)
    stacks_ok = len(by_lane) == lanes and all(len(v) == 3 for v in by_lane.values())
    south_ok = all(abs(min(box_of(components[n], cells, units)[1] for n in names) - core_y0) < 0.01
                   for names in by_lane.values())
    checks.check("context stacks", stacks_ok and south_ok,
                 f"{len(by_lane)} lanes of {sorted(len(v) for v in by_lane.values())} macros, at south edge {south_ok}")
    halo = float(settings["MACRO_HALO"])
    blocked = []
    all_boxes = {n: box_of(c, cells, units) for n, c in components.items()
                 if cells.get(c[0], {}).get("class") == "BLOCK"}
    for name, box in all_boxes.items():
        side = pin_side(components[name], cells, units)
        x0, y0, x1, y1 = box
        for other, (ox0, oy0, ox1, oy1) in all_boxes.items():
            if other == name or oy1 <= y0 or oy0 >= y1:
                continue
            gap = ox0 - x1 if side == "east" else x0 - ox1
            if 0 <= gap < 4 * halo:
                blocked.append(f"{name}->{other}")
    checks.check("macro pin channels", not blocked, f"{len(blocked)} pin edges facing a macro {blocked[:2]}")


def check_downlink_synth(checks, settings, design, cells):
    units = design["units"]
    components = design["components"]
    die = design["die"]
    partition = settings.get("PARTITION", "beam_pair")
    parts = {n: c for n, c in components.items() if c[0] == partition}
    checks.check("partition count", len(parts) == 6, f"{len(parts)} of 6 {partition}")
    if len(parts) != 6:
        return

    # two rows of three: the lower row R0, the upper row MX, pin edges facing the spine
    boxes = {n: box_of(c, cells, units) for n, c in parts.items()}
    middle = (die[1] + die[3]) / 2 / units
    wrong = [n for n, c in parts.items()
             if c[4] != ("N" if (boxes[n][1] + boxes[n][3]) / 2 < middle else "FS")]
    checks.check("partition orientation", not wrong, f"{len(wrong)} off R0 below and MX above {wrong[:2]}")
    gaps = []
    for row in (True, False):
        names = sorted((n for n in parts if ((boxes[n][1] + boxes[n][3]) / 2 < middle) == row),
                       key=lambda n: boxes[n][0])
        gaps += [boxes[b][0] - boxes[a][2] for a, b in zip(names, names[1:])]
    widest = max(gaps) if gaps else 0.0
    checks.check("channels", len(gaps) == 4 and widest <= 12.0 + 1e-3, f"widest {widest:.3f} um of {len(gaps)}")

    # clock pin at the middle of the west edge
    clock = design["pins"].get(settings.get("CLOCK_PIN", "clk"))
    ok = clock and clock["at"] and "left" in edge_of(clock["at"], die, units, 0.5) and \
        abs(clock["at"][1] / units - middle) < 2.0
    checks.check("clock pin", bool(ok), f"{settings.get('CLOCK_PIN', 'clk')} at {clock['at'] if clock else None}")

    reserved = tcl_list(settings.get("RESERVED_TRACKS", ""))
    checks.check("reserved tracks", reserved == ["M7", "4", "0"], f"{' '.join(reserved) or 'none'}, rule M7 4 0")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["beam_pair", "downlink_synth"])
    parser.add_argument("--def", dest="def_file", help="placed DEF (default build/LEVEL/place.def)")
    args = parser.parse_args()

    def_file = Path(args.def_file or ROOT / "build" / args.level / "place.def")
    try:
        settings = level_settings(args.level)
        limits = tomllib.loads((ROOT / "signoff" / f"{args.level}.limits.toml").read_text())
        lefs = [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
        lefs += [PLATFORM / "lef" / f"{m}.lef" for m in tcl_list(settings.get("MACROS", ""))]
        for lef, _ in zip(*[iter(tcl_list(settings.get("BLOCK_VIEWS", "")))] * 2):
            lefs.append(ROOT / lef)
        cells = read_lef_sizes(lefs)
        pins = lef_pin_counts(lefs)
        design = read_def(def_file)
    except (OSError, subprocess.CalledProcessError, AttributeError, KeyError) as error:
        print(f"FAIL  inputs                   {error}")
        return 1

    checks = Checks()
    print(f"{args.level}: {def_file}")
    check_common(checks, args.level, settings, design, cells, pins, limits)
    if args.level == "beam_pair":
        check_beam_pair(checks, settings, design, cells)
    else:
        check_downlink_synth(checks, settings, design, cells)
    print(f"{checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
