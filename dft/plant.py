#!/usr/bin/env python3
# ============================================================================
# plant.py : netlist copies with one planted stuck-at fault
# ============================================================================

import argparse
import collections
import concurrent.futures
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

PARTITION = "beacon_group"
PLANTED_PARTITION = "beacon_group_planted"
ROOT = Path(__file__).resolve().parent.parent
MEMORY_BIND = ROOT / "tb" / "dft" / "dft_memory_bind.sv"

# Faults planted from each group, spread over levels and units
GROUP_COUNTS = {"pattern": 70, "reset": 10, "chain": 24, "memory": 8}
CHAIN_CLASSES = ("chain_scan_path", "chain_clock_tree", "chain_scan_enable", "chain_reset")
LEVELS = ("top", "u_group0", "u_group1", "u_group2", "u_group3")


class PlantError(Exception):
    pass


def fail(message):
    sys.exit("plant: " + message)


# ----------------------------------------------------------------------------
# Fault lists
# ----------------------------------------------------------------------------
def read_faults(path):
    """Faults of the generator's list: (fault, class, pattern, level, unit)."""
    faults = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 7 or words[1] not in ("sa0", "sa1"):
            fail("%s:%d: cannot read '%s'" % (path, number, line))
        pattern = None if words[4] == "-" else int(words[4])
        faults.append((words[0] + " " + words[1], words[2], pattern, words[5], words[6]))
    if not faults:
        fail("%s lists no fault" % path)
    return faults


def read_memory_faults(path):
    """First detecting memory pattern of every fault that the memory test
    detects."""
    detected = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) < 3 or words[1] not in ("sa0", "sa1") or words[2] not in ("detected", "undetected"):
            fail("%s:%d: cannot read '%s'" % (path, number, line))
        if words[2] == "detected":
            if len(words) != 4 or not words[3].isdigit():
                fail("%s:%d: a detected fault needs its pattern" % (path, number))
            detected[words[0] + " " + words[1]] = int(words[3])
    return detected


def split_fault(fault):
    match = re.fullmatch(r"(\S+)/([A-Za-z_][A-Za-z0-9_]*) (sa[01])", fault)
    if not match:
        fail("cannot read fault '%s'" % fault)
    return match[1], match[2], int(match[3][2])


def plantable(flat, fault):
    """A fault can be planted where its pin is connected to a net."""
    cell_name, pin, _ = split_fault(fault)
    index = flat.cell_index.get(cell_name)
    if index is None:
        return False
    cell = flat.cells[index]
    return cell.kind in ("comb", "tie", "flop", "gate") and isinstance(cell.pins.get(pin), int)


def select(faults, memory, flat, seed):
    """Runs of the self-test: faults drawn from each group, level by level
    and unit by unit in turn, with a fixed seed."""
    generator = random.Random(seed)
    candidates = collections.defaultdict(list)
    for fault, fault_class, pattern, level, unit in faults:
        if fault_class == "detected" and pattern is not None and pattern >= 4:
            group = "pattern"
        elif fault_class == "detected" and pattern is not None and pattern >= 1:
            group = "reset"
        elif fault_class in CHAIN_CLASSES:
            group = "chain"
        elif fault_class == "memory_test" and fault in memory:
            group = "memory"
            pattern = memory[fault]
        else:
            continue
        candidates[group].append((fault, fault_class, pattern, level, unit))

    runs = []
    for group, count in GROUP_COUNTS.items():
        pool = sorted(candidates[group])
        if not pool:
            fail("no fault of group %s to plant" % group)
        by_key = collections.defaultdict(list)
        for entry in pool:
            key = (entry[1], entry[3]) if group == "chain" else entry[3]
            by_key[key].append(entry)
        keys = sorted(by_key)
        taken = set()
        turn = 0
        while sum(1 for run in runs if run["group"] == group) < count:
            key = keys[turn % len(keys)]
            turn += 1
            if turn > 50 * count:
                fail("group %s has too few plantable faults" % group)
            units = collections.defaultdict(list)
            for entry in by_key[key]:
                if entry[0] not in taken:
                    units[entry[4]].append(entry)
            if not units:
                continue
            unit_names = sorted(units)
            entries = units[unit_names[generator.randrange(len(unit_names))]]
            entry = entries[generator.randrange(len(entries))]
            taken.add(entry[0])
            if not plantable(flat, entry[0]):
                continue
            fault, fault_class, pattern, level, unit = entry
            runs.append({"group": group, "fault": fault, "class": fault_class, "pattern": pattern,
                         "level": level, "unit": unit})
    for number, run in enumerate(runs):
        run["number"] = number
    return runs


