#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_census.py
# Cells of a layout by kind, against synthesis
# ------------------------------------------------------------------

import argparse
import fnmatch
import json
import re
import subprocess
import sys


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------
# Classes in the order of the table. A cell of the synthesized netlist is
# classed by its master's function alone; a cell that the layout steps add
# by its name as well, and a name that fits no class, or a class whose
# masters it does not allow, stops the census.

CLASSES = [
    "registers", "lockup latches", "clock gates", "logic", "netlist buffers", "SRAM macros",
    "ties", "port buffers", "repair buffers", "repair gates",
    "hold delay cells", "clock tree", "reset trees", "spare gates",
    "spare ties", "antenna diodes", "fill",
]

# Names that the resizer, the tree builder and the flow's own steps give
# to the cells they add
ADDED_NAMES = [
    ("port buffers",     ["input*", "output*", "*_port_buffer*"], {"buffer"}),
    ("repair buffers",   ["rebuffer*", "load_slew*", "fanout*", "max_cap*", "max_length*",
                          "split*", "wire*", "long_wire*"], {"buffer", "inverter"}),
    ("repair gates",     ["remap*"], {"logic", "buffer", "inverter"}),
    ("hold delay cells", ["hold*"], {"buffer"}),
    ("clock tree",       ["clkbuf_*", "clkload*", "ck_*", "late_clock*"], {"buffer", "inverter"}),
]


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


def tcl_words(text):
    return [a or b for a, b in re.findall(r"\{([^{}]*)\}|(\S+)", text)]


def need(settings, name):
    if name not in settings or not settings[name].strip():
        raise Unreadable("settings lack %s" % name)
    return settings[name]


# ------------------------------------------------------------------
# Masters
# ------------------------------------------------------------------

def cell_blocks(text):
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        if depth:
            raise Unreadable("cell %s is not closed" % match.group(1))
        yield match.group(1), text[match.end():index]


def master_kind(body):
    if re.search(r"^\s*memory\s*\(", body, re.M):
        return "macro"
    if re.search(r"is_filler_cell\s*:\s*true", body) or re.search(r"is_decap_cell\s*:\s*true", body):
        return "fill"
    if re.search(r"clock_gating_integrated_cell\s*:", body):
        return "clock gate"
    if re.search(r"^\s*ff\s*\(", body, re.M):
        return "flop"
    if re.search(r"^\s*latch\s*\(", body, re.M):
        return "latch"
    inputs = []
    functions = []
    for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
        rest = body[pin.end():]
        end = rest.find("\n    }")
        block = rest if end < 0 else rest[:end]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
        if not direction:
            raise Unreadable("pin %s without direction" % pin.group(1))
        if direction.group(1) == "input":
            inputs.append(pin.group(1))
        elif direction.group(1) == "output":
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", block)
            functions.append(function.group(1).replace(" ", "") if function else "")
    if not functions:
        return "antenna" if inputs else "fill"
    if len(functions) == 1 and functions[0] in ("0", "1"):
        return "tie"
    if len(inputs) == 1 and len(functions) == 1:
        function = functions[0].replace("(", "").replace(")", "")
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
    return "logic"


def read_masters(paths):
    kinds = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        found = 0
        for name, body in cell_blocks(text):
            kinds.setdefault(name, master_kind(body))
            found += 1
        if not found:
            raise Unreadable("%s holds no cell" % path)
    return kinds


# ------------------------------------------------------------------
# Netlist and layouts
# ------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def read_netlist(path):
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open(path) as handle:
        in_module = False
        for line in handle:
            if line.startswith("module "):
                if in_module:
                    raise Unreadable("%s holds more than one module" % path)
                in_module = True
                continue
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells[plain(match.group(2))] = match.group(1)
    if not cells:
        raise Unreadable("%s holds no cell" % path)
    return cells


def read_def(path):
    cells = {}
    declared = None
    with open(path) as handle:
        inside = False
        pending = ""
        for line in handle:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", pending)
            if not match:
                raise Unreadable("%s: component line not read: %s" % (path, pending.strip()[:80]))
            cells[plain(match.group(1))] = match.group(2)
            pending = ""
    if declared is None:
        raise Unreadable("%s has no COMPONENTS section" % path)
    if len(cells) != declared:
        raise Unreadable("%s declares %d components, %d read" % (path, declared, len(cells)))
    return cells


# ------------------------------------------------------------------
# Census
# ------------------------------------------------------------------

