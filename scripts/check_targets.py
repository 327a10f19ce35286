#!/usr/bin/env python3
# ============================================================================
# check_targets.py : targets on the layouts of both levels
# ============================================================================
"""Targets of both levels that sign-off does not measure."""

import argparse
import os
import re
import subprocess
import sys

from check_clock_layers import PADDED_PIN_COUNT, lef_masters as lef_pin_counts
from check_floorplan import ROOT, level_settings, tcl_list

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
HERE = os.path.dirname(os.path.abspath(__file__))

# The specification starts every partition at 63 % utilization. Each outline
# is held to it, whatever bound its own settings give.
START_UTILIZATION_PCT = 63.0


class Judge:
    def __init__(self):
        self.failed = 0

    def item(self, key, passed, text):
        verdict = "PASS" if passed else "FAIL"
        self.failed += not passed
        print(f"{verdict:5s} {key:30s} {text}")

    def missing(self, key, what):
        self.item(key, False, f"cannot be judged: {what}")


# ---------------------------------------------------------------- layouts
def lef_masters(paths):
    """{master: (width, height, class)} and {site: (width, height)} in microns."""
    masters, sites = {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
        for name, body in re.findall(r"^SITE (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    return masters, sites


def read_layout(path, masters, sites, pins=None):
    """Cell counts by threshold voltage, areas and core of a DEF.

    With pins ({master: (class, signal pin count)}) the placement padding is
    added up too, two row sites for every padded core cell."""
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"no COMPONENTS in {path}")
    layout = {"cells": 0, "slvt": 0, "lvt": 0, "rvt": 0, "cell_area": 0.0, "macro_area": 0.0,
              "tap_area": 0.0, "block_area": 0.0, "padded": 0, "blocks": {}}
    # The core is the bounding box of the rows and the blocks and memories,
    # since a core may have no rows beside or between its blocks.
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for instance, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*)", section.group(1), re.M):
        if master not in masters:
            raise ValueError(f"{master} of {instance} is in no LEF given")
        width, height, kind = masters[master]
        area = width * height
        if kind == "BLOCK":
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if not place:
                raise ValueError(f"{instance} is not placed in {path}")
            bx, by = float(place.group(1)) / scale, float(place.group(2)) / scale
            if place.group(3) in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            x0, y0 = min(x0, bx), min(y0, by)
            x1, y1 = max(x1, bx + width), max(y1, by + height)
            if master.startswith("fake"):
                layout["macro_area"] += area
            else:
                layout["blocks"][instance] = master
                layout["block_area"] += area
            continue
        if PHYSICAL.match(master):
            if master.startswith("TAPCELL"):
                layout["tap_area"] += area
            continue
        layout["cells"] += 1
        layout["cell_area"] += area
        if pins is not None:
            kind, signal = pins[master]
            layout["padded"] += kind == "CORE" and signal >= PADDED_PIN_COUNT
        flavour = master.rsplit("_", 1)[-1]
        layout[{"SL": "slvt", "L": "lvt", "R": "rvt"}.get(flavour, "rvt")] += 1

    row_sites = set()
    for site, x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site_w, site_h = sites[site]
        row_sites.add(site)
        x, y = float(x) / scale, float(y) / scale
        x0, y0 = min(x0, x), min(y0, y)
        x1 = max(x1, x + int(count_x) * max(float(step_x) / scale, site_w))
        y1 = max(y1, y + int(count_y) * max(float(step_y) / scale, site_h))
    if x1 <= x0:
        raise ValueError(f"no rows in {path}")
    layout["core"] = (x1 - x0, y1 - y0)
    layout["core_area"] = (x1 - x0) * (y1 - y0)
    if pins is not None:
        if len(row_sites) != 1:
            raise ValueError(f"rows of {len(row_sites)} sites in {path}, padding needs one")
        site_w, site_h = sites[row_sites.pop()]
        layout["pad_area"] = 2 * site_w * site_h * layout["padded"]
    return layout


# ---------------------------------------------------------------- utilization
def utilization(layout):
    """Percent of the core under cells, padding, taps and end cells, memories and blocks."""
    used = (layout["cell_area"] + layout["pad_area"] + layout["tap_area"] + layout["macro_area"]
            + layout["block_area"])
    return 100.0 * used / layout["core_area"]


def utilization_bound(outline):
    """UTILIZATION_BOUND and CORE_UTILIZATION of beam_pair in the given outline."""
    # The trial file is left out so that a trial cannot move the bound of its outline.
    os.environ.pop("OUTLINE_TRIAL", None)
    if outline:
        os.environ["OUTLINE"] = outline
    else:
        os.environ.pop("OUTLINE", None)
    settings = level_settings("beam_pair")
    words = tcl_list(settings.get("UTILIZATION_BOUND", ""))
    if len(words) != 2 or words[0] not in ("max", "min"):
        raise ValueError(f"UTILIZATION_BOUND is '{settings.get('UTILIZATION_BOUND', '')}', "
                         "not {max FRACTION} or {min FRACTION}")
    bound = float(words[1])
    if not 0.0 < bound <= 1.0:
        raise ValueError(f"UTILIZATION_BOUND {bound} is not a fraction")
    return words[0], 100.0 * bound, settings.get("CORE_UTILIZATION", "unset")