def select_control(faults, flat):
    """A redundant fault, whose run must pass, to show that the judge sees
    a planted run that does not fail."""
    for fault, fault_class, _, level, unit in sorted(faults):
        if fault_class == "redundant" and plantable(flat, fault):
            return [{"number": 0, "group": "control", "fault": fault, "class": fault_class, "pattern": None,
                     "level": level, "unit": unit}]
    fail("no plantable redundant fault")


# ----------------------------------------------------------------------------
# Netlist copies
# ----------------------------------------------------------------------------
def verilog_names(name):
    """The instance name as the netlist may write it, plain or escaped."""
    names = ["\\" + name + " "]
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        names.append(name)
    return names


def connection_span(text, start):
    """Span of the net inside '.PIN(...)' that begins at start."""
    while text[start].isspace():
        start += 1
    index = start
    if text[index] == "\\":
        while not text[index].isspace():
            index += 1
    end = text.index(")", index)
    return start, end


def edit_instance(text, cell_name, pin, value, libcells):
    """The module text with the fault's pin tied (an input) or cut from its
    net, which a tie cell then drives (an output)."""
    alternatives = "|".join(re.escape(name) for name in verilog_names(cell_name))
    pattern = re.compile(r"^ +(\w+) +(?:" + alternatives + r") *\(", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise PlantError("%d instances of %s" % (len(matches), cell_name))
    match = matches[0]
    cell_type = match[1]
    if cell_type not in libcells:
        raise PlantError("%s is of type %s, which has no Liberty" % (cell_name, cell_type))
    end = text.index(");", match.end())
    body = text[match.end():end]
    pins = [found.end() for found in re.finditer(r"\." + re.escape(pin) + r"\(", body)]
    if len(pins) != 1:
        raise PlantError("%s has %d connections of pin %s" % (cell_name, len(pins), pin))
    start, stop = connection_span(text, match.end() + pins[0])

    # An escaped net name keeps the space that ends it
    net = text[start:stop].lstrip()
    if not net.strip():
        raise PlantError("pin %s of %s is open" % (pin, cell_name))
    definition = libcells[cell_type]
    if pin in definition.inputs:
        return text[:start] + "1'b%d" % value + text[stop:], "input %s of %s tied to %d" % (pin, cell_type, value)
    if pin not in definition.outputs:
        raise PlantError("%s has no pin %s" % (cell_type, pin))
    tie = ("sg13g2_tiehi dft_planted_tie (.L_HI(%s));" if value else "sg13g2_tielo dft_planted_tie (.L_LO(%s));") % net
    edited = text[:start] + text[stop:end + 2] + "\n " + tie + text[end + 2:]
    return edited, "output %s of %s cut from %s, which is tied to %d" % (pin, cell_type, net, value)


def module_span(text, name):
    start = re.search(r"^module %s \(" % re.escape(name), text, re.M)
    if not start:
        raise PlantError("no module %s" % name)
    end = text.index("endmodule", start.end()) + len("endmodule")
    return start.start(), end


def plant(fault, top_path, partition_path, out, libcells):
    cell_name, pin, value = split_fault(fault)
    out.mkdir(parents=True, exist_ok=True)
    level = re.match(r"(u_group\d+)/(.+)$", cell_name)
    top_text = top_path.read_text()
    if level:
        instance, local = level.groups()
        partition_text = partition_path.read_text()
        start, end = module_span(partition_text, PARTITION)
        module = partition_text[start:end]
        module, description = edit_instance(module, local, pin, value, libcells)
        module = module.replace("module %s (" % PARTITION, "module %s (" % PLANTED_PARTITION, 1)

        # The copy gets the memory probes of the original
        binds = MEMORY_BIND.read_text().replace("bind %s " % PARTITION, "bind %s " % PLANTED_PARTITION)
        binds = "\n".join(line for line in binds.splitlines() if not line.startswith("//"))
        (out / "partition.v").write_text(partition_text + "\n" + module + "\n" + binds + "\n")

        instance_line = re.compile(r"^ %s %s \(" % (PARTITION, re.escape(instance)), re.M)
        if len(instance_line.findall(top_text)) != 1:
            raise PlantError("the top has no single instance %s" % instance)
        top_text = instance_line.sub(" %s %s (" % (PLANTED_PARTITION, instance), top_text)
        (out / "top.v").write_text(top_text)
        partition_used = out / "partition.v"
    else:
        start, end = module_span(top_text, "fayette_core")
        module, description = edit_instance(top_text[start:end], cell_name, pin, value, libcells)
        (out / "top.v").write_text(top_text[:start] + module + top_text[end:])
        partition_used = partition_path
    (out / "fault.txt").write_text("%s\n%s\n" % (fault, description))
    return out / "top.v", partition_used, description


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def write_runs(path, runs):
    with path.open("w") as handle:
        handle.write("# Generated by dft/plant.py: faults planted by the self-test\n")
        handle.write("# <run> <group> <cell>/<pin> <sa0|sa1> <class> <first detecting pattern> <level> <unit>\n")
        for run in runs:
            handle.write("%d %s %s %s %d %s %s\n" % (run["number"], run["group"], run["fault"], run["class"],
                                                     run["pattern"] if run["pattern"] is not None else -1,
                                                     run["level"], run["unit"]))


def read_runs(path):
    runs = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 8:
            fail("%s:%d: cannot read '%s'" % (path, number, line))
        runs.append({"number": int(words[0]), "group": words[1], "fault": words[2] + " " + words[3],
                     "class": words[4], "pattern": int(words[5]), "level": words[6], "unit": words[7]})
    return runs


def pattern_count(vectors):
    return sum(1 for line in (vectors / "patterns.txt").read_text().splitlines()
               if line.strip() and not line.startswith("#"))


def simulate(run, arguments, libcells):
    """Plant one fault and apply the patterns that the generator says
    detect it, stopping at the first mismatch."""
    out = arguments.out / ("run%03d" % run["number"])
    started = time.time()
    out.mkdir(parents=True, exist_ok=True)
    try:
        top, partition, description = plant(run["fault"], arguments.top, arguments.partition, out, libcells)
    except PlantError as error:
        (out / "run.txt").write_text("plant error: %s\nexit 3\n" % error)
        return run["number"], 3
    if run["group"] == "memory":
        vectors, mode, first = arguments.memory_vectors, "parallel", 0
    elif run["group"] == "chain":
        vectors, mode, first = arguments.stuck_vectors, "serial", 0
    elif run["group"] == "reset":
        vectors, mode, first = arguments.stuck_vectors, "serial", run["pattern"]
    elif run["group"] == "control":
        vectors, mode, first = arguments.stuck_vectors, "parallel", arguments.reset_patterns + 1
    else:
        vectors, mode, first = arguments.stuck_vectors, "parallel", run["pattern"]

    # Serial runs stop after the chain test or the reset patterns, and the
    # control after one stuck-at pattern
    last = pattern_count(vectors)
    if run["group"] == "chain":
        last = 1
    elif run["group"] == "reset":
        last = arguments.reset_patterns + 1
    elif run["group"] == "control":
        last = first + 1
    (out / "select.txt").write_text("# Generated by dft/plant.py: patterns of the planted run\n"
                                    + "".join("%d\n" % number for number in range(first, last)))
    command = [str(arguments.sim), "--out", str(out / "sim"), "--design", str(top), "--partition", str(partition),
               "--vectors", str(vectors), "--mode", mode, "--select", str(out / "select.txt"), "--stop-first"]
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "run.log").write_text(result.stdout + result.stderr)
    (out / "run.txt").write_text("%s\nmode %s patterns %d to %d\nexit %d\nseconds %.1f\n"
                                 % (description, mode, first, last - 1, result.returncode, time.time() - started))
    if not arguments.keep:
        for copy in ("top.v", "partition.v"):
            (out / copy).unlink(missing_ok=True)
    return run["number"], result.returncode


