#!/usr/bin/env python3
# ------------------------------------------------------------------
# targets_check.py
# Own targets of the final layout and its hand-off views
# ------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import os
import re
import shlex
import subprocess
import sys
from collections import Counter

from floorplan_check import Def, Netlist, Unreadable, core_box, read_lef_sizes, read_settings

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

UTILIZATION = 0.52
ASPECT_RATIO = 4.0
SRAM_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SRAM_COUNT = 6
ROW_ORIENTS = {"north": "N", "south": "FS"}          # R0 and MX

PORT_EDGES = {
    "west": ["clk", "hclk", "rst_n", "hresetn", "scan_mode", "scan_en", "scan_in", "scan_out"],
    "south": ["fe_data", "fe_valid", "temp_code", "trim_word"],
}
NORTH_PORTS = ["h*", "irq"]                          # AHB-Lite and interrupt

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
STRAP_LAYERS = ["Metal5", "TopMetal1"]
RAIL_LAYER = "Metal1"
SUPPLY_PIN_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"

CHAIN_COUNT = 8
CHAIN_BALANCE = 0.01
CHAIN_HEADER = ["chain", "position", "instance", "kind", "clock"]
FIRST_STAGE = "*.stage1*"
WEST_COLUMNS = ("lane_0", "lane_1")                 # first two lane regions, west to east

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[hl]")
FILL = re.compile(r"^sg13g2_(fill|decap)_")
REPEATER = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")

# Arc that the read-back of each timing model reports
ARC_FROM = "hclk"
ARC_TO = "hrdata[0]"


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, figure):
        print("%s %-30s %s" % ("PASS" if ok else "FAIL", name, figure))
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def cannot(self, name, reason):
        return self.check(name, False, "cannot run: %s" % reason)

    def info(self, name, figure):
        print("INFO %-30s %s" % (name, figure))


def um(dbu, units):
    return dbu / units


def shown(items, count=3):
    items = sorted(items)
    return ", ".join(items[:count]) + (" and %d more" % (len(items) - count) if len(items) > count else "")


# ------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------

class FinalDef(Def):
    """The checked DEF, with the vias and supply wires that routing uses."""

    def __init__(self, path):
        self.text = None
        super().__init__(path)
        self.vias = self.read_vias(self.section("VIAS", self.text, required=False))
        self.net_vias = set()
        nets = self.section("NETS", self.text)
        for statement in re.split(r";\s*\n", nets):
            if "+ ROUTED" in statement:
                wiring = statement.split("+ ROUTED", 1)[1]
                self.net_vias.update(re.findall(r"\)\s+([A-Za-z]\w*)", wiring))
        self.net_vias -= {"NEW", "RECT", "MASK", "VIRTUAL"}
        self.special_wires = []
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE (\w+))?",
                                              self.section("SPECIALNETS", self.text, required=False)):
            self.special_wires.append((layer, int(width), shape or ""))
        self.special_vias = set(re.findall(r"\)\s+([A-Za-z]\w*)\s*$",
                                           self.section("SPECIALNETS", self.text, required=False), re.M))
        self.text = None

    def section(self, name, text, required=True):
        if self.text is None:
            self.text = text
        return super().section(name, text, required)

    @staticmethod
    def read_vias(body):
        vias = {}
        for statement in re.split(r";\s*\n", body):
            words = statement.split()
            if len(words) > 1 and words[0] == "-":
                layers = re.search(r"\+ LAYERS (\w+) (\w+) (\w+)", statement)
                vias[words[1]] = set(layers.groups()) if layers else set(re.findall(r"\+ RECT (\w+)", statement))
        return vias


def read_lef_vias(path):
    vias = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            keyword = words[0].upper() if words else ""
            if keyword == "VIA" and len(words) > 1:
                name = words[1]
                vias[name] = set()
            elif name and keyword == "LAYER" and len(words) > 1:
                vias[name].add(words[1].rstrip(";"))
            elif name and keyword == "END" and words[1:2] == [name]:
                name = None
    if not vias:
        raise Unreadable("no vias in %s" % path)
    return vias


def core_area_um2(layout, settings):
    units = layout.units
    x1, y1, x2, y2 = core_box(layout)
    x2 += round(float(settings["site_width"]) * units)
    y2 += round(float(settings["row_height"]) * units)
    return um(x2 - x1, units), um(y2 - y1, units)


def cell_area(layout, sizes, keep=lambda master: True):
    area = 0.0
    for name, component in layout.components.items():
        master = component["master"]
        if not keep(master):
            continue
        if master not in sizes:
            raise Unreadable("%s: no LEF size for %s" % (layout.path, master))
        area += sizes[master][0] * sizes[master][1]
    return area