def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def classify(name, master, kinds, synthesized, settings):
    if master not in kinds:
        return None, "master %s has no timing view" % master
    kind = kinds[master]
    if name in synthesized:
        return {"flop": "registers", "latch": "registers", "clock gate": "clock gates",
                "tie": "ties", "macro": "SRAM macros", "fill": None,
                "buffer": "netlist buffers", "inverter": "netlist buffers",
                "antenna": None}.get(kind, "logic"), kind
    if kind == "antenna" and master == settings["antenna_diode"]:
        return "antenna diodes", kind
    if kind == "fill" and master in tcl_words(settings["fill_cells"]):
        return "fill", kind
    if name.startswith(settings["spare_prefix"]):
        if kind == "tie":
            return "spare ties", kind
        if kind in ("logic", "buffer", "inverter"):
            return "spare gates", kind
        return None, kind
    if master == settings["scan_lockup_cell"] and kind == "latch":
        return "lockup latches", kind
    if kind == "tie":
        return "ties", kind
    if matches(name, tcl_words(settings["census_reset_trees"])):
        return ("reset trees" if kind == "buffer" else None), kind
    for label, patterns, allowed in ADDED_NAMES:
        if matches(name, patterns):
            return (label if kind in allowed else None), kind
    return None, kind


def census(layout, kinds, synthesized, settings):
    counts = dict.fromkeys(CLASSES, 0)
    unknown = []
    for name, master in sorted(layout.items()):
        label, detail = classify(name, master, kinds, synthesized, settings)
        if label is None:
            unknown.append("%s (%s, %s)" % (name, master, detail))
        else:
            counts[label] += 1
    return counts, unknown


def read_beside(path):
    columns = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:1] != ["kind"] or len(header) < 2:
            raise Unreadable("%s is not a census table" % path)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Unreadable("%s: row with %d fields: %s" % (path, len(fields), line.strip()))
            columns[fields[0]] = dict(zip(header[1:], fields[1:]))
    return header[1:], columns


def main():
    parser = argparse.ArgumentParser(description="Cells of a layout by kind, against synthesis")
    parser.add_argument("--settings", required=True, help="flow settings, which name the Liberty files")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--layout", action="append", required=True, metavar="LABEL=DEF",
                        help="layout to count, in column order; the last is the final one")
    parser.add_argument("--beside", metavar="LABEL=TSV", help="final column of another census")
    parser.add_argument("--table", required=True, help="tab-separated table written")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        for name in ("slow_libs", "antenna_diode", "fill_cells", "spare_prefix", "scan_lockup_cell",
                     "census_reset_trees"):
            need(settings, name)
        kinds = read_masters(tcl_words(settings["slow_libs"]))
        netlist = read_netlist(args.netlist)
        columns = [("synthesized", netlist)]
        for item in args.layout:
            label, _, path = item.partition("=")
            if not path:
                raise Unreadable("--layout %s is not LABEL=DEF" % item)
            columns.append((label, read_def(path)))
        beside = None
        if args.beside:
            label, _, path = args.beside.partition("=")
            names, rows = read_beside(path)
            beside = (label, names[-1], rows)
    except (OSError, Unreadable, ValueError) as error:
        print("cell census: %s" % error, file=sys.stderr)
        return 2

    synthesized = set(netlist)
    tables = []
    failed = False
    for label, cells in columns:
        counts, unknown = census(cells, kinds, synthesized, settings)
        if unknown:
            failed = True
            print("cell census: %d cells of %s of no known kind, first %s"
                  % (len(unknown), label, "; ".join(unknown[:5])), file=sys.stderr)
        tables.append(counts)

    labels = [label for label, _ in columns]
    header = ["kind"] + labels + ([beside[0]] if beside else [])
    rows = []
    for kind in CLASSES:
        row = [kind] + [str(counts[kind]) for counts in tables]
        if beside:
            if kind not in beside[2]:
                print("cell census: %s has no row %s" % (args.beside, kind), file=sys.stderr)
                return 2
            row.append(beside[2][kind][beside[1]])
        rows.append(row)
    removed = ["netlist cells removed"] + [str(sum(1 for name in netlist if name not in cells))
                                           for _, cells in columns]
    totals = ["cells without fill"] + [str(sum(c[k] for k in CLASSES if k != "fill")) for c in tables]
    every = ["all instances"] + [str(sum(c.values())) for c in tables]
    if beside:
        for row in (removed, totals, every):
            row.append(beside[2][row[0]][beside[1]] if row[0] in beside[2] else "")
    rows += [removed, totals, every]

    with open(args.table, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join([row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]))

    if failed:
        print("cell census: FAIL, cells of unknown kind", file=sys.stderr)
        return 1
    print("cell census: every cell classed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
