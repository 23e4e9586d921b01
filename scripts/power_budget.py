#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_budget.py
# Power and cell area by kind, unit and clock level
# ------------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import sys

from cell_census import Unreadable, classify, need, read_masters, read_netlist, read_settings, tcl_words


# ------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------
# Budget kinds over the census's classes. Gates that the setup repair
# rebuilds count as logic, and the inverters among them with the repair
# buffers.

KINDS = [
    "registers", "logic", "repair and port buffers", "clock tree", "netlist buffers and inverters",
    "hold cells", "reset trees", "ties", "clock gates", "antenna diodes", "spares", "SRAMs", "fill",
]
LEFT_OUT = {"spares", "SRAMs", "fill"}

CENSUS_KINDS = {
    "registers": "registers", "lockup latches": "registers",
    "logic": "logic",
    "netlist buffers": "netlist buffers and inverters",
    "port buffers": "repair and port buffers", "repair buffers": "repair and port buffers",
    "hold delay cells": "hold cells",
    "clock tree": "clock tree",
    "reset trees": "reset trees",
    "ties": "ties",
    "clock gates": "clock gates",
    "antenna diodes": "antenna diodes",
    "spare gates": "spares", "spare ties": "spares",
    "SRAM macros": "SRAMs",
    "fill": "fill",
}

# Cells that the repairs and the hold repair add under top-level names; the
# unit table also counts each with the unit of its loads
SERVING_KINDS = {"repair and port buffers", "hold cells", "ties"}

# A register under this power is taken as idle in the register table
QUIET_W = 1e-6