def check_utilization(results, final, floorplan, sizes, settings, outline):
    name = "starting utilization"
    if floorplan.die != final.die:
        return results.check(name, False, "the floorplan DEF's die %s is not the final die %s: not one run"
                             % (floorplan.die, final.die))
    # Rounding to whole rows and sites moves the core by up to one row and
    # one site column from the exact core of the target.
    width, height = core_area_um2(floorplan, settings)
    start = cell_area(floorplan, sizes) / (width * height)
    tolerance = UTILIZATION * (float(settings["row_height"]) / height + float(settings["site_width"]) / width)
    figure = "%.4f, target %.2f +- %.4f (one row and one site column)" % (start, UTILIZATION, tolerance)
    if outline is not None:
        figure += ", floorplan report %.4f" % outline
    results.check(name, abs(start - UTILIZATION) <= tolerance, figure)

    width, height = core_area_um2(final, settings)
    cells = cell_area(final, sizes, keep=lambda master: not FILL.match(master))
    results.info("final utilization", "%.4f (fill cells left out)" % (cells / (width * height)))


def check_aspect(results, layout, settings):
    # The floorplan rounds the height of the 4:1 die to whole rows and its
    # width to whole sites, so the height is within half a row, plus an
    # eighth of a site, of a quarter of the width.
    units = layout.units
    width = um(layout.die[2] - layout.die[0], units)
    height = um(layout.die[3] - layout.die[1], units)
    limit = float(settings["row_height"]) / 2 + float(settings["site_width"]) / (2 * ASPECT_RATIO)
    off = height - width / ASPECT_RATIO
    results.check("aspect ratio", abs(off) <= limit,
                  "%.4f (die %.3f x %.3f um), height %.3f um from width/%.0f, limit %.3f"
                  % (width / height, width, height, off, ASPECT_RATIO, limit))


def expected_edge(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for edge, names in PORT_EDGES.items():
        if base in names:
            return edge
    if any(fnmatch.fnmatchcase(base, pattern) for pattern in NORTH_PORTS):
        return "north"
    return None


def check_pins(results, layout):
    x1, y1, x2, y2 = layout.die
    wrong = []
    counts = {}
    groups = set()
    for name, shapes in layout.pins.items():
        for shape in shapes:
            if shape["use"] in ("POWER", "GROUND"):
                continue
            expected = expected_edge(name)
            if len(shape["boxes"]) != 1:
                wrong.append("%s unplaced" % name)
                continue
            box = shape["boxes"][0]
            edge = ("west" if box[0] == x1 else "east" if box[2] == x2 else
                    "north" if box[3] == y2 else "south" if box[1] == y1 else "inside")
            counts[edge] = counts.get(edge, 0) + 1
            groups.add(re.sub(r"\[\d+\]$", "", name))
            if edge != expected:
                wrong.append("%s on %s, expected %s" % (name, edge, expected))
    named = set(PORT_EDGES["west"] + PORT_EDGES["south"])
    missing = sorted(named - groups)
    figure = ", ".join("%s %d" % item for item in sorted(counts.items()))
    if wrong or missing or not counts.get("north"):
        figure += "; " + shown(wrong + ["%s missing" % m for m in missing] +
                               ([] if counts.get("north") else ["no north ports"]))
    results.check("pin sides", not wrong and not missing and bool(counts.get("north")), figure)


def check_macros(results, layout):
    srams = {n: c for n, c in layout.components.items() if c["master"] == SRAM_MASTER}
    centre = (layout.die[1] + layout.die[3]) / 2
    wrong = []
    rows = {"north": 0, "south": 0}
    for name, component in srams.items():
        row = "north" if component["y"] is not None and component["y"] > centre else "south"
        rows[row] += 1
        if component["orient"] != ROW_ORIENTS[row]:
            wrong.append("%s in the %s row is %s" % (name, row, component["orient"]))
    ok = len(srams) == SRAM_COUNT and rows["north"] == rows["south"] and not wrong
    figure = "%d SRAMs, north %d (%s), south %d (%s)" % (len(srams), rows["north"], ROW_ORIENTS["north"],
                                                          rows["south"], ROW_ORIENTS["south"])
    if wrong:
        figure += "; " + shown(wrong)
    results.check("macro orientation", ok, figure)


def check_layers(results, layout, lef_vias):
    vias = dict(lef_vias, **layout.vias)
    unknown = sorted((layout.net_vias | layout.special_vias) - set(vias))
    if unknown:
        return results.cannot("routing layers", "vias %s defined nowhere" % shown(unknown))
    signal = set(layout.net_layers)
    for via in layout.net_vias:
        signal |= {l for l in vias[via] if not l.startswith("Via") and not l.startswith("TopVia")}
    wrong_signal = sorted(signal - set(SIGNAL_LAYERS))
    results.check("signal layers", bool(signal) and not wrong_signal,
                  "%s%s" % (", ".join(sorted(signal)) if signal else "none",
                            "; outside Metal1-Metal5: %s" % wrong_signal if wrong_signal else ""))

    wires = [(l, s) for l, w, s in layout.special_wires if w > 0]
    straps = sorted({l for l, s in wires if s != "FOLLOWPIN"})
    rails = sorted({l for l, s in wires if s == "FOLLOWPIN"})
    wrong = [l for l in straps if l not in STRAP_LAYERS] + [l for l in rails if l != RAIL_LAYER]
    supply_pins = sorted({l for shapes in layout.pins.values() for p in shapes
                          if p["use"] in ("POWER", "GROUND") for l in p["layers"]})
    results.check("supply layers", bool(straps) and not wrong and supply_pins == [SUPPLY_PIN_LAYER],
                  "straps %s, rails %s, supply pins %s%s" % (straps, rails, supply_pins,
                                                            "; wrong: %s" % wrong if wrong else ""))

    used = set(signal) | {l for l, _, _ in layout.special_wires}
    for via in layout.net_vias | layout.special_vias:
        used |= vias[via]
    pin_layers = {l for shapes in layout.pins.values() for p in shapes for l in p["layers"]}
    results.check("nothing on %s" % FORBIDDEN_LAYER, FORBIDDEN_LAYER not in used | pin_layers,
                  "layers in use: %s" % ", ".join(sorted(used | pin_layers)))


# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

def read_chains(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != CHAIN_HEADER:
        raise Unreadable("%s: header is not %s" % (path, "\\t".join(CHAIN_HEADER)))
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(CHAIN_HEADER) or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[3] not in ("flop", "lockup") or not fields[2] or not fields[4]:
            raise Unreadable("%s:%d: cannot read '%s'" % (path, number, line))
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2], fields[3], fields[4]))
    for chain, rows in chains.items():
        rows.sort()
        if [r[0] for r in rows] != list(range(len(rows))):
            raise Unreadable("%s: positions of chain %d are not 0 to %d" % (path, chain, len(rows) - 1))
    if not chains:
        raise Unreadable("%s: no chains" % path)
    return {chain: [r[1:] for r in rows] for chain, rows in chains.items()}


