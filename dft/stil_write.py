#!/usr/bin/env python3
# ============================================================================
# stil_write.py : test patterns of the block in STIL
# ============================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

TOP = "fayette_core"
WAVEFORM_TABLE = "tester_cycle"

# Tester cycle of 40 ns (25 MHz) for every vector. Inputs change at 0 ns,
# 10 ns after the previous rising clock edge, which keeps them inside the
# 12 ns input budget that sign-off timed for the test-mode inputs, reset
# recovery and removal included. Outputs are strobed at 24 ns, after the
# 28 ns output budget of the scan outputs measured from the rising edge of
# the cycle before. Clock pulses rise at 30 ns and fall at 38 ns.
PERIOD_NS = 40
DRIVE_NS = 0
STROBE_NS = 24
RISE_NS = 30
FALL_NS = 38

KINDS = ("chain", "stuck", "reset", "memory")
EVENT = re.compile(r"^(clk_core|clk_host|clk_apb)$|^reset:(rst_core_n|rst_host_n|rst_apb_n)$")


def fail(message):
    sys.exit("stil_write: " + message)


# ----------------------------------------------------------------------------
# Chain map and pattern file
# ----------------------------------------------------------------------------
def read_chains(path):
    chains = {}
    cells = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 4:
            chains[int(words[1])] = (words[2], int(words[3]))
        elif words[0] == "cell" and len(words) == 4:
            cells.setdefault(int(words[1]), []).append((int(words[2]), words[3]))
        else:
            fail("%s:%d: cannot read '%s'" % (path, number, line))
    if sorted(chains) != list(range(len(chains))) or not chains:
        fail("%s: chains are not numbered 0 to n-1" % path)
    names = []
    for chain, (clock, length) in sorted(chains.items()):
        listed = sorted(cells.get(chain, []))
        if [position for position, _ in listed] != list(range(length)):
            fail("%s: chain %d lists %d cells for length %d" % (path, chain, len(listed), length))
        names.append([name for _, name in listed])
    return [(clock, length) for _, (clock, length) in sorted(chains.items())], names


def read_patterns(path, chains):
    """Patterns as dicts of number, kind, name, load, capture and unload."""
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines) and lines[index].startswith("#"):
        index += 1
    if index == 0:
        fail("%s: the first line must say what generated the file" % path)

    def next_words():
        nonlocal index
        while index < len(lines) and not lines[index].strip():
            index += 1
        if index >= len(lines):
            return None
        index += 1
        return lines[index - 1].split()

    def where():
        return "%s:%d" % (path, index)

    header = next_words()
    if header != ["chains", str(len(chains)), str(max(length for _, length in chains))]:
        fail("%s: header %s does not match the chain map" % (where(), header))

    patterns = []
    while True:
        words = next_words()
        if words is None:
            break
        if len(words) < 4 or words[0] != "pattern":
            fail("%s: expected 'pattern <number> <kind> <name>'" % where())
        if words[1] != str(len(patterns)) or words[2] not in KINDS:
            fail("%s: pattern %s %s out of order or of no known kind" % (where(), words[1], words[2]))

        # A name of several words is joined with underscores
        name = "_".join(words[3:])
        if not re.fullmatch(r"[A-Za-z0-9_.\-\[\]]+", name):
            fail("%s: pattern name %s holds characters that STIL annotations do not keep" % (where(), name))
        pattern = {"number": len(patterns), "kind": words[2], "name": name, "load": [], "unload": []}
        for chain, (_, length) in enumerate(chains):
            words = next_words()
            if not words or len(words) != 3 or words[:2] != ["load", str(chain)] \
                    or len(words[2]) != length or set(words[2]) - set("01"):
                fail("%s: expected 'load %d' with %d bits of 0 and 1" % (where(), chain, length))
            pattern["load"].append(words[2])
        words = next_words()
        if not words or words[0] != "capture" or any(not EVENT.match(event) for event in words[1:]):
            fail("%s: expected 'capture' and known events" % where())
        if (pattern["kind"] == "chain") != (len(words) == 1):
            fail("%s: a chain test pattern, and only it, has no capture event" % where())
        pattern["capture"] = words[1:]
        for chain, (_, length) in enumerate(chains):
            words = next_words()
            if not words or len(words) != 3 or words[:2] != ["unload", str(chain)] \
                    or len(words[2]) != length or set(words[2]) - set("01X"):
                fail("%s: expected 'unload %d' with %d bits of 0, 1 and X" % (where(), chain, length))
            pattern["unload"].append(words[2])
        if next_words() != ["end"]:
            fail("%s: expected 'end'" % where())
        patterns.append(pattern)
    if not patterns:
        fail("%s holds no pattern" % path)
    return patterns


# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
def read_ports(path):
    """Port bits of the top in declaration order, with their directions."""
    text = path.read_text()
    start = text.find("module %s" % TOP)
    if start < 0:
        fail("%s holds no module %s" % (path, TOP))
    header_end = text.index(";", start)
    names = re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text[text.index("(", start):header_end])
    declarations = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;",
                             text[header_end:], re.M):
        declarations[match[4]] = (match[1], match[2], match[3])
        if len(declarations) == len(names):
            break
    bits = []
    for name in names:
        if name not in declarations:
            fail("%s: port %s has no declaration" % (path, name))
        direction, high, low = declarations[name]
        if high is None:
            bits.append((name, direction))
        else:
            step = -1 if int(high) >= int(low) else 1
            bits.extend(("%s[%d]" % (name, bit), direction) for bit in range(int(high), int(low) + step, step))
    return bits


def group_ports(ports, chains):
    inputs = [name for name, direction in ports if direction == "input"]
    outputs = [name for name, direction in ports if direction == "output"]
    clocks = [name for name in inputs if name.startswith("clk_")]
    resets = [name for name in inputs if re.match(r"rst_\w+_n$", name)]
    scan_inputs = ["scan_in[%d]" % chain for chain in range(len(chains))]
    scan_outputs = ["scan_out[%d]" % chain for chain in range(len(chains))]
    for name in scan_inputs + ["scan_en", "test_mode"]:
        if name not in inputs:
            fail("the top has no input %s" % name)
    for name in scan_outputs:
        if name not in outputs:
            fail("the top has no output %s" % name)
    if set(clock for clock, _ in chains) - set(clocks):
        fail("a chain's clock is no clock port")
    control = set(clocks + resets + scan_inputs + ["scan_en", "test_mode"])
    return {
        "all_inputs": inputs,
        "all_outputs": outputs,
        "scan_inputs": scan_inputs,
        "scan_outputs": scan_outputs,
        "held_inputs": [name for name in inputs if name not in control],
        "masked_outputs": [name for name in outputs if name not in scan_outputs],
        "clocks": clocks,
        "resets": resets,
    }


# ----------------------------------------------------------------------------
# STIL text
# ----------------------------------------------------------------------------
def quoted(name):
    return '"%s"' % name


def compress(data):
    """Vector data with runs of eight or more equal characters as \\rN."""
    parts = []
    literal = ""
    for match in re.finditer(r"(.)\1*", data):
        run = match.group(0)
        if len(run) < 8:
            literal += run
            continue
        if literal:
            parts.append(literal)
            literal = ""
        parts.append("\\r%d %s" % (len(run), run[0]))
    if literal:
        parts.append(literal)
    return " ".join(parts)


def signal_expression(names, indent):
    lines = []
    for start in range(0, len(names), 6):
        lines.append(" + ".join(quoted(name) for name in names[start:start + 6]))
    return "'" + (" +\n" + indent).join(lines) + "'"


