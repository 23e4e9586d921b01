#!/usr/bin/env python3
# ------------------------------------------------------------------
# grid_budget.py
# Static rail drop against tap pitch and stack cuts
# ------------------------------------------------------------------
"""Static drop of the Metal1 rails between via-stack taps, from the cells'
power of a sign-off run and their places in a DEF.

Usage: grid_budget.py --def FINAL.def --power INSTANCES.tsv --lef TECH.lef
                      [--volts 1.2] [--cuts N ...] [--pitch UM ...]
                      [--columns UM ...] [--cell-height 3.78]

Each cell draws its power over volts from the rail on its VDD side and
returns it to the rail on its VSS side. A rail runs along each row edge
over the rows that touch it, and is tapped wherever a tap column crosses
it: at --columns, or every --pitch from the core's west edge, except
where --skip leaves out the column at X over the rails from Y1 to Y2. A
tap is an
ideal supply behind the resistance of its via stack, the cuts of each via
layer from Metal1 to TopMetal1 in parallel. Each rail is solved on a 1 um
ladder. The drop is the largest over all rails of the supply less the rail
voltage, or the rail voltage for ground."""

import argparse
import math
import re
import sys

import numpy as np

STACK = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]


def read_lef(path):
    rpersq = {}
    cut_ohms = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)\s*;", line)
            if match and layer:
                rpersq[layer] = float(match.group(1))
                continue
            match = re.match(r"\s*RESISTANCE\s+([0-9.eE+-]+)\s*;", line)
            if match and layer and layer not in cut_ohms:
                cut_ohms[layer] = float(match.group(1))
            if re.match(r"\s*END\s+" + re.escape(layer or "-") + r"\s*$", line):
                layer = None
    missing = [name for name in ["Metal1"] if name not in rpersq] + [name for name in STACK if name not in cut_ohms]
    if missing:
        sys.exit(f"{path}: no resistance for {', '.join(missing)}")
    return rpersq, cut_ohms


def read_def(path):
    units = None
    rows = []
    cells = {}
    core = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    row = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)")
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                match = row.match(line)
                if not match:
                    sys.exit(f"{path}: unparsed row: {line.strip()}")
                x, y, count, step = (int(value) for value in match.groups())
                rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section == "components" and line.lstrip().startswith("-"):
                match = component.match(line)
                if not match:
                    sys.exit(f"{path}: unparsed component: {line.strip()}")
                name, master, x, y, orient = match.groups()
                cells[name.replace("\\", "")] = (int(x), int(y), orient, master)
    if units is None or not rows or not cells:
        sys.exit(f"{path}: no units, rows or components")
    return units, rows, cells


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            sys.exit(f"{path}: not an instance power table")
        column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0].replace("\\", "")] = float(fields[column])
    if not power:
        sys.exit(f"{path}: no instances")
    return power


def solve_rail(sinks, length, taps, ohms_per_um, tap_ohms):
    """Drop along a rail of nodes 1 um apart with current sinks (A) and
    taps at node indices, each behind tap_ohms; Thomas algorithm."""
    nodes = length
    conductance = 1.0 / ohms_per_um
    diagonal = np.zeros(nodes)
    diagonal[:-1] += conductance
    diagonal[1:] += conductance
    for tap in taps:
        diagonal[tap] += 1.0 / tap_ohms
    off = -conductance
    # G * v = -sinks, with v the drop below the supply negated
    rhs = sinks.copy()
    c_prime = np.zeros(nodes)
    d_prime = np.zeros(nodes)
    c_prime[0] = off / diagonal[0]
    d_prime[0] = rhs[0] / diagonal[0]
    for index in range(1, nodes):
        denominator = diagonal[index] - off * c_prime[index - 1]
        c_prime[index] = off / denominator
        d_prime[index] = (rhs[index] - off * d_prime[index - 1]) / denominator
    drop = np.zeros(nodes)
    drop[-1] = d_prime[-1]
    for index in range(nodes - 2, -1, -1):
        drop[index] = d_prime[index] - c_prime[index] * drop[index + 1]
    return drop


def rails_of(units, rows, cells, power, volts, cell_height):
    """Current sinks of each rail (by edge y in dbu), and its x extent."""
    height = round(cell_height * units)
    spans = {}
    for x1, y, x2 in rows:
        for edge in (y, y + height):
            spans.setdefault(edge, []).append((x1, x2))
    extent = {}
    for edge, pieces in spans.items():
        merged = []
        for x1, x2 in sorted(pieces):
            if merged and x1 <= merged[-1][1]:
                merged[-1] = (merged[-1][0], max(merged[-1][1], x2))
            else:
                merged.append((x1, x2))
        extent[edge] = merged
    sinks = {net: {} for net in ("VDD", "VSS")}
    unplaced = 0
    for name, watts in power.items():
        if name not in cells:
            unplaced += 1
            continue
        x, y, orient, master = cells[name]
        if watts <= 0.0 or master.startswith("RM_"):
            continue
        top, bottom = y + height, y
        vdd, vss = (bottom, top) if orient in ("FS", "S", "MX") else (top, bottom)
        amps = watts / volts
        for net, edge in (("VDD", vdd), ("VSS", vss)):
            if edge not in extent:
                sys.exit(f"cell {name} at y {y} has no rail at {edge}")
            segment = next((index for index, (x1, x2) in enumerate(extent[edge]) if x1 <= x <= x2), None)
            if segment is None:
                sys.exit(f"cell {name} at x {x} lies on no rail segment at y {edge}")
            sinks[net].setdefault((edge, segment), []).append((x, amps))
    if unplaced:
        sys.exit(f"{unplaced} powered instances are not in the DEF")
    return extent, sinks


