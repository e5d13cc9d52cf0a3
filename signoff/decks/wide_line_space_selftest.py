#!/usr/bin/env python3
# ============================================================================
# wide_line_space_selftest.py : verdict of the own deck wide_line_space.drc
# on its cases (wide_line_space_cases.py)
# ============================================================================
# Reads the deck's report and passes only if it holds exactly one TM2.bR
# marker within the gap of each bad case, bad_wide_pair (x 0 to 100 um,
# y 6 to 8 um) and bad_wide_narrow (x 200 to 300 um, y 6 to 8 um). A
# missing or unreadable report, a value that is not a polygon, another
# category, a second marker in a gap, or any marker elsewhere fails.

import re
import sys
import xml.etree.ElementTree as ElementTree

GAPS = {
    "bad_wide_pair": (0.0, 6.0, 100.0, 8.0),
    "bad_wide_narrow": (200.0, 6.0, 300.0, 8.0),
}
NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"


def fail(message):
    print(f"wide-line-space self-test: FAIL: {message}")
    sys.exit(1)


def polygon_box(text):
    match = re.fullmatch(r"polygon: \((.*)\)", text.strip())
    if not match:
        fail(f"marker value is not a polygon: {text!r}")
    xs, ys = [], []
    for point in match.group(1).split(";"):
        pair = re.fullmatch(rf"({NUMBER}),({NUMBER})", point)
        if not pair:
            fail(f"unreadable point {point!r} in {text!r}")
        xs.append(float(pair.group(1)))
        ys.append(float(pair.group(2)))
    return min(xs), min(ys), max(xs), max(ys)


def main():
    if len(sys.argv) != 2:
        fail("usage: wide_line_space_selftest.py REPORT.lyrdb")
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"can't read {sys.argv[1]}: {error}")
    items = root.find("items")
    if items is None:
        fail("the report has no items section")
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        values = item.find("values")
        if values is None or len(values) != 1:
            fail(f"a {category} marker has no single value")
        markers.append((category, polygon_box(values[0].text or "")))
    for category, box in markers:
        print(f"marker {category} at {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}")
    eps = 1e-6
    found = {name: 0 for name in GAPS}
    for category, (x0, y0, x1, y1) in markers:
        if category != "TM2.bR":
            fail(f"a marker of {category}, not TM2.bR")
        inside = [name for name, (gx0, gy0, gx1, gy1) in GAPS.items()
                  if x0 >= gx0 - eps and y0 >= gy0 - eps and x1 <= gx1 + eps and y1 <= gy1 + eps]
        if not inside:
            fail(f"a marker at {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} lies in no bad case's gap")
        found[inside[0]] += 1
    for name, count in found.items():
        if count != 1:
            fail(f"{count} markers in the gap of {name}, where one is due")
    print("wide-line-space self-test: PASS: one TM2.bR marker in the gap of each bad case, and none on the four cases that meet the rule")


if __name__ == "__main__":
    main()
