#!/usr/bin/env python3
# ============================================================================
# compare_selftest.py : bad inputs for the ECO power and timing comparisons
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(
    description="Run the ECO comparisons on release 1.1 against itself and on doctored copies of "
                "its power table and sign-off runs. Run from the top of the repository.")
parser.add_argument("--build", default="build", help="build folder holding release 1.1's outputs")
parser.add_argument("--scratch", default="build/eco/compare_test", help="folder for the doctored copies")
args = parser.parse_args()

POWER_TABLE = os.path.join(args.build, "power", "power.txt")
PARTITION = os.path.join(args.build, "signoff", "beacon_group")
TOP = os.path.join(args.build, "signoff", "fayette_core")
SLOW_FUNC = os.path.join("timing", "func", "slow_1p08V_125C", "sta.tsv")
SPARE_CLOCKS = ["eco/spare_clocks.py", "--level", "beacon_group",
                os.path.join(args.build, "beacon_group", "final", "14_final.def")]
SPARE_LIST = "eco/spares/beacon_group.csv"
WORST_SETUP = "u_chip_generator.u_low.q[41]$_DFF_PN0_/D"

if os.path.isdir(args.scratch):
    shutil.rmtree(args.scratch)
os.makedirs(args.scratch)


# ============================================================================
# Doctored inputs
# ============================================================================
def scratch(*names):
    return os.path.join(args.scratch, *names)


def write(path, text):
    with open(path, "w") as stream:
        stream.write(text)
    return path


# Power table with each listed row's total scaled, left out or replaced
def power_table(name, scale=None, drop=(), replace=None, shift_scale=0.82):
    lines = []
    for line in open(POWER_TABLE).read().splitlines():
        words = line.split()
        key = "/".join(words[:3])
        if key in drop:
            continue
        if len(words) >= 10 and words[0] not in ("level", "reference"):
            factor = (scale or {}).get(key, shift_scale if words[1] == "shift" else 1.0)
            words[3] = f"{float(words[3]) * factor:.3f}"
            line = " ".join(words)
        if replace and key == replace[0]:
            line = replace[1]
        lines.append(line)
    return write(scratch(name + ".txt"), "\n".join(lines) + "\n")


# Copy of a sign-off run: its report and links to its timer tables, with
# the named tables rewritten by the edit function
def signoff_copy(name, source, report_edit=None, table_edits=None, keep_report=True):
    folder = scratch(name, os.path.basename(source))
    for mode in ("func", "shift", "capture"):
        for corner_folder in os.listdir(os.path.join(source, "timing", mode)):
            table = os.path.join("timing", mode, corner_folder, "sta.tsv")
            os.makedirs(os.path.dirname(os.path.join(folder, table)), exist_ok=True)
            edit = (table_edits or {}).get(table)
            if edit:
                write(os.path.join(folder, table), edit(open(os.path.join(source, table)).read()))
            else:
                os.symlink(os.path.abspath(os.path.join(source, table)), os.path.join(folder, table))
    if keep_report:
        report = json.load(open(os.path.join(source, "report.json")))
        if report_edit:
            report_edit(report)
        write(os.path.join(folder, "report.json"), json.dumps(report))
    return folder


def lower_item(name, by_ns):
    def edit(report):
        for item in report["checks"]["slack"]["items"]:
            if item["name"] == name:
                value, rest = item["text"].split(" ", 1)
                item["text"] = f"{float(value) - by_ns:.5g} {rest}"
    return edit


def drop_item(name):
    def edit(report):
        items = report["checks"]["slack"]["items"]
        items[:] = [item for item in items if item["name"] != name]
    return edit


def lower_endpoint(check, endpoint, by_ns):
    def edit(text):
        lines = text.split("\n")
        for index, line in enumerate(lines):
            fields = line.split("\t")
            if fields[0] == "slack" and fields[2] == check and fields[5] == endpoint:
                fields[4] = f"{float(fields[4]) - by_ns:.6f}"
                lines[index] = "\t".join(fields)
        return "\n".join(lines)
    return edit


def first_endpoint(check, rank):
    lines = [line.split("\t") for line in open(os.path.join(PARTITION, SLOW_FUNC)) if line.startswith("slack\t")]
    return sorted((float(fields[4]), fields[5]) for fields in lines if fields[2] == check)[rank][1]