def worst_drop(extent, sinks, units, taps_x, ohms_per_um, tap_ohms, skips=()):
    """Largest drop of each net with its place, and the largest current
    through one tap and along one rail."""
    worst = {}
    most_tap = 0.0
    most_rail = 0.0
    for net, edges in sinks.items():
        worst[net] = (0.0, None, None)
        for (edge, segment), loads in edges.items():
            x1, x2 = extent[edge][segment]
            length = int(math.ceil((x2 - x1) / units)) + 1
            current = np.zeros(length)
            for x, amps in loads:
                current[min(length - 1, max(0, int((x - x1) / units)))] += amps
            rail_y = edge / units
            kept = [tap for tap in taps_x
                    if not any(abs(tap - x) < 1.0 and y1 <= rail_y <= y2 for x, y1, y2 in skips)]
            taps = sorted({int(round(tap - x1 / units)) for tap in kept if x1 / units <= tap <= x2 / units})
            if not taps:
                sys.exit(f"{net} rail at y {edge / units:.2f} um, x {x1 / units:.2f}-{x2 / units:.2f} um, has no tap")
            along = solve_rail(current, length, taps, ohms_per_um, tap_ohms)
            most_tap = max(most_tap, max(along[tap] for tap in taps) / tap_ohms)
            most_rail = max(most_rail, float(np.abs(np.diff(along)).max()) / ohms_per_um if length > 1 else 0.0)
            drop = along.max()
            if drop > worst[net][0]:
                worst[net] = (drop, x1 / units + int(along.argmax()), edge / units)
    return worst, most_tap, most_rail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--rail-width", type=float, default=0.44)
    parser.add_argument("--cell-height", type=float, default=3.78)
    parser.add_argument("--cuts", type=int, nargs="+", default=[2])
    parser.add_argument("--pitch", type=float, nargs="*", default=[])
    parser.add_argument("--columns", type=float, nargs="*", default=[])
    parser.add_argument("--skip", nargs="*", default=[])
    args = parser.parse_args()
    if not args.pitch and not args.columns:
        sys.exit("give --pitch or --columns")

    try:
        skips = [tuple(float(value) for value in skip.split(":")) for skip in args.skip]
    except ValueError:
        sys.exit(f"--skip takes X:Y1:Y2, not {args.skip}")
    if any(len(skip) != 3 for skip in skips):
        sys.exit(f"--skip takes X:Y1:Y2, not {args.skip}")
    rpersq, cut_ohms = read_lef(args.lef)
    units, rows, cells = read_def(args.def_file)
    power = read_power(args.power)
    extent, sinks = rails_of(units, rows, cells, power, args.volts, args.cell_height)
    ohms_per_um = rpersq["Metal1"] / args.rail_width
    core_x1 = min(x1 for x1, _, _ in rows) / units
    core_x2 = max(x2 for _, _, x2 in rows) / units
    total = sum(amps for edges in sinks["VDD"].values() for _, amps in edges)

    print(f"current {total * 1e3:.2f} mA at {args.volts:.2f} V, Metal1 rail {ohms_per_um:.3f} ohm/um")
    print(f"{'taps':<22} {'cuts':>4} {'stack (ohm)':>11} {'VDD (mV)':>9} {'VSS (mV)':>9} {'worst (%)':>9} {'at x, y (um)':>16} {'tap (uA)':>9} {'rail (uA)':>9}")
    layouts = [(f"pitch {pitch:g} um", list(np.arange(core_x1 + pitch / 2.0, core_x2, pitch))) for pitch in args.pitch]
    if args.columns:
        layouts.append((f"{len(args.columns)} columns{', skips' if skips else ''}", args.columns))
    for label, taps in layouts:
        for cuts in args.cuts:
            tap_ohms = sum(cut_ohms[layer] for layer in STACK) / cuts
            worst, most_tap, most_rail = worst_drop(extent, sinks, units, taps, ohms_per_um, tap_ohms, skips)
            net = max(worst, key=lambda name: worst[name][0])
            largest, x, y = worst[net]
            print(f"{label:<22} {cuts:>4} {tap_ohms:>11.1f} {worst['VDD'][0] * 1e3:>9.3f} "
                  f"{worst['VSS'][0] * 1e3:>9.3f} {100.0 * largest / args.volts:>9.3f} {x:>8.0f} {y:>7.1f} {most_tap * 1e6:>9.1f} {most_rail * 1e6:>9.1f}")


if __name__ == "__main__":
    main()
