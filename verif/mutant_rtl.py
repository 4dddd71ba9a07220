#!/usr/bin/env python3
"""Writes a copy of the RTL and design files with one mutant of verif/mutant_edits.tsv applied."""

import argparse
import json
import os
import shutil
import sys


def fail(message):
    sys.exit(f"mutant_rtl: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edits", default="verif/mutant_edits.tsv")
    parser.add_argument("--mutant", required=True)
    parser.add_argument("--design", required=True, help="designs/NAME.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edits = {}
    with open(args.edits) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{args.edits}:{number}: {len(fields)} columns, not 4")
            edits.setdefault(fields[0], []).append(fields[1:])
    if args.mutant not in edits:
        fail(f"no mutant {args.mutant} in {args.edits}")

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    for folder in ("rtl", "designs"):
        shutil.copytree(folder, os.path.join(args.out, folder))
    for path, old, new in edits[args.mutant]:
        target = os.path.join(args.out, path)
        with open(target) as stream:
            text = stream.read()
        if text.count(old) != 1:
            fail(f"{path} holds '{old}' {text.count(old)} times, not once")
        with open(target, "w") as stream:
            stream.write(text.replace(old, new))
        print(f"mutant {args.mutant}: {path}: '{old}' -> '{new}'")
    with open(args.design) as stream:
        files = json.load(stream)["files"]
    with open(os.path.join(args.out, "files.txt"), "w") as stream:
        stream.write(" ".join(os.path.join(args.out, name) for name in files) + "\n")


if __name__ == "__main__":
    main()
