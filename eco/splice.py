#!/usr/bin/env python3
# ------------------------------------------------------------------
# splice.py
# Touched nets' wiring into the connected DEF
# ------------------------------------------------------------------
"""Write the ECO's final DEF: the connected DEF, in which the touched nets
have no wiring, with each touched net's entry taken from the routing
session's DEF. Usage: splice.py CONNECTED.def ROUTED.def NETS.txt OUT.def"""

import re
import sys

NET_START = re.compile(r"^    - (\S+)")


def net_entries(lines):
    """Entries of the NETS section by net name, and the section's line span."""
    start = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            start = number
            break
    if start is None:
        sys.exit("splice: no NETS section")
    end = lines.index("END NETS", start)
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = NET_START.match(line)
        if match:
            current = match.group(1)
            if current in entries:
                sys.exit(f"splice: net {current} appears twice")
            entries[current] = []
            order.append(current)
        if current is None:
            sys.exit(f"splice: line outside a net entry: {line}")
        entries[current].append(line)
    return start, end, order, entries


def connections(entry):
    """The net's pins, as written before its first property."""
    text = " ".join(line.strip() for line in entry)
    return text.split(" + ")[0].rstrip(" ;")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    connected_path, routed_path, nets_path, out_path = sys.argv[1:]
    connected = open(connected_path).read().split("\n")
    routed = open(routed_path).read().split("\n")

    touched = []
    for line in open(nets_path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            sys.exit(f"splice: unreadable line in {nets_path}: {line!r}")
        if fields[1] != "unloaded":
            touched.append(fields[0])
    if not touched:
        sys.exit("splice: no touched net")

    start, end, order, entries = net_entries(connected)
    _, _, _, routed_entries = net_entries(routed)

    for name in touched:
        if name not in entries:
            sys.exit(f"splice: touched net {name} is not in the connected DEF")
        if name not in routed_entries:
            sys.exit(f"splice: touched net {name} is not in the routed DEF")
        new = routed_entries[name]
        if connections(new) != connections(entries[name]):
            sys.exit(f"splice: the pins of {name} differ between the two DEFs")
        if not any("+ ROUTED" in line for line in new):
            sys.exit(f"splice: {name} has no wiring in the routed DEF")
        if any("+ ROUTED" in line for line in entries[name]):
            sys.exit(f"splice: {name} still has wiring in the connected DEF")
        entries[name] = new

    body = [line for name in order for line in entries[name]]
    out = connected[:start + 1] + body + connected[end:]
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    print(f"splice: {len(touched)} nets rewired of {len(order)}")


if __name__ == "__main__":
    main()
