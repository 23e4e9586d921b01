#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift_tb.py
# Chain data of the scan shift testbench, from the chain report
# ------------------------------------------------------------------
"""Usage: scan_shift_tb.py NETLIST CHAINS OUT_FILE"""

import re
import sys

CHAIN_COUNT = 8
HEADER = ["chain", "position", "instance", "kind", "clock"]
FLOP_CELL = re.compile(r"sg13g2_sdfrbpq?_\d+$")
LOCKUP_CELL = "sg13g2_dllrq_1"
STATE_CELL = re.compile(r"sg13g2_(s?df|dl[hl])")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "A_DOUT", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
PORT = re.compile(r"\b(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)


class Fault(Exception):
    pass


def plain(name):
    # either file may escape a name
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def reference(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return f"dut.{name}"
    return f"dut.\\{name} "


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Fault(f"cannot read netlist {path}: {error.strerror}")
    cells = {}
    drivers = {}
    for cell, name, body in INSTANCE.findall(text):
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        name = plain(name)
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    ports = {name for _, _, name in PORT.findall(text)}
    if not cells or not {"clk", "hclk", "scan_in", "scan_out"} <= ports:
        raise Fault(f"{path} holds no gnss_acq netlist with clk, hclk and scan ports")
    return cells, drivers


def source(net, cells, drivers):
    # back through buffers, inverters and clock gates
    inverted = False
    for _ in range(200):
        if net not in drivers:
            return net, inverted
        name, pin = drivers[net]
        cell, pins = cells[name]
        if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = pins["A"]
        elif cell.startswith("sg13g2_inv_"):
            net = pins["A"]
            inverted = not inverted
        elif cell.startswith("sg13g2_slgcp_"):
            net = pins["CLK"]
        else:
            return f"{name}.{pin}", inverted
    return "a loop", inverted


def described(found):
    net, inverted = found
    return net + (" inverted" if inverted else "")


# ------------------------------------------------------------------
# Chain report
# ------------------------------------------------------------------

def read_chains(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Fault(f"cannot read chain report {path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != HEADER:
        raise Fault(f"{path}:1: header is not {' '.join(HEADER)}")

    chains = {chain: [] for chain in range(CHAIN_COUNT)}
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number}"
        fields = line.split("\t")
        if len(fields) != 5:
            raise Fault(f"{where}: {len(fields)} fields, not 5: {line!r}")
        chain, position, instance, kind, clock = fields
        if not re.fullmatch(r"\d+", chain) or int(chain) >= CHAIN_COUNT:
            raise Fault(f"{where}: chain {chain!r} is not 0 to {CHAIN_COUNT - 1}")
        elements = chains[int(chain)]
        if position != str(len(elements)):
            raise Fault(f"{where}: chain {chain} position {position!r}, expected {len(elements)}")
        if kind not in ("flop", "lockup"):
            raise Fault(f"{where}: kind {kind!r} is not flop or lockup")
        if clock not in ("clk", "hclk"):
            raise Fault(f"{where}: clock {clock!r} is not clk or hclk")
        name = plain(instance)
        if not name or name in seen:
            raise Fault(f"{where}: instance {instance!r} is empty or listed twice")
        seen.add(name)
        elements.append((name, kind, clock, where))

    for chain, elements in chains.items():
        if not elements or elements[0][1] != "flop" or elements[-1][1] != "flop":
            raise Fault(f"chain {chain}: empty, or it does not start and end with a flop")
    return chains


# ------------------------------------------------------------------
# Agreement of the two
# ------------------------------------------------------------------

def check(chains, cells, drivers):
    faults = []
    for chain, elements in chains.items():
        for position, (name, kind, clock, where) in enumerate(elements):
            if name not in cells:
                faults.append(f"{where}: chain {chain} position {position}: no instance {name} in the netlist")
                continue
            cell, pins = cells[name]
            if kind == "flop" and not FLOP_CELL.match(cell) or kind == "lockup" and cell != LOCKUP_CELL:
                faults.append(f"{where}: chain {chain} position {position}: {name} is a {cell}, not a {kind}")
                continue
            found = source(pins.get("CLK" if kind == "flop" else "GATE_N", ""), cells, drivers)
            if found != (clock, False):
                faults.append(f"{where}: chain {chain} position {position}: {name} is clocked from "
                              f"{described(found)}, the report says {clock}")

            # scan data from the element before, the port for the first
            before = f"{elements[position - 1][0]}.Q" if position else f"scan_in[{chain}]"
            found = source(pins.get("SCD" if kind == "flop" else "D", ""), cells, drivers)
            if found != (before, False):
                faults.append(f"{where}: chain {chain} position {position}: {name} takes scan data from "
                              f"{described(found)}, not from {before}")

        found = source(f"scan_out[{chain}]", cells, drivers)
        if found != (f"{elements[-1][0]}.Q", False):
            faults.append(f"chain {chain}: scan_out[{chain}] comes from {described(found)}, "
                          f"not from {elements[-1][0]}.Q")

        # a lockup takes the launching flop's clock
        for position in range(1, len(elements)):
            before = elements[position - 1]
            here = elements[position]
            if here[1] == "lockup":
                after = elements[position + 1] if position + 1 < len(elements) else (None, None, None, None)
                if before[1] != "flop" or after[1] != "flop" or before[2] == after[2] or here[2] != before[2]:
                    faults.append(f"{here[3]}: chain {chain} position {position}: lockup latch not on the "
                                  f"launching flop's clock between flops of two clocks")
            if before[1] == "flop" and here[1] == "flop" and before[2] != here[2]:
                faults.append(f"{here[3]}: chain {chain} position {position}: {before[2]} to {here[2]} "
                              f"with no lockup latch")

    listed = {name for elements in chains.values() for name, _, _, _ in elements}
    left = sorted(name for name, (cell, _) in cells.items() if STATE_CELL.match(cell) and name not in listed)
    if left:
        faults.append(f"{len(left)} flops or latches of the netlist are in no chain, first {', '.join(left[:3])}")
    return faults


# ------------------------------------------------------------------
# Include file
# ------------------------------------------------------------------

def write_include(chains, path):
    lengths = [sum(kind == "flop" for _, kind, _, _ in chains[chain]) for chain in range(CHAIN_COUNT)]
    lines = [
        "// Generated by scripts/scan_shift_tb.py from the chain report",
        f"localparam int CHAIN_COUNT = {CHAIN_COUNT};",
        f"localparam int CHAIN_FLOPS [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam int MAX_FLOPS = {max(lengths)};",
        f"localparam int ELEMENT_COUNT = {sum(len(elements) for elements in chains.values())};",
        "",
        "task automatic check_loaded();",
    ]
    element = 0
    for chain, elements in chains.items():
        flop = -1
        for position, (name, kind, _, _) in enumerate(elements):
            # a lockup latch holds the bit of the flop before it
            if kind == "flop":
                flop += 1
            lines.append(f'  check_element({chain}, {position}, {element}, {flop}, {reference(name)}.Q, "{name}");')
            element += 1
    lines.append("endtask")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return lengths


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    netlist, report, out = sys.argv[1:]
    try:
        chains = read_chains(report)
        cells, drivers = read_netlist(netlist)
        faults = check(chains, cells, drivers)
        lengths = write_include(chains, out)
    except Fault as fault:
        print(f"scan-sim: FAIL: {fault}")
        return 1
    lockups = sum(kind == "lockup" for elements in chains.values() for _, kind, _, _ in elements)
    print(f"scan-sim: {sum(lengths)} flops and {lockups} lockup latches in {CHAIN_COUNT} chains, "
          f"lengths {' '.join(map(str, lengths))}")

    # The testbench is written even so, and its run shows what the faults do.
    for fault in faults[:20]:
        print(f"scan-sim: FAIL: {fault}")
    if faults:
        print(f"scan-sim: {len(faults)} faults between the netlist and the chain report")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