# ============================================================================
# Cases
# ============================================================================
# Each case gives the script's arguments, its exit code and the lines that
# its output must hold; failing cases also give their exact count of FAIL
# lines
POWER = ["eco/compare_power.py"]
TIMING = ["eco/compare_timing.py"]
NO_CAUSES = write(scratch("no_causes.txt"), "# level mode corner check endpoint cause\n")
SETUP_ITEM = "setup/func/slow_1p08V_125C"
FAIL_SETUP_WORST = r"^ECO TIMING FAIL beacon_group func slow_1p08V_125C setup \*: worst slack fell 20\.0 ps"
FAIL_SETUP_END = (r"^ECO TIMING FAIL beacon_group func slow_1p08V_125C setup "
                  + re.escape(WORST_SETUP) + r": slack fell 20\.0 ps")
HOLD_END = first_endpoint("hold", 500)

lowered_20 = signoff_copy("setup_20ps", PARTITION, lower_item(SETUP_ITEM, 0.020),
                          {SLOW_FUNC: lower_endpoint("setup", WORST_SETUP, 0.020)})

cases = [
    ("power, release 1.1 against itself: shift does not fall",
     POWER + ["--before", POWER_TABLE, "--after", POWER_TABLE], 1,
     [r"^ECO POWER FAIL fayette_core/shift/fast: shift power did not fall \(65\.137 to 65\.137 mW\)"], 6),
    ("power, shift 18 % down, func unchanged",
     POWER + ["--before", POWER_TABLE, "--after", power_table("shift_down")], 0,
     [r"^fayette_core +shift +fast +65\.137 +53\.412 +-18\.00$", r"^ECO POWER PASS"], 0),
    ("power, func +2 % at one corner",
     POWER + ["--before", POWER_TABLE, "--after", power_table("func_up", {"beacon_group/func/typ": 1.02})], 1,
     [r"^ECO POWER FAIL beacon_group/func/typ: func power moved \+2\.00 %"], 1),
    ("power, func -2 % at one corner",
     POWER + ["--before", POWER_TABLE, "--after", power_table("func_down", {"fayette_core/func/slow": 0.98})], 1,
     [r"^ECO POWER FAIL fayette_core/func/slow: func power moved -2\.00 %"], 1),
    ("power, func +0.9 % at one corner",
     POWER + ["--before", POWER_TABLE, "--after", power_table("func_close", {"fayette_core/func/fast": 1.009})], 0,
     [r"^ECO POWER PASS"], 0),
    ("power, shift rises at one corner",
     POWER + ["--before", POWER_TABLE, "--after", power_table("shift_up", {"fayette_core/shift/slow": 1.01})], 1,
     [r"^ECO POWER FAIL fayette_core/shift/slow: shift power did not fall"], 1),
    ("power, a row removed",
     POWER + ["--before", POWER_TABLE, "--after", power_table("row_gone", drop={"fayette_core/capture/fast"})], 1,
     [r"^ECO POWER FAIL fayette_core/capture/fast: no row in the ECO table"], 1),
    ("power, a garbled line",
     POWER + ["--before", POWER_TABLE, "--after", power_table(
         "garbled", replace=("beacon_group/func/slow", "beacon_group func slow 9.1x 7.001 2.102 0.0198 7.512 68.5 100.0"))], 1,
     [r"^ECO POWER FAIL .*garbled\.txt line 2: unparsed line"], 1),
    ("power, a garbled reference line",
     POWER + ["--before", POWER_TABLE, "--after", power_table(
         "reference", replace=("reference/fayette_core/func", "reference fayette_core func typ 58.358 mW"))], 1,
     [r"^ECO POWER FAIL .*reference\.txt line 21: unparsed line"], 1),
    ("power, a row given twice",
     POWER + ["--before", POWER_TABLE, "--after", power_table(
         "twice", replace=("beacon_group/func/typ", "beacon_group func slow 9.122 7.001 2.102 0.0198 7.512 68.5 100.0"))], 1,
     [r"^ECO POWER FAIL .*twice\.txt line 3: beacon_group/func/slow given twice"], 1),
    ("power, no ECO table",
     POWER + ["--before", POWER_TABLE, "--after", scratch("none.txt")], 1,
     [r"^ECO POWER FAIL .*none\.txt: No such file"], 1),

    ("timing, release 1.1 against itself",
     TIMING + ["--before", PARTITION, "--after", PARTITION, "--before", TOP, "--after", TOP,
               "--causes", NO_CAUSES], 0,
     [r"^fayette_core +func +slow_1p08V_125C +setup +1\.6284 +1\.6284 +\+0\.0 ",
      r"^endpoints beacon_group func slow_1p08V_125C: 14611 compared, 0 fell by at most 10 ps, 0 fell by more",
      r"^ECO TIMING PASS"], 0),
    ("timing, setup 20 ps lower without a cause",
     TIMING + ["--before", PARTITION, "--after", lowered_20, "--causes", NO_CAUSES], 1,
     [FAIL_SETUP_WORST, FAIL_SETUP_END], 2),
    ("timing, setup 20 ps lower with its causes",
     TIMING + ["--before", PARTITION, "--after", lowered_20, "--causes", write(scratch("setup_causes.txt"),
         "beacon_group func slow_1p08V_125C setup * doctored worst path\n"
         f"beacon_group func slow_1p08V_125C setup {WORST_SETUP} doctored endpoint\n")], 0,
     [r"^fall +beacon_group func slow_1p08V_125C setup \*: worst slack fell 20\.0 ps, cause \(line 1\)",
      r"^ECO TIMING PASS"], 0),
    ("timing, setup 20 ps lower with glob causes",
     TIMING + ["--before", PARTITION, "--after", lowered_20, "--causes", write(scratch("glob_causes.txt"),
         "beacon_group func slow* setup * doctored worst path\n"
         "beacon_group * * * u_chip_generator.u_low.q* doctored endpoint\n")], 0,
     [r"^ECO TIMING PASS"], 0),
    ("timing, a cause under which nothing falls",
     TIMING + ["--before", PARTITION, "--after", PARTITION, "--causes", write(scratch("stale_causes.txt"),
         "beacon_group func slow_1p08V_125C setup * no longer true\n")], 1,
     [r"^ECO TIMING FAIL .*stale_causes\.txt line 1: beacon_group func slow_1p08V_125C setup \* does not fall"], 1),
    ("timing, a cause of the other level is left unchecked",
     TIMING + ["--before", PARTITION, "--after", PARTITION, "--causes", write(scratch("other_causes.txt"),
         "fayette_core func slow_1p08V_125C setup * checked with the top\n")], 0,
     [r"^1 rows of the causes file are for levels not compared here", r"^ECO TIMING PASS"], 0),
    ("timing, setup 5 ps lower",
     TIMING + ["--before", PARTITION, "--after", signoff_copy("setup_5ps", PARTITION, lower_item(SETUP_ITEM, 0.005),
         {SLOW_FUNC: lower_endpoint("setup", WORST_SETUP, 0.005)}), "--causes", NO_CAUSES], 0,
     [r"^beacon_group +func +slow_1p08V_125C +setup +0\.94361 +0\.93861 +-5\.0 ",
      r"^endpoints beacon_group func slow_1p08V_125C: 14611 compared, 1 fell by at most 10 ps, 0 fell by more",
      r"^ECO TIMING PASS"], 0),
    ("timing, setup exactly 10 ps lower",
     TIMING + ["--before", PARTITION, "--after", signoff_copy("setup_10ps", PARTITION, lower_item(SETUP_ITEM, 0.010),
         {SLOW_FUNC: lower_endpoint("setup", WORST_SETUP, 0.010)}), "--causes", NO_CAUSES], 0,
     [r"^beacon_group +func +slow_1p08V_125C +setup +0\.94361 +0\.93361 +-10\.0 ",
      r"^endpoints beacon_group func slow_1p08V_125C: 14611 compared, 1 fell by at most 10 ps, 0 fell by more",
      r"^ECO TIMING PASS"], 0),
    ("timing, one endpoint 20 ps lower, not the worst",
     TIMING + ["--before", PARTITION, "--after", signoff_copy("hold_20ps", PARTITION, None,
         {SLOW_FUNC: lower_endpoint("hold", HOLD_END, 0.020)}), "--causes", NO_CAUSES], 1,
     [r"^ECO TIMING FAIL beacon_group func slow_1p08V_125C hold " + re.escape(HOLD_END) + r": slack fell 20\.0 ps"], 1),
    ("timing, an endpoint no longer timed",
     TIMING + ["--before", PARTITION, "--after", signoff_copy("gone", PARTITION, None,
         {SLOW_FUNC: lambda text: "\n".join(line for line in text.split("\n")
                                            if not (line.startswith("slack\tmin\thold\t") and HOLD_END in line))}),
               "--causes", NO_CAUSES], 1,
     [r"^ECO TIMING FAIL beacon_group func slow_1p08V_125C hold " + re.escape(HOLD_END)
      + r": timed in the release, not in the ECO"], 1),
    ("timing, a check missing from the report",
     TIMING + ["--before", PARTITION, "--after", signoff_copy("no_item", PARTITION, drop_item("removal/shift/typ_1p20V_25C")),
               "--causes", NO_CAUSES], 1,
     [r"^ECO TIMING FAIL beacon_group shift typ_1p20V_25C removal: no worst slack in the ECO report"], 1),
    ("timing, an unparsed slack item",
     TIMING + ["--before", PARTITION, "--after", signoff_copy("bad_item", PARTITION, lambda report:
         report["checks"]["slack"]["items"][0].update(text="no paths")), "--causes", NO_CAUSES], 1,
     [r"^ECO TIMING FAIL .*report\.json: unparsed slack item recovery/func/slow_1p08V_125C"], 1),
    ("timing, a garbled slack line",
     TIMING + ["--before", PARTITION, "--after", signoff_copy("garbled", PARTITION, None,
         {SLOW_FUNC: lambda text: text.replace("\t0.943609\t", "\tn/a\t")}), "--causes", NO_CAUSES], 1,
     [r"^ECO TIMING FAIL .*sta\.tsv line \d+: 'n/a' is not a slack"], 1),
    ("timing, a cut timer table",
     TIMING + ["--before", PARTITION, "--after", signoff_copy("cut", PARTITION, None,
         {SLOW_FUNC: lambda text: text[:len(text) // 2].rsplit("\n", 1)[0] + "\n"}), "--causes", NO_CAUSES], 1,
     [r"^ECO TIMING FAIL .*sta\.tsv: no end line, the table is cut"], 1),
    ("timing, no report",
     TIMING + ["--before", PARTITION, "--after", signoff_copy("no_report", PARTITION, keep_report=False),
               "--causes", NO_CAUSES], 1,
     [r"^ECO TIMING FAIL .*report\.json: no slack check \(\[Errno 2\]"], 1),
    ("timing, the ECO run of another level",
     TIMING + ["--before", PARTITION, "--after", TOP, "--causes", NO_CAUSES], 1,
     [r"^ECO TIMING FAIL .*fayette_core is fayette_core, .*beacon_group is beacon_group"], 1),
    ("spare clocks, the routed partition and its spare list",
     SPARE_CLOCKS + [SPARE_LIST, "--output", scratch("spare_clocks.txt")], 0,
     [r"^spare clocks: \d+ flops$"], 0),
    ("spare clocks, a spare list that names a missing leaf net",
     SPARE_CLOCKS + [write(scratch("bad_spares.csv"), open(SPARE_LIST).read().replace(
         next(row.split(",")[5] for row in open(SPARE_LIST) if row.count(",") == 5 and row.split(",")[5].strip()
              and not row.startswith("name")).strip(), "clknet_missing")), "--output", scratch("bad_clocks.txt")], 1,
     [r"^SPARE CLOCKS FAIL .* lacks the leaf nets clknet_missing"], 1),
    ("timing, a hold fall at a flop listed beside a spare flop",
     TIMING + ["--before", PARTITION, "--after", signoff_copy("spare_hold", PARTITION, None,
         {SLOW_FUNC: lower_endpoint("hold", first_endpoint("hold", 5), 0.020)}), "--causes", NO_CAUSES,
         "--spare-clocks", write(scratch("spare_listed.txt"), "beacon_group " + first_endpoint("hold", 5).rsplit("/", 1)[0] + "\n")], 0,
     [r"^falls beacon_group: 1 of more than 10 ps where the launching flop"], 0),
    ("timing, a causes row without its cause",
     TIMING + ["--before", PARTITION, "--after", PARTITION, "--causes", write(scratch("short_causes.txt"),
         "beacon_group func slow_1p08V_125C setup\n")], 1,
     [r"^ECO TIMING FAIL .*short_causes\.txt line 1: not LEVEL MODE CORNER CHECK ENDPOINT CAUSE"], 1),
]


# ============================================================================
# Runs
# ============================================================================
passed = failed = 0
for number, (name, command, code, patterns, fail_lines) in enumerate(cases, 1):
    result = subprocess.run([sys.executable] + command, capture_output=True, text=True)
    log = write(scratch(f"case{number:02d}.log"), result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    misses = [pattern for pattern in patterns if not any(re.search(pattern, line) for line in lines)]
    count = sum(1 for line in lines if " FAIL " in line)
    if result.returncode == code and not misses and count == fail_lines and not result.stderr:
        passed += 1
        print(f"PASS {name}")
        continue
    failed += 1
    print(f"FAIL {name}: exit {result.returncode} (expected {code}), {count} FAIL lines "
          f"(expected {fail_lines}), {len(misses)} lines not found, see {log}")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
