#!/usr/bin/env python3
# ------------------------------------------------------------------
# floorplan_check.py
# Floorplan and scan targets on the placed layout
# ------------------------------------------------------------------

import argparse
import json
import re
import subprocess
import sys

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT_RATIO = 4.0
ASPECT_TOLERANCE = 0.01
SRAM_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SRAM_ROWS = {
    "north": ("N", ["u_dump_path.u_corr_ram0.u_macro",
                    "u_sample_ring.u_sample_ram3.u_macro",
                    "u_dump_path.u_corr_ram1.u_macro"]),
    "south": ("FS", ["u_sample_ring.u_sample_ram0.u_macro",
                     "u_sample_ring.u_sample_ram1.u_macro",
                     "u_sample_ring.u_sample_ram2.u_macro"]),
}
MIN_HALO_UM = 10.0
LANE_COUNTS = (6, 8)
LANE_PREFIX = "gen_lane[{}].u_corr_lane."

# Edge of each port; buses by their base name
PORT_EDGES = {
    "west": ["clk", "hclk", "rst_n", "hresetn", "scan_mode", "scan_en", "scan_in", "scan_out"],
    "south": ["fe_data", "fe_valid", "temp_code", "trim_word"],
    "north": ["hsel", "htrans", "hwrite", "hsize", "hburst", "hprot", "haddr", "hwdata", "hready",
              "hreadyout", "hresp", "hrdata", "irq"],
}
# North and south pins enter through the western channel of their row
PIN_CHANNEL = {"north": 0, "south": 0}

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"

SCAN_TWINS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
              "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}
SCAN_FLOPS = set(SCAN_TWINS.values())
FLOP_PATTERN = re.compile(r"^sg13g2_s?df")
BUFFER_PATTERN = re.compile(r"^sg13g2_buf_\d+$")
INVERTER_PATTERN = re.compile(r"^sg13g2_inv_\d+$")
TIE_PATTERN = re.compile(r"^sg13g2_tie(hi|lo)$")
MODULE_PATTERN = re.compile(r"^(gen_lane\[\d+\]\.u_corr_lane|u_\w+)\.")
CLOCK_GATE = "sg13g2_slgcp_1"

# SRAM pin strips: the registers on these pins lie in a strip of this name
# along the SRAM's pin edge, no deeper than the limit
STRIP_BUSES = ("A_DOUT", "A_DIN", "A_ADDR", "A_MEN", "A_WEN", "A_REN")
STRIP_NAME = "pins_{}"
STRIP_MAX_DEPTH_UM = 40.0
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
LANE_SYNC = re.compile(r"^gen_lane\[(\d+)\]\.u_reset_sync\.")
UNIT_SYNC = re.compile(r"^u_reset_sync_(\w+?)\.")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def read_settings(path):
    script = ('package require json::write\n'
              'source {%s}\n'
              'set out {}\n'
              'foreach name [lsort [info vars]] {\n'
              '  if {[array exists $name] || $name in {out env tcl_interactive argv argv0 argc auto_path}} continue\n'
              '  if {[string match tcl_* $name]} continue\n'
              '  lappend out $name [json::write string [set $name]]\n'
              '}\n'
              'puts [json::write object {*}$out]\n') % path
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise Unreadable("settings %s: %s" % (path, result.stderr.strip()))
    return json.loads(result.stdout)


def tcl_list(text):
    return re.findall(r"\{([^{}]*)\}|(\S+)", text) and [a or b for a, b in re.findall(r"\{([^{}]*)\}|(\S+)", text)]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            name = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                elif name and words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    if not sizes:
        raise Unreadable("no macro sizes in %s" % " ".join(paths))
    return sizes


def pin_box(x, y, orient, rect):
    """A pin's shape in die coordinates, after its orientation."""
    x1, y1, x2, y2 = rect
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1),
        "E": (y1, -x2, y2, -x1), "W": (-y2, x1, -y1, x2),
        "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "FE": (y1, x1, y2, x2), "FW": (-y2, -x2, -y1, -x1),
    }
    if orient not in turned:
        raise Unreadable("pin orientation %s" % orient)
    a, b, c, d = turned[orient]
    return (x + a, y + b, x + c, y + d)