def clock_of(netlist, layout, inst, pin="CLK"):
    """Clock port that reaches a clock pin through buffers and clock gates."""
    net = netlist.pins.get(inst, {}).get(pin)
    for _ in range(64):
        if net is None:
            return None
        ports = [p for i, p in layout.nets.get(net, []) if i == "PIN"]
        if ports:
            return ports[0]
        drivers = netlist.drivers(net)
        if len(drivers) != 1:
            return None
        driver = drivers[0][0]
        master = netlist.master(driver)
        if REPEATER.match(master):
            net = netlist.pins[driver].get("A")
        elif CLOCK_GATE.match(master):
            net = netlist.pins[driver].get("CLK")
        else:
            return None
    return None


def source_of(netlist, layout, net, output=False):
    """Port or cell output that drives a net through buffers and inverters;
    an output port's own net is followed past the port."""
    for _ in range(256):
        if net is None:
            return None
        ports = [p for i, p in layout.nets.get(net, []) if i == "PIN"]
        if ports and not output:
            return ("PIN", ports[0])
        output = False
        drivers = netlist.drivers(net)
        if len(drivers) != 1:
            return None
        inst = drivers[0][0]
        if not REPEATER.match(netlist.master(inst)):
            return drivers[0]
        net = netlist.pins[inst].get("A")
    return None


