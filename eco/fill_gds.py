#!/usr/bin/env python3
# ------------------------------------------------------------------
# fill_gds.py
# Release fill kept round the ECO's new wires
# ------------------------------------------------------------------
"""Add release 1.1's fillers to the ECO's streamed GDS, less every filler
that comes within a layer's filler spacing of metal that the ECO added.
Nothing is filled anew. Usage: fill_gds.py RELEASE.gds ECO_MERGED.gds
OUT.gds REPORT"""

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from fill_gds import FILLER, LAYERS, settings  # noqa: E402

DRAWING = 0


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    release_path, merged_path, out_path, report_path = sys.argv[1:]
    top_name = settings()["design_top"]

    release = db.Layout()
    release.read(release_path)
    layout = db.Layout()
    layout.read(merged_path)
    release_top = release.cell(top_name)
    top = layout.cell(top_name)
    if release_top is None or top is None:
        sys.exit(f"fill_gds: no top cell {top_name} in both layouts")
    if release.dbu != layout.dbu:
        sys.exit("fill_gds: the two layouts differ in database unit")

    lines = [f"{'layer':<10} {'fillers':>9} {'removed':>8} {'added metal um2':>16} {'filler um2 before':>18} {'after':>12}"]
    removed_total = 0
    for name, (number, spacing, _, _, _) in LAYERS.items():
        release_layer = release.find_layer(number, DRAWING)
        layer = layout.find_layer(number, DRAWING)
        filler_layer = release.find_layer(number, FILLER)
        if filler_layer is None:
            sys.exit(f"fill_gds: {release_path} has no {name} fillers")

        # Metal that the ECO added, as the flattened layers differ
        before = db.Region(release_top.begin_shapes_rec(release_layer)) if release_layer is not None else db.Region()
        after = db.Region(top.begin_shapes_rec(layer)) if layer is not None else db.Region()
        added = after - before

        fillers = db.Region(release_top.shapes(filler_layer))
        spacing_dbu = int(round(spacing / layout.dbu))
        clash = fillers.interacting(added.sized(spacing_dbu)) if not added.is_empty() else db.Region()
        kept = fillers - clash
        removed = clash.count()
        removed_total += removed
        top.shapes(layout.layer(number, FILLER)).insert(kept)

        lines.append(f"{name:<10} {fillers.count():>9} {removed:>8} {added.area() * layout.dbu ** 2:>16.2f} "
                     f"{fillers.area() * layout.dbu ** 2:>18.1f} {kept.area() * layout.dbu ** 2:>12.1f}")

    layout.write(out_path)
    lines.append(f"fillers removed: {removed_total}")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"fill_gds: {out_path} written")


if __name__ == "__main__":
    main()