class Writer:
    def __init__(self, groups, chains, names):
        self.groups = groups
        self.chains = chains
        self.names = names
        self.shifts = max(length for _, length in chains)
        self.lines = []

    def emit(self, text=""):
        self.lines.append(text)

    def held_state(self, scan_en, resets=None):
        """Assignments of every signal outside a pulse: clocks low, resets
        inactive, functional inputs 0 and every output unstrobed."""
        groups = self.groups
        resets = resets or "1" * len(groups["resets"])
        return ['"held_inputs" = %s;' % compress("0" * len(groups["held_inputs"])),
                '"test_mode" = 1;',
                '"scan_en" = %d;' % scan_en,
                '"resets" = %s;' % resets,
                '"clocks" = %s;' % ("0" * len(groups["clocks"])),
                '"scan_inputs" = %s;' % compress("0" * len(groups["scan_inputs"])),
                '"all_outputs" = %s;' % compress("X" * len(groups["all_outputs"]))]

    def block(self, keyword, assignments, indent):
        self.emit(indent + keyword + " {")
        for assignment in assignments:
            self.emit(indent + "    " + assignment)
        self.emit(indent + "}")

    def header(self, title, sources):
        self.emit("STIL 1.0;")
        self.emit("// Generated by dft/stil_write.py from %s" % ", ".join(sources))
        self.emit()
        self.emit("Header {")
        self.emit("    Title %s;" % quoted(title))
        self.emit("    Source %s;" % quoted(" ".join(sources)))
        self.emit("    Ann {* scan cell names are instance paths of %s with '/' between levels *}" % TOP)
        self.emit("}")
        self.emit()

    def signals(self):
        self.emit("Signals {")
        scan_inputs = set(self.groups["scan_inputs"])
        scan_outputs = set(self.groups["scan_outputs"])
        for name in self.groups["all_inputs"]:
            self.emit("    %s In%s" % (quoted(name), " { ScanIn; }" if name in scan_inputs else ";"))
        for name in self.groups["all_outputs"]:
            self.emit("    %s Out%s" % (quoted(name), " { ScanOut; }" if name in scan_outputs else ";"))
        self.emit("}")
        self.emit()
        self.emit("SignalGroups {")
        for group in ("all_inputs", "all_outputs", "scan_inputs", "scan_outputs", "held_inputs",
                      "masked_outputs", "clocks", "resets"):
            indent = " " * (8 + len(group))
            self.emit("    %s = %s;" % (quoted(group), signal_expression(self.groups[group], indent)))
        self.emit("}")
        self.emit()

    def timing(self):
        self.emit("Timing {")
        self.emit("    WaveformTable %s {" % quoted(WAVEFORM_TABLE))
        self.emit("        Period '%dns';" % PERIOD_NS)
        self.emit("        Waveforms {")
        self.emit("            \"all_inputs\" { 01 { '%dns' D/U; } }" % DRIVE_NS)
        self.emit("            \"clocks\" { P { '%dns' D; '%dns' U; '%dns' D; } }" % (DRIVE_NS, RISE_NS, FALL_NS))
        self.emit("            \"all_outputs\" { X { '0ns' X; } }")
        self.emit("            \"all_outputs\" { LH { '0ns' X; '%dns' L/H; } }" % STROBE_NS)
        self.emit("        }")
        self.emit("    }")
        self.emit("}")
        self.emit()

    def scan_structures(self):
        self.emit("ScanStructures {")
        for chain, (clock, length) in enumerate(self.chains):
            self.emit("    ScanChain \"chain%d\" {" % chain)
            self.emit("        ScanLength %d;" % length)
            self.emit("        ScanIn \"scan_in[%d]\";" % chain)
            self.emit("        ScanOut \"scan_out[%d]\";" % chain)
            self.emit("        ScanInversion 0;")
            self.emit("        ScanCells")
            for name in self.names[chain]:
                self.emit("            %s" % quoted(name))
            self.emit("        ;")
            self.emit("        ScanMasterClock %s;" % quoted(clock))
            self.emit("    }")
        self.emit("}")
        self.emit()

    def procedures(self):
        groups = self.groups
        self.emit("Procedures {")
        self.emit("    \"load_unload\" {")
        self.emit("        W %s;" % quoted(WAVEFORM_TABLE))
        self.block("C", self.held_state(scan_en=1), " " * 8)
        self.emit("        Shift {")
        self.block("V", ['"scan_inputs" = %s;' % ("#" * len(groups["scan_inputs"])),
                         '"scan_outputs" = %s;' % ("#" * len(groups["scan_outputs"])),
                         '"clocks" = %s;' % ("P" * len(groups["clocks"]))], " " * 12)
        self.emit("        }")
        self.emit("    }")
        for clock in groups["clocks"]:
            pulse = "".join("P" if name == clock else "0" for name in groups["clocks"])
            self.emit("    \"capture_%s\" {" % clock)
            self.emit("        W %s;" % quoted(WAVEFORM_TABLE))
            self.block("C", self.held_state(scan_en=0), " " * 8)
            self.block("V", ['"clocks" = %s;' % pulse], " " * 8)
            self.emit("    }")
        # A reset event is one cycle with the port asserted and no clock,
        # then one with it released
        for reset in groups["resets"]:
            self.emit("    \"reset_%s\" {" % reset)
            self.emit("        W %s;" % quoted(WAVEFORM_TABLE))
            self.block("C", self.held_state(scan_en=0), " " * 8)
            self.block("V", ['"%s" = 0;' % reset], " " * 8)
            self.block("V", ['"%s" = 1;' % reset], " " * 8)
            self.emit("    }")
        self.emit("}")
        self.emit()
        self.emit("MacroDefs {")
        self.emit("    \"test_setup\" {")
        self.emit("        W %s;" % quoted(WAVEFORM_TABLE))
        self.block("V", self.held_state(scan_en=0), " " * 8)
        self.emit("    }")
        self.emit("}")
        self.emit()

    def scan_data(self, load, unload):
        """Call data in shift order. The first character of a scan-in string
        is shifted first and ends in the cell nearest scan-out, so a short
        chain takes its padding first; the first scan-out character is the
        cell nearest scan-out, and the padding is strobed last as X."""
        lines = []
        for chain, (_, length) in enumerate(self.chains):
            bits = load[chain] if load else "0" * length
            data = "0" * (self.shifts - length) + bits[::-1]
            lines.append('"scan_in[%d]" = %s;' % (chain, compress(data)))
        for chain, (_, length) in enumerate(self.chains):
            bits = unload[chain] if unload else "X" * length
            data = bits[::-1].translate(str.maketrans("01", "LH")) + "X" * (self.shifts - length)
            lines.append('"scan_out[%d]" = %s;' % (chain, compress(data)))
        return lines

    def patterns(self, name, patterns):
        self.emit("PatternBurst \"%s_burst\" {" % name)
        self.emit("    PatList { %s; }" % quoted(name))
        self.emit("}")
        self.emit()
        self.emit("PatternExec {")
        self.emit("    PatternBurst \"%s_burst\";" % name)
        self.emit("}")
        self.emit()
        self.emit("Pattern %s {" % quoted(name))
        self.emit("    W %s;" % quoted(WAVEFORM_TABLE))
        self.emit("    \"setup\": Macro \"test_setup\";")
        previous = None
        for pattern in patterns:
            self.emit("    Ann {* pattern %d %s %s *}" % (pattern["number"], pattern["kind"], pattern["name"]))
            self.block("\"pattern %d\": Call \"load_unload\"" % pattern["number"],
                       self.scan_data(pattern["load"], previous and previous["unload"]), "    ")
            for event in pattern["capture"]:
                procedure = "reset_" + event.split(":")[1] if event.startswith("reset:") else "capture_" + event
                self.emit("    Call %s;" % quoted(procedure))
            previous = pattern
        self.block("\"unload\": Call \"load_unload\"", self.scan_data(None, previous["unload"]), "    ")
        self.emit("}")


