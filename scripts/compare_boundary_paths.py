#!/usr/bin/env python3
# ============================================================================
# compare_boundary_paths.py : the top's view slack against flat slack
# ============================================================================
"""Sets the top's slack, timed through the partitions' views, beside flat
timing's on the same paths, and fails where they differ by more than the
tolerance.

Each run (MODE_CORNER_SIDE, such as func_SS_max for setup at SS or
shift_FF_min for hold at FF) has two tables from scripts/boundary_paths.tcl
in the folder: the view session's paths from partition outputs ("out") and
to partition inputs ("in"), and the flat session's slack on each of them.
Where the other end of a path is a top port, the data arrival there is
compared instead of the slack, because the port's budget counts from the
mean clock arrival at the level's registers, which in the flat netlist
include the partitions' registers. A path that flat timing does not find,
a table with fewer paths of a kind than asked for, or a line that does not
parse, fails.
"""

import argparse
import sys
from pathlib import Path

VIEW_HEADER = "kind\tpartition_pin\tregister_pin\tstartpoint\tendpoint\tview_slack_ps\tview_arrival_ps"
FLAT_HEADER = "kind\tpartition_pin\tregister_pin\tflat_startpoint\tflat_endpoint\tflat_slack_ps\tflat_arrival_ps"
KINDS = {"out": "from partition outputs", "in": "to partition inputs"}
SIDES = {"max": "setup", "min": "hold"}


def read_table(path, header):
    lines = path.read_text().splitlines() if path.exists() else []
    if not lines or lines[0] != header:
        raise ValueError(f"{path}: missing or not a path table")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != 7:
            raise ValueError(f"{path}:{number}: {len(words)} fields, not 7")
        rows.append(words)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--run", action="append", required=True,
                        help="MODE_CORNER_SIDE[=COUNT], such as func_SS_max or shift_SS_max=24")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--count", type=int, default=20, help="paths of each kind, unless the run names its own")
    parser.add_argument("--table", type=Path, help="write the table here too")
    args = parser.parse_args()

    lines, failures = [], 0
    lines.append(f"tolerance: {args.tolerance:g} ps; view = the top timed through the partitions' views, "
                 f"flat = both netlists")
    lines.append(f"{'run':14} {'kind':4} {'partition pin':22} {'other end':44} {'compared':8} "
                 f"{'view_ps':>9} {'flat_ps':>9} {'diff_ps':>8}  result")
    for entry in args.run:
        run, _, count = entry.partition("=")
        wanted = int(count) if count else args.count
        mode, corner, side = run.split("_")
        try:
            view = read_table(args.folder / f"view_{run}.tsv", VIEW_HEADER)
            flat = read_table(args.folder / f"flat_{run}.tsv", FLAT_HEADER)
        except ValueError as error:
            lines.append(f"{run:14} {error}  FAIL")
            failures += 1
            continue
        if len(view) != len(flat):
            lines.append(f"{run:14} {len(view)} view paths, {len(flat)} flat  FAIL")
            failures += 1
            continue
        worst = {}
        for kind in KINDS:
            count = sum(1 for row in view if row[0] == kind)
            if count < wanted:
                lines.append(f"{run:14} {kind:4} {count} paths, {wanted} asked for  FAIL")
                failures += 1
        for v, f in zip(view, flat):
            kind, pin, register = v[:3]
            if f[:3] != v[:3]:
                lines.append(f"{run:14} {kind:4} flat row {f[:3]} does not match view row  FAIL")
                failures += 1
                continue
            if f[5] == "none":
                lines.append(f"{run:14} {kind:4} {pin:22} {register:44} {'slack':8} {float(v[5]):9.2f} "
                             f"{'none':>9} {'':>8}  FAIL")
                failures += 1
                continue
            # A top port as the other end: the data arrival, later is worse
            # for setup and earlier for hold, so the sign matches a slack's.
            if "/" not in register:
                compared = "arrival"
                sign = -1 if side == "max" else 1
                view_value, flat_value = float(v[6]), float(f[6])
                diff = sign * (view_value - flat_value)
            else:
                compared = "slack"
                view_value, flat_value = float(v[5]), float(f[5])
                diff = view_value - flat_value
            ok = abs(diff) <= args.tolerance
            failures += 0 if ok else 1
            lines.append(f"{run:14} {kind:4} {pin:22} {register:44} {compared:8} {view_value:9.2f} "
                         f"{flat_value:9.2f} {diff:+8.2f}  {'pass' if ok else 'FAIL'}")
            key = (kind, "pessimistic" if diff < 0 else "optimistic")
            worst[key] = max(worst.get(key, 0.0), abs(diff))
        for kind, text in KINDS.items():
            parts = [f"{direction} by up to {worst[(kind, direction)]:.2f} ps"
                     for direction in ("optimistic", "pessimistic") if (kind, direction) in worst]
            lines.append(f"{run:14} {kind:4} {mode} {SIDES[side]} at {corner}, {text}: "
                         f"view {', '.join(parts) or 'no paths'}")
    lines.append(f"BOUNDARY PATHS {'PASS' if failures == 0 else 'FAIL'}"
                 + ("" if failures == 0 else f" ({failures} beyond tolerance or not compared)"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.table:
        args.table.write_text(text)
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
