#!/usr/bin/env python3
# ------------------------------------------------------------------
# outline.py
# Outline of the block from the synthesized netlist
# ------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from floorplan_check import Unreadable, read_lef_sizes, read_settings  # noqa: E402

AREA_TOLERANCE_UM2 = 0.01
UTILIZATION_TOLERANCE = 0.005


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def read_liberty(paths):
    """Area, flip-flop flag, output pins and test-enable pins of each cell."""
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"area": None, "flop": False, "outputs": set(), "tests": set()})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if match and cell["area"] is None:
                    cell["area"] = float(match.group(1))
                elif re.match(r"\s*ff\s*\(", line):
                    cell["flop"] = True
                elif pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    cell["outputs"].add(pin)
                elif pin and re.match(r"\s*clock_gate_test_pin\s*:\s*\"?true", line):
                    cell["tests"].add(pin)
    if not cells:
        raise Unreadable("no cells in %s" % " ".join(paths))
    return cells


def read_netlist(path):
    """Instances of a flat netlist: name, master and the nets on each pin."""
    with open(path) as handle:
        text = handle.read()
    if len(re.findall(r"^module\s", text, re.M)) != 1:
        raise Unreadable("%s: not a flat netlist of one module" % path)
    headers = len(re.findall(r"^  \S+ \S+\s+\($", text, re.M))
    instances = {}
    for match in re.finditer(r"^  (\S+) (\S+)\s+\(\n(.*?)^  \);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = {}
        for line in body.splitlines():
            connection = re.match(r"^\s*\.(\w+)\((.*)\),?$", line)
            if not connection:
                raise Unreadable("%s: cannot read '%s' of %s" % (path, line.strip()[:80], name))
            nets = [n.strip() for n in connection.group(2).strip("{} ").split(",") if n.strip()]
            pins[connection.group(1)] = nets
        instances[name.replace("\\", "")] = (master, pins)
    if not instances or len(instances) != headers:
        raise Unreadable("%s: read %d of %d instances" % (path, len(instances), headers))
    return instances


def read_outline_report(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(.+?)\s{2,}(-?[\d.]+(?: -?[\d.]+)*)\s*$", line.rstrip())
            if not match:
                raise Unreadable("%s: cannot read '%s'" % (path, line.rstrip()))
            values = [float(v) for v in match.group(2).split()]
            figures[match.group(1).strip()] = values if len(values) > 1 else values[0]
    return figures


# ------------------------------------------------------------------
# Cells entering placement
# ------------------------------------------------------------------

def test_enable_drivers(instances, library):
    """Cells whose outputs reach clock gates' test enables alone, directly
    and through other such cells."""
    loads = {}
    for name, (master, pins) in instances.items():
        outputs = library.get(master, {}).get("outputs", set())
        for pin, nets in pins.items():
            if pin not in outputs:
                for net in nets:
                    loads.setdefault(net, []).append((name, pin))

    def ends(name):
        master, pins = instances[name]
        nets = [n for p in library[master]["outputs"] for n in pins.get(p, [])]
        return [end for net in nets for end in loads.get(net, [])]

    direct = set()
    for name, (master, _) in instances.items():
        cell = library[master]
        if cell["flop"] or not cell["outputs"]:
            continue
        found = ends(name)
        if found and all(p in library[instances[i][0]]["tests"] for i, p in found):
            direct.add(name)
    behind = set()
    changed = True
    while changed:
        changed = False
        for name, (master, _) in instances.items():
            cell = library[master]
            if name in direct or name in behind or cell["flop"] or not cell["outputs"]:
                continue
            found = ends(name)
            gone = [i for i, p in found if i in direct or i in behind]
            if gone and all(i in gone or p in library[instances[i][0]]["tests"] for i, p in found):
                behind.add(name)
                changed = True
    return direct, behind


# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

def outline(area, settings):
    """Die and core for an area at the target utilization, as whole rows and sites."""
    utilization = float(settings["target_utilization"])
    ratio = float(settings["die_aspect_ratio"])
    mx = float(settings["core_margin_x"])
    my = float(settings["core_margin_y"])
    row = float(settings["row_height"])
    site = float(settings["site_width"])
    core_target = area / utilization
    # (ratio * H - 2 mx) (H - 2 my) = core target, solved for the die height H
    b = -2.0 * (mx + ratio * my)
    c = 4.0 * mx * my - core_target
    height = (-b + math.sqrt(b * b - 4.0 * ratio * c)) / (2.0 * ratio)
    rows = int(round((height - 2.0 * my) / row))
    sites = int(round((ratio * height - 2.0 * mx) / site))
    core_width = sites * site
    core_height = rows * row
    return {
        "core target (um2)": core_target,
        "rows": rows,
        "sites per row": sites,
        "die width (um)": core_width + 2.0 * mx,
        "die height (um)": core_height + 2.0 * my,
        "die area (um2)": (core_width + 2.0 * mx) * (core_height + 2.0 * my),
        "core width (um)": core_width,
        "core height (um)": core_height,
        "core area (um2)": core_width * core_height,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--report", help="outline report of the floorplan to compare with")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes([settings["cell_lef"], settings["sram_lef"]])
        library = read_liberty(settings["slow_libs"].split())
        instances = read_netlist(args.netlist)
        twins = dict(zip(*[iter(settings["scan_twins"].split())] * 2))
        sram_master = settings["sram_master"]

        # Areas of the LEF outlines, which the rows hold. The kit's Liberty
        # gives some cells a smaller area, so it is only summed beside them.
        masters = {m for m, _ in instances.values()} | set(twins.values())
        area_of = {}
        for master in sorted(masters):
            if master not in sizes or master not in library or library[master]["area"] is None:
                raise Unreadable("%s has no LEF size or no Liberty area" % master)
            area_of[master] = sizes[master][0] * sizes[master][1]
        differing = sorted(m for m in masters if abs(area_of[m] - library[m]["area"]) > AREA_TOLERANCE_UM2)

        # The swap ties every test enable to scan_en and removes the cells
        # that drove them; those behind them stay, driving nothing.
        removed, idle = test_enable_drivers(instances, library)
        counts = {"cells": 0, "flops": 0, "srams": 0}
        netlist_area = scan_area = removed_area = sram_area = liberty_area = 0.0
        for name, (master, _) in instances.items():
            if master == sram_master:
                counts["srams"] += 1
                sram_area += area_of[master]
                continue
            counts["cells"] += 1
            netlist_area += area_of[master]
            liberty_area += library[master]["area"]
            if library[master]["flop"]:
                if master not in twins:
                    raise Unreadable("flip-flop %s (%s) has no scan twin in the settings" % (name, master))
                counts["flops"] += 1
                scan_area += area_of[twins[master]]
            else:
                scan_area += area_of[master]
            if name in removed:
                removed_area += area_of[master]
        placed_area = scan_area - removed_area
        rows = settings["north_row"].split() + settings["south_row"].split()
        if counts["srams"] != len(rows):
            raise Unreadable("%d SRAMs in the netlist, %d in the settings' rows" % (counts["srams"], len(rows)))
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print("OUTLINE ERROR: %s" % error)
        return 2

    whole = outline(scan_area + sram_area, settings)
    placed = outline(placed_area + sram_area, settings)
    utilization = (placed_area + sram_area) / placed["core area (um2)"]

    print("%-34s %14s" % ("netlist", args.netlist))
    print("%-34s %14d" % ("standard cells", counts["cells"]))
    print("%-34s %14d" % ("flip-flops", counts["flops"]))
    print("%-34s %14d" % ("cells removed by the scan swap", len(removed)))
    print("%-34s %14d" % ("cells left driving nothing", len(idle)))
    print("%-34s %14d" % ("SRAMs", counts["srams"]))
    print("%-34s %14.1f" % ("cell area, netlist (um2)", netlist_area))
    print("%-34s %14.1f" % ("cell area, netlist, Liberty (um2)", liberty_area))
    print("%-34s %14d" % ("masters of another Liberty area", len(differing)))
    print("%-34s %14.1f" % ("cell area, scan (um2)", scan_area))
    print("%-34s %14.1f" % ("cell area, entering placement (um2)", placed_area))
    print("%-34s %14.1f" % ("SRAM area (um2)", sram_area))
    for key in ("rows", "sites per row"):
        print("%-34s %14d" % (key, placed[key]))
    for key in ("die width (um)", "die height (um)", "die area (um2)",
                "core width (um)", "core height (um)", "core area (um2)"):
        print("%-34s %14.3f" % (key, placed[key]))
    print("%-34s %14.4f" % ("utilization", utilization))
    print("%-34s %14.4f" % ("die aspect ratio", placed["die width (um)"] / placed["die height (um)"]))

    if not args.report:
        return 0

    # Comparison with the floorplan, within one row and one site
    try:
        report = read_outline_report(args.report)
        box = report["core box (um)"]
        floorplan = {
            "rows": report["rows"],
            "sites per row": report["sites per row"],
            "die width (um)": report["die width (um)"],
            "die height (um)": report["die height (um)"],
            "core width (um)": box[2] - box[0],
            "core height (um)": box[3] - box[1],
            "core area (um2)": report["core area (um2)"],
            "cell area (um2)": report["cell area, scan (um2)"],
            "SRAM area (um2)": report["SRAM area (um2)"],
        }
    except (Unreadable, OSError, KeyError, ValueError, IndexError, TypeError) as error:
        print("OUTLINE ERROR: %s: %s" % (args.report, error))
        return 2

    row = float(settings["row_height"])
    site = float(settings["site_width"])
    core_step = placed["core width (um)"] * row + placed["core height (um)"] * site
    area_step = core_step * float(settings["target_utilization"])
    computed = dict(placed, **{"cell area (um2)": placed_area, "SRAM area (um2)": sram_area})
    limits = {
        "rows": 1,
        "sites per row": 1,
        "die width (um)": site,
        "die height (um)": row,
        "core width (um)": site,
        "core height (um)": row,
        "core area (um2)": core_step,
        "cell area (um2)": area_step,
        "SRAM area (um2)": AREA_TOLERANCE_UM2,
    }

    # Frozen outline
    # From RTL freeze on, the floorplan keeps the frozen rows and sites,
    # and the netlist of the day must start at the target utilization in
    # them; the outline that it would give alone is only reported.
    if "frozen_rows" in settings:
        frozen = {"rows": int(settings["frozen_rows"]), "sites per row": int(settings["frozen_sites"])}
        computed = {
            "rows": frozen["rows"],
            "sites per row": frozen["sites per row"],
            "utilization": (placed_area + sram_area) / floorplan["core area (um2)"],
            "cell area (um2)": placed_area,
            "SRAM area (um2)": sram_area,
        }
        floorplan["utilization"] = float(settings["target_utilization"])
        limits = {
            "rows": 0,
            "sites per row": 0,
            "utilization": UTILIZATION_TOLERANCE,
            "cell area (um2)": area_step,
            "SRAM area (um2)": AREA_TOLERANCE_UM2,
        }
    failed = 0
    print()
    print("%-26s %14s %14s %12s %12s" % ("against " + args.report, "netlist", "floorplan", "difference", "limit"))
    for key, limit in limits.items():
        difference = computed[key] - floorplan[key]
        verdict = "PASS" if abs(difference) <= limit + 1e-9 else "FAIL"
        failed += verdict == "FAIL"
        print("%s %-21s %14.3f %14.3f %12.3f %12.3f" % (verdict, key, computed[key], floorplan[key], difference, limit))
    print("info %-21s %14s %14s" % ("rows x sites, netlist alone",
                                    "%d x %d" % (whole["rows"], whole["sites per row"]),
                                    "%d x %d" % (floorplan["rows"], floorplan["sites per row"])))
    print("outline: %d passed, %d failed" % (len(limits) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
