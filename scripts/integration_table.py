#!/usr/bin/env python3
# ------------------------------------------------------------------
# integration_table.py
# Boundary slacks of the scratch top against the flat block
# ------------------------------------------------------------------

import argparse
import os
import sys

GROUPS = ["frontend_in", "frontend_out", "ahb_in", "ahb_reset", "ahb_out"]
LIMIT_PS = 20.0


class Failure(Exception):
    pass


def read_table(path, corner):
    if not os.path.isfile(path):
        raise Failure("no %s" % path)
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] != corner or fields[3] not in ("max", "min"):
                raise Failure("%s:%d: cannot read '%s'" % (path, number, line.rstrip()))
            try:
                values[(fields[1], fields[2], fields[3])] = float(fields[4])
            except ValueError:
                raise Failure("%s:%d: no slack in '%s'" % (path, number, line.rstrip()))
    return values


def read_latency(path):
    if not os.path.isfile(path):
        raise Failure("no %s" % path)
    latency = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise Failure("%s: cannot read '%s'" % (path, line.rstrip()))
            latency[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    return latency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="scratch folder of the timing sessions")
    parser.add_argument("--corners", required=True, help="corners, with spaces")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = 0
    try:
        header = "%-6s %-13s %-5s %9s %9s %9s %7s" % ("corner", "ports", "check", "at pin", "top", "block", "diff")
        lines += [header, "-" * len(header)]
        for corner in args.corners.split():
            values = read_table(os.path.join(args.folder, "top_%s.tsv" % corner), corner)
            values.update(read_table(os.path.join(args.folder, "block_%s.tsv" % corner), corner))
            for group in GROUPS:
                for delay, check in (("max", "setup"), ("min", "hold")):
                    keys = [(count, group, delay) for count in ("pin", "registers", "block")]
                    missing = [k for k in keys if k not in values]
                    if missing:
                        raise Failure("no %s %s slack of %s at the %s corner" % (missing[0][0], check, group, corner))
                    pin, top, block = (values[k] for k in keys)
                    diff = 1000 * (top - block)
                    over = abs(diff) > LIMIT_PS
                    failed += over
                    lines.append("%-6s %-13s %-5s %9.3f %9.3f %9.3f %+7.1f%s"
                                 % (corner, group, check, pin, top, block, diff, "  over %.0f ps" % LIMIT_PS if over else ""))
            for delay, check in (("max", "setup"), ("min", "hold")):
                if ("block", "all", delay) not in values:
                    raise Failure("no worst %s slack of the block at the %s corner" % (check, corner))
                lines.append("%-6s %-13s %-5s %9s %9s %9.3f" % (corner, "all", check, "", "", values[("block", "all", delay)]))
        lines.append("")
        lines.append("Clock arrival at the reference register of the budgets (ns)")
        for corner in args.corners.split():
            for clock, (pin, early, late) in sorted(read_latency(os.path.join(args.folder, "block_latency_%s.tsv"
                                                                              % corner)).items()):
                lines.append("%-6s %-5s early %.3f late %.3f  %s" % (corner, clock, early, late, pin))
    except (Failure, OSError) as error:
        print("integration-timing: %s" % error, file=sys.stderr)
        return 1

    lines.append("")
    lines.append("integration-timing: %d rows over %.0f ps between the scratch top and the flat block"
                 % (failed, LIMIT_PS))
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
