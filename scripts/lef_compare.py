#!/usr/bin/env python3
# ------------------------------------------------------------------
# lef_compare.py
# Outline and pins of two block abstracts compared
# ------------------------------------------------------------------
"""Compare the size, signal pins and supply pins of two LEF abstracts.

Usage: lef_compare.py OLD.lef NEW.lef

A pin matches when its direction, use and every shape (layer and
rectangle) are equal. Obstructions are not compared. Exit 0 when every
item matches, 1 on a difference, 2 when a file cannot be read.
"""

import sys


class Unreadable(Exception):
    pass


def read_abstract(path):
    macro = {"size": None, "class": None, "pins": {}}
    pin = None
    layer = None
    port = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                if "name" in macro:
                    raise Unreadable("%s:%d: a second MACRO" % (path, number))
                macro["name"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None and "name" in macro:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif pin and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "PORT":
                port = True
            elif pin and port and words[0] == "LAYER":
                layer = words[1]
            elif pin and port and words[0] == "RECT":
                if layer is None:
                    raise Unreadable("%s:%d: RECT without a LAYER" % (path, number))
                box = tuple(round(float(value), 3) for value in words[-4:])
                macro["pins"][pin]["shapes"].append((layer, box))
            elif pin and port and words[0] in ("POLYGON", "VIA"):
                raise Unreadable("%s:%d: %s in a pin is not read" % (path, number, words[0]))
            elif pin and words[0] == "END" and len(words) == 1:
                port = False
                layer = None
            elif pin and words[:2] == ["END", pin]:
                pin = None
    if "name" not in macro or macro["size"] is None:
        raise Unreadable("%s: no MACRO with a SIZE" % path)
    if not macro["pins"]:
        raise Unreadable("%s: no PIN" % path)
    for name, data in macro["pins"].items():
        if not data["shapes"]:
            raise Unreadable("%s: pin %s has no shape" % (path, name))
        data["shapes"].sort()
    return macro


def supply(data):
    return data["use"] in ("POWER", "GROUND")


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    try:
        old = read_abstract(argv[1])
        new = read_abstract(argv[2])
    except (Unreadable, ValueError, IndexError) as error:
        print("lef_compare: unreadable: %s" % error, file=sys.stderr)
        return 2

    differences = []
    for key in ("name", "class", "size"):
        if old[key] != new[key]:
            differences.append("%s: %s in the first, %s in the second" % (key, old[key], new[key]))

    rows = []
    for kind, test in (("signal pins", lambda d: not supply(d)), ("supply pins", supply)):
        old_pins = {name for name, data in old["pins"].items() if test(data)}
        new_pins = {name for name, data in new["pins"].items() if test(data)}
        shapes_old = sum(len(old["pins"][name]["shapes"]) for name in old_pins)
        shapes_new = sum(len(new["pins"][name]["shapes"]) for name in new_pins)
        changed = 0
        for name in sorted(old_pins - new_pins):
            differences.append("%s only in the first" % name)
        for name in sorted(new_pins - old_pins):
            differences.append("%s only in the second" % name)
        for name in sorted(old_pins & new_pins):
            first = old["pins"][name]
            second = new["pins"][name]
            for key in ("direction", "use", "shapes"):
                if first[key] != second[key]:
                    differences.append("%s: %s differs" % (name, key))
                    changed += 1
                    break
        rows.append((kind, len(old_pins), len(new_pins), shapes_old, shapes_new, changed))

    print("%-12s %10s %10s" % ("Item", "first", "second"))
    print("%-12s %10s %10s" % ("size (um)", "%gx%g" % old["size"], "%gx%g" % new["size"]))
    for kind, count_old, count_new, shapes_old, shapes_new, changed in rows:
        print("%-12s %10d %10d   shapes %d and %d, %d pins changed" %
              (kind, count_old, count_new, shapes_old, shapes_new, changed))
    for line in differences:
        print("DIFFERENCE " + line)
    if differences:
        print("lef_compare: %d differences" % len(differences))
        return 1
    print("lef_compare: size, signal pins and supply pins equal")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
