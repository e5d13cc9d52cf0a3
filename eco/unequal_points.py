#!/usr/bin/env python3
# ============================================================================
# unequal_points.py : unequal points of a proof against the expected ones
# ============================================================================
"""Judge the list of points of a failed equivalence proof. It passes only if
exactly the expected points are unequal and every other point is equal."""

import argparse
import os
import sys

COUNTS = ("compared", "unread", "wall")
STATES = ("unequal", "undecided")


def counted(number, noun):
    return f"{number:.0f} {noun}" + ("" if number == 1 else "s")


def read_list(path):
    counts = {}
    points = {state: [] for state in STATES}
    failures = []
    problems = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "failed":
                failures.append(line[len(key):].strip())
            elif key in COUNTS and len(words) == 2 and key not in counts:
                try:
                    counts[key] = float(words[1])
                except ValueError:
                    problems.append(f"line {number} not understood: {line.strip()}")
            elif key in STATES and len(words) == 3:
                points[key].append((words[1], words[2]))
            else:
                problems.append(f"line {number} not understood: {line.strip()}")
    return counts, points, failures, problems


def write_summary(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("points", help="list of points")
    parser.add_argument("--expect", action="append", required=True, help="point that must be unequal")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    lines = [f"{'points list':<20} {args.points}"]
    if not os.path.isfile(args.points):
        lines.append(f"{'verdict':<20} FAIL (no points list)")
        write_summary(args.summary, lines)
        sys.exit(1)
    counts, points, failures, problems = read_list(args.points)
    if failures:
        lines.append(f"{'verdict':<20} FAIL (sweep failed, {'; '.join(failures)})")
        write_summary(args.summary, lines)
        sys.exit(1)

    # Counts
    for key, label in (("compared", "points compared"), ("unread", "points not read")):
        if key in counts:
            lines.append(f"{label:<20} {counts[key]:.0f}")
        else:
            problems.append(f"no count of {label}")
    if "wall" in counts:
        lines.append(f"{'sweep wall':<20} {counts['wall']:.1f} s")
    if counts.get("compared") == 0:
        problems.append("no point compared")
    if counts.get("unread"):
        problems.append(counted(counts["unread"], "point") + " not read")

    # Points left by the sweep
    for state in STATES:
        for name, reference in points[state]:
            lines.append(f"{state:<20} {name} (reference {reference})")
        if not points[state]:
            lines.append(f"{state:<20} none")
    if points["undecided"]:
        problems.append(counted(len(points["undecided"]), "undecided point"))

    unequal = [name for name, _ in points["unequal"]]
    for name in sorted(set(name for name in unequal if unequal.count(name) > 1)):
        problems.append(f"{name} listed twice")
    for name in args.expect:
        if name not in unequal:
            problems.append(f"{name} is not among the unequal points")
    for name, reference in points["unequal"]:
        if name not in args.expect:
            problems.append(f"unexpected unequal point {name} (reference {reference})")

    if problems:
        verdict = "FAIL (" + "; ".join(problems) + ")"
    else:
        verdict = f"PASS (exactly the {len(args.expect)} expected points unequal, every other point equal)"
    lines.append(f"{'verdict':<20} {verdict}")

    write_summary(args.summary, lines)
    sys.exit(0 if not problems else 1)


if __name__ == "__main__":
    main()
