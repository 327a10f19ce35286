#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of the release 1.2 sources
# ============================================================================
"""Write the design description of a patched source copy from design.json."""

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description of release 1.1")
    parser.add_argument("--source", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--run", action="append", default=[], help="bench run to add, as test=NAME")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    source = pathlib.PurePosixPath(args.source)

    def moved(path):
        if not path.startswith(("rtl/", "tb/")):
            raise SystemExit(f"eco_design: {path} is outside rtl/ and tb/")
        return str(source / path)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    for run in args.run:
        entry = f"+{run}"
        if entry in design["bench"]["plusargs"]:
            raise SystemExit(f"eco_design: run {run} is already in the bench")
        design["bench"]["plusargs"].append(entry)

    pathlib.Path(args.output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
