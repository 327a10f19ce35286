#!/usr/bin/env python3
# ============================================================================
# compare_boundary_paths.py : the top's view slack against flat slack
# ============================================================================
"""Sets the top's slack, timed through the partitions' views, beside flat
timing's on the same paths, and fails where they differ by more than the
tolerance.

Each run (CORNER_SIDE, such as SS_max for setup at SS or FF_min for hold at
FF) has two tables from scripts/boundary_paths.tcl in the folder: the
view session's worst paths from partition outputs to top registers ("out")
and from top registers to partition inputs ("in"), and the flat session's
slack on each of them. A path that flat timing does not find, a table with
fewer paths of a kind than asked for, or a line that does not parse, fails.
"""

import argparse
import sys
from pathlib import Path

VIEW_HEADER = "kind\tpartition_pin\tregister_pin\tstartpoint\tendpoint\tview_slack_ps"
FLAT_HEADER = "kind\tpartition_pin\tregister_pin\tflat_startpoint\tflat_endpoint\tflat_slack_ps"
KINDS = {"out": "partition output to top register", "in": "top register to partition input"}
SIDES = {"max": "setup", "min": "hold"}


def read_table(path, header):
    lines = path.read_text().splitlines() if path.exists() else []
    if not lines or lines[0] != header:
        raise ValueError(f"{path}: missing or not a path table")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != 6:
            raise ValueError(f"{path}:{number}: {len(words)} fields, not 6")
        rows.append(words)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--run", action="append", required=True, help="CORNER_SIDE, such as SS_max")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--count", type=int, default=20, help="paths of each kind")
    parser.add_argument("--table", type=Path, help="write the table here too")
    args = parser.parse_args()

    lines, failures = [], 0
    lines.append(f"tolerance: {args.tolerance:g} ps; view = the top timed through the partitions' views, "
                 f"flat = both netlists")
    lines.append(f"{'run':8} {'kind':4} {'partition pin':28} {'top register pin':46} "
                 f"{'view_ps':>9} {'flat_ps':>9} {'diff_ps':>8}  result")
    for run in args.run:
        corner, side = run.split("_")
        try:
            view = read_table(args.folder / f"view_{run}.tsv", VIEW_HEADER)
            flat = read_table(args.folder / f"flat_{run}.tsv", FLAT_HEADER)
        except ValueError as error:
            lines.append(f"{run:8} {error}  FAIL")
            failures += 1
            continue
        if len(view) != len(flat):
            lines.append(f"{run:8} {len(view)} view paths, {len(flat)} flat  FAIL")
            failures += 1
            continue
        worst = {}
        for kind in KINDS:
            count = sum(1 for row in view if row[0] == kind)
            if count < args.count:
                lines.append(f"{run:8} {kind:4} {count} paths, {args.count} asked for  FAIL")
                failures += 1
        for v, f in zip(view, flat):
            kind, pin, register = v[:3]
            if f[:3] != v[:3]:
                lines.append(f"{run:8} {kind:4} flat row {f[:3]} does not match view row  FAIL")
                failures += 1
                continue
            if f[5] == "none":
                lines.append(f"{run:8} {kind:4} {pin:28} {register:46} {float(v[5]):9.2f} {'none':>9} "
                             f"{'':>8}  FAIL")
                failures += 1
                continue
            view_slack, flat_slack = float(v[5]), float(f[5])
            diff = view_slack - flat_slack
            ok = abs(diff) <= args.tolerance
            failures += 0 if ok else 1
            lines.append(f"{run:8} {kind:4} {pin:28} {register:46} {view_slack:9.2f} {flat_slack:9.2f} "
                         f"{diff:+8.2f}  {'pass' if ok else 'FAIL'}")
            key = (kind, "pessimistic" if diff < 0 else "optimistic")
            worst[key] = max(worst.get(key, 0.0), abs(diff))
        for kind, text in KINDS.items():
            parts = [f"{direction} by up to {worst[(kind, direction)]:.2f} ps"
                     for direction in ("optimistic", "pessimistic") if (kind, direction) in worst]
            lines.append(f"{run:8} {kind:4} {SIDES[side]} at {corner}, {text}: view {', '.join(parts) or 'no paths'}")
    lines.append(f"BOUNDARY PATHS {'PASS' if failures == 0 else 'FAIL'}"
                 + ("" if failures == 0 else f" ({failures} beyond tolerance or not compared)"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.table:
        args.table.write_text(text)
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
