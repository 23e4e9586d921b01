#!/usr/bin/env python3
# ------------------------------------------------------------------
# current_density.py
# Supply currents of the drop analysis against the LEF limits
# ------------------------------------------------------------------
"""Hold the currents of sign-off's static drop analysis to the average DC
current limits (DCCURRENTDENSITY) of the technology LEF.

Usage: current_density.py --ir IR_DIR --def FINAL.def --lef TECH.lef
                          [--macro-lef MACRO.lef ...] [--nets VDD VSS]
                          [--report OUT.rpt]

IR_DIR holds NET.current.csv for each supply net: one row per wire
segment or via of the solver's network, with its current in amperes. A
wire segment is charged to the narrowest supply wire of its layer in the
DEF or of the macros' supply pins, and a via to the via of its cut layer
with the fewest cuts, so each
current is held to the tightest limit that its layer can have. The
limits are in mA per um of width for a metal and mA per cut for a via."""

import argparse
import csv
import re
import sys

CUTS = {
    ("Metal1", "Metal2"): "Via1",
    ("Metal2", "Metal3"): "Via2",
    ("Metal3", "Metal4"): "Via3",
    ("Metal4", "Metal5"): "Via4",
    ("Metal5", "TopMetal1"): "TopVia1",
    ("TopMetal1", "TopMetal2"): "TopVia2",
}


def read_limits(path):
    limits = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
            if match and layer:
                limits[layer] = float(match.group(1))
    if not limits:
        sys.exit(f"{path}: no DCCURRENTDENSITY")
    return limits


def read_supply(path, nets):
    """Narrowest special wire of each metal layer and fewest cuts of the
    vias on each cut layer, over the supply nets."""
    units = None
    via_cuts = {}
    widths = {}
    cuts = {}
    section = None
    via = None
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("VIAS "):
                section = "vias"
            elif text.startswith("END VIAS"):
                section = None
            elif text.startswith("SPECIALNETS "):
                section = "specialnets"
            elif text.startswith("END SPECIALNETS"):
                section = None
            elif section == "vias":
                match = re.match(r"-\s+(\S+)", text)
                if match:
                    via = {"layers": []}
                    via_cuts[match.group(1)] = via
                match = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
                if match and via is not None:
                    via["cut"] = match.group(2)
                match = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", text)
                if match and via is not None:
                    via["count"] = int(match.group(1)) * int(match.group(2))
            elif section == "specialnets":
                match = re.match(r"-\s+(\S+)", text)
                if match:
                    net = match.group(1)
                if net not in nets:
                    continue
                for layer, width in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)", text):
                    if int(width) > 0:
                        widths[layer] = min(widths.get(layer, 1e18), int(width))
                for name in re.findall(r"\)\s+(via\S*|\S+_via\S*)", text):
                    if name in via_cuts and "cut" in via_cuts[name]:
                        entry = via_cuts[name]
                        count = entry.get("count", 1)
                        cuts[entry["cut"]] = min(cuts.get(entry["cut"], 1 << 30), count)
    if units is None or not widths:
        sys.exit(f"{path}: no units or no supply wires of {', '.join(nets)}")
    return {layer: width / units for layer, width in widths.items()}, cuts


def read_macro_pins(path):
    """Narrowest side of the supply pin shapes of a macro LEF, by layer."""
    widths = {}
    with open(path) as handle:
        text = handle.read()
    for body in re.findall(r"\n\s*PIN\s+\S+(.*?)\n\s*END\s+\S+", text, re.S):
        if not re.search(r"USE\s+(POWER|GROUND)\s*;", body):
            continue
        layer = None
        for line in body.splitlines():
            match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+([0-9.-]+)\s+([0-9.-]+)\s+([0-9.-]+)\s+([0-9.-]+)\s*;", line)
            if match and layer:
                x1, y1, x2, y2 = (float(value) for value in match.groups())
                side = min(abs(x2 - x1), abs(y2 - y1))
                widths[layer] = min(widths.get(layer, side), side)
    if not widths:
        sys.exit(f"{path}: no supply pin shapes")
    return widths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--report")
    args = parser.parse_args()

    limits = read_limits(args.lef)
    widths, cuts = read_supply(args.def_file, args.nets)
    for path in args.macro_lef:
        for layer, width in read_macro_pins(path).items():
            widths[layer] = min(widths.get(layer, width), width)
    worst = {}
    for net in args.nets:
        path = f"{args.ir}/{net}.current.csv"
        try:
            handle = open(path)
        except OSError as error:
            sys.exit(f"{path}: {error.strerror}")
        with handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if not header or len(header) != 7 or header[-1] != "Current":
                sys.exit(f"{path}: not a current table")
            count = 0
            for row in rows:
                if len(row) != 7:
                    sys.exit(f"{path}: unparsed row {row}")
                first, second, amps = row[0], row[3], abs(float(row[6]))
                if first == second:
                    layer = first
                    if layer not in widths:
                        sys.exit(f"{path}: a {layer} segment, but no {layer} supply wire or macro supply pin")
                    density = amps * 1e3 / widths[layer]
                    unit = "mA/um"
                else:
                    layer = CUTS.get((first, second)) or CUTS.get((second, first))
                    if layer is None:
                        sys.exit(f"{path}: no cut layer between {first} and {second}")
                    if layer not in cuts:
                        sys.exit(f"{path}: a {layer} via, but no {layer} supply via in the DEF")
                    density = amps * 1e3 / cuts[layer]
                    unit = "mA/cut"
                if layer not in limits:
                    sys.exit(f"{path}: the LEF gives no current limit for {layer}")
                key = (net, layer)
                if key not in worst or density > worst[key][0]:
                    worst[key] = (density, unit, row[1], row[2])
                count += 1
            if not count:
                sys.exit(f"{path}: no segments")

    lines = [f"{'net':<5} {'layer':<10} {'width or cuts':>13} {'largest':>10} {'limit':>8} {'unit':<7} {'use':>6}  at x, y (um)"]
    failed = 0
    for (net, layer), (density, unit, x, y) in sorted(worst.items()):
        size = f"{widths[layer]:.2f} um" if unit == "mA/um" else f"{cuts[layer]} cuts"
        use = density / limits[layer]
        failed += use > 1.0
        lines.append(f"{net:<5} {layer:<10} {size:>13} {density:>10.4f} {limits[layer]:>8.2f} {unit:<7} "
                     f"{100.0 * use:>5.1f}%  {float(x):.1f}, {float(y):.1f}")
    lines.append(f"{'FAIL' if failed else 'PASS'}: {failed} layer(s) over the LEF's average current limit")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
