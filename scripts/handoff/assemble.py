#!/usr/bin/env python3
# ============================================================================
# assemble.py : hand-off folder of both levels with its manifest
# ============================================================================
"""Gathers the hand-off files of downlink_synth and beam_pair into one folder.

The finished layouts, the partition's views and the sign-off parasitics are
copied as they stand. The top's abstract, its timing views with corrected
clock-to-output arcs, its port constraints for each corner and the folder's
manifest are written here, and the top's GDS is
checked to hold the partition's layout in all six places.
"""

import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

TOP = "downlink_synth"
PARTITION = "beam_pair"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
HERE = Path(__file__).resolve().parent


def run(*command):
    result = subprocess.run([sys.executable, *map(str, command)], capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode:
        sys.exit(f"{Path(str(command[0])).name} failed:\n{result.stderr}")


def check_merged_gds(top_gds, partition_gds, copies):
    """The top's partition cell must be the partition's own layout, placed `copies` times."""
    import klayout.db as db

    partition = db.Layout()
    partition.read(str(partition_gds))
    reference = partition.cell(PARTITION)
    top = db.Layout()
    top.read(str(top_gds))
    cell = top.cell(PARTITION)
    if reference is None or cell is None:
        sys.exit(f"no {PARTITION} cell in {partition_gds if reference is None else top_gds}")
    placed = sum(1 for instance in top.cell(TOP).each_inst() if instance.cell.name == PARTITION)
    wanted = (reference.child_instances(), reference.bbox().to_s())
    found = (cell.child_instances(), cell.bbox().to_s())
    if placed != copies or found != wanted or cell.child_instances() == 0:
        sys.exit(f"{top_gds}: {placed} copies of {PARTITION} with {found[0]} instances and box {found[1]}, "
                 f"expected {copies} with {wanted[0]} and {wanted[1]}")
    print(f"{top_gds.name}: {placed} copies of {PARTITION}, each {found[0]} instances, box {found[1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, type=Path, help="build folder with the finished layouts")
    parser.add_argument("--work", required=True, type=Path, help="folder with the views and physical netlists")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--driving-cell", required=True)
    parser.add_argument("--copies", type=int, default=6)
    parser.add_argument("-o", "--output", required=True, type=Path)
    args = parser.parse_args()

    build, work, out = args.build, args.work, args.output
    sources = {
        f"gds/{TOP}.gds":                (build / TOP / "final.gds", "layout of the top, six partitions merged"),
        f"gds/{PARTITION}.gds":          (build / PARTITION / "final.gds", "layout of the partition"),
        f"lef/{PARTITION}.lef":          (build / PARTITION / "views/abstract.lef", "abstract of the partition"),
        f"netlist/{TOP}.v":              (build / TOP / "final.v", "final netlist of the top, no fill or taps"),
        f"netlist/{PARTITION}.v":        (build / PARTITION / "final.v", "final netlist of the partition, no fill or taps"),
        f"netlist/{TOP}.phys.v":         (work / "netlist" / f"{TOP}.phys.v", "physical netlist of the top, fill, taps and supplies"),
        f"netlist/{PARTITION}.phys.v":   (work / "netlist" / f"{PARTITION}.phys.v",
                                          "physical netlist of the partition, fill, taps and supplies"),
        f"db/{TOP}.odb":                 (build / TOP / "final.odb", "routed database of the top"),
        f"db/{PARTITION}.odb":           (build / PARTITION / "final.odb", "routed database of the partition"),
        f"def/{TOP}.def":                (build / TOP / "final.def", "routed DEF of the top, as sign-off reads it"),
        f"def/{PARTITION}.def":          (build / PARTITION / "final.def", "routed DEF of the partition, as sign-off reads it"),
    }
    for corner in CORNERS:
        sources[f"lib/{PARTITION}_{corner}.lib"] = (build / PARTITION / "views" / f"{corner}.lib",
                                                    f"timing view of the partition, func mode, {corner}")
        for level in (TOP, PARTITION):
            sources[f"spef/{level}_{corner}.spef"] = (build / "signoff" / level / "parasitics" / f"{corner}.spef",
                                                      f"parasitics of the {'top' if level == TOP else 'partition'}, "
                                                      f"{corner}, extracted by the sign-off run")
    for level in (TOP, PARTITION):
        for mode in MODES:
            sources[f"sdc/{level}_{mode}.sdc"] = (Path("constraints") / level / f"{mode}.sdc",
                                                  f"constraints of the {'top' if level == TOP else 'partition'}, "
                                                  f"{mode} mode")
    missing = [str(path) for path, _ in sources.values() if not path.is_file()]
    if missing:
        sys.exit("missing: " + " ".join(missing))

    if out.exists():
        shutil.rmtree(out)
    for folder in ("gds", "lef", "lib", "netlist", "spef", "sdc", "db", "def"):
        (out / folder).mkdir(parents=True)

    # Merged layout
    check_merged_gds(build / TOP / "final.gds", build / PARTITION / "final.gds", args.copies)

    # Top abstract
    contents = {name: content for name, (_, content) in sources.items()}
    run(HERE / "write_abstract.py", build / TOP / "final.def", "--tech-lef", args.tech_lef,
        "--config", f"flow/{TOP}/config.tcl", "--report", work / "reserved_tracks.tsv",
        "-o", out / "lef" / f"{TOP}.lef")
    contents[f"lef/{TOP}.lef"] = "abstract of the top, reserved M7 tracks open"

    # Top timing views
    for corner in CORNERS:
        name = f"lib/{TOP}_{corner}.lib"
        run(HERE.parent.parent / "flow" / "common" / "correct_view.py", work / "views" / f"{TOP}_{corner}.lib",
            "--launch", work / "views" / f"launch_{corner}.tsv",
            "--clock-arrival", work / "views" / f"clock_{corner}.tsv", "-o", out / name)
        contents[name] = f"timing view of the top, func mode, {corner}"

    # Port constraints of the views
    for corner in CORNERS:
        name = f"sdc/{TOP}_boundary_{corner}.sdc"
        run(HERE / "boundary_sdc.py", work / "views" / f"effective_{corner}.sdc",
            "--clock-arrival", work / "views" / f"clock_{corner}.tsv", "--corner", corner,
            "--driving-cell", args.driving_cell, "-o", out / name)
        contents[name] = f"port constraints under which the top's {corner} view stands in for it"

    for name, (path, _) in sources.items():
        shutil.copyfile(path, out / name)

    # Manifest
    with open(out / "MANIFEST.tsv", "w") as handle:
        handle.write("file\tbytes\tsha256\tcontent\n")
        for name in sorted(contents):
            digest = hashlib.sha256()
            with open(out / name, "rb") as data:
                for block in iter(lambda: data.read(1 << 20), b""):
                    digest.update(block)
            handle.write(f"{name}\t{(out / name).stat().st_size}\t{digest.hexdigest()}\t{contents[name]}\n")
    print(f"{out}: {len(contents)} files in MANIFEST.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
