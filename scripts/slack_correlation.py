#!/usr/bin/env python3
# ------------------------------------------------------------------
# slack_correlation.py
# Summary of the endpoint slack correlation table
# ------------------------------------------------------------------
import statistics
import sys

GROUPS = [(check, scene) for check in ("setup", "hold")
          for scene in ("func_slow", "func_fast", "shift_slow", "shift_fast")]
GROUPS.append(("slew", "func_slow"))
HEADER = ["check", "scene", "endpoint", "signoff", "flow"]
LARGEST = 3


def fail(message):
    print(f"slack correlation: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: no header line {' '.join(HEADER)}")
    groups = {group: [] for group in GROUPS}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
        check, scene, endpoint, signoff, flow = fields
        if (check, scene) not in groups:
            fail(f"{path}:{number}: unknown check {check} at {scene}")
        if flow == "none":
            fail(f"{path}:{number}: {endpoint} ({check}, {scene}) has no slack in the flow's timing")
        try:
            groups[(check, scene)].append((endpoint, float(signoff), float(flow)))
        except ValueError:
            fail(f"{path}:{number}: unparsed values {signoff!r} {flow!r}")
    for group, rows in groups.items():
        if not rows:
            fail(f"{path}: no endpoint for {group[0]} at {group[1]}")
        names = [row[0] for row in rows]
        if len(set(names)) != len(names):
            fail(f"{path}: an endpoint is listed twice for {group[0]} at {group[1]}")
    return groups


def main():
    if len(sys.argv) != 2:
        fail("usage: slack_correlation.py TABLE")
    groups = read_table(sys.argv[1])

    print("Flow less sign-off, in ns (slew: the 100 pins nearest their limit)")
    print()
    print(f"{'check':<6} {'scene':<11} {'count':>5} {'mean':>8} {'sd':>7} {'min':>8} {'max':>8}"
          f" {'worst signoff':>13} {'worst flow':>10}")
    for (check, scene), rows in groups.items():
        differences = [flow - signoff for _, signoff, flow in rows]
        pick = max if check == "slew" else min
        print(f"{check:<6} {scene:<11} {len(rows):>5} {statistics.mean(differences):>+8.4f}"
              f" {statistics.pstdev(differences):>7.4f} {min(differences):>+8.4f} {max(differences):>+8.4f}"
              f" {pick(row[1] for row in rows):>13.4f} {pick(row[2] for row in rows):>10.4f}")

    print()
    print("Largest differences")
    for (check, scene), rows in groups.items():
        ranked = sorted(rows, key=lambda row: abs(row[2] - row[1]), reverse=True)
        for endpoint, signoff, flow in ranked[:LARGEST]:
            print(f"  {check:<6} {scene:<11} {flow - signoff:+8.4f}  signoff {signoff:8.4f}"
                  f"  flow {flow:8.4f}  {endpoint}")


if __name__ == "__main__":
    main()
