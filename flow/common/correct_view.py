#!/usr/bin/env python3
# ============================================================================
# correct_view.py : clock latency of a view's clock-to-output arcs
# ============================================================================
"""Puts the constraints' timing derates into a view's clock-to-output arcs.

The view writer builds each clock-to-output arc without the timing derates
of the constraints, on the clock path to the launching register as on the
data path from it, so the raw view gives an output early for setup and
late for hold by the derates' share of that path. The view session's table
(flow/common/launch_table.tcl) gives each output's arrival at the level's
operating point with the derates and with none, for setup (max) and hold
(min) and for each edge of the output. The correction adds the difference
to the arcs of that output, side and edge: the late groups for max, the
early ones (which carry an sdf_cond, as the writer marks them) for min,
cell_rise for a rising output and cell_fall for a falling one. A path from
a hardened partition's output takes the partition view's own arcs, whose
derates the top's constraints set to 1, so its difference holds only the
derates of the top's own clock tree and cells.

With --clock-arrival, the clock tree paths of each clock pin are moved so
that at zero slew they give the mean early and late arrival at the level's
own registers, which the port budgets count from (the top's hand-off
views). Without it they stay as written (the partition's views, whose clock
tree paths the top's clock tree is balanced to). Transitions and checks
stay as written.

The layout flow's view correction stage runs this on the partition's views,
and the hand-off on the top's.
"""

import argparse
import re
import sys


def read_launch(path):
    """{(port, side, edge): derated minus underated arrival in ps} from the view session's table."""
    found = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != ["port", "side", "edge", "start", "derated_ps", "plain_ps"]:
        sys.exit(f"{path}: not a table of derated and underated output arrivals")
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 6 or words[1] not in ("max", "min") or words[2] not in ("rise", "fall"):
            sys.exit(f"{path}: cannot read {line!r}")
        port, side, edge, start, derated, plain = words
        found[(port, side, edge)] = float(derated) - float(plain)
    return found


def shift_values(text, amount):
    return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                  lambda match: f"{float(match.group(0)) + amount:.2f}".rstrip("0").rstrip("."), text)


def read_pin_means(path):
    """{clock: (mean early, mean late)} from the pin, in ps, of the view session."""
    found = {}
    for line in open(path).read().splitlines()[1:]:
        words = line.split("\t")
        if len(words) == 5 and words[1] == "pin_mean":
            found[words[0]] = (float(words[3]), float(words[4]))
    if not found:
        sys.exit(f"{path}: no pin_mean rows")
    return found


def tree_shifts(text, means):
    """{(clock pin, kind): shift} that sets each clock tree path at zero slew to the mean arrival."""
    shifts = {}
    for clock, (early, late) in means.items():
        body = re.search(rf'pin\("{re.escape(clock)}"\)\s*\{{(.*?)\n    \}}', text, re.S)
        if not body:
            sys.exit(f"no pin {clock} in the view")
        for kind, mean in (("min", early), ("max", late)):
            match = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(\S+?\)\s*\{{\s*values\(\"([-\d.]+)",
                              body.group(1))
            if not match:
                sys.exit(f"no {kind}_clock_tree_path on {clock}")
            shifts[(clock, kind)] = mean - float(match.group(1))
    return shifts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty")
    parser.add_argument("--launch", required=True, help="launch_CORNER.tsv of the view session")
    parser.add_argument("--clock-arrival", help="clock_CORNER.tsv of the view session; "
                        "without it the clock tree paths stay as written")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    launch = read_launch(args.launch)
    text = open(args.liberty).read()
    trees = tree_shifts(text, read_pin_means(args.clock_arrival)) if args.clock_arrival else {}
    out, pin, group, shift, corrected = [], None, None, None, set()
    in_values = False
    for line in text.splitlines():
        stripped = line.strip()
        found = re.match(r'pin\("(.+)"\)', stripped)
        if found:
            pin = found.group(1)
        if stripped.startswith("timing()"):
            group = {"type": None, "early": False}
            shift = None
        elif group is not None and stripped.startswith("timing_type"):
            group["type"] = stripped.split(":")[1].strip(" ;")
        elif group is not None and stripped.startswith("sdf_cond"):
            group["early"] = True
        elif group is not None and (table := re.match(r"cell_(rise|fall)\(", stripped)):
            side = "min" if group["early"] else "max"
            edge = table.group(1)
            kind = (group["type"] or "").replace("_clock_tree_path", "")
            if (pin, kind) in trees:
                shift = trees[(pin, kind)]
                corrected.add((pin, kind))
            elif group["type"] in ("rising_edge", "falling_edge"):
                if (pin, side, edge) not in launch:
                    sys.exit(f"{args.launch}: no {side} {edge} arrival for the arc of {pin}")
                shift = launch[(pin, side, edge)]
                corrected.add((pin, side, edge))
            else:
                shift = None
        elif re.match(r"(rise|fall)_transition\(", stripped):
            shift = None

        if shift is not None and (stripped.startswith("values(") or in_values):
            line = shift_values(line, shift) if not stripped.startswith("values(") else \
                line.replace(stripped, "values(" + shift_values(stripped[len("values("):], shift))
            in_values = not stripped.endswith(");")
        out.append(line)

    missing = sorted((set(launch) | set(trees)) - corrected)
    if missing:
        sys.exit(f"no clock-to-output arc for {len(missing)} launch entries, first {missing[0]}")
    what = "Clock-to-output arcs and clock tree paths" if trees else "Clock-to-output arcs"
    out.insert(1, f"/* Generated: {what} corrected by flow/common/correct_view.py. */")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"{args.output}: {len(corrected) - len(trees)} clock-to-output arc tables and "
          f"{len(trees)} clock tree paths corrected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