def check_scan(results, layout, chains, west_limit_um):
    units = layout.units
    netlist = Netlist(layout)
    components = layout.components
    scan_in = sorted(n for n in layout.pins if re.fullmatch(r"scan_in\[\d+\]", n))

    ids = sorted(chains)
    results.check("scan chain count", len(ids) == CHAIN_COUNT and ids == list(range(CHAIN_COUNT))
                  and len(scan_in) == CHAIN_COUNT,
                  "%d chains %s, %d scan_in ports, target %d" % (len(ids), ids, len(scan_in), CHAIN_COUNT))

    flops = {c: [r for r in rows if r[1] == "flop"] for c, rows in chains.items()}
    lengths = [len(f) for f in flops.values()]
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    results.check("scan chain balance", min(lengths) > 0 and spread <= CHAIN_BALANCE,
                  "flops per chain %d to %d, spread %.2f%%, limit %.0f%%"
                  % (min(lengths), max(lengths), 100 * spread, 100 * CHAIN_BALANCE))

    # Chain ends near the west edge, where the scan ports are
    far = []
    worst = 0.0
    unplaced = []
    for chain, rows in flops.items():
        for name in {rows[0][0], rows[-1][0]} if rows else ():
            component = components.get(name)
            if component is None or component["x"] is None:
                unplaced.append(name)
                continue
            distance = um(component["x"] - layout.die[0], units)
            worst = max(worst, distance)
            if distance > west_limit_um:
                far.append("chain %d %s at %.1f um" % (chain, name, distance))
    results.check("scan chain ends west", not far and not unplaced,
                  "farthest end %.1f um from the west edge, limit %.1f um%s"
                  % (worst, west_limit_um, "; " + shown(far + ["%s not placed" % u for u in unplaced])
                     if far or unplaced else ""))

    # Lockup latches at clock changes only, clocked by the launching flop's clock
    misplaced = []
    changes = lockups = 0
    for chain, rows in chains.items():
        if rows[0][1] != "flop" or rows[-1][1] != "flop":
            misplaced.append("chain %d begins or ends on a lockup" % chain)
        for k in range(1, len(rows) - 1):
            before, here, after = rows[k - 1], rows[k], rows[k + 1]
            if here[1] != "lockup":
                continue
            lockups += 1
            if before[1] != "flop" or after[1] != "flop" or before[2] == after[2]:
                misplaced.append("chain %d: lockup %s not between flops of two clocks" % (chain, here[0]))
            elif here[2] != before[2]:
                misplaced.append("chain %d: lockup %s on %s after a %s flop" % (chain, here[0], here[2], before[2]))
            master = components.get(here[0], {}).get("master", "")
            if not LATCH.match(master):
                misplaced.append("lockup %s is %s in the DEF" % (here[0], master or "missing"))
        sequence = [r for r in rows if r[1] == "flop"]
        for before, here in zip(sequence, sequence[1:]):
            if before[2] != here[2]:
                changes += 1
        for before, here in zip(rows, rows[1:]):
            if before[1] == "flop" and here[1] == "flop" and before[2] != here[2]:
                misplaced.append("chain %d: %s (%s) to %s (%s) without a lockup"
                                 % (chain, before[0], before[2], here[0], here[2]))
    listed = {r[0] for rows in chains.values() for r in rows if r[1] == "lockup"}
    stray = sorted(n for n, c in components.items() if LATCH.match(c["master"]) and n not in listed)
    if stray:
        misplaced.append("latches outside the chains: %s" % shown(stray))
    results.check("scan lockup latches", not misplaced,
                  "%d clock changes, %d lockup latches%s" % (changes, lockups, "; " + shown(misplaced) if misplaced else ""))

    # A first synchronizer stage may not end a chain or a segment before a lockup
    ends = []
    for chain, rows in chains.items():
        for k, row in enumerate(rows):
            last = k == len(rows) - 1 or rows[k + 1][1] == "lockup"
            if last and row[1] == "flop" and fnmatch.fnmatchcase(row[0], FIRST_STAGE):
                ends.append("chain %d ends on %s" % (chain, row[0]))
    results.check("scan ends off first stages", not ends,
                  "%d chain and segment ends checked%s" % (sum(1 + sum(r[1] == "lockup" for r in rows) for rows in chains.values()),
                                                           "; " + shown(ends) if ends else ""))

    # Every scan flop of the DEF in exactly one chain
    listed = [r[0] for rows in flops.values() for r in rows]
    in_def = {n for n, c in components.items() if SCAN_FLOP.match(c["master"])}
    twice = sorted(n for n, count in Counter(listed).items() if count > 1)
    missing = in_def - set(listed)
    unknown = set(listed) - in_def
    results.check("scan flops in one chain each", in_def and not twice and not missing and not unknown,
                  "%d scan flops in the DEF, %d in chains%s" % (len(in_def), len(listed), "; " + "; ".join(
                      part for part in (
                          "twice: %s" % shown(twice) if twice else "",
                          "in no chain: %s" % shown(missing) if missing else "",
                          "not scan flops of the DEF: %s" % shown(unknown) if unknown else "") if part)
                      if twice or missing or unknown else ""))

    # Clocks and order as the DEF wires them
    wrong_clock = []
    traced_count = 0
    for rows in chains.values():
        for name, kind, clock in rows:
            if kind == "flop":
                traced = clock_of(netlist, layout, name) if name in in_def else "no scan flop of the DEF"
            else:
                gate = [p for p in ("GATE_N", "GATE") if p in netlist.pins.get(name, {})]
                traced = clock_of(netlist, layout, name, gate[0]) if gate else "no latch gate in the DEF"
            traced_count += 1
            if traced != clock:
                wrong_clock.append("%s on %s, listed %s" % (name, traced, clock))
    results.check("scan clocks as wired", not wrong_clock,
                  "%d flops and latches traced to their clock port%s"
                  % (traced_count, "; " + shown(wrong_clock) if wrong_clock else ""))

    broken = []
    for chain, rows in chains.items():
        previous = ("PIN", "scan_in[%d]" % chain)
        for name, kind, _ in rows:
            pin = "SCD" if kind == "flop" else "D"
            source = source_of(netlist, layout, netlist.pins.get(name, {}).get(pin))
            if source is None or source[0] != previous[0] or (source[0] == "PIN" and source[1] != previous[1]):
                broken.append("chain %d: %s/%s from %s, listed after %s" % (chain, name, pin, source, previous[0] if previous[0] != "PIN" else previous[1]))
            previous = (name, "Q")
        out = [n for n, pins in layout.nets.items() if ("PIN", "scan_out[%d]" % chain) in pins]
        source = source_of(netlist, layout, out[0], output=True) if len(out) == 1 else None
        if source is None or source[0] != previous[0]:
            broken.append("chain %d: scan_out[%d] from %s, not %s" % (chain, chain, source, previous[0]))
    results.check("scan chains as wired", not broken,
                  "%d links traced in the DEF%s" % (sum(len(r) + 1 for r in chains.values()),
                                                    "; " + shown(broken) if broken else ""))


# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

def read_abstract(path):
    macro = {"pins": {}}
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro["name"] = words[1]
            elif words[:1] == ["SIZE"] and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3].rstrip(";")))
            elif words[:1] == ["CLASS"] and pin is None and "name" in macro:
                macro["class"] = words[1].rstrip(";")
            elif words[:1] == ["PIN"]:
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "layers": set()}
            elif pin and words[:1] == ["DIRECTION"]:
                macro["pins"][pin]["direction"] = words[1].rstrip(";")
            elif pin and words[:1] == ["USE"]:
                macro["pins"][pin]["use"] = words[1].rstrip(";")
            elif pin and words[:1] == ["LAYER"]:
                macro["pins"][pin]["layers"].add(words[1].rstrip(";"))
            elif pin and words[:2] == ["END", pin]:
                pin = None
    if "name" not in macro or "size" not in macro:
        raise Unreadable("%s: no MACRO with a SIZE" % path)
    return macro


def read_model(path):
    with open(path) as handle:
        text = handle.read()
    library = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if not library or not cell:
        raise Unreadable("%s: no library or cell" % path)
    nominal = {}
    for key in ("nom_voltage", "nom_temperature", "nom_process"):
        match = re.search(r"^\s*%s\s*:\s*(-?[\d.]+)" % key, text, re.M)
        nominal[key] = float(match.group(1)) if match else None
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text, re.M))
    return {"library": library.group(1), "cell": cell.group(1), "pins": pins, "nominal": nominal}


def kit_nominal(path):
    with open(path) as handle:
        text = handle.read(200000)
    found = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(r"^\s*%s\s*:\s*(-?[\d.]+)" % key, text, re.M)
        found[key] = float(match.group(1)) if match else None
    return found