def main():
    parser = argparse.ArgumentParser(description="Writes a pattern file of the block as STIL.")
    parser.add_argument("--chains", type=Path, required=True, help="chain map")
    parser.add_argument("--patterns", type=Path, required=True, help="pattern file")
    parser.add_argument("--netlist", type=Path, required=True, help="routed top netlist, for its ports")
    parser.add_argument("--name", required=True, help="name of the pattern block")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    for path in (arguments.chains, arguments.patterns, arguments.netlist):
        if not path.is_file():
            fail("%s is missing" % path)
    if not re.match(r"^[a-z][a-z0-9_]*$", arguments.name):
        fail("pattern block name %s is not a plain name" % arguments.name)
    chains, names = read_chains(arguments.chains)
    patterns = read_patterns(arguments.patterns, chains)
    groups = group_ports(read_ports(arguments.netlist), chains)

    writer = Writer(groups, chains, names)
    writer.header(arguments.title, [arguments.patterns.name, arguments.chains.name])
    writer.signals()
    writer.timing()
    writer.scan_structures()
    writer.procedures()
    writer.patterns(arguments.name, patterns)

    text = "\n".join(writer.lines) + "\n"
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    partial = arguments.output.with_name(arguments.output.name + ".part")
    partial.write_text(text)
    partial.replace(arguments.output)
    digest = hashlib.sha256(text.encode()).hexdigest()
    kinds = {}
    for pattern in patterns:
        kinds[pattern["kind"]] = kinds.get(pattern["kind"], 0) + 1
    print("%s: %d patterns (%s), %d bytes, sha256 %s"
          % (arguments.output, len(patterns), ", ".join("%d %s" % (count, kind) for kind, count in kinds.items()),
             len(text), digest))


if __name__ == "__main__":
    main()
