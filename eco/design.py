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
parser.add_argument("--bench-add", action="append", default=[], metavar="FILE",
                    help="a bench file added after the bench's own")
parser.add_argument("--unlisted", action="store_true",
                    help="leave out replacements of files that the design does not list")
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
    if missing and not arguments.unlisted:
        raise SystemExit(f"{arguments.design} lists no {', '.join(sorted(missing))}{where}")


replace(design["files"], arguments.replace)
if arguments.bench:
    replace(design["bench"]["files"], arguments.bench, " among its bench files")
if arguments.bench_add:
    design["bench"]["files"] += arguments.bench_add

with open(arguments.output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
