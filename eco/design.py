#!/usr/bin/env python3
# ============================================================================
# design.py : design description of a level with the patched RTL
# ============================================================================

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("output")
parser.add_argument("--replace", action="append", default=[], metavar="FILE=PATCHED")
parser.add_argument("--bench", action="append", default=[], metavar="FILE=PATCHED")
arguments = parser.parse_args()

with open(arguments.design) as stream:
    design = json.load(stream)


def replace(files, items, where=""):
    replacements = dict(item.split("=", 1) for item in items)
    found = set()
    for index, name in enumerate(files):
        if name in replacements:
            files[index] = replacements[name]
            found.add(name)
    missing = set(replacements) - found
    if missing:
        raise SystemExit(f"{arguments.design} lists no {', '.join(sorted(missing))}{where}")


replace(design["files"], arguments.replace)
if arguments.bench:
    replace(design["bench"]["files"], arguments.bench, " among its bench files")

with open(arguments.output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