def arc_delay(timer, model, cell, folder):
    """Worst delay of the arc in a fresh timer session that reads the model alone."""
    tag = os.path.splitext(os.path.basename(model))[0]
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "%s_readback.v" % tag)
    script = os.path.join(folder, "%s_readback.tcl" % tag)
    with open(netlist, "w") as handle:
        handle.write("module readback;\n  %s u_block ();\nendmodule\n" % cell)
    with open(script, "w") as handle:
        handle.write("read_liberty {%s}\nread_verilog {%s}\nlink_design readback\n"
                     "report_dcalc -from u_block/%s -to {u_block/%s} -digits 4\n"
                     % (os.path.abspath(model), os.path.abspath(netlist), ARC_FROM, ARC_TO))
    result = subprocess.run(shlex.split(timer) + [script], capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    with open(os.path.join(folder, "%s_readback.log" % tag), "w") as handle:
        handle.write(output)
    if result.returncode != 0 or re.search(r"^Error", output, re.M):
        raise Unreadable("timer on %s: %s" % (model, output.strip().splitlines()[-1:] or result.returncode))
    delays = [float(d) for d in re.findall(r"^Delay = (-?[\d.]+)", output, re.M)]
    if not delays:
        raise Unreadable("timer on %s reported no delay for %s to %s" % (model, ARC_FROM, ARC_TO))
    return max(delays)


def check_views(results, args, settings):
    layout = Def(args.def_file)
    units = layout.units
    stem = os.path.join(args.views, args.name)
    ports = {n: s[0] for n, s in layout.pins.items()}
    signal_ports = {n for n, s in ports.items() if s["use"] not in ("POWER", "GROUND")}

    # Abstract
    try:
        macro = read_abstract(stem + ".lef")
        die = (um(layout.die[2] - layout.die[0], units), um(layout.die[3] - layout.die[1], units))
        results.check("abstract size", macro["name"] == args.name and macro.get("class") == "BLOCK"
                      and all(abs(a - b) < 0.5 / units for a, b in zip(macro["size"], die)),
                      "%s %s %.3f x %.3f um, die %.3f x %.3f um" % (macro["name"], macro.get("class"),
                                                                    macro["size"][0], macro["size"][1], *die))
        missing = sorted(set(ports) - set(macro["pins"]))
        extra = sorted(set(macro["pins"]) - set(ports))
        directions = pin_directions(args.def_file)
        direction = sorted(n for n in set(ports) & set(macro["pins"])
                           if macro["pins"][n]["direction"] != directions.get(n))
        results.check("abstract pins", not missing and not extra and not direction,
                      "%d pins, %d ports%s" % (len(macro["pins"]), len(ports), "; " + "; ".join(filter(None, (
                          "missing %s" % shown(missing) if missing else "",
                          "extra %s" % shown(extra) if extra else "",
                          "direction differs on %s" % shown(direction) if direction else ""))) if missing or extra or direction else ""))
    except (Unreadable, OSError) as error:
        results.cannot("abstract", error)

    # Timing models, one for each corner
    delays = {}
    for corner in args.corners.split():
        name = "timing model %s" % corner
        try:
            model = read_model("%s_%s.lib" % (stem, corner))
            libs = settings.get("%s_libs" % corner)
            if not libs:
                raise Unreadable("the settings name no libraries for %s" % corner)
            kit = kit_nominal(libs.split()[0])
            same = all(model["nominal"][k] == kit[k] for k in kit)
            missing = sorted(signal_ports - model["pins"])
            extra = sorted(model["pins"] - signal_ports)
            problems = (["missing %s" % shown(missing)] if missing else []) + (["extra %s" % shown(extra)] if extra else [])
            results.check(name, model["cell"] == args.name and same and not problems,
                          "%s/%s, %s V %s C (kit %s V %s C), %d pins of %d ports%s"
                          % (model["library"], model["cell"], model["nominal"]["nom_voltage"],
                             model["nominal"]["nom_temperature"], kit["nom_voltage"], kit["nom_temperature"],
                             len(model["pins"]), len(signal_ports), "; " + "; ".join(problems) if problems else ""))
            delays[corner] = arc_delay(args.timer, "%s_%s.lib" % (stem, corner), args.name, args.scratch)
            results.check("read back %s" % corner, delays[corner] > 0,
                          "%s -> %s %.4f ns in a fresh timer session" % (ARC_FROM, ARC_TO, delays[corner]))
        except (Unreadable, OSError, subprocess.SubprocessError) as error:
            results.cannot(name, error)
        check_spef(results, "%s_%s.spef" % (stem, corner), corner, args.name, layout)
    if "slow" in delays and "fast" in delays:
        results.check("fast model faster", delays["fast"] < delays["slow"],
                      "%s -> %s fast %.4f ns, slow %.4f ns" % (ARC_FROM, ARC_TO, delays["fast"], delays["slow"]))
    else:
        results.cannot("fast model faster", "no slow and fast delays")

    # Netlists and constraints
    for path, supplies in ((stem + ".v", False), (stem + "_pg.v", True)):
        try:
            with open(path) as handle:
                text = handle.read()
            header = re.search(r"^module\s+(\w+)\s*\(([^;]*)\);", text, re.M)
            declared = set()
            for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    declared |= {"%s[%d]" % (match.group(5), k) for k in range(min(high, low), max(high, low) + 1)}
                else:
                    declared.add(match.group(5))
            wanted = set(ports) if supplies else signal_ports
            results.check("netlist %s" % os.path.basename(path), bool(header) and header.group(1) == args.name
                          and declared == wanted and (".VDD(" in text) == supplies,
                          "module %s, %d ports, supplies %s" % (header.group(1) if header else None, len(declared),
                                                               "connected" if ".VDD(" in text else "none"))
        except OSError as error:
            results.cannot("netlist %s" % os.path.basename(path), error)
    for mode in args.modes.split():
        path = "%s_%s.sdc" % (stem, mode)
        try:
            with open(path) as handle:
                text = handle.read()
            clocks = re.findall(r"^create_clock -name (\w+) -period ([\d.]+)", text, re.M)
            drivers = len(re.findall(r"^set_driving_cell", text, re.M))
            results.check("constraints %s" % mode, len(clocks) >= 1 and drivers > 0,
                          "clocks %s, %d driving cells" % (", ".join("%s %s ns" % c for c in clocks), drivers))
            check_ports_constrained(results, mode, text, signal_ports, {c[0] for c in clocks})
        except OSError as error:
            results.cannot("constraints %s" % mode, error)

    check_copies(results, args, stem, layout)
    check_standalone(results, args.views)
    check_manifest(results, args.views, expected_views(args))


def expected_views(args):
    corners = args.corners.split()
    return (["%s.gds" % args.name, "%s.lef" % args.name, "%s.v" % args.name, "%s_pg.v" % args.name,
             "%s_scan_chains.tsv" % args.name]
            + ["%s_%s.lib" % (args.name, c) for c in corners] + ["%s_%s.spef" % (args.name, c) for c in corners]
            + ["%s_%s.sdc" % (args.name, m) for m in args.modes.split()])


def check_ports_constrained(results, mode, text, signal_ports, clocks):
    """Every data port has a delay, a case value or a bound of its own in the mode."""
    named = set()
    for command in re.finditer(r"^(set_input_delay|set_output_delay|set_case_analysis|set_max_delay)\b(.*)",
                               text.replace("\\\n", " "), re.M):
        named |= set(re.findall(r"get_ports \{([^}]+)\}", command.group(2)))
    free = sorted(signal_ports - clocks - named)
    results.check("ports constrained %s" % mode, not free,
                  "%d data ports with a delay, case value or bound%s" % (len(signal_ports - clocks - set(free)),
                                                                          "; none on %s" % shown(free) if free else ""))


def check_copies(results, args, stem, layout):
    """Layout and scan order in the views, as the flow wrote them."""
    name = "layout %s.gds" % args.name
    try:
        if file_sha256(stem + ".gds") != file_sha256(args.gds):
            results.check(name, False, "differs from %s" % args.gds)
        else:
            with open(stem + ".gds", "rb") as handle:
                head = handle.read(6)
                handle.seek(0)
                structure = struct_record(args.name)
                found = False
                tail = b""
                for block in iter(lambda: handle.read(1 << 24), b""):
                    if structure in tail + block:
                        found = True
                        break
                    tail = block[-len(structure):]
            results.check(name, head[2:4] == b"\x00\x02" and found,
                          "%s GDS header, structure %s %s, same as %s"
                          % ("a" if head[2:4] == b"\x00\x02" else "no", args.name,
                             "found" if found else "missing", args.gds))
    except OSError as error:
        results.cannot(name, error)

    name = "scan order"
    try:
        if file_sha256(stem + "_scan_chains.tsv") != file_sha256(args.chains):
            results.check(name, False, "differs from %s" % args.chains)
        else:
            chains = read_chains(stem + "_scan_chains.tsv")
            rows = [r for rows in chains.values() for r in rows]
            unknown = sorted(r[0] for r in rows if r[0] not in layout.components)
            results.check(name, len(chains) == CHAIN_COUNT and not unknown,
                          "%d chains, %d flops and latches%s, same as %s"
                          % (len(chains), len(rows), "; not in the DEF: %s" % shown(unknown) if unknown else "",
                             args.chains))
    except (Unreadable, OSError) as error:
        results.cannot(name, error)


def struct_record(name):
    text = name.encode() + (b"\x00" if len(name) % 2 else b"")
    return (4 + len(text)).to_bytes(2, "big") + b"\x06\x06" + text


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A view names no file of this machine, since the chip team reads it
# elsewhere, and an SDC sources nothing.
INSTALLED_PATH = re.compile(rb"(?<![\w.\]/-])/(?:opt|usr|var|etc|home|work|tmp|root|nix|mnt|srv)/[\w.+-]")
SDC_READS = re.compile(r"^\s*(source|read_sdc|include)\b", re.M)


def check_standalone(results, views):
    names = sorted(n for n in os.listdir(views) if n != MANIFEST_NAME)
    hits = []
    for name in names:
        path = os.path.join(views, name)
        if not os.path.isfile(path):
            hits.append("%s is not a file" % name)
            continue
        with open(path, "rb") as handle:
            tail = b""
            for block in iter(lambda: handle.read(1 << 24), b""):
                match = INSTALLED_PATH.search(tail + block)
                if match:
                    hits.append("%s names %s" % (name, (tail + block)[match.start():match.start() + 40]
                                                 .split()[0].decode(errors="replace")))
                    break
                tail = block[-64:]
        if name.endswith(".sdc"):
            with open(path) as handle:
                for match in SDC_READS.finditer(handle.read()):
                    hits.append("%s: %s" % (name, match.group(1)))
    results.check("views stand alone", bool(names) and not hits,
                  "%d files, no installed path, no SDC that reads another%s"
                  % (len(names), "; " + shown(hits) if hits else ""))


MANIFEST_NAME = "MANIFEST.tsv"
MANIFEST_HEADER = ["file", "bytes", "sha256", "commit", "tree"]


def check_manifest(results, views, expected):
    name = "manifest"
    path = os.path.join(views, MANIFEST_NAME)
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or lines[0].split("\t") != MANIFEST_HEADER:
            raise Unreadable("%s: header is not %s" % (path, "\\t".join(MANIFEST_HEADER)))
        listed = {}
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 5 or not fields[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[2]) \
                    or not re.fullmatch(r"[0-9a-f]{40}", fields[3]) or fields[4] not in ("clean", "dirty") \
                    or fields[0] in listed or os.path.basename(fields[0]) != fields[0]:
                raise Unreadable("%s:%d: cannot read '%s'" % (path, number, line))
            listed[fields[0]] = fields[1:]
        present = {n for n in os.listdir(views) if n != MANIFEST_NAME}
        wrong = []
        for file, (size, digest, commit, tree) in sorted(listed.items()):
            where = os.path.join(views, file)
            if not os.path.isfile(where):
                wrong.append("%s listed, not present" % file)
            elif os.path.getsize(where) != int(size):
                wrong.append("%s is %d bytes, listed %s" % (file, os.path.getsize(where), size))
            elif file_sha256(where) != digest:
                wrong.append("%s SHA-256 %s, listed %s" % (file, file_sha256(where)[:12], digest[:12]))
        wrong += ["%s not listed" % n for n in sorted(present - set(listed))]
        wrong += ["view %s missing" % n for n in expected if n not in listed]
        commits = sorted({fields[2] for fields in listed.values()})
        unknown = [c for c in commits if subprocess.run(["git", "cat-file", "-e", c + "^{commit}"],
                                                        capture_output=True).returncode != 0]
        wrong += ["commit %s not in the repository" % c[:12] for c in unknown]
        results.check(name, bool(listed) and not wrong,
                      "%d files listed, commits %s; %s"
                      % (len(listed), ", ".join(c[:12] for c in commits),
                         shown(wrong, 4) if wrong else "every expected view present, sizes and SHA-256 as listed"))
        dirty = sorted(f for f, fields in listed.items() if fields[3] == "dirty")
        if dirty:
            results.info("views from a changed tree", shown(dirty))
    except (Unreadable, OSError) as error:
        results.cannot(name, error)


def pin_directions(path):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not body:
        raise Unreadable("%s: no PINS section" % path)
    return dict(re.findall(r"^\s*- (\S+) .*?\+ DIRECTION (\w+)", body.group(1), re.M))


def check_spef(results, path, corner, name, layout):
    loaded = {n for n, pins in layout.nets.items() if len(pins) > 1}
    try:
        names = {}
        extracted = set()
        design = None
        with open(path) as handle:
            for line in handle:
                if line.startswith("*DESIGN "):
                    design = line.split()[1].strip('"')
                elif line.startswith("*") and line[1:2].isdigit() and " " in line:
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                elif line.startswith("*D_NET "):
                    key = line.split()[1]
                    extracted.add(names.get(key, key.replace("\\", "")))
        missing = loaded - extracted
        results.check("parasitics %s" % corner, design == name and not missing,
                      "%d nets extracted, %d loaded nets in the DEF%s" % (len(extracted), len(loaded),
                                                                          "; none for %s" % shown(missing) if missing else ""))
    except OSError as error:
        results.cannot("parasitics %s" % corner, error)


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings.tcl")
    commands = parser.add_subparsers(dest="command", required=True)

    layout = commands.add_parser("layout", help="targets of the final layout")
    layout.add_argument("--def", dest="def_file", required=True, help="final DEF")
    layout.add_argument("--floorplan", required=True, help="DEF of the floorplan after the scan swap")
    layout.add_argument("--outline", required=True, help="outline report of the floorplan")
    layout.add_argument("--chains", required=True, help="scan chain report")
    layout.add_argument("--only", help="groups to run, with commas: utilization,aspect,pins,macros,scan,layers")

    views = commands.add_parser("views", help="hand-off views read back")
    views.add_argument("--views", required=True, help="folder of the views")
    views.add_argument("--name", required=True, help="design name")
    views.add_argument("--def", dest="def_file", required=True, help="final DEF")
    views.add_argument("--corners", required=True, help="corners, with spaces")
    views.add_argument("--modes", default="func shift", help="modes, with spaces")
    views.add_argument("--timer", required=True, help="timer command that runs a Tcl script")
    views.add_argument("--gds", required=True, help="GDS of the final layout")
    views.add_argument("--chains", required=True, help="scan chain report")
    views.add_argument("--scratch", required=True, help="folder for the read-back files")
    args = parser.parse_args()

    results = Results()
    try:
        settings = read_settings(args.settings)
        if args.command == "views":
            check_views(results, args, settings)
        else:
            known = ["utilization", "aspect", "pins", "macros", "scan", "layers"]
            groups = set(args.only.split(",")) if args.only else set(known)
            if groups - set(known):
                raise Unreadable("unknown groups %s; known: %s" % (sorted(groups - set(known)), ",".join(known)))
            final = FinalDef(args.def_file)
            if "utilization" in groups:
                sizes = read_lef_sizes([settings["tech_lef"], settings["cell_lef"], settings["sram_lef"]])
                outline = None
                with open(args.outline) as handle:
                    for line in handle:
                        if line.startswith("utilization, scan"):
                            outline = float(line.split()[-1])
                if outline is None:
                    raise Unreadable("%s: no 'utilization, scan'" % args.outline)
                check_utilization(results, final, Def(args.floorplan), sizes, settings, outline)
            if "aspect" in groups:
                check_aspect(results, final, settings)
            if "pins" in groups:
                check_pins(results, final)
            if "macros" in groups:
                check_macros(results, final)
            if "scan" in groups:
                # Chain ends lie within the westmost of the floorplan's equal
                # lane columns, whose east edge is midway between the first two
                # lane regions. Every band of flops that a chain covers crosses
                # that column, and it holds the logic nearest the scan ports.
                columns = [final.regions.get(name) for name in WEST_COLUMNS]
                if not all(columns):
                    results.cannot("scan chains", "no regions %s in %s" % (" and ".join(WEST_COLUMNS), args.def_file))
                else:
                    try:
                        chains = read_chains(args.chains)
                    except (Unreadable, OSError) as error:
                        results.cannot("scan chains", error)
                    else:
                        edge = (columns[0][0][2] + columns[1][0][0]) / 2
                        check_scan(results, final, chains, um(edge - final.die[0], final.units))
            if "layers" in groups:
                check_layers(results, final, read_lef_vias(settings["tech_lef"]))
    except (Unreadable, OSError, KeyError, ValueError, subprocess.SubprocessError) as error:
        print("TARGETS ERROR: %s" % error)
        return 2

    print("targets %s: %d passed, %d failed" % (args.command, results.passed, results.failed))
    return 1 if results.failed or not results.passed else 0


if __name__ == "__main__":
    sys.exit(main())
