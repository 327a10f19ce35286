#!/usr/bin/env python3
# ============================================================================
# check_flat_timing.py : setup and hold of the flat hierarchy
# ============================================================================
"""Setup and hold of the flat runs, one line per mode and corner."""

import argparse
import os
import re
import sys

# scene names of the layout flow for each mode and corner
FLOW_SCENES = {("func", "SS"): "slow", ("func", "FF"): "fast", ("shift", "SS"): "shift_slow",
               ("shift", "FF"): "shift_fast"}


def read_table(path):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    header = lines[0]
    return [dict(zip(header, row)) for row in lines[1:]]


# relative and absolute tolerance on a joined net's wire capacitance (fF)
JOIN_TOLERANCE = (0.001, 0.005)


def read_spef(path, cache={}):
    """Total capacitance (fF) of each section, by its ports and by the
    instance pins that it reaches."""
    if path in cache:
        return cache[path]
    names, by_port, by_pin = {}, {}, {}
    scale = 1000.0
    section = None
    net, total = None, 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                section = "conn"
                net = fields[1]
                total = float(fields[2]) * scale
            elif section and line.startswith("*CAP"):
                section = None
            elif section == "conn" and line.startswith("*P "):
                by_port[unescape(line.split()[1])] = total
            elif section == "conn" and line.startswith("*I "):
                node = line.split()[1]
                instance, _, pin = node.rpartition(":")
                instance = names.get(instance, instance)
                by_pin[f"{unescape(instance)}/{unescape(pin)}"] = (net, total)
            elif line.startswith("*") and line[1:2].isdigit() and section is None:
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
    cache[path] = (by_port, by_pin)
    return cache[path]


def unescape(name):
    return name.replace("\\", "")


def read_annotation(path):
    """Per-level coverage rows and the drivers behind each fault."""
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    found = dict(re.findall(r"(unannotated|partial) (\d+)", lines[0])) if lines else {}
    if set(found) != {"unannotated", "partial"}:
        raise ValueError("report_parasitic_annotation gave no counts")
    header = lines[1].split()
    rows = [dict(zip(header, line.split())) for line in lines[2:] if line and line.split()[0] not in
            ("unannotated", "partial")]
    faults = [line for line in lines[2:] if line.split()[:1] in (["unannotated"], ["partial"])]
    return rows, faults


def check_joins(path):
    """Nets that cross a partition pin whose wire capacitance is not the sum
    of the top's section and the partition's port sections."""
    spefs = {}
    groups = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("# "):
                key, value = line[2:].split(None, 1)
                spefs[key] = value.strip()
            elif line.strip():
                net, wire, pins = line.rstrip("\n").split("\t")
                groups.append((net, float(wire), pins.split()))
    if groups and set(spefs) != {"top_spef", "block_spef"}:
        raise ValueError("joins file names no SPEF files")
    if not groups:
        return {}, []
    ports, _ = read_spef(spefs["block_spef"])
    _, top_pins = read_spef(spefs["top_spef"])
    wrong = {}
    notes = []
    for net, wire, pins in groups:
        if net == "-":
            continue
        sections = {top_pins[pin] for pin in pins if pin in top_pins}
        expected = sum(total for _, total in sections)
        missing = [pin for pin in pins if pin not in top_pins]
        ports_missing = [pin for pin in pins if unescape(pin.split("/", 1)[1]) not in ports]
        for pin in pins:
            expected += ports.get(unescape(pin.split("/", 1)[1]), 0.0)
        off = abs(wire - expected) > max(JOIN_TOLERANCE[0] * expected, JOIN_TOLERANCE[1])
        if missing or ports_missing or len(sections) != 1 or off:
            for pin in pins:
                level = pin.split("/", 1)[0]
                wrong[level] = wrong.get(level, 0) + 1
            notes.append(f"{net}: {wire:.4f} fF timed, {expected:.4f} fF in the files"
                         + (f", {len(missing)} pins without a top section" if missing else "")
                         + (f", {len(ports_missing)} pins without a port section" if ports_missing else ""))
    return wrong, notes


def annotation_lines(folder, mode, corner):
    """Verdict lines on the annotation of one run, and the number failed."""
    name = f"{mode}_{corner}"
    lines, failed = [], 0
    try:
        rows, faults = read_annotation(os.path.join(folder, f"{name}.annotation"))
        wrong, notes = check_joins(os.path.join(folder, f"{name}.joins"))
    except (OSError, ValueError, KeyError, IndexError) as error:
        return [f"FAIL  annotation_{name:17s} unreadable annotation report ({error})"], 1
    if not rows:
        return [f"FAIL  annotation_{name:17s} no level in the annotation report"], 1
    for row in rows:
        level = row["level"]
        bad = int(row["unannotated"]) + int(row["partial"]) + wrong.get(level, 0)
        verdict = "FAIL" if bad else "PASS"
        failed += bool(bad)
        lines.append(f"{verdict:5s} annotation_{name}_{level:8s} {int(row['drivers']):8,d} nets, "
                     f"{int(row['annotated']):8,d} annotated, {int(row['unannotated'])} not, "
                     f"{int(row['partial']) + wrong.get(level, 0)} joined wrongly, "
                     f"{int(row['dangling'])} without load or wire")
    lines += [f"      {fault}" for fault in faults[:10]]
    lines += [f"      {note}" for note in notes[:10]]
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="results of the flat runs")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--level-scenes", help="the top's own final.scenes, for comparison")
    args = parser.parse_args()

    level = {}
    if args.level_scenes and os.path.exists(args.level_scenes):
        level = {row["scene"]: row for row in read_table(args.level_scenes)}

    failed = 0
    print(f"{'':5s} {'item':24s} {'wns_ps':>9s} {'tns_ps':>12s} {'hold_ps':>9s} {'hold_tns_ps':>12s}   top alone")
    for mode in args.modes.split(","):
        for corner in args.corners.split(","):
            key = f"flat_timing_{mode}_{corner}"
            path = os.path.join(args.folder, f"{mode}_{corner}.slack")
            if not os.path.exists(path):
                print(f"FAIL  {key:24s} no result {path}")
                failed += 1
                continue
            try:
                row = read_table(path)[0]
                figures = [float(row[name]) for name in ("wns_ps", "tns_ps", "hold_ps", "hold_tns_ps")]
            except (IndexError, KeyError, ValueError):
                print(f"FAIL  {key:24s} unreadable result {path}")
                failed += 1
                continue
            wns, tns, hold, hold_tns = figures
            alone = level.get(FLOW_SCENES[(mode, corner)])
            beside = f"   {float(alone['wns_ps']):9.1f} {float(alone['hold_ps']):9.1f}" if alone else "   not timed"
            verdict = "PASS" if wns >= 0 and hold >= 0 else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict:5s} {key:24s} {wns:9.1f} {tns:12.1f} {hold:9.1f} {hold_tns:12.1f}{beside}")
            lines, count = annotation_lines(args.folder, mode, corner)
            failed += count
            print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
