#!/usr/bin/env python3
# ------------------------------------------------------------------
# fill_shapes.py
# Metal filler rectangles of a filled GDS
# ------------------------------------------------------------------
"""Write the metal filler shapes (datatype 22) of the top cell of a GDS as
rectangles, one a line: layer name, corners in um and the number of the
filler that the rectangle belongs to.
Usage: fill_shapes.py GDS OUT"""

import subprocess
import sys

import klayout.db as db

FILLER = 22

# Metal layers of the extraction rules that the fill covers, by GDS number
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}


def top_name():
    result = subprocess.run(["tclsh"], input="source flow/settings.tcl\nputs $design_top\n",
                            capture_output=True, text=True, check=True)
    return result.stdout.strip()


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    gds_file, out_file = sys.argv[1:]
    name = top_name()

    layout = db.Layout()
    layout.read(gds_file)
    top = layout.cell(name)
    if top is None:
        sys.exit(f"fill_shapes: no top cell {name} in {gds_file}")
    dbu = layout.dbu

    # Most fillers are boxes. The rest are cut into rectangles, which the
    # layout database takes as special wires.
    counts = {}
    filler = 0
    with open(out_file, "w") as out:
        for layer, number in METALS.items():
            counts[layer] = 0
            index = layout.find_layer(number, FILLER)
            if index is None:
                continue
            for polygon in db.Region(top.begin_shapes_rec(index)).each():
                pieces = [polygon] if polygon.is_box() else polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)
                for piece in pieces:
                    box = piece.bbox()
                    out.write(f"{layer} {box.left * dbu:.3f} {box.bottom * dbu:.3f} "
                              f"{box.right * dbu:.3f} {box.top * dbu:.3f} {filler}\n")
                    counts[layer] += 1
                filler += 1

    for layer, count in counts.items():
        print(f"fill_shapes: {layer:<9} {count:>8} rectangles")
    if not sum(counts.values()):
        sys.exit(f"fill_shapes: no metal filler in {gds_file}")


if __name__ == "__main__":
    main()