def read_models(path):
    """Macro model classes: (class, folder, expectation)."""
    models = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) < 4 or words[3] not in ("fail", "pass", "pass-untested"):
            fail("%s:%d: cannot read '%s'" % (path, number, line))
        models.append((words[0], Path(words[1]), words[3]))
    if not models:
        fail("%s lists no model" % path)
    return models


def simulate_model(name, folder, expectation, arguments):
    """The memory test with one macro model folder, or with the kit's
    models where no folder is given. A run that must fail stops at its
    first mismatch; one that must pass runs to the contents check."""
    out = arguments.out / "models" / name
    command = [str(arguments.sim), "--out", str(out), "--design", str(arguments.top),
               "--partition", str(arguments.partition), "--vectors", str(arguments.memory_vectors),
               "--mode", "parallel", "--contents", str(arguments.contents)]
    if folder is not None:
        command += ["--models", str(folder)]
    if expectation == "fail":
        command.append("--stop-first")
    out.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "run.log").write_text(result.stdout + result.stderr)
    return name, result.returncode


def main():
    parser = argparse.ArgumentParser(description="Plants stuck-at faults in copies of the routed netlists.")
    commands = parser.add_subparsers(dest="command", required=True)

    choose = commands.add_parser("select", help="choose the faults of the self-test")
    choose.add_argument("--faults", type=Path, required=True, help="the generator's fault list")
    choose.add_argument("--memory-faults", type=Path, required=True, help="faults that the memory test detects")
    choose.add_argument("--top", type=Path, required=True)
    choose.add_argument("--partition", type=Path, required=True)
    choose.add_argument("--cache", type=Path, required=True, help="flat model cache")
    choose.add_argument("--seed", type=int, default=1)
    choose.add_argument("--output", type=Path, required=True)
    choose.add_argument("--control", type=Path, required=True, help="list with one redundant fault")

    single = commands.add_parser("plant", help="write the netlist copies of one fault")
    single.add_argument("--fault", required=True, help="'<cell>/<pin> sa0' or sa1")
    single.add_argument("--top", type=Path, required=True)
    single.add_argument("--partition", type=Path, required=True)
    single.add_argument("--out", type=Path, required=True)

    every = commands.add_parser("run", help="plant and simulate every chosen fault")
    every.add_argument("--runs", type=Path, required=True)
    every.add_argument("--top", type=Path, required=True)
    every.add_argument("--partition", type=Path, required=True)
    every.add_argument("--stuck-vectors", type=Path, required=True)
    every.add_argument("--memory-vectors", type=Path, required=True)
    every.add_argument("--reset-patterns", type=int, default=3, help="reset patterns after the chain test")
    every.add_argument("--sim", type=Path, required=True, help="simulation hook")
    every.add_argument("--jobs", type=int, default=4)
    every.add_argument("--out", type=Path, required=True)
    every.add_argument("--keep", action="store_true", help="keep the netlist copies")
    every.add_argument("--models", type=Path, help="list of macro model classes, run with the kit's models")
    every.add_argument("--contents", type=Path, help="macro contents after the memory test")
    arguments = parser.parse_args()

    for name in ("top", "partition"):
        if not getattr(arguments, name).is_file():
            fail("%s is missing" % getattr(arguments, name))
    libcells = netlist.read_liberty([netlist.CELL_LIBERTY])

    if arguments.command == "select":
        for path in (arguments.faults, arguments.memory_faults):
            if not path.is_file():
                fail("%s is missing" % path)
        flat = netlist.load(str(arguments.top), str(arguments.partition), cache=str(arguments.cache))
        runs = select(read_faults(arguments.faults), read_memory_faults(arguments.memory_faults), flat,
                      arguments.seed)
        write_runs(arguments.output, runs)
        write_runs(arguments.control, select_control(read_faults(arguments.faults), flat))
        counts = collections.Counter(run["group"] for run in runs)
        print("%s: %d faults (%s)" % (arguments.output, len(runs),
                                      ", ".join("%d %s" % (counts[group], group) for group in GROUP_COUNTS)))
    elif arguments.command == "plant":
        try:
            _, _, description = plant(arguments.fault, arguments.top, arguments.partition, arguments.out, libcells)
        except PlantError as error:
            fail(str(error))
        print("%s: %s" % (arguments.fault, description))
    else:
        runs = read_runs(arguments.runs)
        models = []
        if arguments.models:
            if not arguments.contents:
                fail("macro models need --contents")
            models = [("kit", None, "pass")] + read_models(arguments.models)
        arguments.out.mkdir(parents=True, exist_ok=True)

        # The long memory runs start first
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = [pool.submit(simulate_model, name, folder, expectation, arguments)
                       for name, folder, expectation in models]
            futures += [pool.submit(simulate, run, arguments, libcells)
                        for run in sorted(runs, key=lambda run: run["group"] != "memory")]
            for future in concurrent.futures.as_completed(futures):
                name, status = future.result()
                print("%s exit %d" % (name if isinstance(name, str) else "run %03d" % name, status), flush=True)


if __name__ == "__main__":
    main()
