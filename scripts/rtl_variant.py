#!/usr/bin/env python3
# ============================================================================
# rtl_variant.py : a copy of rtl/ at another lane count, or with one fault
# ============================================================================
"""Writes a copy of rtl/ into OUT/rtl for a bench build of a variant.

--lanes N sets the package parameter LANES of rtl/common/dls_pkg.sv to N
(the specification accepts 2 to 5; the product uses 4). The design and its
bench take LANES from the package alone, so the copy is the whole variant.

--fault FILE:LINE --old TEXT --new TEXT replaces TEXT by NEW in line LINE of
FILE (a path under rtl/), for a fault that a bench run must see.

The script fails, and writes nothing, when the LANES line is not found
exactly once, when LANES is outside 2 to 5, when a fault's line does not hold
TEXT exactly once or NEW equals TEXT, or when neither --lanes nor --fault is
given. The copy's changed files start with a comment
that names this script.
"""

import argparse
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = Path("rtl/common/dls_pkg.sv")
LANES_LINE = re.compile(r"^(\s*parameter\s+int\s+LANES\s*=\s*)(\d+)(\s*;)", re.M)


def fail(message):
    print(f"rtl_variant: {message}", file=sys.stderr)
    sys.exit(1)


def set_lanes(text, lanes):
    matches = LANES_LINE.findall(text)
    if len(matches) != 1:
        fail(f"{PACKAGE} has {len(matches)} lines that set LANES, not one")
    if not 2 <= lanes <= 5:
        fail(f"LANES = {lanes} is outside the accepted 2 to 5")
    return LANES_LINE.sub(lambda m: f"{m.group(1)}{lanes}{m.group(3)}", text)


def set_fault(text, path, line_number, old, new):
    lines = text.split("\n")
    if not 1 <= line_number <= len(lines):
        fail(f"{path} has no line {line_number}")
    line = lines[line_number - 1]
    if line.count(old) != 1:
        fail(f"{path}:{line_number} holds {old!r} {line.count(old)} times, not once: {line.strip()!r}")
    lines[line_number - 1] = line.replace(old, new)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True, help="folder that receives rtl/")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="source rtl/ folder")
    parser.add_argument("--lanes", type=int, help="LANES of the copy")
    parser.add_argument("--fault", help="FILE:LINE of a fault, FILE under rtl/")
    parser.add_argument("--old", help="text of the fault's line to replace")
    parser.add_argument("--new", help="text that replaces it")
    args = parser.parse_args()

    source = Path(args.rtl)
    if not (source / PACKAGE.relative_to("rtl")).is_file():
        fail(f"{source} holds no {PACKAGE.relative_to('rtl')}")
    changes = {}
    if args.lanes is not None:
        changes[PACKAGE] = set_lanes((source / PACKAGE.relative_to("rtl")).read_text(), args.lanes)
    if args.fault:
        if args.old is None or args.new is None or args.old == args.new:
            fail("--fault needs --old and a different --new")
        name, _, number = args.fault.rpartition(":")
        path = Path(name)
        if path.parts[0] != "rtl" or not number.isdigit():
            fail(f"--fault {args.fault} is not rtl/FILE:LINE")
        if not (source / path.relative_to("rtl")).is_file():
            fail(f"{path} does not exist")
        text = changes.get(path, (source / path.relative_to("rtl")).read_text())
        changes[path] = set_fault(text, path, int(number), args.old, args.new)
    if not changes:
        fail("nothing to change: give --lanes or --fault")

    target = Path(args.out) / "rtl"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    for path, text in changes.items():
        note = (f"// copy written by scripts/rtl_variant.py ({' '.join(sys.argv[1:])}); "
                "the checkout's file is the design\n")
        (target / path.relative_to("rtl")).write_text(note + text)
        print(f"rtl_variant: {target / path.relative_to('rtl')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
