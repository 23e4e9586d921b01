#!/usr/bin/env python3
# ------------------------------------------------------------------
# source.py
# Patched copy of the released sources
# ------------------------------------------------------------------
"""Copy the released RTL, model, bench and tests with the design
description into COPY, apply each patch with no fuzz, regenerate the case
images there, and write the copy's design description for sign-off, whose
paths start at the repository root. Stops at the first patch that does not
apply. Usage: source.py COPY DESIGN_OUT PATCH..."""

import json
import shutil
import subprocess
import sys
from pathlib import Path

RELEASED = ["rtl", "model", "tb", "tests", "design.json"]


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    copy = Path(sys.argv[1])
    design_out = Path(sys.argv[2])
    patches = [Path(name) for name in sys.argv[3:]]

    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for name in RELEASED:
        if Path(name).is_dir():
            shutil.copytree(name, copy / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(name, copy / name)

    # Patches
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "-d", str(copy), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"source: {patch} does not apply")
        print(f"source: applied {patch}")

    # Case images of the patched generator
    result = subprocess.run([sys.executable, "tests/cases/generate.py"], cwd=copy, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="", file=sys.stderr)
        sys.exit("source: the case generator failed")

    # Design description from the repository root
    design = json.loads((copy / "design.json").read_text())
    root = copy.as_posix()
    design["files"] = [f"{root}/{name}" for name in design["files"]]
    design["inc"] = [f"{root}/{name}" for name in design.get("inc") or []]
    bench = design["bench"]
    bench["files"] = [f"{root}/{name}" for name in bench["files"]]
    bench["inc"] = [f"{root}/{name}" for name in bench.get("inc") or []]
    bench["data"] = [f"{root}/{name}" for name in bench.get("data") or []]
    bench["plusargs"] = [f"{run} +cases={root}/tests/cases" for run in bench["plusargs"]]
    design["model"] = f"{root}/{design['model']}"
    design_out.parent.mkdir(parents=True, exist_ok=True)
    design_out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"source: wrote {design_out}")


if __name__ == "__main__":
    main()
