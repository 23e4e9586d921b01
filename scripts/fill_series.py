#!/usr/bin/env python3
# ------------------------------------------------------------------
# fill_series.py
# Floating fill folded into the signal nets of a SPEF
# ------------------------------------------------------------------
"""Rewrite a SPEF in which every filler is a net of its own (names that
begin with PREFIX) into one of the signal nets alone. A net that couples
by C in all to a filler of total capacitance CF sees C (CF - C) / CF, the
series path through the floating filler to everything else, which is
taken as quiet; each coupling of the net to the filler becomes a grounded
capacitance in that ratio.
Usage: fill_series.py PREFIX IN.spef OUT.spef"""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    prefix, source, target = sys.argv[1:]

    # Filler nets and their total capacitance
    names = {}
    fillers = {}
    with open(source) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, key, value = line.split()[:3]
                if names.get(key, key).startswith(prefix):
                    fillers[names.get(key, key)] = float(value)
            elif not fillers and line.startswith("*"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
    if not fillers:
        sys.exit(f"fill_series: no net named {prefix}* in {source}")

    couplings = 0
    folded = 0.0
    with open(source) as spef, open(target, "w") as out:
        section = None
        skip = False
        for line in spef:
            words = line.split()

            # Name map and ports of the fillers are dropped
            if section is None and len(words) == 2 and (words[0].startswith(prefix) or words[1].startswith(prefix)):
                continue

            if line.startswith("*D_NET"):
                key = words[1]
                skip = names.get(key, key).startswith(prefix)
                section = [line]
                continue
            if section is None:
                out.write(line)
                continue
            if line.startswith("*END"):
                if not skip:
                    text, lowered = rewrite(section, fillers)
                    out.write(text)
                    out.write(line)
                    folded += lowered
                section = None
                continue
            if skip:
                continue
            if len(words) == 4 and words[2].startswith(prefix):
                section.append((words[0], words[1], words[2], float(words[3])))
                couplings += 1
            else:
                section.append(line)

    print(f"fill_series: {len(fillers)} fillers, {couplings} couplings to them, "
          f"{folded:.4f} pF taken off by their series paths")


def rewrite(section, fillers):
    """One net's section and what the series paths take off its total."""
    shared = {}
    for item in section[1:]:
        if isinstance(item, tuple):
            shared[item[2]] = shared.get(item[2], 0.0) + item[3]
    ratio = {name: max(0.0, fillers[name] - value) / fillers[name] if fillers[name] > 0 else 0.0
             for name, value in shared.items()}
    lowered = sum(value * (1.0 - ratio[name]) for name, value in shared.items())

    header = section[0].split()
    lines = [f"{header[0]} {header[1]} {float(header[2]) - lowered:.6g}\n"]
    for item in section[1:]:
        if isinstance(item, tuple):
            number, node, name, value = item
            lines.append(f"{number} {node} {value * ratio[name]:.6g}\n")
        else:
            lines.append(item)
    return "".join(lines), lowered


if __name__ == "__main__":
    main()
