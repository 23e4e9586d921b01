#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_table.py
# Pin and supply tables of the integration notes from DEF
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import OrderedDict

EDGES = ["west", "north", "south", "east"]


class Unreadable(Exception):
    pass


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    body = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not body:
        raise Unreadable("%s: no UNITS, DIEAREA or PINS section" % path)
    scale = float(units.group(1))
    die = [int(v) / scale for v in die.groups()]
    pins = []
    for statement in re.split(r";\s*\n(?=\s*-|\s*$)", body.group(2)):
        head = re.match(r"\s*- (\S+) \+ NET (\S+).*?\+ DIRECTION (\w+)(?: \+ USE (\w+))?", statement, re.S)
        if not head:
            if statement.strip():
                raise Unreadable("%s: cannot read pin '%s'" % (path, statement.strip()[:60]))
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place or place.group(3) != "N":
            raise Unreadable("%s: pin %s is not placed unrotated" % (path, head.group(1)))
        x0, y0 = int(place.group(1)), int(place.group(2))
        shapes = [(layer, (int(a) + x0) / scale, (int(b) + y0) / scale, (int(c) + x0) / scale, (int(d) + y0) / scale)
                  for layer, a, b, c, d in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                      statement)]
        if not shapes:
            raise Unreadable("%s: pin %s has no shape" % (path, head.group(1)))
        pins.append({"name": head.group(1), "direction": head.group(3).lower(),
                     "use": (head.group(4) or "SIGNAL").lower(), "shapes": shapes})
    if len(pins) != int(body.group(1)):
        raise Unreadable("%s: %d pins read, the section declares %s" % (path, len(pins), body.group(1)))
    return die, pins


def edge_of(box, die):
    _, x1, y1, x2, y2 = box
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    if y2 >= die[3]:
        return "north"
    if y1 <= die[1]:
        return "south"
    raise Unreadable("pin shape %s is on no edge" % (box,))


def number(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


def signal_rows(die, pins):
    groups = OrderedDict()
    for pin in pins:
        if pin["use"] != "signal":
            continue
        if len(pin["shapes"]) != 1:
            raise Unreadable("signal pin %s has %d shapes" % (pin["name"], len(pin["shapes"])))
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        base = re.sub(r"\[\d+\]$", "", pin["name"])
        bit = re.search(r"\[(\d+)\]$", pin["name"])
        along = (shape[1] + shape[3]) / 2 if edge in ("north", "south") else (shape[2] + shape[4]) / 2
        width = shape[3] - shape[1] if edge in ("north", "south") else shape[4] - shape[2]
        depth = shape[4] - shape[2] if edge in ("north", "south") else shape[3] - shape[1]
        key = (edge, base)
        group = groups.setdefault(key, {"direction": pin["direction"], "layers": set(), "sizes": set(), "bits": []})
        group["layers"].add(shape[0])
        group["sizes"].add((round(width, 3), round(depth, 3)))
        group["bits"].append((int(bit.group(1)) if bit else None, along))
    rows = []
    for (edge, base), group in groups.items():
        if len(group["layers"]) != 1 or len(group["sizes"]) != 1:
            raise Unreadable("%s: bits on several layers or sizes" % base)
        bits = sorted(group["bits"], key=lambda b: b[1])
        indices = [b[0] for b in bits]
        if indices[0] is None:
            name = base
        else:
            name = "%s[%d:%d]" % (base, max(indices), min(indices))
            if sorted(indices) != list(range(min(indices), max(indices) + 1)):
                raise Unreadable("%s: bits are not contiguous" % base)
        steps = {round(b[1] - a[1], 3) for a, b in zip(bits, bits[1:])}
        width, depth = group["sizes"].pop()
        rows.append((EDGES.index(edge), bits[0][1], [
            edge, "``%s``" % name, group["direction"], group["layers"].pop(), "%s x %s" % (number(width), number(depth)),
            number(bits[0][1]), number(bits[-1][1]),
            "" if len(bits) == 1 else ("%s" % number(steps.pop()) if len(steps) == 1 else "varies"),
            "bit %d first" % indices[0] if len(bits) > 1 else ""]))
    return [row for _, _, row in sorted(rows, key=lambda r: (r[0], r[1]))]


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("power", "ground"):
            continue
        layers = {s[0] for s in pin["shapes"]}
        widths = {round(s[3] - s[1], 3) for s in pin["shapes"]}
        if len(layers) != 1 or len(widths) != 1:
            raise Unreadable("supply pin %s has straps on several layers or widths" % pin["name"])
        centres = sorted((s[1] + s[3]) / 2 for s in pin["shapes"])
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        rows.append([pin["name"], layers.pop(), str(len(pin["shapes"])), number(widths.pop()),
                     number(steps.pop()) if len(steps) == 1 else "varies", number(centres[0]), number(centres[-1]),
                     "%s to %s" % (number(min(s[2] for s in pin["shapes"])), number(max(s[4] for s in pin["shapes"])))])
    return rows


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    try:
        die, pins = read_pins(args.def_file)
        signals = signal_rows(die, pins)
        supplies = supply_rows(pins)
    except (Unreadable, OSError) as error:
        print("pin_table: %s" % error, file=sys.stderr)
        return 1
    if not signals or not supplies:
        print("pin_table: no signal or no supply pins in %s" % args.def_file, file=sys.stderr)
        return 1

    text = "\n".join([
        ".. ------------------------------------------------------------------",
        ".. integration_pins.rst",
        ".. Pin tables generated from the final DEF",
        ".. ------------------------------------------------------------------",
        ".. Generated by scripts/pin_table.py (make pin-table); do not edit.",
        "",
        "The signal pins are listed below by edge, one row for each port or",
        "bus, with positions in um along the edge from the die's south-west",
        "corner (x on the north and south edges, y on the west edge).",
        "",
        table(["Edge", "Port", "Direction", "Layer", "Width x depth (um)", "First (um)", "Last (um)",
               "Pitch (um)", "Order"], signals),
        "",
        "The supply pins are the TopMetal1 straps listed below, which run the",
        "height of the core (y in um).",
        "",
        table(["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "First x (um)", "Last x (um)", "y (um)"],
              supplies),
        ""])
    with open(args.out, "w") as handle:
        handle.write(text)
    print("%s: %d signal rows, %d supply rows" % (args.out, len(signals), len(supplies)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