GROUPS = [
    ("clock network", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macros", "macro_power_mw"),
    ("pads", "pad_power_mw"),
    ("total", "power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
]


def budget_kind(name, master, kinds, synthesized, settings):
    label, detail = classify(name, master, kinds, synthesized, settings)
    if label is None:
        raise Unreadable("cell %s (%s, %s) is of no known kind" % (name, master, detail))
    if label == "repair gates":
        return "repair and port buffers" if detail == "inverter" else "logic"
    return CENSUS_KINDS[label]


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"area": None, "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    # bits of a bus pin are connected by the bus's name
                    base = re.sub(r"\[\d+\]$", "", pin)
                    direction = words[1].lower()
                    if macros[name]["pins"].setdefault(base, direction) != direction:
                        raise Unreadable("%s: bits of %s.%s differ in direction" % (path, name, base))
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        if macros[name]["area"] is None:
                            raise Unreadable("%s: macro %s has no size" % (path, name))
                        name = None
        if name:
            raise Unreadable("%s: macro %s is not closed" % (path, name))
    if not macros:
        raise Unreadable("no macro in %s" % " ".join(paths))
    return macros


def read_power(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise Unreadable("%s: header is not %s" % (path, " ".join(header)))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Unreadable("%s:%d: line not read: %s" % (path, number, line.strip()[:80]))
            if fields[0] in rows:
                raise Unreadable("%s:%d: instance %s twice" % (path, number, fields[0]))
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise Unreadable("%s:%d: parts do not add up to the total" % (path, number))
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Unreadable("%s holds no instance" % path)
    return rows


TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([(),.{};]))")


def tokens(text, path):
    position = 0
    end = len(re.sub(r"\s+$", "", text))
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unreadable("%s:%d: not read: %s" % (path, line, text[position:position + 60].strip().split("\n")[0]))
        position = match.end()
        escaped, word, index, constant, mark = match.groups()
        if escaped:
            yield "name", escaped[1:]
        elif word:
            yield "name", word
        elif index:
            yield "index", re.sub(r"\s", "", index)
        elif constant:
            yield "constant", constant
        else:
            yield "mark", mark


def read_verilog(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    stream = list(tokens(text, path))
    if not stream:
        raise Unreadable("%s is empty" % path)
    position = 0

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(stream):
            raise Unreadable("%s ends early" % path)
        token = stream[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise Unreadable("%s: %s expected, %s found" % (path, value or kind, token[1]))
        position += 1
        return token[1]

    def peek():
        return stream[position] if position < len(stream) else (None, None)

    def net():
        name = take("name")
        if peek()[0] == "index":
            name += take("index")
        return name

    def expression():
        if peek() == ("mark", "{"):
            take("mark", "{")
            nets = []
            while True:
                nets += expression()
                if take("mark") == "}":
                    return nets
        if peek()[0] == "constant":
            take()
            return []
        return [net()]

    ports = {}
    instances = {}
    modules = 0
    while position < len(stream):
        word = take("name")
        if word == "module":
            modules += 1
            if modules > 1:
                raise Unreadable("%s holds more than one module" % path)
            take("name")
            while take() != ";":
                pass
        elif word == "endmodule":
            continue
        elif word in ("input", "output", "inout", "wire"):
            bits = None
            if peek()[0] == "index":
                low, _, high = take("index")[1:-1].partition(":")
                bits = range(min(int(low), int(high)), max(int(low), int(high)) + 1)
            while True:
                name = take("name")
                if word != "wire":
                    for bit in ([name] if bits is None else ["%s[%d]" % (name, b) for b in bits]):
                        ports[bit] = word
                if take("mark") == ";":
                    break
        elif word == "assign":
            raise Unreadable("%s: assign statements are not read" % path)
        else:
            name = take("name")
            if name in instances:
                raise Unreadable("%s: instance %s twice" % (path, name))
            take("mark", "(")
            pins = {}
            while peek() != ("mark", ")"):
                take("mark", ".")
                pin = take("name")
                take("mark", "(")
                pins[pin] = [] if peek() == ("mark", ")") else expression()
                take("mark", ")")
                if peek() == ("mark", ","):
                    take()
            take("mark", ")")
            take("mark", ";")
            instances[name] = (word, pins)
    if not instances:
        raise Unreadable("%s holds no cell" % path)
    return ports, instances


# ------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------

def connect(instances, macros):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        if master not in macros:
            raise Unreadable("cell %s: master %s is in no LEF" % (name, master))
        directions = macros[master]["pins"]
        for pin, nets in pins.items():
            if pin not in directions:
                raise Unreadable("cell %s: pin %s is not a pin of %s" % (name, pin, master))
            for net in nets:
                if directions[pin] == "output":
                    if net in drivers:
                        raise Unreadable("net %s has two drivers, %s and %s" % (net, drivers[net], name))
                    drivers[net] = name
                else:
                    loads[net].append(name)
    return drivers, loads


def pin_nets(instances, macros, name, direction):
    master, pins = instances[name]
    return [net for pin, nets in pins.items() if macros[master]["pins"][pin] == direction for net in nets]


# A tree cell is gated when the first cell above it that is no tree cell is
# a clock gate, and ungated when the climb ends at an input port.
def clock_levels(instances, macros, kind_of, ports):
    drivers, loads = connect(instances, macros)
    levels = {}
    clock_ports = set()
    for name in sorted(n for n, k in kind_of.items() if k == "clock tree"):
        current = name
        seen = set()
        while True:
            inputs = pin_nets(instances, macros, current, "input")
            if len(inputs) != 1:
                raise Unreadable("clock tree cell %s has %d inputs" % (current, len(inputs)))
            source = drivers.get(inputs[0])
            if source is None:
                if ports.get(inputs[0]) != "input":
                    raise Unreadable("clock tree cell %s: net %s has no driver" % (current, inputs[0]))
                clock_ports.add(inputs[0])
                origin = "ungated"
                break
            if kind_of[source] == "clock gates":
                origin = "gated"
                break
            if kind_of[source] != "clock tree" or source in seen:
                raise Unreadable("clock tree cell %s is fed by %s, of kind %s"
                                 % (current, source, kind_of[source]))
            seen.add(source)
            current = source
        sinks = [load for net in pin_nets(instances, macros, name, "output") for load in loads[net]]
        if not sinks:
            raise Unreadable("clock tree cell %s drives nothing" % name)
        position = "inner" if all(kind_of[sink] == "clock tree" for sink in sinks) else "leaf"
        levels[name] = "%s, %s" % (origin, position)
    return levels, clock_ports, drivers, loads


# A register's clock is the one input net that a tree cell, a clock gate or
# a clock port drives
def register_clocks(instances, macros, kind_of, levels, clock_ports, drivers):
    origins = {}
    for name in (n for n, k in kind_of.items() if k == "registers"):
        clocks = []
        for net in pin_nets(instances, macros, name, "input"):
            source = drivers.get(net)
            if source is None and net in clock_ports:
                clocks.append("ungated")
            elif source is not None and kind_of[source] == "clock gates":
                clocks.append("gated")
            elif source is not None and kind_of[source] == "clock tree":
                clocks.append(levels[source].split(",")[0])
        if len(clocks) != 1:
            raise Unreadable("register %s has %d clock inputs" % (name, len(clocks)))
        origins[name] = clocks[0]
    return origins


# ------------------------------------------------------------------
# Units
# ------------------------------------------------------------------

def unit_namer(lane_prefix):
    lane = re.compile(re.escape(lane_prefix).replace("%d", r"(\d+)"))

    def unit_of(name):
        match = lane.match(name)
        if match:
            return "lane %s" % match.group(1)
        match = re.match(r"u_(?:reset_sync_)?(\w+?)\.", name)
        return match.group(1) if match else "top level"
    return unit_of


# Each repair, hold and tie cell under a top-level name is counted with the
# unit that most of its loads belong to, through any chain of such cells.
def serving_units(instances, macros, kind_of, unit_of, loads):
    served = {}
    for name, kind in kind_of.items():
        if kind not in SERVING_KINDS or unit_of(name) != "top level":
            continue
        votes = collections.Counter()
        frontier = [name]
        seen = {name}
        while frontier:
            current = frontier.pop()
            for net in pin_nets(instances, macros, current, "output"):
                for load in loads[net]:
                    if load in seen:
                        continue
                    seen.add(load)
                    if unit_of(load) != "top level":
                        votes[unit_of(load)] += 1
                    elif kind_of[load] in SERVING_KINDS:
                        frontier.append(load)
        served[name] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else "top level"
    return served


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def mw(watts):
    return "%.2f" % (watts * 1e3)


def count(value):
    return "{:,}".format(value)


def area(value):
    return "{:,}".format(int(round(value)))


def rst_table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines += ["     - %s" % cell if cell else "     -" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def tsv_table(title, header, rows):
    return "# %s\n" % title + "\n".join("\t".join(row) for row in [header] + rows) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power and cell area by kind, unit and clock level")
    parser.add_argument("--settings", required=True, help="flow settings, which name the LEF and Liberty files")
    parser.add_argument("--signoff", required=True, help="sign-off output folder, with power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="final netlist, flat Verilog")
    parser.add_argument("--synthesized", required=True, help="synthesized netlist, which tells netlist cells from added ones")
    parser.add_argument("--run", default="", help="run name for the table titles")
    parser.add_argument("--format", choices=("rst", "tsv"), default="rst")
    parser.add_argument("--output", help="file written; standard output without it")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        for name in ("cell_lef", "sram_lef", "slow_libs", "antenna_diode", "fill_cells", "spare_prefix",
                     "scan_lockup_cell", "census_reset_trees", "lane_prefix"):
            need(settings, name)
        unit_of = unit_namer(settings["lane_prefix"])
        macros = read_lef([settings["cell_lef"], settings["sram_lef"]])
        kinds = read_masters(tcl_words(settings["slow_libs"]))
        synthesized = set(read_netlist(args.synthesized))
        ports, instances = read_verilog(args.netlist)
        power = read_power(os.path.join(args.signoff, "power", "instances.tsv"))
        with open(os.path.join(args.signoff, "report.json")) as handle:
            figures = json.load(handle).get("figures", {})
        for _, key in GROUPS:
            if not isinstance(figures.get(key), (int, float)):
                raise Unreadable("sign-off report has no figure %s" % key)

        missing = sorted(set(instances) - set(power))
        if missing:
            raise Unreadable("%d netlist cells are not in the power table, first %s"
                             % (len(missing), " ".join(missing[:5])))
        extra = sorted(set(power) - set(instances))
        if extra:
            raise Unreadable("%d cells of the power table are not in the netlist, first %s"
                             % (len(extra), " ".join(extra[:5])))
        for name, (master, _) in instances.items():
            if power[name][0] != master:
                raise Unreadable("cell %s is %s in the netlist and %s in the power table"
                                 % (name, master, power[name][0]))
        total = sum(values[3] for _, values in power.values())
        if abs(total * 1e3 - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
            raise Unreadable("power table adds up to %.3f mW, sign-off reports %.3f mW"
                             % (total * 1e3, figures["power_mw"]))

        kind_of = {name: budget_kind(name, master, kinds, synthesized, settings)
                   for name, (master, _) in instances.items()}
        levels, clock_ports, drivers, loads = clock_levels(instances, macros, kind_of, ports)
        clocked = register_clocks(instances, macros, kind_of, levels, clock_ports, drivers)
        served = serving_units(instances, macros, kind_of, unit_of, loads)
    except (OSError, Unreadable, ValueError) as error:
        print("power budget: %s" % error, file=sys.stderr)
        return 1

    run = ""
    if args.run:
        run = " (run ``%s``)" % args.run if args.format == "rst" else " (run %s)" % args.run
    table = rst_table if args.format == "rst" else tsv_table
    text = []

    # Sign-off groups
    rows = [[label, "%.2f" % figures[key]] for label, key in GROUPS]
    text.append(table("Power by sign-off group%s" % run, ["Group", "mW"], rows))

    # By kind
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    masters = collections.defaultdict(collections.Counter)
    for name, (master, _) in instances.items():
        entry = sums[kind_of[name]]
        values = power[name][1]
        entry[0] += 1
        entry[1] += macros[master]["area"]
        entry[2] += values[0]
        entry[3] += values[1]
        entry[4] += values[3]
        masters[kind_of[name]][master] += 1
    rows = []
    for kind in KINDS:
        cells, size, internal, switching, every = sums[kind]
        rows.append([kind, count(cells), area(size), mw(internal), mw(switching), mw(every)])
    kept = [sums[kind] for kind in KINDS if kind not in LEFT_OUT]
    rows.append(["standard cells, spares, SRAMs and fill left out"] + [
        count(sum(entry[0] for entry in kept)), area(sum(entry[1] for entry in kept)),
        mw(sum(entry[2] for entry in kept)), mw(sum(entry[3] for entry in kept)),
        mw(sum(entry[4] for entry in kept))])
    rows.append(["all cells", count(len(instances)), "", mw(sum(v[0] for _, v in power.values())),
                 mw(sum(v[1] for _, v in power.values())), mw(total)])
    text.append(table("Cells, area and power by kind%s" % run,
                      ["Kind", "Cells", "Area um2", "Internal mW", "Switching mW", "Total mW"], rows))

    rows = [[kind, ", ".join("%s %s" % (master.replace("sg13g2_", ""), count(number))
                             for master, number in masters[kind].most_common())]
            for kind in ("registers", "clock gates", "repair and port buffers", "hold cells")]
    text.append(table("Masters of some kinds%s" % run, ["Kind", "Masters"], rows))

    # By unit
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0, 0.0])
    for name, (master, _) in instances.items():
        if kind_of[name] in LEFT_OUT:
            continue
        values = power[name][1]
        own = units[unit_of(name)]
        own[0] += 1
        own[1] += macros[master]["area"]
        own[2] += values[3]
        home = units[served.get(name, unit_of(name))]
        home[3] += 1
        home[4] += macros[master]["area"]
        home[5] += values[3]
    for name, (master, _) in instances.items():
        if kind_of[name] == "SRAMs":
            units[unit_of(name)][2] += power[name][1][3]
            units[unit_of(name)][5] += power[name][1][3]

    def unit_order(unit):
        return (0 if unit.startswith("lane") else 2 if unit == "top level" else 1,
                -units[unit][2] if not unit.startswith("lane") else 0, unit)

    rows = [[unit, count(own), area(own_area), mw(own_power), count(home), area(home_area), mw(home_power)]
            for unit, (own, own_area, own_power, home, home_area, home_power)
            in sorted(units.items(), key=lambda item: unit_order(item[0]))]
    for label, members in (("lanes together", [u for u in units if u.startswith("lane")]), ("all units", list(units))):
        rows.append([label] + [(count if index in (0, 3) else area if index in (1, 4) else mw)(
            sum(units[unit][index] for unit in members)) for index in range(6)])
    text.append(table("Cells, area and power by unit, own cells and with the added cells of their loads%s" % run,
                      ["Unit", "Own cells", "Own area um2", "Own mW", "Cells with added", "Area um2 with added",
                       "mW with added"], rows))

    # Clock tree by level
    tree = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, collections.Counter()])
    for name, level in levels.items():
        entry = tree[level]
        values = power[name][1]
        entry[0] += 1
        entry[1] += macros[instances[name][0]]["area"]
        entry[2] += values[0]
        entry[3] += values[1]
        entry[4] += values[3]
        entry[5][instances[name][0]] += 1
    rows = []
    for level in ("ungated, inner", "ungated, leaf", "gated, inner", "gated, leaf"):
        cells, size, internal, switching, every, used = tree[level]
        rows.append([level, count(cells), area(size), mw(internal), mw(switching), mw(every),
                     ", ".join("%s %s" % (master.replace("sg13g2_", ""), count(number))
                               for master, number in used.most_common())])
    text.append(table("Clock tree by level%s" % run,
                      ["Level", "Buffers", "Area um2", "Internal mW", "Switching mW", "Total mW", "Masters"], rows))

    # Registers by clock
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for name, origin in clocked.items():
        entry = registers[origin]
        values = power[name][1]
        entry[0] += 1
        entry[1] += values[0]
        entry[2] += values[3]
        entry[3] += values[3] < QUIET_W
    rows = [[origin, count(cells), mw(internal), mw(every), "%.1f" % (every / cells * 1e6), count(quiet)]
            for origin, (cells, internal, every, quiet) in sorted(registers.items(), reverse=True)]
    text.append(table("Registers by clock%s" % run,
                      ["Clock", "Registers", "Internal mW", "Total mW", "Mean uW", "Under %g uW" % (QUIET_W * 1e6)],
                      rows))

    output = "\n".join(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(output)
    sys.stdout.write(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
