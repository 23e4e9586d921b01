#!/usr/bin/env python3
# ------------------------------------------------------------------
# views_manifest.py
# Build records and manifest of the hand-off views
# ------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import subprocess
import sys

HEADER = ["file", "bytes", "sha256", "commit", "tree"]
MANIFEST = "MANIFEST.tsv"


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git"] + list(words), capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure("git %s: %s" % (" ".join(words), result.stderr.strip()))
    return result.stdout


def commit_and_tree():
    commit = git("rev-parse", "HEAD").strip()
    if not re.fullmatch(r"[0-9a-f]{40}", commit):
        raise Failure("git rev-parse HEAD gave '%s'" % commit)
    return commit, "dirty" if git("status", "--porcelain").strip() else "clean"


# ------------------------------------------------------------------
# Build records
# ------------------------------------------------------------------
# Each rule that writes a view records its hash and commit at once, so that
# the manifest names the commit that built the file and not the one that
# happened to be checked out when the manifest was last written.

def record(folder, paths):
    commit, tree = commit_and_tree()
    os.makedirs(folder, exist_ok=True)
    for path in paths:
        if not os.path.isfile(path):
            raise Failure("no view %s to record" % path)
        with open(os.path.join(folder, os.path.basename(path) + ".built"), "w") as handle:
            handle.write("%s\t%s\t%s\n" % (sha256(path), commit, tree))


def read_record(folder, name):
    path = os.path.join(folder, name + ".built")
    try:
        with open(path) as handle:
            fields = handle.read().split()
    except OSError:
        raise Failure("%s has no build record in %s" % (name, folder))
    if len(fields) != 3 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]) \
            or not re.fullmatch(r"[0-9a-f]{40}", fields[1]) or fields[2] not in ("clean", "dirty"):
        raise Failure("%s: cannot read '%s'" % (path, " ".join(fields)))
    return fields


# ------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------

def write(views, records):
    rows = []
    for name in sorted(os.listdir(views)):
        path = os.path.join(views, name)
        if name == MANIFEST:
            continue
        if not os.path.isfile(path):
            raise Failure("%s is not a file: the views folder holds files only" % path)
        digest = sha256(path)
        built, commit, tree = read_record(records, name)
        if built != digest:
            raise Failure("%s changed after its build record (%s, now %s)" % (name, built[:12], digest[:12]))
        rows.append([name, str(os.path.getsize(path)), digest, commit, tree])
    if not rows:
        raise Failure("no views in %s" % views)
    with open(os.path.join(views, MANIFEST + ".new"), "w") as handle:
        handle.write("\t".join(HEADER) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    os.replace(os.path.join(views, MANIFEST + ".new"), os.path.join(views, MANIFEST))
    dirty = sum(row[4] == "dirty" for row in rows)
    print("%s: %d files%s" % (os.path.join(views, MANIFEST), len(rows),
                              ", %d built from a tree with changes" % dirty if dirty else ""))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    built = commands.add_parser("record", help="record the hash and commit of views just written")
    built.add_argument("--records", required=True, help="folder of the build records")
    built.add_argument("files", nargs="+")
    manifest = commands.add_parser("write", help="write the manifest of the views folder")
    manifest.add_argument("--views", required=True)
    manifest.add_argument("--records", required=True, help="folder of the build records")
    args = parser.parse_args()

    try:
        if args.command == "record":
            record(args.records, args.files)
        else:
            write(args.views, args.records)
    except (Failure, OSError) as error:
        print("views_manifest: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
