# ============================================================================
# service_counts.py : frame table of the macro access counters
# ============================================================================

import csv
import re

COLUMNS = ("instance", "macro", "epoch", "frame", "start_ns", "edges", "end", "first_read", "read", "write_back",
           "host_write", "read_write", "enabled_idle", "disabled_idle", "disabled_write", "disabled_read",
           "disabled_read_write", "bist", "unknown", "unknown_address")
COUNTS = COLUMNS[8:]
ENDINGS = ("frame", "epoch", "run")

INSTANCES = ("u_group0", "u_group1", "u_group2", "u_group3")
STATE_MACROS = ("g_state[0].u_sram.u_macro", "g_state[1].u_sram.u_macro", "g_state[2].u_sram.u_macro")
MACROS = {
    **{name: "RM_IHPSG13_1P_256x64_c2_bm_bist" for name in STATE_MACROS},
    "u_message_sram.u_macro": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "u_schedule_sram.u_macro": "RM_IHPSG13_1P_256x32_c2_bm_bist",
}


class CountError(Exception):
    pass


def read_frames(path):
    """Rows of the counter file, each with its counts as integers."""
    try:
        with open(path, newline="") as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        raise CountError(f"{path}: {error.strerror}")
    if not lines:
        raise CountError(f"{path}: no rows")
    reader = csv.reader(lines)
    if tuple(next(reader)) != COLUMNS:
        raise CountError(f"{path}: the header is not the counter's")
    rows = []
    for number, fields in enumerate(reader, 2):
        if len(fields) != len(COLUMNS):
            raise CountError(f"{path}: row {number} has {len(fields)} fields, {len(COLUMNS)} expected")
        row = dict(zip(COLUMNS, fields))
        try:
            for key in ("epoch", "frame", "edges", "first_read", *COUNTS):
                row[key] = int(row[key])
            row["start_ns"] = float(row["start_ns"])
        except ValueError:
            raise CountError(f"{path}: row {number} is unparsed: {','.join(fields)}")
        if row["end"] not in ENDINGS or row["instance"] not in INSTANCES or row["macro"] not in MACROS:
            raise CountError(f"{path}: row {number} is unparsed: {','.join(fields)}")
        if sum(row[key] for key in COUNTS) != row["edges"]:
            raise CountError(f"{path}: row {number} counts do not add up to its {row['edges']} edges")
        rows.append(row)
    found = {(row["instance"], row["macro"]) for row in rows}
    missing = [f"{instance} {macro}" for instance in INSTANCES for macro in MACROS if (instance, macro) not in found]
    if missing:
        raise CountError(f"{path}: no rows of {', '.join(missing)}")
    return rows


def read_window(path):
    """Window file of the activity run: KEY VALUE lines."""
    keys = ("from_ps", "to_ps", "period_ps", "frame_cycles", "epoch", "first_frame", "frames")
    window = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 2 or words[0] not in keys + ("span",):
                    raise CountError(f"{path}:{number}: unparsed line: {line.strip()}")
                window[words[0]] = words[1] if words[0] == "span" else int(words[1])
    except OSError as error:
        raise CountError(f"{path}: {error.strerror}")
    except ValueError:
        raise CountError(f"{path}: a value is no integer")
    missing = [key for key in keys + ("span",) if key not in window]
    if missing:
        raise CountError(f"{path}: no {', '.join(missing)}")
    return window


def write_window(path, window):
    with open(path, "w") as handle:
        handle.write("# written by scripts/service_window.py\n")
        for key in ("span", "from_ps", "to_ps", "period_ps", "frame_cycles", "epoch", "first_frame", "frames"):
            handle.write(f"{key} {window[key]}\n")


def saif_duration(path):
    """Length of an activity file in ps, from its header."""
    try:
        with open(path) as handle:
            head = handle.read(4096)
    except OSError as error:
        raise CountError(f"{path}: {error.strerror}")
    found = re.search(r"\(TIMESCALE\s+1\s*ps\s*\).*?\(DURATION\s+(\d+)\s*\)", head, re.S)
    if not found:
        raise CountError(f"{path}: no DURATION in 1 ps ticks in its header")
    return int(found.group(1))
