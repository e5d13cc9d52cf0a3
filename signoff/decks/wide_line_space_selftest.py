#!/usr/bin/env python3
# ============================================================================
# wide_line_space_selftest.py : verdict of the own deck wide_line_space.drc
# on its cases (wide_line_space_cases.py)
# ============================================================================
# Reads the deck's report and passes only if it holds exactly one TM2.bR
# marker, lying within the gap of the case bad_wide_pair (x 0 to 100 um,
# y 6 to 8 um). A missing or unreadable report, a value that is not a
# polygon, another category with markers, or any marker elsewhere fails.

import re
import sys
import xml.etree.ElementTree as ElementTree

GAP = (0.0, 6.0, 100.0, 8.0)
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
    if len(markers) != 1:
        fail(f"{len(markers)} markers, where only the case bad_wide_pair breaks the rule")
    category, (x0, y0, x1, y1) = markers[0]
    if category != "TM2.bR":
        fail(f"the marker is {category}, not TM2.bR")
    eps = 1e-6
    if x0 < GAP[0] - eps or y0 < GAP[1] - eps or x1 > GAP[2] + eps or y1 > GAP[3] + eps:
        fail("the marker lies outside the gap of bad_wide_pair")
    print("wide-line-space self-test: PASS: one TM2.bR marker, in bad_wide_pair's gap, and none on the four cases that meet the rule")


if __name__ == "__main__":
    main()
