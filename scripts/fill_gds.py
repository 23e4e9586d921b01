#!/usr/bin/env python3
# ------------------------------------------------------------------
# fill_gds.py
# Tiled metal and active fill of the streamed block
# ------------------------------------------------------------------
"""Add the kit's filler shapes (datatype 22) to the top cell of a streamed
GDS, tile by tile. Usage: fill_gds.py [--threads N] IN.gds OUT.gds"""

import argparse
import multiprocessing
import os
import subprocess
import sys
import tempfile
import time

import klayout.db as db

FILLER = 22
NO_FILL = 23
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)
TILE = 400.0

# Filled layers, in um: GDS number, space to drawn shapes, filler width
# (least, most), space between fillers and space to TRANS, by the rules
# AFil.a1, a, b, c and e, MFil.a1, a2, b, c and d, TM1Fil.a, a1, b, c and d.
# The spaces between fillers are the kit's rule values (AFil.b 1.0 um,
# MFil.b 0.6 um), wider than the manual's 0.42 um. TopMetal1 fillers stop
# at 8 um, 4 um apart, to keep the layer well below TM1.d. GatPoly and
# TopMetal2 are not filled.
# Metal4 and Metal5 keep 1.05 um from drawn shapes, not MFil.c's 0.42 um,
# because they carry the long clock tree and repaired nets. At 0.42 um
# grounded fill took up to 0.59 ns from a setup path of the 150 MHz
# layout. At 1.05 um the extraction rules leave a wire about a third of
# the capacitance that a filler beside it adds, and both layers keep over
# 42% density.
# Metal2 and Metal3 keep 0.80 um. The front end's decimated valid runs
# 550 um on Metal3 through the open rows above the south SRAMs to the
# sample ring, and fill at 0.42 um nearly doubled that wire's capacitance
# and took 0.594 ns from one setup path. At 1.05 um both layers fell to 36% density against the 35%
# of M2.j and M3.j; at 0.80 um they keep 38% and more.
LAYERS = {
    "Activ":     (1,   1.10, (1.0, 5.0),  1.0, 1.00),
    "Metal1":    (8,   0.42, (1.0, 5.0),  0.6, 1.00),
    "Metal2":    (10,  0.80, (1.0, 5.0),  0.6, 1.00),
    "Metal3":    (30,  0.80, (1.0, 5.0),  0.6, 1.00),
    "Metal4":    (50,  1.05, (1.0, 5.0),  0.6, 1.00),
    "Metal5":    (67,  1.05, (1.0, 5.0),  0.6, 1.00),
    "TopMetal1": (126, 3.00, (5.0, 8.0),  4.0, 4.90),
}

# The SRAMs draw nothing on Metal5, which the block routes over them, so
# Metal5 is filled over them too. Kept off them, it reached 32.0% in run
# cl1, under the 35% of M5.j.
OVER_SRAMS = {"Metal5"}

# Front-end shapes of the top cell that Activ:filler keeps clear of, with
# their spacing (AFil.c, AFil.d, AFil.i). Those of the cells lie inside the
# cell outlines, which are kept out at 1.1 um, so Activ:filler never lies
# over a cell.
FRONT_END = [((5, 0), 1.10), ((6, 0), 1.10), ((31, 0), 1.00), ((32, 0), 1.00), ((46, 21), 1.50)]


