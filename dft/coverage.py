# ============================================================================
# coverage.py : fault classes, coverage tables and fault groups
# ============================================================================

import collections

import faults as fault_list

GROUP_CLASSES = ("aborted", "undetected", "constrained", "blocked_macro", "functional_ports")
GROUP_LIMIT = 100


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def named_unit(flat, cell, top_module="fayette_core", partition_module="beacon_group"):
    """Unit of a cell from its own name, or None for a generated name."""
    local = cell.name[len(cell.level) + 1:] if cell.level else cell.name
    if "." in local:
        return local.split(".")[0]
    if local.startswith("spare_"):
        return "spare cells"
    if "$_" in local:
        return partition_module if cell.level else top_module
    return None


def _merge(candidates):
    """Per level, the nearest distance and the unit counts found at it."""
    merged = {}
    for distance, found in candidates:
        for level, (step, counter) in found.items():
            step += distance
            if level not in merged or step < merged[level][0]:
                merged[level] = (step, collections.Counter(counter))
            elif step == merged[level][0]:
                merged[level][1].update(counter)
    return merged


def _majority(counter):
    return sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]


def units(flat, model):
    """Unit of every cell. A cell with a generated name takes the majority
    unit of the flops and macros of its own level that its output reaches
    first, or else of those that drive it nearest."""
    cells = flat.cells
    own = {cell.index: named_unit(flat, cell) for cell in cells if cell.kind != "physical"}

    def anchor(cell):
        if cell.kind in ("flop", "macro") and own.get(cell.index) is not None:
            return {cell.level: (0, {own[cell.index]: 1})}
        return None

    # Forward: nets towards the flops that they reach
    forward = [None] * len(flat.nets)

    def reach_of(net):
        if forward[net] is not None:
            return forward[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if forward[current] is not None:
                stack.pop()
                continue
            pending = []
            candidates = []
            for load in flat.loads[current]:
                if load[0] == "port":
                    continue
                cell = cells[load[0]]
                found = anchor(cell)
                if found:
                    candidates.append((0, found))
                    continue
                output = None
                if cell.kind == "comb":
                    output = cell.pins.get(flat.libcells[cell.type].outputs[0])
                elif cell.kind == "gate":
                    output = cell.pins.get("GCLK")
                if output is None:
                    continue
                if forward[output] is None:
                    pending.append(output)
                else:
                    candidates.append((1, forward[output]))
            if pending:
                stack.extend(pending)
                continue
            forward[current] = _merge(candidates)
            stack.pop()
        return forward[net]

    # Backward: nets towards the flops that drive them
    backward = [None] * len(flat.nets)
    for net in range(len(flat.nets)):
        driver = flat.driver[net]
        if driver is not None and driver[0] != "port":
            backward[net] = anchor(cells[driver[0]])
    for index in model.order:
        output = model.output_net[index]
        if backward[output] is None:
            backward[output] = _merge([(1, backward[net]) for net in model.inputs[index] if backward[net]])

    result = {}
    for cell in cells:
        if cell.kind == "physical":
            continue
        unit = own.get(cell.index)
        if unit is None:
            definition = flat.libcells[cell.type]
            outputs = [cell.pins.get(pin) for pin in definition.outputs]
            outputs = [net for net in outputs if net is not None and not isinstance(net, list)]
            ahead = _merge([(0, reach_of(net)) for net in outputs])
            behind = _merge([(0, backward[net]) for net in outputs if backward[net]])
            for found in (ahead.get(cell.level), behind.get(cell.level)):
                if found and found[1]:
                    unit = _majority(found[1])
                    break
            else:
                others = collections.Counter()
                for _, counter in ahead.values():
                    others.update(counter)
                unit = _majority(others) if others else "ports only"
        result[cell.index] = unit
    return result


def level_name(level):
    return level if level else "top"


# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
class Tally:
    def __init__(self):
        self.collapsed = collections.Counter()
        self.uncollapsed = collections.Counter()

    def add(self, fault_class, size):
        self.collapsed[fault_class] += 1
        self.uncollapsed[fault_class] += size

    @staticmethod
    def _coverage(counter):
        total = sum(counter.values())
        detected = sum(counter[name] for name in fault_list.DETECTED)
        testable = total - counter["tied"] - counter["unused"] - counter["redundant"]
        return (100.0 * detected / testable if testable else 0.0,
                100.0 * detected / total if total else 0.0, total)

    def coverage(self, collapsed=True):
        return self._coverage(self.collapsed if collapsed else self.uncollapsed)


def rule(title):
    return ["", "=" * 78, title, "=" * 78]


def class_table(tallies, columns):
    """Class rows with one collapsed and uncollapsed pair per column."""
    lines = []
    header = "%-40s" % "Class" + "".join("%19s" % name for name in columns)
    lines.append(header)
    lines.append("%-40s" % "" + "".join("%10s %8s" % ("collapsed", "all") for _ in columns))
    for name, title in fault_list.CLASSES:
        row = "%-40s" % title
        for column in columns:
            tally = tallies[column]
            row += "%10d %8d" % (tally.collapsed[name], tally.uncollapsed[name])
        lines.append(row)
    row = "%-40s" % "Total"
    for column in columns:
        tally = tallies[column]
        row += "%10d %8d" % (sum(tally.collapsed.values()), sum(tally.uncollapsed.values()))
    lines.append(row)
    return lines


def coverage_rows(tallies, names, label_width=36):
    lines = ["%-*s %10s %10s %10s %10s %10s" % (label_width, "Scope", "faults", "test cov.", "fault cov.",
                                                "test cov.", "fault cov."),
             "%-*s %10s %21s %21s" % (label_width, "", "collapsed", "collapsed (%)", "uncollapsed (%)")]
    for name in names:
        tally = tallies[name]
        test, fault, total = tally.coverage(True)
        test_all, fault_all, _ = tally.coverage(False)
        lines.append("%-*s %10d %10.2f %10.2f %10.2f %10.2f" % (label_width, name, total, test, fault,
                                                               test_all, fault_all))
    return lines


def write_coverage(path, flat, faults, final, unit_of, summary, generator):
    """final: collapsed fault -> (class, reason, pattern)."""
    by_level = collections.defaultdict(Tally)
    by_unit = collections.defaultdict(Tally)
    block = Tally()
    for root, (fault_class, _, _) in final.items():
        size = len(faults.members[root])
        cell = flat.cells[faults.cell[root]]
        level = level_name(cell.level)
        block.add(fault_class, size)
        by_level[level].add(fault_class, size)
        by_unit["%s %s" % (level, unit_of[cell.index])].add(fault_class, size)
    levels = sorted(by_level, key=lambda name: (name != "top", name))
    tallies = dict(by_level)
    tallies["block"] = block

    lines = ["# Generated by %s: stuck-at fault coverage of the block" % generator]
    lines += rule("1 Patterns")
    for label, value in summary["patterns"]:
        lines.append("%-44s %s" % (label, value))
    lines += rule("2 Fault classes of the block")
    lines.append("Faults are counted after collapsing by equivalence (collapsed) and")
    lines.append("before it (all). Test coverage is detected / (all - tied - unused -")
    lines.append("redundant) and fault coverage is detected / all, where detected")
    lines.append("counts the pattern, chain test and memory test classes.")
    for note in summary.get("fault_notes", []):
        lines.append(note)
    lines.append("")
    lines += class_table(tallies, ["block"])
    for note in summary.get("notes", []):
        lines.append(note)
    lines += rule("3 Coverage by level")
    lines.append("Each partition instance carries its own faults, and top holds the")
    lines.append("top's own cells. The target is %.1f%% test coverage for the block" % summary["target"])
    lines.append("and for every level, on the collapsed faults.")
    lines.append("")
    lines += coverage_rows(tallies, ["block"] + levels)
    lines.append("")
    misses = [name for name in ["block"] + levels if tallies[name].coverage(True)[0] < summary["target"]]
    if misses:
        lines.append("Target missed: %s (groups.rpt lists the faults by cause)." % ", ".join(misses))
    else:
        lines.append("Target met by the block and by every level.")
    lines.append("")
    lines.append("Classes by level:")
    lines.append("")
    lines += class_table(tallies, levels)
    lines += rule("4 Coverage by unit")
    lines.append("The unit is the first dotted component of the cell name below its")
    lines.append("level. A cell with a generated name (_01234_, rebuffer, hold, load_slew,")
    lines.append("clock buffers) takes the majority unit of the flops and macros that")
    lines.append("its output reaches first. Registers named by the level's own module")
    lines.append("take the module's name.")
    lines.append("")
    lines += coverage_rows(by_unit, sorted(by_unit), 44)
    lines += rule("5 Run")
    for label, value in summary["run"]:
        lines.append("%-44s %s" % (label, value))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return block, tallies


def write_groups(path, flat, faults, final, unit_of, generator, examples=3):
    groups = collections.defaultdict(list)
    totals = collections.Counter()
    for root, (fault_class, reason, _) in final.items():
        if fault_class not in GROUP_CLASSES:
            continue
        cell = flat.cells[faults.cell[root]]
        key = (fault_class, level_name(cell.level), unit_of[cell.index], reason)
        groups[key].append(root)
        totals[(fault_class, reason)] += 1
    titles = dict(fault_list.CLASSES)
    lines = ["# Generated by %s: undetected fault groups of more than %d collapsed faults"
             % (generator, GROUP_LIMIT)]
    lines += rule("1 Totals by class and reason")
    lines.append("%-40s %-56s %8s" % ("Class", "Reason", "faults"))
    for (fault_class, reason), count in sorted(totals.items(), key=lambda item: (-item[1], item[0])):
        lines.append("%-40s %-56s %8d" % (titles[fault_class], reason, count))
    lines += rule("2 Groups by level, unit and reason")
    listed = 0
    for key in sorted(groups, key=lambda key: (-len(groups[key]), key)):
        members = groups[key]
        if len(members) <= GROUP_LIMIT:
            continue
        listed += 1
        fault_class, level, unit, reason = key
        types = collections.Counter(flat.cells[faults.cell[root]].type for root in members)
        lines.append("")
        lines.append("%s, %s %s: %s (%d faults)" % (titles[fault_class], level, unit, reason, len(members)))
        lines.append("  cell types: " + ", ".join("%s %d" % item for item in
                                                  sorted(types.items(), key=lambda item: (-item[1], item[0]))[:6]))
        for root in sorted(members)[:examples]:
            lines.append("  example: " + faults.name(flat, root))
    if not listed:
        lines.append("")
        lines.append("No group holds more than %d faults." % GROUP_LIMIT)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
