#!/usr/bin/env python3
# ============================================================================
# wrapper.py : one-instance wrapper of a LEF block
# ============================================================================
"""Writes a Verilog module that holds one instance of a block.

Every signal pin of the block's LEF becomes a port of the wrapper of the same
name and direction, tied straight to the pin. Bit pins such as data[3] are
gathered into buses.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    block = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    ports = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\S+)", body).group(1)
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (found.group(1), int(found.group(2))) if found else (name, None)
        kind, indices = ports.setdefault(base, (direction, []))
        if kind != direction:
            sys.exit(f"bus {base} mixes directions")
        if index is not None:
            indices.append(index)
    if not ports:
        sys.exit(f"no signal pins in {args.lef}")

    words = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    declarations, connections = [], []
    for base in sorted(ports):
        direction, indices = ports[base]
        width = f" [{max(indices)}:{min(indices)}]" if indices else ""
        declarations.append(f"  {words[direction]} wire{width} {base}")
        connections.append(f"    .{base}({base})")
    with open(args.output, "w") as handle:
        handle.write(f"// One instance of {block}, written by scripts/handoff/wrapper.py\n")
        handle.write(f"module {block}_wrapper (\n")
        handle.write(",\n".join(declarations) + "\n);\n\n")
        handle.write(f"  {block} {args.instance} (\n")
        handle.write(",\n".join(connections) + "\n  );\n\nendmodule\n")
    print(f"{args.output}: {len(ports)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
