#!/usr/bin/env python3
# ============================================================================
# compare_lef.py : a block's abstract against the release it replaces
# ============================================================================

import argparse
import collections
import re
import sys

SUPPLIES = {"POWER", "GROUND"}


class LefError(Exception):
    pass


# ============================================================================
# Abstract
# ============================================================================
# Size, and for every pin its direction, use and shapes by layer, and the
# obstructions by layer. Antenna figures are left out, since they follow
# the wires behind a pin.
def words_of(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")
    return re.sub(r"#[^\n]*", "", text).replace(";", " ; ").split()


def read_macro(path, name):
    macro = {"size": None, "pins": {}, "obstructions": collections.defaultdict(set)}
    words = words_of(path)
    index = 0
    found = False
    pin = None
    block = None
    layer = None

    def statement():
        nonlocal index
        try:
            end = words.index(";", index)
        except ValueError:
            end = len(words)
        taken = words[index:end]
        index = end + 1
        return taken

    while index < len(words):
        word = words[index]

        # Blocks, which take no semicolon
        if word == "MACRO" and index + 1 < len(words):
            inside = words[index + 1] == name
            index += 2
            if not inside:
                while index < len(words) and words[index:index + 2] != ["END", words[index - 1]]:
                    index += 1
                index += 2
                continue
            found = True
            continue
        if not found:
            index += 1
            continue
        if word == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": collections.defaultdict(set)}
            macro["pins"][words[index + 1]] = pin
            index += 2
            continue
        if word in ("PORT", "OBS"):
            block, layer = word, None
            index += 1
            continue
        if word == "END":
            if block is not None:
                block = None
                index += 1
            elif pin is not None:
                pin = None
                index += 2
            else:
                break
            continue

        # Statements
        taken = statement()
        keyword = taken[0]
        if keyword == "SIZE" and pin is None and block is None:
            macro["size"] = (float(taken[1]), float(taken[3]))
        elif keyword == "DIRECTION" and pin is not None and block is None:
            pin["direction"] = taken[1]
        elif keyword == "USE" and pin is not None and block is None:
            pin["use"] = taken[1]
        elif keyword == "LAYER" and block is not None:
            layer = taken[1]
        elif keyword in ("RECT", "POLYGON") and block is not None:
            if layer is None:
                raise LefError(f"{path}: a shape before its layer")
            try:
                shape = (keyword,) + tuple(round(float(word), 4) for word in taken[1:] if word != "MASK")
            except ValueError:
                raise LefError(f"{path}: unreadable shape {' '.join(taken)}")
            if block == "PORT":
                pin["shapes"][layer].add(shape)
            else:
                macro["obstructions"][layer].add(shape)
    if not found:
        raise LefError(f"{path}: no macro {name}")
    if macro["size"] is None:
        raise LefError(f"{path}: macro {name} has no size")
    return macro


# ============================================================================
# Comparison
# ============================================================================
def show(shape):
    return f"{shape[0]} " + " ".join(f"{value:g}" for value in shape[1:])


def compare_shapes(failures, what, before, after):
    for layer in sorted(set(before) | set(after)):
        gone = sorted(before.get(layer, set()) - after.get(layer, set()))
        added = sorted(after.get(layer, set()) - before.get(layer, set()))
        if gone or added:
            failures.append(f"{what} on {layer}: {len(gone)} shapes only before, {len(added)} only after"
                            + (f"; before {show(gone[0])}" if gone else "")
                            + (f"; after {show(added[0])}" if added else ""))


def compare(before, after):
    failures = collections.OrderedDict((part, []) for part in ("size", "pins", "supplies", "obstructions"))
    if before["size"] != after["size"]:
        failures["size"].append(f"size {before['size'][0]:g} by {before['size'][1]:g} became "
                                f"{after['size'][0]:g} by {after['size'][1]:g}")

    for name in sorted(set(before["pins"]) | set(after["pins"])):
        old, new = before["pins"].get(name), after["pins"].get(name)
        part = "supplies" if (old or new)["use"] in SUPPLIES else "pins"
        if old is None or new is None:
            failures[part].append(f"pin {name} only {'after' if old is None else 'before'}")
            continue
        for key in ("direction", "use"):
            if old[key] != new[key]:
                failures[part].append(f"pin {name} {key} {old[key]} became {new[key]}")
        compare_shapes(failures[part], f"pin {name}", old["shapes"], new["shapes"])

    compare_shapes(failures["obstructions"], "obstruction", before["obstructions"], after["obstructions"])
    return failures


# A copy of the later abstract with one change, for the self-test
def plant(source, target, kind):
    text = open(source).read()
    if kind == "pin-shape":
        match = re.search(r"(PIN (?!VDD|VSS)\S+.*?RECT\s+)(\S+)", text, re.S)
    elif kind == "supply":
        match = re.search(r"(PIN VDD.*?RECT\s+)(\S+)", text, re.S)
    elif kind == "obstruction":
        match = re.search(r"(OBS.*?RECT\s+)(\S+)", text, re.S)
    else:
        match = re.search(r"(SIZE\s+)(\S+)", text)
    if not match:
        raise LefError(f"{source}: nothing to plant {kind} in")
    moved = f"{float(match.group(2)) + 0.48:g}"
    with open(target, "w") as stream:
        stream.write(text[:match.start(2)] + moved + text[match.end(2):])


def main():
    parser = argparse.ArgumentParser(
        description="Compare a block's LEF abstract with an earlier release's: size, pins (names, direction, "
                    "use, shapes by layer), supply shapes and obstructions must be equal.")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--before", required=True, help="LEF of the earlier release")
    parser.add_argument("--after", required=True, help="LEF of the later release")
    parser.add_argument("--plant", choices=("size", "pin-shape", "supply", "obstruction"),
                        help="compare a copy of the later LEF with one value moved by 0.48 um")
    parser.add_argument("--planted", help="file for that copy")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"{'before':14s} {args.before}", f"{'after':14s} {args.after}"]
    try:
        after_path = args.after
        if args.plant:
            if not args.planted:
                parser.error("--plant needs --planted")
            plant(args.after, args.planted, args.plant)
            after_path = args.planted
            lines.append(f"{'planted':14s} {args.plant} in {args.planted}")
        before, after = read_macro(args.before, args.macro), read_macro(after_path, args.macro)
    except LefError as error:
        lines.append(f"LEF FAIL {error}")
        failures = None
    else:
        failures = compare(before, after)
        pins = [name for name, pin in before["pins"].items() if pin["use"] not in SUPPLIES]
        lines.append(f"{'size':14s} {before['size'][0]:g} by {before['size'][1]:g} um, "
                     f"{len(pins)} pins, {len(before['pins']) - len(pins)} supplies, "
                     f"obstructions on {len(before['obstructions'])} layers")
        for part, found in failures.items():
            lines.append(f"{part:14s} {'equal' if not found else f'{len(found)} differences'}")
        for part, found in failures.items():
            for failure in found:
                lines.append(f"LEF FAIL {part}: {failure}")

    if failures is None:
        lines.append("LEF FAIL: the abstracts were not compared")
    elif any(failures.values()):
        lines.append("LEF FAIL: differs in " + ", ".join(part for part, found in failures.items() if found))
    else:
        lines.append("LEF PASS: size, pins, supply shapes and obstructions equal")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if failures is not None and not any(failures.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
