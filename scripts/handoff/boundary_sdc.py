#!/usr/bin/env python3
# ============================================================================
# boundary_sdc.py : port constraints of a timing view, one corner
# ============================================================================
"""Writes the constraints under which a level's timing view stands in for it.

The input is the level's own constraints as the timer held them when the
view was written, and the clock arrival at each budget's reference register.
A port budget that counts from a register's clock arrival becomes a plain
delay from the clock at the block's pin: the register's late arrival for a
maximum delay and its early arrival for a minimum delay, added to an input's
delay and taken off an output's. Derates are
left out, because the view's arcs already hold them, and the driving cell
that the view leaves out is put back on every input.
"""

import argparse
import re
import sys


def arrivals(path):
    """{pin: (early, late)} of the reference registers, in ps."""
    found = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if len(words) == 5 and words[1] == "reference":
            found[words[2]] = (float(words[3]), float(words[4]))
    if not found:
        sys.exit(f"no reference register in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("constraints", help="constraints written by the timer with the view")
    parser.add_argument("--clock-arrival", required=True, help="clock_CORNER.tsv of the same session")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--driving-cell", required=True, help="LIB_CELL/PIN on every input")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    reference = arrivals(args.clock_arrival)
    text = open(args.constraints).read()
    text = re.sub(r"\\\n\s*", " ", text)

    lines, changed = [], 0
    for line in text.splitlines():
        if line.startswith("#") or not line.strip():
            continue
        if line.startswith("set_timing_derate"):
            continue
        if line.startswith("current_design"):
            continue
        found = re.match(r"(set_(?:input|output)_delay) (-?[\d.]+) (.*) -reference_pin \[get_pins \{(.+?)\}\] (.*)$", line)
        if found:
            command, value, before, pin, after = found.groups()
            if pin not in reference:
                sys.exit(f"reference pin {pin} has no arrival in {args.clock_arrival}")
            early, late = reference[pin]
            words = f" {before} {after} ".split()
            if ("-max" in words) == ("-min" in words):
                sys.exit(f"a budget without exactly one of -max and -min: {line}")
            # The timer takes the reference's late arrival for a maximum delay
            # and its early arrival for a minimum delay, on inputs and outputs.
            arrival = late if "-max" in words else early
            value = float(value) + (arrival if command == "set_input_delay" else -arrival)
            line = f"{command} {value:.2f} {before} {after}"
            changed += 1
        elif "-reference_pin" in line or "get_pins" in line or "get_cells" in line:
            sys.exit(f"a constraint on an inner object: {line}")
        lines.append(line)

    cell, pin = args.driving_cell.split("/")
    with open(args.output, "w") as handle:
        handle.write(f"# Port constraints of the {args.corner} timing view, written by\n")
        handle.write("# scripts/handoff/boundary_sdc.py from the level's own constraints.\n")
        handle.write("# Port budgets count from the clock at the block's clk pin, with the\n")
        handle.write("# clock arrival at the level's reference registers included.\n")
        handle.write("# The view's arcs hold the 5 % derates, so none are set here.\n\n")
        for line in lines:
            handle.write(line + "\n")
        handle.write(f"\nset_driving_cell -lib_cell {cell} -pin {pin} [all_inputs]\n")
    print(f"{args.output}: {changed} port budgets moved to the block's clock pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