def area_terms(layout):
    return (f"cells {layout['cell_area']:,.1f}, padding {layout['pad_area']:,.1f} "
            f"({layout['padded']:,} cells), taps {layout['tap_area']:,.1f}, macros {layout['macro_area']:,.1f}")


# ---------------------------------------------------------------- clock reports
def read_tsv(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]


def worst_arrival(rows, column, keep):
    values = [(float(row[column]), row["pin"]) for row in rows if keep(row)]
    if not values:
        raise ValueError("no pin in the report")
    return max(values), len(values)


# ---------------------------------------------------------------- rule reports
def run_report(command):
    done = subprocess.run(command, capture_output=True, text=True)
    return done.returncode, (done.stdout + done.stderr).strip().splitlines()


def judge_utilization(judge, args, masters, sites):
    """The partition's utilization by the floorplan's measure, against the
    specification's 63 % and against the bound of its outline's settings."""
    # The floorplan's measure, on which the outline was sized: the scan swap
    # and the taps are in the floorplan DEF, and no buffer is yet.
    pins = lef_pin_counts(args.lef)
    outline = args.outline or "released"
    try:
        sense, bound, target = utilization_bound(args.outline)
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        sense = None
        detail = getattr(error, "stderr", "") or ""
        print(f"      {outline} outline settings: {error} {detail.strip()}".rstrip())
    try:
        plan = read_layout(args.partition_floorplan, masters, sites, pins)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        plan = None
        print(f"      partition floorplan: {error}")
    if not plan:
        judge.missing("partition_utilization", args.partition_floorplan)
        judge.missing("partition_utilization_outline", args.partition_floorplan)
        return
    value = utilization(plan)
    where = (f"{value:.2f} % of {plan['core'][0]:.3f} x {plan['core'][1]:.3f} um ({area_terms(plan)} um2 "
             f"at the floorplan; one layout for all six)")
    judge.item("partition_utilization", value <= START_UTILIZATION_PCT,
               f"{where} against the specification's start at {START_UTILIZATION_PCT:.0f} % ({outline} outline)")
    if sense:
        held = value <= bound if sense == "max" else value >= bound
        judge.item("partition_utilization_outline", held,
                   f"{value:.2f} % against {sense} {bound:.0f} % ({outline} outline, CORE_UTILIZATION {target})")
    else:
        judge.missing("partition_utilization_outline", f"no bound in the {outline} outline's settings")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition-def")
    parser.add_argument("--top-def")
    parser.add_argument("--partition-floorplan", required=True, help="partition DEF of the floorplan stage")
    parser.add_argument("--top-floorplan", help="top DEF of the floorplan stage")
    parser.add_argument("--utilization-only", action="store_true",
                        help="judge only the partition's utilization, from its floorplan")
    parser.add_argument("--outline", default=os.environ.get("OUTLINE") or None,
                        help="derivative outline whose settings give the utilization bound")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell, macro and partition LEF")
    parser.add_argument("--flat-clock", help="folder of the flat runs' clock_CORNER.tsv")
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    parser.add_argument("--max-insertion-ps", type=float, default=650.0)
    parser.add_argument("--partition-budget-ps", type=float, default=350.0)
    parser.add_argument("--top-budget-ps", type=float, default=250.0)
    parser.add_argument("--partition-layers", default="M5,M6")
    parser.add_argument("--top-layers", default="M6,M7")
    args = parser.parse_args()
    if not args.utilization_only:
        for option in ("partition_def", "top_def", "top_floorplan", "flat_clock"):
            if getattr(args, option) is None:
                parser.error(f"--{option.replace('_', '-')} is required without --utilization-only")
    judge = Judge()
    masters, sites = lef_masters(args.lef)
    if args.utilization_only:
        judge_utilization(judge, args, masters, sites)
        sys.exit(1 if judge.failed else 0)

    # ------------------------------------------------------------ threshold voltage share
    layouts = {}
    for level, path in (("partition", args.partition_def), ("top", args.top_def)):
        try:
            layouts[level] = read_layout(path, masters, sites)
        except (OSError, ValueError, KeyError, AttributeError) as error:
            layouts[level] = None
            print(f"      {level} layout: {error}")
    partition, top = layouts["partition"], layouts["top"]
    if partition and top:
        copies = len(top["blocks"])
        cells = top["cells"] + copies * partition["cells"]
        slvt = top["slvt"] + copies * partition["slvt"]
        share = 100.0 * slvt / cells
        judge.item("slvt_share", share <= args.max_slvt_pct,
                   f"{share:.1f} % of {cells:,} cells against {args.max_slvt_pct:.0f} % "
                   f"(top {100.0 * top['slvt'] / top['cells']:.1f} % of {top['cells']:,}, "
                   f"partition {100.0 * partition['slvt'] / partition['cells']:.1f} % of {partition['cells']:,} "
                   f"x {copies})")
    else:
        alone = ""
        if partition:
            alone = f" (partition alone {100.0 * partition['slvt'] / partition['cells']:.1f} % of {partition['cells']:,})"
        judge.missing("slvt_share", "a final layout is missing or unreadable" + alone)

    # ------------------------------------------------------------ utilization
    judge_utilization(judge, args, masters, sites)
    pins = lef_pin_counts(args.lef)

    try:
        plan = read_layout(args.top_floorplan, masters, sites, pins)
        if not plan["blocks"]:
            raise ValueError(f"no partition block in {args.top_floorplan}")
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"      top floorplan: {error}")
        judge.missing("top_utilization", f"{args.top_floorplan}")
    else:
        value = utilization(plan)
        blocks = len(plan["blocks"])
        judge.item("top_utilization", True,
                   f"{value:.2f} % of {plan['core'][0]:.3f} x {plan['core'][1]:.3f} um, reported only "
                   f"(PASS means measured; {area_terms(plan)}, {blocks} partitions "
                   f"{plan['block_area']:,.1f} um2 at the floorplan)")

    # ------------------------------------------------------------ clock insertion
    # Every figure comes from the flat runs, so that the budget of each level
    # and the sum across both are read on the same extraction.
    for corner in args.corners.split(","):
        path = os.path.join(args.flat_clock, f"clock_{corner}.tsv")
        try:
            rows = read_tsv(path)
            pins = {row["pin"].split("/")[0]: float(row["late_ps"]) for row in rows if row["kind"] == "block_pin"}
            (total, total_pin), flops = worst_arrival(rows, "late_ps", lambda row: row["kind"] == "register")
            (top_worst, top_pin), _ = worst_arrival(rows, "late_ps", lambda row: row["kind"] == "block_pin")
            inside = [(float(row["late_ps"]) - pins[row["pin"].split("/")[0]], row["pin"]) for row in rows
                      if row["kind"] in ("register", "memory") and row["pin"].split("/")[0] in pins]
            if not inside:
                raise ValueError("no partition register in the report")
            inner, inner_pin = max(inside)
        except (OSError, ValueError, KeyError) as error:
            for key in ("clock_insertion", "partition_insertion", "top_insertion"):
                judge.missing(f"{key}_{corner}", f"{path}: {error}")
            continue
        judge.item(f"clock_insertion_{corner}", total <= args.max_insertion_ps,
                   f"{total:.1f} ps against {args.max_insertion_ps:.0f} ps, clk to {total_pin} "
                   f"(worst of {flops:,} flops)")
        judge.item(f"partition_insertion_{corner}", inner <= args.partition_budget_ps,
                   f"{inner:.1f} ps against {args.partition_budget_ps:.0f} ps, partition clk to {inner_pin}")
        judge.item(f"top_insertion_{corner}", top_worst <= args.top_budget_ps,
                   f"{top_worst:.1f} ps against {args.top_budget_ps:.0f} ps, clk to {top_pin} "
                   f"(worst of {len(pins)} partition pins)")

    # ------------------------------------------------------------ rule reports
    tech = [path for path in args.lef if "tech" in os.path.basename(path)]
    for key, path, layers in (("clock_layers_partition", args.partition_def, args.partition_layers),
                              ("clock_layers_top", args.top_def, args.top_layers)):
        if not os.path.exists(path):
            judge.missing(key, f"{path} is missing")
            continue
        code, lines = run_report([sys.executable, os.path.join(HERE, "check_clock_layers.py"), path,
                                  *[word for lef in args.lef for word in ("--lef", lef)], "--layers", layers])
        verdict = [line for line in lines if line.startswith("clock layers: PASS") or "FAIL" in line]
        trunk = [line for line in lines if "trunk nets" in line]
        if code == 0 and verdict and "PASS" in verdict[0]:
            judge.item(key, True, f"0 trunk shapes off {layers}; {trunk[0][14:] if trunk else ''}")
        else:
            judge.item(key, False, (verdict[0][14:] if verdict else (lines[-1] if lines else "no report")))

    key = "reserved_tracks"
    if not os.path.exists(args.top_def):
        judge.missing(key, f"{args.top_def} is missing")
    else:
        code, lines = run_report([sys.executable, os.path.join(HERE, "check_reserved_tracks.py"), args.top_def,
                                  *[word for lef in tech for word in ("--lef", lef)]])
        found = [re.match(r"(\d+) M7 shapes on reserved tracks", line) for line in lines]
        found = [match for match in found if match]
        total = [line for line in lines if "reserved M7 tracks" in line]
        if found and code in (0, 1):
            count = int(found[-1].group(1))
            judge.item(key, code == 0 and count == 0, f"{count} M7 shapes on reserved tracks; {total[0] if total else ''}")
        else:
            judge.item(key, False, lines[-1] if lines else "no report")

    sys.exit(1 if judge.failed else 0)


if __name__ == "__main__":
    main()