def unescape(name):
    return name.replace("\\", "")


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        self.units = self.number(r"UNITS DISTANCE MICRONS (\d+) ;", text, "UNITS")
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
        if not die:
            raise Unreadable("%s: no DIEAREA" % path)
        self.die = tuple(int(v) for v in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
            x, y, _, nx, ny, sx, sy = match.groups()
            self.rows.append((int(x), int(y), int(nx), int(ny), int(sx), int(sy)))
        if not self.rows:
            raise Unreadable("%s: no ROW statements" % path)
        self.components = self.read_components(self.section("COMPONENTS", text))
        self.pins = self.read_pins(self.section("PINS", text))
        self.blockages = self.read_blockages(self.section("BLOCKAGES", text, required=False))
        self.regions = self.read_regions(self.section("REGIONS", text, required=False))
        self.groups = self.read_groups(self.section("GROUPS", text, required=False))
        self.nets, self.net_layers = self.read_nets(self.section("NETS", text))
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+",
                                             self.section("SPECIALNETS", text, required=False)))

    def number(self, pattern, text, what):
        match = re.search(pattern, text)
        if not match:
            raise Unreadable("%s: no %s" % (self.path, what))
        return int(match.group(1))

    def section(self, name, text, required=True):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s\n" % (name, name), text, re.M | re.S)
        if not match:
            if required:
                raise Unreadable("%s: no %s section" % (self.path, name))
            return ""
        return match.group(1)

    def statements(self, body):
        for statement in re.split(r";\s*\n", body):
            statement = " ".join(statement.split())
            if statement:
                if not statement.startswith("- "):
                    raise Unreadable("%s: cannot read '%s'" % (self.path, statement[:80]))
                yield statement

    def read_components(self, body):
        components = {}
        for statement in self.statements(body):
            words = statement.split()
            name, master = unescape(words[1]), words[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
            components[name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
                "halo": tuple(int(v) for v in halo.groups()) if halo else None,
            }
        return components

    def read_pins(self, body):
        pins = {}
        for statement in self.statements(body):
            name = statement.split()[1]
            net = re.search(r"\+ NET (\S+)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            layers = re.findall(r"\+ LAYER (\w+)", statement)
            rects = re.findall(r"\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            shapes = []
            for (x, y, orient), rect in zip(place, rects):
                shapes.append(pin_box(int(x), int(y), orient, [int(v) for v in rect]))
            pins.setdefault(name, []).append({
                "net": net.group(1) if net else name,
                "use": use.group(1) if use else "SIGNAL",
                "layers": layers,
                "boxes": shapes,
            })
        return pins

    def read_blockages(self, body):
        blockages = []
        for statement in self.statements(body):
            kind = statement.split()[1]
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if not rect:
                raise Unreadable("%s: blockage without a rectangle: %s" % (self.path, statement[:80]))
            blockages.append({"kind": kind, "soft": "+ SOFT" in statement,
                              "rect": tuple(int(v) for v in rect.groups())})
        return blockages

    def read_regions(self, body):
        regions = {}
        for statement in self.statements(body):
            name = statement.split()[1]
            boxes = [tuple(int(v) for v in box) for box in
                     re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
            if not boxes:
                raise Unreadable("%s: region %s without a box" % (self.path, name))
            regions[name] = boxes
        return regions

    def read_groups(self, body):
        groups = {}
        for statement in self.statements(body):
            words = statement.split()
            region = re.search(r"\+ REGION (\S+)", statement)
            members = [unescape(w) for w in words[2:] if not w.startswith("+")]
            if region:
                members = [unescape(w) for w in statement.split("+")[0].split()[2:]]
            groups[words[1]] = {"region": region.group(1) if region else words[1], "members": members}
        return groups

    def read_nets(self, body):
        nets = {}
        layers = set()
        for statement in self.statements(body):
            name = unescape(statement.split()[1])
            head = statement.split(" + ")[0]
            nets[name] = [(unescape(i), p) for i, p in re.findall(r"\( (\S+) (\S+) \)", head)]
            layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
        return nets, layers


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.misses = []
        self.passes = 0

    def expect(self, condition, text):
        if condition:
            self.passes += 1
        else:
            self.misses.append(text)
        return condition


def bbox(component, sizes, units):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"],
            component["x"] + round(width * units), component["y"] + round(height * units))


def core_box(layout):
    x1 = min(r[0] for r in layout.rows)
    y1 = min(r[1] for r in layout.rows)
    x2 = max(r[0] + (r[2] - 1) * r[4] for r in layout.rows)
    y2 = max(r[1] for r in layout.rows)
    return x1, y1, x2, y2


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(checks, layout, sizes, outline_report, site_width):
    units = layout.units
    x1, y1, x2, y2 = layout.die
    aspect = (x2 - x1) / (y2 - y1)
    checks.expect(abs(aspect / ASPECT_RATIO - 1.0) <= ASPECT_TOLERANCE,
                  "die aspect ratio %.4f, target %.1f" % (aspect, ASPECT_RATIO))

    # Core from the rows: the last row's top is one row height above its origin
    row_height = round(sizes["sg13g2_inv_1"][1] * units)
    cx1, cy1, cx2, cy2 = core_box(layout)
    cx2 += round(site_width * units)
    cy2 += row_height
    core_area = (cx2 - cx1) * (cy2 - cy1) / units ** 2

    area = 0.0
    for name, component in layout.components.items():
        if component["master"] not in sizes:
            raise Unreadable("%s: no LEF size for %s" % (layout.path, component["master"]))
        width, height = sizes[component["master"]]
        area += width * height
    utilization = area / core_area
    checks.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  "utilization at the floorplan %.4f, target %.2f" % (utilization, UTILIZATION))

    reported = None
    with open(outline_report) as handle:
        for line in handle:
            if line.startswith("core box (um)"):
                reported = [float(v) for v in line.split()[3:7]]
    if reported is None:
        raise Unreadable("%s: no core box" % outline_report)
    measured = [cx1 / units, cy1 / units, cx2 / units, cy2 / units]
    checks.expect(all(abs(a - b) < 0.01 for a, b in zip(reported, measured)),
                  "core box of the rows %s differs from the outline report %s" % (measured, reported))
    return (cx1, cy1, cx2, cy2), utilization


def check_srams(checks, layout, sizes, core, settings):
    units = layout.units
    grid = round(float(settings["mfg_grid"]) * units)
    srams = {n: c for n, c in layout.components.items() if c["master"] == SRAM_MASTER}
    named = [n for _, names in SRAM_ROWS.values() for n in names]
    checks.expect(sorted(srams) == sorted(named),
                  "SRAM instances %s, expected %s" % (sorted(srams), sorted(named)))
    boxes = {}
    for row, (orient, names) in SRAM_ROWS.items():
        xs = []
        for name in names:
            component = srams.get(name)
            if not checks.expect(component is not None and component["x"] is not None, "%s is not placed" % name):
                continue
            box = bbox(component, sizes, units)
            boxes[name] = box
            xs.append(box[0])
            checks.expect(component["status"] == "FIXED", "%s is %s, not FIXED" % (name, component["status"]))
            checks.expect(component["orient"] == orient,
                          "%s in the %s row is %s, expected %s" % (name, row, component["orient"], orient))
            checks.expect(component["x"] % grid == 0 and component["y"] % grid == 0,
                          "%s at (%d, %d) is off the manufacturing grid" % (name, component["x"], component["y"]))
            if row == "north":
                checks.expect(box[3] == core[3], "%s top %d is not flush with the core top %d" % (name, box[3], core[3]))
            else:
                checks.expect(box[1] == core[1], "%s bottom %d is not flush with the core bottom %d" % (name, box[1], core[1]))
            halo = component["halo"]
            halo_x = round(float(settings["sram_halo_x"]) * units)
            halo_y = round(float(settings["sram_halo_y"]) * units)
            checks.expect(halo is not None and min(halo) >= MIN_HALO_UM * units
                          and halo[0] >= halo_x and halo[1] >= halo_y,
                          "%s halo %s is below the settings (%d, %d) or %.0f um" % (name, halo, halo_x, halo_y, MIN_HALO_UM))
        checks.expect(xs == sorted(xs), "%s row is out of order west to east" % row)
    return boxes


def check_keep_outs(checks, layout, sizes, boxes, settings, placed):
    units = layout.units
    halo_x = round(float(settings["sram_halo_x"]) * units)
    halo_y = round(float(settings["sram_halo_y"]) * units)
    row_height = round(sizes["sg13g2_inv_1"][1] * units)
    for name, box in boxes.items():
        keep_out = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        bad_rows = 0
        for x, y, nx, ny, sx, sy in layout.rows:
            row = (x, y, x + nx * sx, y + row_height)
            if overlaps(row, keep_out):
                bad_rows += 1
        checks.expect(bad_rows == 0, "%d rows reach into the keep-out of %s" % (bad_rows, name))
        if placed:
            intruders = [n for n, c in layout.components.items()
                         if c["master"] != SRAM_MASTER and c["x"] is not None
                         and overlaps(bbox(c, sizes, units), keep_out)]
            checks.expect(not intruders, "%d cells in the keep-out of %s, such as %s"
                          % (len(intruders), name, intruders[:1]))

    # A soft blockage over each channel of each row
    soft = [b["rect"] for b in layout.blockages if b["kind"] == "PLACEMENT" and b["soft"]]
    channels = []
    for row, (_, names) in SRAM_ROWS.items():
        row_boxes = [boxes[n] for n in names if n in boxes]
        for left, right in zip(row_boxes, row_boxes[1:]):
            channel = (left[2], left[1], right[0], left[3])
            channels.append((row, channel))
            covered = any(r[0] <= channel[0] and r[2] >= channel[2] and overlaps(r, channel) for r in soft)
            checks.expect(covered, "no soft blockage over the %s channel %s" % (row, channel))
    return channels


def check_pins(checks, layout, boxes, channels):
    x1, y1, x2, y2 = layout.die
    edge_of = {}
    for edge, names in PORT_EDGES.items():
        for name in names:
            edge_of[name] = edge
    north_boxes = [boxes[n] for n in SRAM_ROWS["north"][1] if n in boxes]
    south_boxes = [boxes[n] for n in SRAM_ROWS["south"][1] if n in boxes]
    band = (max(b[3] for b in south_boxes), min(b[1] for b in north_boxes)) if north_boxes and south_boxes else None
    row_channels = {"north": [c for r, c in channels if r == "north"],
                    "south": [c for r, c in channels if r == "south"]}
    signal_pins = 0
    for name, shapes in layout.pins.items():
        for shape in shapes:
            if shape["use"] in ("POWER", "GROUND"):
                checks.expect(shape["layers"] and all(l == SUPPLY_PIN_LAYER for l in shape["layers"]),
                              "supply pin %s on %s, expected %s" % (name, shape["layers"], SUPPLY_PIN_LAYER))
                continue
            signal_pins += 1
            base = re.sub(r"\[\d+\]$", "", name)
            expected = edge_of.get(base)
            if not checks.expect(expected is not None, "port %s has no edge in the targets" % name):
                continue
            checks.expect(shape["layers"] and all(l in SIGNAL_LAYERS for l in shape["layers"]),
                          "pin %s on %s, outside %s" % (name, shape["layers"], SIGNAL_LAYERS[-1]))
            if not checks.expect(len(shape["boxes"]) == 1, "pin %s is not placed" % name):
                continue
            box = shape["boxes"][0]
            x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
            if box[0] == x1:
                edge = "west"
            elif box[2] == x2:
                edge = "east"
            elif box[3] == y2:
                edge = "north"
            elif box[1] == y1:
                edge = "south"
            else:
                edge = "inside"
            if not checks.expect(edge == expected, "pin %s on the %s edge, expected %s" % (name, edge, expected)):
                continue
            if edge == "west" and band:
                checks.expect(band[0] < y < band[1], "pin %s at y %d is beside an SRAM row" % (name, y))
            if edge in PIN_CHANNEL and row_channels[edge]:
                channel = row_channels[edge][PIN_CHANNEL[edge]]
                checks.expect(channel[0] < x < channel[2],
                              "pin %s at x %d is outside the western %s channel" % (name, x, edge))
    checks.expect(signal_pins == sum(1 for s in layout.pins.values() for p in s if p["use"] not in ("POWER", "GROUND"))
                  and signal_pins > 0, "no signal pins")


def check_layers(checks, layout, settings):
    low, high = settings["signal_layers"].split("-")
    checks.expect(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
                  "signal layers %s reach beyond %s" % (settings["signal_layers"], SIGNAL_LAYERS[-1]))
    checks.expect(settings["top_signal"] == SIGNAL_LAYERS[-1],
                  "top signal layer %s, expected %s" % (settings["top_signal"], SIGNAL_LAYERS[-1]))
    wrong = sorted(l for l in layout.net_layers if l not in SIGNAL_LAYERS)
    checks.expect(not wrong, "signal wires on %s" % wrong)
    checks.expect(FORBIDDEN_LAYER not in layout.special_layers, "supply wires on %s" % FORBIDDEN_LAYER)
    checks.expect(SUPPLY_PIN_LAYER in layout.special_layers, "no supply straps on %s" % SUPPLY_PIN_LAYER)


def check_scan(checks, layout):
    flops = {n: c["master"] for n, c in layout.components.items() if FLOP_PATTERN.match(c["master"])}
    plain = [n for n, m in flops.items() if m not in SCAN_FLOPS]
    checks.expect(flops, "no flip-flops")
    checks.expect(not plain, "%d flip-flops are not scan flops, such as %s" % (len(plain), plain[:1]))

    # scan_en reaches every SCE pin through buffers and pairs of inverters
    loads = {}
    outputs = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = layout.components.get(inst, {}).get("master", "")
            if pin in ("X", "Y") and (BUFFER_PATTERN.match(master) or INVERTER_PATTERN.match(master)):
                outputs[inst] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
    start = [net for net, pins in layout.nets.items() if ("PIN", "scan_en") in pins]
    if not checks.expect(len(start) == 1, "scan_en port is on %d nets" % len(start)):
        return
    reached = set()
    inverted = set()
    queue = [(start[0], 0)]
    seen = {(start[0], 0)}
    while queue:
        net, parity = queue.pop()
        for inst, pin in loads.get(net, []):
            master = layout.components[inst]["master"]
            if pin == "SCE":
                (inverted if parity else reached).add(inst)
            elif pin == "A" and inst in outputs:
                step = (outputs[inst], parity ^ (1 if INVERTER_PATTERN.match(master) else 0))
                if step not in seen:
                    seen.add(step)
                    queue.append(step)
    checks.expect(not inverted, "%d SCE pins get scan_en inverted, such as %s" % (len(inverted), sorted(inverted)[:1]))
    enabled = {n for n, c in layout.components.items() if c["master"] in SCAN_FLOPS or c["master"] == CLOCK_GATE}
    missing = sorted(enabled - reached)
    checks.expect(not missing, "%d scan flops or clock gates whose SCE scan_en does not reach, such as %s"
                  % (len(missing), missing[:1]))


def check_regions(checks, layout, core):
    count = 0
    while any(n.startswith(LANE_PREFIX.format(count)) for n in layout.components):
        count += 1
    if not checks.expect(LANE_COUNTS[0] <= count <= LANE_COUNTS[1] and count % 2 == 0,
                         "%d lanes in the netlist, expected an even number from %d to %d" % ((count,) + LANE_COUNTS)):
        return
    lanes = ["lane_%d" % k for k in range(count)]
    if not checks.expect(all(l in layout.regions for l in lanes), "lane regions %s missing" %
                         [l for l in lanes if l not in layout.regions]):
        return
    centre = (core[0] + core[2]) / 2
    widths = []
    for k, name in enumerate(lanes):
        box = layout.regions[name][0]
        widths.append(box[2] - box[0])
        west = k < count // 2
        checks.expect((box[2] <= centre) if west else (box[0] >= centre),
                      "%s lies on the wrong side of the centre" % name)
        group = [g for g in layout.groups.values() if g["region"] == name]
        if not checks.expect(len(group) == 1 and group[0]["members"], "%s has no group of cells" % name):
            continue
        prefix = LANE_PREFIX.format(k)
        # Tie cells take their load's name and the region where they stand
        strays = [m for m in group[0]["members"]
                  if MODULE_PATTERN.match(m) and not m.startswith(prefix)
                  and not TIE_PATTERN.match(layout.components[m]["master"])]
        checks.expect(not strays, "%s holds cells of other modules, such as %s" % (name, strays[:1]))
    checks.expect(max(widths) - min(widths) <= 0.02 * max(widths), "lane columns differ in width: %s" % widths)


def is_output(master, pin):
    if master == SRAM_MASTER:
        return pin.startswith("A_DOUT") or pin.startswith("B_DOUT")
    return pin in OUTPUT_PINS


class Netlist:
    """Connections of the placed DEF, by net and by instance."""

    def __init__(self, layout):
        self.layout = layout
        self.pins = {}
        for net, ends in layout.nets.items():
            for inst, pin in ends:
                if inst != "PIN":
                    self.pins.setdefault(inst, {})[pin] = net

    def master(self, inst):
        return self.layout.components[inst]["master"]

    def loads(self, net, skip):
        return [(i, p) for i, p in self.layout.nets.get(net, [])
                if i not in ("PIN", skip) and not is_output(self.master(i), p)]

    def drivers(self, net):
        return [(i, p) for i, p in self.layout.nets.get(net, [])
                if i != "PIN" and is_output(self.master(i), p)]

    def out_net(self, inst):
        return [n for p, n in self.pins.get(inst, {}).items() if is_output(self.master(inst), p)]

    def in_nets(self, inst):
        return [n for p, n in self.pins.get(inst, {}).items() if not is_output(self.master(inst), p)]


def repeater(master):
    return bool(BUFFER_PATTERN.match(master) or INVERTER_PATTERN.match(master))


def strip_registers(netlist, sram):
    """Registers on an SRAM's pins, the cells between, and whatever else stands there."""
    registers, between, stray = set(), set(), set()

    def after(net):
        for inst, pin in netlist.loads(net, sram):
            master = netlist.master(inst)
            if FLOP_PATTERN.match(master) and pin == "D":
                registers.add(inst)
            elif repeater(master) and inst not in between:
                between.add(inst)
                for out in netlist.out_net(inst):
                    after(out)
            elif not repeater(master):
                stray.add(inst)

    def before(net, gates):
        for inst, pin in netlist.drivers(net):
            master = netlist.master(inst)
            if FLOP_PATTERN.match(master):
                registers.add(inst)
            elif inst in between:
                continue
            elif repeater(master) or gates > 0:
                between.add(inst)
                for net_in in netlist.in_nets(inst):
                    before(net_in, gates if repeater(master) else gates - 1)
            else:
                stray.add(inst)

    for pin, net in netlist.pins.get(sram, {}).items():
        if not re.sub(r"\[\d+\]$", "", pin) in STRIP_BUSES:
            continue
        if is_output(SRAM_MASTER, pin):
            after(net)
        else:
            before(net, 1)
    return registers, between, stray


def check_strips(checks, layout, sizes, boxes, settings):
    units = layout.units
    halo_y = round(float(settings["sram_halo_y"]) * units)
    netlist = Netlist(layout)
    strips = []
    for row, (_, names) in SRAM_ROWS.items():
        for name in names:
            if name not in boxes:
                continue
            box = boxes[name]
            strip_name = STRIP_NAME.format(name.split(".")[-2])
            strip = layout.regions.get(strip_name)
            if not checks.expect(strip is not None and len(strip) == 1, "%s has no pin strip %s" % (name, strip_name)):
                continue
            strip = strip[0]
            strips.append((strip_name, strip))
            edge_ok = (strip[3] == box[1] - halo_y) if row == "north" else (strip[1] == box[3] + halo_y)
            checks.expect(edge_ok and strip[0] == box[0] and strip[2] == box[2],
                          "strip %s %s does not run along the pin edge of %s %s" % (strip_name, strip, name, box))
            checks.expect(0 < strip[3] - strip[1] <= STRIP_MAX_DEPTH_UM * units,
                          "strip %s is %.1f um deep, limit %.0f" % (strip_name, (strip[3] - strip[1]) / units, STRIP_MAX_DEPTH_UM))

            registers, between, stray = strip_registers(netlist, name)
            checks.expect(registers, "no registers on the pins of %s" % name)
            checks.expect(not stray, "%d cells of logic on the pins of %s, such as %s" % (len(stray), name, sorted(stray)[:1]))
            group = [g for g in layout.groups.values() if g["region"] == strip_name]
            members = set(group[0]["members"]) if len(group) == 1 else set()
            outside = sorted(r for r in registers if r not in members)
            checks.expect(not outside, "%d pin registers of %s are not in %s, such as %s"
                          % (len(outside), name, strip_name, outside[:1]))
            away = sorted(r for r in registers if not overlaps(bbox(layout.components[r], sizes, units), strip))
            checks.expect(not away, "%d pin registers of %s lie outside %s, such as %s"
                          % (len(away), name, strip_name, away[:1]))
    return strips


def check_region_overlaps(checks, layout):
    boxes = [(name, box) for name, regions in layout.regions.items() for box in regions]
    for k, (name, box) in enumerate(boxes):
        for other, other_box in boxes[k + 1:]:
            checks.expect(not overlaps(box, other_box), "regions %s and %s overlap" % (name, other))


def check_reset_syncs(checks, layout):
    group_of = {}
    for name, group in layout.groups.items():
        for member in group["members"]:
            group_of[member] = group["region"]
    syncs = 0
    for name in layout.components:
        lane = LANE_SYNC.match(name)
        unit = UNIT_SYNC.match(name)
        if lane:
            expected = "lane_%s" % lane.group(1)
        elif unit:
            units = {}
            prefix = "u_%s." % unit.group(1)
            for cell in layout.components:
                if cell.startswith(prefix):
                    region = group_of.get(cell)
                    units[region] = units.get(region, 0) + 1
            if not checks.expect(units, "reset synchronizer %s has no unit %s" % (name, prefix)):
                continue
            expected = max(units, key=units.get)
        else:
            continue
        syncs += 1
        checks.expect(group_of.get(name) == expected, "reset synchronizer cell %s is in region %s, its unit's is %s"
                      % (name, group_of.get(name), expected))
    checks.expect(syncs > 0, "no reset synchronizer cells")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan after the scan swap")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    args = parser.parse_args()

    checks = Checks()
    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes([settings["tech_lef"], settings["cell_lef"], settings["sram_lef"]])
        site_width = float(settings["site_width"])

        floorplan = Def(args.floorplan)
        core, utilization = check_outline(checks, floorplan, sizes, args.outline, site_width)
        check_scan(checks, floorplan)

        placed = Def(args.placed)
        checks.expect(placed.die == floorplan.die, "placed die %s differs from the floorplan %s" % (placed.die, floorplan.die))
        boxes = check_srams(checks, placed, sizes, core, settings)
        channels = check_keep_outs(checks, placed, sizes, boxes, settings, placed=True)
        check_pins(checks, placed, boxes, channels)
        check_layers(checks, placed, settings)
        check_scan(checks, placed)
        check_regions(checks, placed, core)
        check_strips(checks, placed, sizes, boxes, settings)
        check_region_overlaps(checks, placed)
        check_reset_syncs(checks, placed)
        unplaced = [n for n, c in placed.components.items() if c["x"] is None]
        checks.expect(not unplaced, "%d cells are not placed, such as %s" % (len(unplaced), unplaced[:1]))
    except (Unreadable, OSError, KeyError, ValueError, subprocess.SubprocessError) as error:
        print("FLOORPLAN CHECK ERROR: %s" % error)
        return 2

    for miss in checks.misses:
        print("MISS: %s" % miss)
    print("utilization at the floorplan %.4f" % utilization)
    print("%d passed, %d failed" % (checks.passes, len(checks.misses)))
    return 1 if checks.misses else 0


if __name__ == "__main__":
    sys.exit(main())
