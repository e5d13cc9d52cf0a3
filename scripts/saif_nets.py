#!/usr/bin/env python3
# ============================================================================
# saif_nets.py : net toggle table from a simulation's SAIF file
# ============================================================================
# One line per net below a scope: NET TOGGLES_PER_SECOND DUTY. The simulator
# writes the nets of the netlist's own levels but no pins of the kit's cells,
# so the layout session gives each net's figures to the pins on it.

import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class SaifError(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise SaifError(f"unreadable text near offset {position}: {gap.strip()[:40]!r}")
        position = match.end()
        yield match.group(0)
    if text[position:].strip():
        raise SaifError("unreadable text at the end of the file")


def parse(text):
    stack = [[]]
    for token in tokens(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise SaifError("unbalanced ')'")
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise SaifError("unbalanced '('")
    if len(stack[0]) != 1 or not isinstance(stack[0][0], list) or stack[0][0][:1] != ["SAIFILE"]:
        raise SaifError("no SAIFILE group")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def header(saif, key):
    for group in saif[1:]:
        if isinstance(group, list) and group[:1] == [key]:
            return group[1:]
    raise SaifError(f"no {key} in the header")


# Net paths below one INSTANCE group, divided by '/', with their states
def nets(instance, path, rows):
    for group in instance[2:]:
        if not isinstance(group, list) or not group:
            raise SaifError(f"unexpected item in instance {path or '/'}")
        if group[0] == "INSTANCE":
            name = unescape(group[1])
            nets(group, f"{path}/{name}" if path else name, rows)
        elif group[0] == "NET":
            for net in group[1:]:
                if not isinstance(net, list) or not net or isinstance(net[0], list):
                    raise SaifError(f"unexpected net entry in {path}")
                states = {}
                for state in net[1:]:
                    if not isinstance(state, list) or len(state) != 2 or isinstance(state[1], list):
                        raise SaifError(f"unexpected state of net {net[0]} in {path}")
                    states[state[0]] = int(state[1])
                if not {"T0", "T1", "TC"} <= states.keys():
                    raise SaifError(f"net {net[0]} in {path} lacks T0, T1 or TC")
                name = unescape(net[0])
                rows.append((f"{path}/{name}" if path else name, states))
        else:
            raise SaifError(f"unexpected group {group[0]} in instance {path}")


def main():
    parser = argparse.ArgumentParser(description="net toggle table from a SAIF file")
    parser.add_argument("saif")
    parser.add_argument("--scope", required=True, help="instance path of the design, divided by '/'")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.saif) as handle:
            saif = parse(handle.read())
        scale, unit = header(saif, "TIMESCALE")
        if unit not in UNITS:
            raise SaifError(f"unknown time unit {unit}")
        tick = float(scale) * UNITS[unit]
        duration = int(header(saif, "DURATION")[0]) * tick
        if duration <= 0:
            raise SaifError("the duration is zero")

        rows = []
        for group in saif[1:]:
            if isinstance(group, list) and group[:1] == ["INSTANCE"]:
                nets(group, unescape(group[1]), rows)
    except (OSError, SaifError, ValueError) as error:
        print(f"SAIF FAIL {args.saif}: {error}")
        return 1

    prefix = args.scope.strip("/") + "/"
    written = 0
    with open(args.output, "w") as output:
        for path, states in rows:
            if not path.startswith(prefix):
                continue
            rate = states["TC"] / duration
            duty = states["T1"] * tick / duration
            output.write(f"{path[len(prefix):]} {rate:.6g} {duty:.6g}\n")
            written += 1
    if written == 0:
        print(f"SAIF FAIL {args.saif}: no net below {args.scope}")
        return 1
    print(f"{written} nets below {args.scope}, {duration * 1e9:.0f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