def settings():
    names = ["design_top", "sram_master"]
    script = "source flow/settings.tcl\n" + "".join(f"puts ${name}\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    values = result.stdout.splitlines()
    if len(values) != len(names):
        sys.exit("fill_gds: flow/settings.tcl did not give every value")
    return dict(zip(names, values))


def layers_of(layout, number, datatypes=None):
    """Layer indexes of a GDS number, its filler left out."""
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype != FILLER and (datatypes is None or info.datatype in datatypes):
            found.append(index)
    return found


def shapes_near(layout, top, indexes, box):
    region = db.Region()
    for index in indexes:
        region.insert(db.Region(top.begin_shapes_rec_touching(index, box)))
    return region


def outlines_near(top, box, names):
    region = db.Region()
    for instance in top.each_touching_inst(box):
        if instance.cell.name in names:
            region.insert(instance.bbox())
    return region


def grid(tile, pitch, side, offset):
    """Filler cells of one tile, each side long, offset from the tile's corner."""
    cells = db.Region()
    for x in range(tile.left + offset, tile.right, pitch):
        for y in range(tile.bottom + offset, tile.top, pitch):
            cells.insert(db.Box(x, y, x + side, y + side))
    return cells


def fill_layer(job):
    """Fill one layer of the whole die; the fillers go to a GDS of their own."""
    source, top_name, sram_master, name, target = job
    number, spacing, (least, most), space, trans_spacing = LAYERS[name]
    start = time.time()
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    dbu = layout.dbu

    def units(um):
        return int(round(um / dbu))

    die = top.bbox()
    children = [layout.cell(index).name for index in top.each_child_cell()]
    srams = {cell for cell in children if cell == sram_master}
    devices = {cell for cell in children if not cell.lower().startswith("via")}
    if not srams:
        raise RuntimeError(f"no {sram_master} placed in {top_name}")

    drawn = layers_of(layout, number)
    blocking = layers_of(layout, number, {NO_FILL})
    if name != "Activ":
        blocking += layers_of(layout, NO_METAL_FILL[0], {NO_METAL_FILL[1]})
    trans = layers_of(layout, TRANS[0], {TRANS[1]})
    filler = layout.layer(number, FILLER)
    if not top.shapes(filler).is_empty():
        raise RuntimeError(f"{top_name} already holds {name} filler")

    # Filler cells on a grid of the die, one filler at most in each, so
    # no filler grows wider than the rule's most
    pitch = units(most + space)
    side = units(most)
    tile_size = max(1, int(TILE / (most + space))) * pitch
    half = units(space) // 2
    inner = db.Region(die.enlarged(-units(spacing), -units(spacing)))

    result = db.Region()
    tiles = 0
    for bottom in range(die.bottom, die.top, tile_size):
        for left in range(die.left, die.right, tile_size):
            tile = db.Box(left, bottom, left + tile_size, bottom + tile_size)
            reach = tile.enlarged(units(spacing + 5.0), units(spacing + 5.0))
            tiles += 1

            # Keep-outs, from shapes up to 5 um beyond their spacing
            keep_out = shapes_near(layout, top, drawn, reach).sized(units(spacing))
            keep_out += shapes_near(layout, top, blocking, reach)
            keep_out += shapes_near(layout, top, trans, reach).sized(units(trans_spacing))
            if name not in OVER_SRAMS:
                keep_out += outlines_near(top, reach, srams).sized(units(spacing))
            if name == "Activ":
                keep_out += outlines_near(top, reach, devices).sized(units(spacing))
                for (layer, datatype), distance in FRONT_END:
                    for index in layers_of(layout, layer, {datatype}):
                        keep_out += db.Region(top.shapes(index)).sized(units(distance))

            # Free area cut into filler cells, slivers removed. A second
            # grid, shifted by half a pitch, takes up what the first one's
            # cuts left; it stays half a space inside the tile, clear of the
            # next tile's fillers.
            width = units(least) // 2
            first = (grid(tile, pitch, side, half) & inner) - keep_out
            first = first.sized(-width).sized(width)
            inside = db.Region(tile.enlarged(-half, -half)) & inner
            second = (grid(tile, pitch, side, half - pitch // 2) & inside) - keep_out - first.sized(units(space))
            result += first + second.sized(-width).sized(width)

    # The opening keeps every filler wide in square measure only, and can
    # leave two fillers of one grid cell a sliver apart. Fillers under the
    # rules' width or space, measured as the decks do, are dropped.
    result.merge()
    narrow = result.width_check(units(least)).polygons(1)
    close = result.space_check(units(space)).polygons(1)
    result = result.not_interacting(narrow + close)

    out = db.Layout()
    out.dbu = dbu
    cell = out.create_cell(top_name)
    cell.shapes(out.layer(number, FILLER)).insert(result)
    out.write(target)
    return name, result.count(), result.area() * dbu * dbu, die.area() * dbu * dbu, tiles, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Tiled fill of a streamed GDS")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    values = settings()

    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.cell(values["design_top"])
    if top is None:
        sys.exit(f"fill_gds: no top cell {values['design_top']} in {arguments.source}")
    print(f"fill_gds: {top.name}, die {top.dbbox()}, layers {', '.join(LAYERS)}")

    # Each layer in a process of its own
    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(arguments.target))) as scratch:
        jobs = [(arguments.source, top.name, values["sram_master"], name, os.path.join(scratch, f"{name}.gds"))
                for name in LAYERS]
        with multiprocessing.Pool(max(1, arguments.threads)) as pool:
            for name, count, area, die_area, tiles, seconds in pool.imap(fill_layer, jobs):
                print(f"fill_gds: {name:<10} {count:>9} fillers {area:>12.1f} um2 "
                      f"{100.0 * area / die_area:6.2f}% of the die, {tiles} tiles, {seconds:6.1f} s")

        # Fillers join the top cell, since no wrapper cell may stand above it
        for _, _, _, name, part in jobs:
            layout.read(part)
        if layout.top_cells() != [top]:
            sys.exit("fill_gds: the fillers did not join the top cell")
    layout.write(arguments.target)
    print(f"fill_gds: {arguments.target} written")


if __name__ == "__main__":
    main()
