#!/usr/bin/env python3
# ============================================================================
# compare_views.py : released timing view against the block's own timing
# ============================================================================
"""Compares port timing of a released view with the block's own timing.

Each corner has two tables from scripts/handoff/port_timing.tcl: the final
layout with its constraints and parasitics (block_CORNER.tsv and .clock),
and the released abstract and timing view in a one-instance wrapper
(view_CORNER.tsv and .latency). For every port and for setup and hold, the
arrival and required times must agree within the tolerance, and a port must
be constrained in both or in neither. The view's early and late clock
latency of a rising edge must match the mean arrival at the layout's own
registers within its own tolerance. One table is printed, and the exit
status is 1 on any difference beyond a tolerance or on a table that cannot
be read.
"""

import argparse
import fnmatch
import sys
from pathlib import Path

SIDES = {"max": "setup", "min": "hold"}


def read_ports(path):
    """{(port, side): (direction, arrival, required)}; None times when unconstrained."""
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["port", "direction", "side"]:
        raise ValueError(f"{path}: not a port timing table")
    for number, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        if len(words) != 6 or words[2] not in SIDES:
            raise ValueError(f"{path}:{number}: unreadable line: {line}")
        port, direction, side, arrival, required, slack = words
        if slack == "clock":
            continue
        if slack == "unconstrained":
            rows[(port, side)] = (direction, None, None)
        else:
            rows[(port, side)] = (direction, float(arrival), float(required))
    if not rows:
        raise ValueError(f"{path}: no ports")
    return rows


def read_latency(path):
    """{(clock, edge): (min, max)} total latency from report_clock_latency."""
    found, clock, edge = {}, None, None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["Clock"]:
            clock = words[1]
        elif len(words) == 3 and words[1] == "->":
            edge = words[0]
        elif words[-1:] == ["latency"] and len(words) == 3 and clock and edge:
            found[(clock, edge)] = (float(words[0]), float(words[1]))
    if not found:
        raise ValueError(f"{path}: no clock latency")
    return found


def read_clock(path):
    """{clock: (registers, mean early, mean late, earliest, latest)} of the layout's own registers."""
    found = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("clock\tregisters"):
        raise ValueError(f"{path}: not a clock arrival table")
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 6:
            raise ValueError(f"{path}: unreadable line: {line}")
        found[words[0]] = (int(words[1]), *map(float, words[2:]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="folder with block_CORNER.tsv, view_CORNER.tsv and their .latency files")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=5.0, help="largest port difference that passes")
    parser.add_argument("--latency-tolerance-ps", type=float, default=10.0,
                        help="largest clock latency difference that passes")
    parser.add_argument("--port-tolerance", action="append", default=[], metavar="PATTERN=PS",
                        help="another tolerance for the ports that a pattern names")
    parser.add_argument("--exclude", action="append", default=[], metavar="PORT=REASON",
                        help="a port left out of the comparison, with the reason printed")
    args = parser.parse_args()

    special = [(pattern, float(value)) for pattern, value in
               (entry.rsplit("=", 1) for entry in args.port_tolerance)]

    def tolerance(port):
        for pattern, value in special:
            if fnmatch.fnmatchcase(port, pattern):
                return value
        return args.tolerance_ps

    rows, failed = [], False
    for corner in args.corner:
        folder = Path(args.folder)
        try:
            block = read_ports(folder / f"block_{corner}.tsv")
            view = read_ports(folder / f"view_{corner}.tsv")
            block_clock = read_clock(folder / f"block_{corner}.clock")
            view_latency = read_latency(folder / f"view_{corner}.latency")
        except (OSError, ValueError) as error:
            print(f"{corner}: {error}")
            failed = True
            continue

        # Ports
        excluded = dict(entry.split("=", 1) for entry in args.exclude)
        for port, reason in sorted(excluded.items()):
            if not any(key[0] == port for key in block):
                rows.append((corner, "excluded port not found", port, "", "", "", "FAIL"))
                failed = True
                continue
            rows.append((corner, "not compared", port, "", "", "", reason))
        block = {key: value for key, value in block.items() if key[0] not in excluded}
        view = {key: value for key, value in view.items() if key[0] not in excluded}
        missing = sorted(set(block) ^ set(view))
        for port, side in missing:
            rows.append((corner, f"port {'in view only' if (port, side) in view else 'in block only'}",
                         f"{port} ({SIDES[side]})", "", "", "", "FAIL"))
        worst = {}
        over, mismatch = 0, 0
        for key in sorted(set(block) & set(view)):
            port, side = key
            direction, block_arrival, block_required = block[key]
            _, view_arrival, view_required = view[key]
            if (block_arrival is None) != (view_arrival is None):
                mismatch += 1
                state = "constrained in block only" if view_arrival is None else "constrained in view only"
                rows.append((corner, state, f"{port} ({SIDES[side]})", "", "", "", "FAIL"))
                continue
            if block_arrival is None:
                continue
            port_over = False
            for kind, block_time, view_time in (("arrival", block_arrival, view_arrival),
                                                ("required", block_required, view_required)):
                difference = view_time - block_time
                group = (direction, SIDES[side], kind)
                margin = abs(difference) - tolerance(port)
                if group not in worst or margin > worst[group][4]:
                    worst[group] = (port, block_time, view_time, difference, margin)
                port_over |= margin > 0
            over += port_over
        for (direction, side, kind), (port, block_time, view_time, difference, margin) in sorted(worst.items()):
            verdict = "FAIL" if margin > 0 else "pass"
            rows.append((corner, f"{direction} {kind} ({side})", port, f"{block_time:.2f}",
                         f"{view_time:.2f}", f"{difference:+.2f}", verdict))
        compared = sum(1 for key in set(block) & set(view) if block[key][1] is not None)
        unconstrained = sum(1 for key in set(block) & set(view) if block[key][1] is None and view[key][1] is None)
        verdict = "FAIL" if over or mismatch or missing else "pass"
        rows.append((corner, "ports beyond tolerance", f"{over} of {compared} compared, {unconstrained} unconstrained",
                     "", "", "", verdict))
        failed |= verdict == "FAIL"

        # Clock latency
        # The view holds one early and one late latency a clock, which stand
        # for the mean arrival at the level's registers; the spread between
        # the earliest and latest register is not in it.
        for clock in sorted(block_clock):
            registers, mean_early, mean_late, earliest, latest = block_clock[clock]
            if (clock, "rise") not in view_latency:
                rows.append((corner, f"clock latency {clock}", "missing in view", "", "", "", "FAIL"))
                failed = True
                continue
            for bound, block_time, view_time in (("early", mean_early, view_latency[(clock, "rise")][0]),
                                                 ("late", mean_late, view_latency[(clock, "rise")][1])):
                difference = view_time - block_time
                verdict = "FAIL" if abs(difference) > args.latency_tolerance_ps else "pass"
                failed |= verdict == "FAIL"
                rows.append((corner, f"clock latency {clock} {bound}", f"mean of {registers} registers",
                             f"{block_time:.2f}", f"{view_time:.2f}", f"{difference:+.2f}", verdict))
            rows.append((corner, f"clock latency {clock} spread", "earliest to latest register",
                         f"{earliest:.2f}-{latest:.2f}", "", "", "not in view"))

    # Table
    header = ("corner", "check", "port", "block_ps", "view_ps", "diff_ps", "result")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    print(f"tolerance: {args.tolerance_ps:g} ps a port"
          + "".join(f", {value:g} ps on {pattern}" for pattern, value in special)
          + f", {args.latency_tolerance_ps:g} ps clock latency; each row shows the port nearest its tolerance")
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print("VIEWS " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
