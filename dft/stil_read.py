#!/usr/bin/env python3
# ============================================================================
# stil_read.py : STIL patterns to the test-pattern testbench's vectors
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


class StilError(Exception):
    pass


# ----------------------------------------------------------------------------
# Scanner
# ----------------------------------------------------------------------------
class Scanner:
    WORD = re.compile(r"[A-Za-z0-9_.]+")

    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.position = 0

    def error(self, message, position=None):
        position = self.position if position is None else position
        line = self.text.count("\n", 0, position) + 1
        raise StilError("%s:%d: %s" % (self.path, line, message))

    def skip(self):
        text = self.text
        while self.position < len(text):
            character = text[self.position]
            if character in " \t\r\n":
                self.position += 1
            elif text.startswith("//", self.position):
                end = text.find("\n", self.position)
                self.position = len(text) if end < 0 else end + 1
            elif text.startswith("/*", self.position):
                end = text.find("*/", self.position)
                if end < 0:
                    self.error("comment is not closed")
                self.position = end + 2
            else:
                return

    def at_end(self):
        self.skip()
        return self.position >= len(self.text)

    def token(self):
        """Next token as (kind, value): string, annotation, expression,
        word or punctuation."""
        self.skip()
        text = self.text
        start = self.position
        if start >= len(text):
            self.error("unexpected end of file")
        character = text[start]
        if character == '"':
            end = text.find('"', start + 1)
            if end < 0 or "\n" in text[start:end]:
                self.error("string is not closed")
            self.position = end + 1
            return "string", text[start + 1:end]
        if text.startswith("Ann", start) and not self.WORD.match(text, start + 3):
            self.position = start + 3
            self.skip()
            opening = self.position
            if not text.startswith("{*", opening):
                self.error("Ann needs {* text *}")
            end = text.find("*}", opening)
            if end < 0:
                self.error("annotation is not closed")
            self.position = end + 2
            return "annotation", text[opening + 2:end].strip()
        if character == "'":
            end = text.find("'", start + 1)
            if end < 0:
                self.error("expression is not closed")
            self.position = end + 1
            return "expression", text[start + 1:end]
        if character in "{};=:":
            self.position += 1
            return "punctuation", character
        match = self.WORD.match(text, start)
        if not match:
            self.error("unexpected character '%s'" % character)
        self.position = match.end()
        return "word", match.group(0)

    def peek(self):
        saved = self.position
        result = self.token()
        self.position = saved
        return result

    def expect(self, value):
        kind, found = self.token()
        if found != value or kind not in ("punctuation", "word"):
            self.error("expected '%s', found '%s'" % (value, found))

    def name(self):
        """A quoted or plain name."""
        kind, value = self.token()
        if kind not in ("string", "word"):
            self.error("expected a name, found '%s'" % value)
        return value

    def until_semicolon(self):
        start = self.position
        end = self.text.find(";", start)
        if end < 0:
            self.error("statement is not ended")
        self.position = end + 1
        return self.text[start:end], start


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------
class Stil:
    def __init__(self):
        self.signals = {}
        self.signal_order = []
        self.groups = {}
        self.tables = {}
        self.chains = []
        self.procedures = {}
        self.macros = {}
        self.bursts = {}
        self.executions = []
        self.patterns = {}


def parse_time(scanner, text, position):
    match = re.fullmatch(r"\s*(\d+(?:\.\d+)?)\s*ns\s*", text)
    if not match:
        scanner.error("time '%s' is not a plain value in ns" % text, position)
    return float(match.group(1))


def parse_expression(scanner, text, position):
    names = []
    parts = [part.strip() for part in text.split("+")]
    for part in parts:
        match = re.fullmatch(r'"([^"]+)"|([A-Za-z_][A-Za-z0-9_]*)', part)
        if not match:
            scanner.error("cannot read signal expression part '%s'" % part, position)
        names.append(match.group(1) or match.group(2))
    return names


def parse_data(scanner, text, position):
    """Vector data as a string of waveform characters and '#'."""
    result = []
    pieces = text.split()
    index = 0
    while index < len(pieces):
        piece = pieces[index]
        if piece.startswith("\\"):
            match = re.fullmatch(r"\\r(\d+)", piece)
            if not match or index + 1 >= len(pieces):
                scanner.error("cannot read vector data '%s'" % piece, position)
            unit = pieces[index + 1]
            if not re.fullmatch(r"[A-Za-z0-9#]+", unit):
                scanner.error("cannot repeat '%s'" % unit, position)
            result.append(unit * int(match.group(1)))
            index += 2
            continue
        if not re.fullmatch(r"[A-Za-z0-9#]+", piece):
            scanner.error("cannot read vector data '%s'" % piece, position)
        result.append(piece)
        index += 1
    return "".join(result)


def parse_assignments(scanner):
    """{ sigref = data; ... } as a list of (name, data, position)."""
    scanner.expect("{")
    assignments = []
    while True:
        kind, value = scanner.token()
        if (kind, value) == ("punctuation", "}"):
            return assignments
        if kind not in ("string", "word"):
            scanner.error("expected a signal or group, found '%s'" % value)
        scanner.expect("=")
        text, position = scanner.until_semicolon()
        assignments.append((value, parse_data(scanner, text, position), position))


def parse_statements(scanner, inside_shift=False):
    """{ statements } of a procedure, macro or pattern."""
    scanner.expect("{")
    statements = []
    label = None
    while True:
        start = scanner.position
        kind, value = scanner.token()
        if (kind, value) == ("punctuation", "}"):
            if label is not None:
                scanner.error("label '%s' stands before no statement" % label)
            return statements
        if kind == "string" and scanner.peek() == ("punctuation", ":"):
            scanner.token()
            if label is not None:
                scanner.error("two labels on one statement")
            label = value
            continue
        if kind == "annotation":
            statements.append(("Ann", value, None, start))
            continue
        if kind != "word":
            scanner.error("expected a statement, found '%s'" % value)
        if value == "W":
            statement = ("W", scanner.name(), None, start)
            scanner.expect(";")
        elif value in ("C", "V"):
            statement = (value, None, parse_assignments(scanner), start)
        elif value == "Shift" and not inside_shift:
            body = parse_statements(scanner, inside_shift=True)
            if not body or any(item[0] != "V" for item in body):
                scanner.error("a Shift block must hold V statements only", start)
            statement = ("Shift", None, body, start)
        elif value in ("Call", "Macro") and not inside_shift:
            target = scanner.name()
            if scanner.peek() == ("punctuation", ";"):
                scanner.token()
                parameters = []
            else:
                parameters = parse_assignments(scanner)
            statement = (value, target, parameters, start)
        else:
            scanner.error("statement '%s' is not supported here" % value, start)
        statements.append(statement + (label,))
        label = None


def parse(text, path):
    scanner = Scanner(text, path)
    stil = Stil()
    scanner.expect("STIL")
    scanner.expect("1.0")
    scanner.expect(";")

    while not scanner.at_end():
        start = scanner.position
        kind, keyword = scanner.token()
        if kind == "annotation":
            continue
        if kind != "word":
            scanner.error("expected a block, found '%s'" % keyword)

        if keyword == "Header":
            scanner.expect("{")
            while True:
                kind, value = scanner.token()
                if value == "}" and kind == "punctuation":
                    break
                if kind == "annotation":
                    continue
                if value not in ("Title", "Date", "Source"):
                    scanner.error("Header entry '%s' is not supported" % value)
                scanner.name()
                scanner.expect(";")

        elif keyword == "Signals":
            scanner.expect("{")
            while True:
                kind, name = scanner.token()
                if (kind, name) == ("punctuation", "}"):
                    break
                if kind not in ("string", "word"):
                    scanner.error("expected a signal name, found '%s'" % name)
                direction = scanner.token()[1]
                if direction not in ("In", "Out"):
                    scanner.error("signal %s has direction '%s'; only In and Out are supported" % (name, direction))
                if name in stil.signals:
                    scanner.error("signal %s is declared twice" % name)
                attribute = None
                if scanner.peek() == ("punctuation", "{"):
                    scanner.token()
                    attribute = scanner.token()[1]
                    if attribute not in ("ScanIn", "ScanOut"):
                        scanner.error("signal attribute '%s' is not supported" % attribute)
                    scanner.expect(";")
                    scanner.expect("}")
                else:
                    scanner.expect(";")
                stil.signals[name] = (direction, attribute)
                stil.signal_order.append(name)

        elif keyword == "SignalGroups":
            scanner.expect("{")
            while True:
                kind, name = scanner.token()
                if (kind, name) == ("punctuation", "}"):
                    break
                scanner.expect("=")
                kind, text_value = scanner.token()
                if kind != "expression":
                    scanner.error("group %s needs a signal expression in quotes" % name)
                members = parse_expression(scanner, text_value, scanner.position)
                for member in members:
                    if member not in stil.signals:
                        scanner.error("group %s names unknown signal %s" % (name, member))
                if name in stil.groups or name in stil.signals:
                    scanner.error("group %s is declared twice" % name)
                stil.groups[name] = members
                scanner.expect(";")

        elif keyword == "Timing":
            if scanner.peek()[0] == "string":
                scanner.token()
            scanner.expect("{")
            while True:
                kind, value = scanner.token()
                if (kind, value) == ("punctuation", "}"):
                    break
                if value != "WaveformTable":
                    scanner.error("Timing entry '%s' is not supported" % value)
                parse_waveform_table(scanner, stil)

        elif keyword == "ScanStructures":
            if scanner.peek()[0] == "string":
                scanner.token()
            scanner.expect("{")
            while True:
                kind, value = scanner.token()
                if (kind, value) == ("punctuation", "}"):
                    break
                if value != "ScanChain":
                    scanner.error("ScanStructures entry '%s' is not supported" % value)
                parse_scan_chain(scanner, stil)

        elif keyword in ("Procedures", "MacroDefs"):
            if scanner.peek()[0] == "string":
                scanner.token()
            table = stil.procedures if keyword == "Procedures" else stil.macros
            scanner.expect("{")
            while True:
                kind, name = scanner.token()
                if (kind, name) == ("punctuation", "}"):
                    break
                if kind not in ("string", "word"):
                    scanner.error("expected a procedure name, found '%s'" % name)
                if name in table:
                    scanner.error("%s is defined twice" % name)
                table[name] = parse_statements(scanner)

        elif keyword == "PatternBurst":
            name = scanner.name()
            scanner.expect("{")
            scanner.expect("PatList")
            scanner.expect("{")
            members = []
            while True:
                kind, value = scanner.token()
                if (kind, value) == ("punctuation", "}"):
                    break
                if kind not in ("string", "word"):
                    scanner.error("expected a pattern name, found '%s'" % value)
                scanner.expect(";")
                members.append(value)
            scanner.expect("}")
            stil.bursts[name] = members

        elif keyword == "PatternExec":
            if scanner.peek()[0] == "string":
                scanner.token()
            scanner.expect("{")
            scanner.expect("PatternBurst")
            stil.executions.append(scanner.name())
            scanner.expect(";")
            scanner.expect("}")

        elif keyword == "Pattern":
            name = scanner.name()
            if name in stil.patterns:
                scanner.error("pattern %s is defined twice" % name)
            stil.patterns[name] = parse_statements(scanner)

        else:
            scanner.error("block '%s' is not supported" % keyword, start)
    return stil, scanner


def parse_waveform_table(scanner, stil):
    name = scanner.name()
    scanner.expect("{")
    scanner.expect("Period")
    kind, text = scanner.token()
    if kind != "expression":
        scanner.error("Period needs a time in quotes")
    period = parse_time(scanner, text, scanner.position)
    scanner.expect(";")
    scanner.expect("Waveforms")
    scanner.expect("{")
    waveforms = {}
    while True:
        kind, reference = scanner.token()
        if (kind, reference) == ("punctuation", "}"):
            break
        if kind not in ("string", "word"):
            scanner.error("expected a signal or group, found '%s'" % reference)
        scanner.expect("{")
        while True:
            kind, characters = scanner.token()
            if (kind, characters) == ("punctuation", "}"):
                break
            if kind != "word" or not re.fullmatch(r"[A-Za-z0-9]+", characters):
                scanner.error("expected waveform characters, found '%s'" % characters)
            scanner.expect("{")
            edges = [[] for _ in characters]
            while True:
                kind, value = scanner.token()
                if (kind, value) == ("punctuation", "}"):
                    break
                if kind != "expression":
                    scanner.error("expected an event time, found '%s'" % value)
                time = parse_time(scanner, value, scanner.position)
                events, position = scanner.until_semicolon()
                events = events.strip().split("/")
                if len(events) not in (1, len(characters)) or any(event not in "DUZNLHXT" or len(event) != 1
                                                                  for event in events):
                    scanner.error("cannot read events '%s' for '%s'" % ("/".join(events), characters), position)
                for index in range(len(characters)):
                    edges[index].append((time, events[index if len(events) > 1 else 0]))
            for signal in members(scanner, stil, reference):
                for index, character in enumerate(characters):
                    waveforms.setdefault(signal, {})[character] = edges[index]
    scanner.expect("}")
    if name in stil.tables:
        scanner.error("waveform table %s is defined twice" % name)
    stil.tables[name] = (period, waveforms)


def parse_scan_chain(scanner, stil):
    name = scanner.name()
    chain = {"name": name, "cells": None}
    scanner.expect("{")
    while True:
        kind, value = scanner.token()
        if (kind, value) == ("punctuation", "}"):
            break
        if value == "ScanLength":
            length = scanner.token()[1]
            if not length.isdigit():
                scanner.error("ScanLength '%s' is no number" % length)
            chain["length"] = int(length)
        elif value in ("ScanIn", "ScanOut", "ScanMasterClock"):
            chain[value] = scanner.name()
            if chain[value] not in stil.signals:
                scanner.error("%s of chain %s is no signal" % (value, name))
        elif value == "ScanInversion":
            if scanner.token()[1] != "0":
                scanner.error("chain %s is inverted; only ScanInversion 0 is supported" % name)
        elif value == "ScanCells":
            cells = []
            while True:
                kind, cell = scanner.token()
                if (kind, cell) == ("punctuation", ";"):
                    break
                if kind != "string":
                    scanner.error("expected a quoted cell name in chain %s, found '%s'" % (name, cell))
                cells.append(cell)
            chain["cells"] = cells
            continue
        else:
            scanner.error("ScanChain entry '%s' is not supported" % value)
        scanner.expect(";")
    for entry in ("length", "ScanIn", "ScanOut", "ScanMasterClock"):
        if entry not in chain or chain["cells"] is None:
            scanner.error("chain %s lacks %s" % (name, entry if entry in chain else "ScanCells"))
    if len(chain["cells"]) != chain["length"]:
        scanner.error("chain %s lists %d cells for ScanLength %d" % (name, len(chain["cells"]), chain["length"]))
    stil.chains.append(chain)


def members(scanner, stil, reference, position=None):
    if reference in stil.groups:
        return stil.groups[reference]
    if reference in stil.signals:
        return [reference]
    scanner.error("'%s' is neither a signal nor a group" % reference, position)


# ----------------------------------------------------------------------------
# Waveforms to testbench codes
# ----------------------------------------------------------------------------
# The testbench knows four input waveforms: 0 and 1 driven at one time in
# the cycle, P a pulse from 0 with one rising and one falling time, and the
# outputs L and H strobed at one time, or X not compared.
class Codes:
    def __init__(self, scanner, stil):
        self.scanner = scanner
        self.stil = stil
        self.table = None
        self.times = {}
        self.cache = {}

    def use(self, name, position):
        if name not in self.stil.tables:
            self.scanner.error("waveform table %s is not defined" % name, position)
        if self.table not in (None, name):
            self.scanner.error("a second waveform table %s is not supported" % name, position)
        self.table = name

    def agree(self, key, value, position):
        if self.times.setdefault(key, value) != value:
            self.scanner.error("%s time %g ns differs from %g ns; one time per event is supported"
                               % (key, value, self.times[key]), position)

    def code(self, signal, character, position):
        key = (signal, character)
        if key in self.cache:
            return self.cache[key]
        if self.table is None:
            self.scanner.error("vector before any W statement", position)
        period, waveforms = self.stil.tables[self.table]
        edges = waveforms.get(signal, {}).get(character)
        if edges is None:
            self.scanner.error("signal %s has no waveform '%s' in %s" % (signal, character, self.table), position)
        events = "".join(event for _, event in edges)
        direction = self.stil.signals[signal][0]
        if direction == "In":
            if events in ("D", "U"):
                self.agree("drive", edges[0][0], position)
                code = "0" if events == "D" else "1"
            elif events == "DUD":
                self.agree("drive", edges[0][0], position)
                self.agree("rise", edges[1][0], position)
                self.agree("fall", edges[2][0], position)
                code = "P"
            else:
                self.scanner.error("input waveform %s of %s is not supported" % (events, signal), position)
        else:
            if events == "X":
                code = "X"
            elif events in ("L", "H", "XL", "XH"):
                if events[0] == "X" and edges[0][0] != 0:
                    self.scanner.error("output waveform of %s must start at 0 ns" % signal, position)
                self.agree("strobe", edges[-1][0], position)
                code = events[-1]
            else:
                self.scanner.error("output waveform %s of %s is not supported" % (events, signal), position)
        for time, _ in edges:
            if time >= period:
                self.scanner.error("event at %g ns of %s lies outside the %g ns period" % (time, signal, period),
                                   position)
        self.cache[key] = code
        return code

    def translate(self, signal, data, position):
        """Data of one signal as codes."""
        table = {character: self.code(signal, character, position) for character in set(data)}
        return data.translate(str.maketrans(table))


# ----------------------------------------------------------------------------
# Execution of the pattern blocks
# ----------------------------------------------------------------------------
class Expander:
    """Runs the patterns in PatternExec order and writes the operations that
    the testbench applies: plain cycles, and shifts with the data of every
    chain."""

    def __init__(self, scanner, stil):
        self.scanner = scanner
        self.stil = stil
        self.codes = Codes(scanner, stil)
        self.inputs = [name for name in stil.signal_order if stil.signals[name][0] == "In"]
        self.outputs = [name for name in stil.signal_order if stil.signals[name][0] == "Out"]
        self.input_index = {name: index for index, name in enumerate(self.inputs)}
        self.output_index = {name: index for index, name in enumerate(self.outputs)}
        self.chain_of_input = {chain["ScanIn"]: number for number, chain in enumerate(stil.chains)}
        self.chain_of_output = {chain["ScanOut"]: number for number, chain in enumerate(stil.chains)}
        self.state = {}
        self.groups = []
        self.annotation = None

    def assign(self, assignments, parameters_allowed=False):
        """Apply assignments to the state; '#' stays as a mark."""
        for reference, data, position in assignments:
            names = members(self.scanner, self.stil, reference, position)
            if len(data) != len(names):
                self.scanner.error("%d characters for the %d signals of %s" % (len(data), len(names), reference),
                                   position)
            for name, character in zip(names, data):
                if character == "#" and not parameters_allowed:
                    self.scanner.error("'#' outside a Shift block is not supported", position)
                self.state[name] = (character, position)

    def vector_codes(self):
        inputs = []
        outputs = []
        for names, codes in ((self.inputs, inputs), (self.outputs, outputs)):
            for name in names:
                if name not in self.state:
                    self.scanner.error("signal %s has no value in a vector" % name)
                character, position = self.state[name]
                codes.append("#" if character == "#" else self.codes.code(name, character, position))
        return "".join(inputs), "".join(outputs)

    def group(self, kind, words):
        self.groups.append({"kind": kind, "words": words, "operations": []})

    def emit(self, operation):
        if not self.groups:
            self.group("setup", [])
        self.groups[-1]["operations"].append(operation)

    def run_statements(self, statements, parameters):
        for kind, target, body, position, *label in statements:
            label = label[0] if label else None
            if label is not None:
                self.label(label, position)
            if kind == "Ann":
                self.annotation = (target, position)
            elif kind == "W":
                self.codes.use(target, position)
            elif kind == "C":
                self.assign(body)
            elif kind == "V":
                self.assign(body)
                inputs, outputs = self.vector_codes()
                self.emit(("cycle", inputs, outputs))
            elif kind == "Shift":
                self.shift(body, parameters, position)
            elif kind in ("Call", "Macro"):
                table = self.stil.procedures if kind == "Call" else self.stil.macros
                if target not in table:
                    self.scanner.error("%s %s is not defined" % (kind, target), position)
                passed = {}
                for reference, data, data_position in body:
                    if reference not in self.stil.signals:
                        self.scanner.error("parameter %s must be a single signal" % reference, data_position)
                    if "#" in data:
                        self.scanner.error("parameter data of %s holds '#'" % reference, data_position)
                    passed[reference] = (data, data_position)
                saved = self.codes.table
                self.run_statements(table[target], passed)
                self.codes.table = saved

    def shift(self, body, parameters, position):
        if len(body) != 1:
            self.scanner.error("a Shift block with more than one vector is not supported", position)
        self.assign(body[0][2], parameters_allowed=True)
        inputs, outputs = self.vector_codes()
        marked_inputs = [self.inputs[index] for index, code in enumerate(inputs) if code == "#"]
        marked_outputs = [self.outputs[index] for index, code in enumerate(outputs) if code == "#"]
        if set(marked_inputs) != set(self.chain_of_input) or set(marked_outputs) != set(self.chain_of_output):
            self.scanner.error("the Shift block must take data exactly on the ScanIn and ScanOut signals",
                               position)
        lengths = set()
        scan_in = [None] * len(self.stil.chains)
        scan_out = [None] * len(self.stil.chains)
        for name in marked_inputs + marked_outputs:
            if name not in parameters:
                self.scanner.error("no data passed for %s" % name, position)
            data, data_position = parameters[name]
            lengths.add(len(data))
            codes = self.codes.translate(name, data, data_position)
            if name in self.chain_of_input:
                if "P" in codes:
                    self.scanner.error("scan data of %s pulses" % name, data_position)
                scan_in[self.chain_of_input[name]] = codes
            else:
                scan_out[self.chain_of_output[name]] = codes
        if len(lengths) != 1:
            self.scanner.error("scan data of unequal lengths %s" % sorted(lengths), position)
        count = lengths.pop()
        if count < max(chain["length"] for chain in self.stil.chains):
            self.scanner.error("%d shifts do not fill the longest chain" % count, position)
        for name in marked_inputs + marked_outputs:
            self.state[name] = ("X" if name in self.chain_of_output else "0", position)
            if name in self.chain_of_input:
                self.state[name] = (parameters[name][0][-1], parameters[name][1])
        self.emit(("shift", count, inputs, outputs, scan_in, scan_out))

    def label(self, label, position):
        match = re.fullmatch(r"pattern (\d+)", label)
        if match:
            if self.annotation is None:
                self.scanner.error("pattern %s has no annotation with its kind and name" % match[1], position)
            words = self.annotation[0].split()
            if len(words) != 4 or words[0] != "pattern" or words[1] != match[1]:
                self.scanner.error("annotation '%s' does not describe %s" % (self.annotation[0], label), position)
            number = int(match[1])
            expected = sum(1 for group in self.groups if group["kind"] == "pattern")
            if number != expected:
                self.scanner.error("pattern %d follows pattern %d" % (number, expected - 1), position)
            self.group("pattern", words[1:])
            self.annotation = None
        elif label == "unload":
            self.group("final", [])
        elif label != "setup":
            self.scanner.error("label '%s' is not supported" % label, position)

    def run(self):
        if len(self.stil.executions) != 1:
            self.scanner.error("exactly one PatternExec is supported", 0)
        burst = self.stil.executions[0]
        if burst not in self.stil.bursts:
            self.scanner.error("pattern burst %s is not defined" % burst, 0)
        for name in self.stil.bursts[burst]:
            if name not in self.stil.patterns:
                self.scanner.error("pattern %s is not defined" % name, 0)
            self.run_statements(self.stil.patterns[name], {})
        self.check()

    def check(self):
        """The testbench needs a setup, then every pattern as one load and
        its captures, then one final unload."""
        kinds = [group["kind"] for group in self.groups]
        if not kinds or kinds[0] != "setup" or kinds[-1] != "final" or "setup" in kinds[1:] \
                or kinds.count("final") != 1 or kinds.count("pattern") == 0:
            self.scanner.error("patterns must be a setup, labelled patterns and a final unload", 0)
        for group in self.groups:
            operations = group["operations"]
            shifts = [index for index, operation in enumerate(operations) if operation[0] == "shift"]
            if group["kind"] == "setup" and shifts:
                self.scanner.error("the setup shifts", 0)
            if group["kind"] != "setup" and shifts != [0]:
                self.scanner.error("%s %s must begin with its load and hold no other"
                                   % (group["kind"], " ".join(group["words"])), 0)
            if group["kind"] == "final" and len(operations) != 1:
                self.scanner.error("the final unload holds more than the unload", 0)


# ----------------------------------------------------------------------------
# Files of the testbench
# ----------------------------------------------------------------------------
def hierarchy(prefix, name, suffix):
    return prefix + "".join(".\\%s " % part for part in name.split("/")) + "." + suffix


def connection(names, vector):
    """Port connections of the signals, buses from their highest bit."""
    ports = {}
    for index, name in enumerate(names):
        match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?", name)
        if not match:
            raise StilError("signal %s cannot be a port of the top" % name)
        ports.setdefault(match[1], []).append((-1 if match[2] is None else int(match[2]), index))
    lines = []
    for port, bits in ports.items():
        if len(bits) == 1 and bits[0][0] < 0:
            lines.append(".%s(%s[%d])" % (port, vector, bits[0][1]))
            continue
        if any(bit < 0 for bit, _ in bits) or len(set(bit for bit, _ in bits)) != len(bits):
            raise StilError("port %s mixes a scalar and bus bits" % port)
        ordered = sorted(bits, reverse=True)
        if [bit for bit, _ in ordered] != list(range(ordered[0][0], -1, -1)):
            raise StilError("bus %s does not run from bit %d to 0" % (port, ordered[0][0]))
        lines.append(".%s({%s})" % (port, ", ".join("%s[%d]" % (vector, index) for _, index in ordered)))
    return lines


def write_header(path, source, stil, expander, top, load_port, state_pin):
    codes = expander.codes
    for key in ("drive", "strobe", "rise", "fall"):
        if key not in codes.times:
            raise StilError("the patterns use no %s event" % key)
    period = stil.tables[codes.table][0]
    times = codes.times
    if not times["drive"] < times["strobe"] < times["rise"] < times["fall"] < period:
        raise StilError("timing order drive %(drive)g, strobe %(strobe)g, rise %(rise)g, fall %(fall)g ns "
                        "is not supported" % times)
    chains = stil.chains
    cells = [cell for chain in chains for cell in chain["cells"]]
    first = [sum(chain["length"] for chain in chains[:number]) for number in range(len(chains))]
    lines = [
        "// Generated by dft/stil_read.py from %s" % source.name,
        "",
        "localparam int INPUTS = %d;" % len(expander.inputs),
        "localparam int OUTPUTS = %d;" % len(expander.outputs),
        "localparam int CHAINS = %d;" % len(chains),
        "localparam int CELLS = %d;" % len(cells),
        "localparam real PERIOD = %g;" % period,
        "localparam real DRIVE_TIME = %g;" % times["drive"],
        "localparam real STROBE_TIME = %g;" % times["strobe"],
        "localparam real RISE_TIME = %g;" % times["rise"],
        "localparam real FALL_TIME = %g;" % times["fall"],
        "localparam int CHAIN_LENGTH [CHAINS] = '{%s};" % ", ".join(str(chain["length"]) for chain in chains),
        "localparam int CHAIN_FIRST [CHAINS] = '{%s};" % ", ".join(str(value) for value in first),
        "localparam int CHAIN_SCAN_IN [CHAINS] = '{%s};"
        % ", ".join(str(expander.input_index[chain["ScanIn"]]) for chain in chains),
        "localparam int CHAIN_SCAN_OUT [CHAINS] = '{%s};"
        % ", ".join(str(expander.output_index[chain["ScanOut"]]) for chain in chains),
        "",
        "logic [INPUTS-1:0] stimulus;",
        "wire [OUTPUTS-1:0] response;",
        "logic cell_load [CELLS];",
        "logic cell_state [CELLS];",
        "",
        "%s dut (" % top,
    ]
    ports = connection(expander.inputs, "stimulus") + connection(expander.outputs, "response")
    lines += ["    %s%s" % (port, "," if index < len(ports) - 1 else "") for index, port in enumerate(ports)]
    lines += [");", "", "function automatic void sample_cells();"]
    lines += ["    cell_state[%d] = %s;" % (index, hierarchy("dut", cell, state_pin))
              for index, cell in enumerate(cells)]
    lines += ["endfunction", "", "`ifdef DFT_PARALLEL_LOAD", "function automatic void activate_cells();"]
    lines += ["    %s.active = 1'b1;" % hierarchy("dut", cell, load_port) for cell in cells]
    lines += ["endfunction", "", "function automatic void load_cells();"]
    lines += ["    %s.value = cell_load[%d];" % (hierarchy("dut", cell, load_port), index)
              for index, cell in enumerate(cells)]
    lines += ["endfunction", "`endif", ""]
    path.write_text("\n".join(lines) + "\n")


def write_operations(path, source, expander):
    with path.open("w") as handle:
        handle.write("# Generated by dft/stil_read.py from %s\n" % source.name)
        for group in expander.groups:
            handle.write(" ".join([group["kind"]] + group["words"]) + "\n")
            for operation in group["operations"]:
                if operation[0] == "cycle":
                    handle.write("cycle %s %s\n" % operation[1:])
                    continue
                _, count, inputs, outputs, scan_in, scan_out = operation
                handle.write("shift %d %s %s\n" % (count, inputs, outputs))
                for chain, codes in enumerate(scan_in):
                    handle.write("si %d %s\n" % (chain, codes))
                for chain, codes in enumerate(scan_out):
                    handle.write("so %d %s\n" % (chain, codes))
        handle.write("end\n")


def main():
    parser = argparse.ArgumentParser(description="Reads STIL patterns and writes the testbench's vector files.")
    parser.add_argument("stil", type=Path)
    parser.add_argument("--output", type=Path, required=True, help="folder of the vector files")
    parser.add_argument("--top", required=True, help="module of the device under test")
    parser.add_argument("--load-port", required=True, help="instance of the parallel load driver in each scan cell")
    parser.add_argument("--state-pin", required=True, help="pin of a scan cell that holds its state")
    arguments = parser.parse_args()

    try:
        if not arguments.stil.is_file():
            raise StilError("%s is missing" % arguments.stil)
        stil, scanner = parse(arguments.stil.read_text(), arguments.stil)
        if not stil.chains:
            raise StilError("%s has no scan chain" % arguments.stil)
        expander = Expander(scanner, stil)
        expander.run()
        arguments.output.mkdir(parents=True, exist_ok=True)
        write_header(arguments.output / "stil.svh", arguments.stil, stil, expander, arguments.top, arguments.load_port,
                     arguments.state_pin)
        write_operations(arguments.output / "operations.txt", arguments.stil, expander)
    except StilError as error:
        sys.exit("stil_read: %s" % error)

    with (arguments.output / "cells.txt").open("w") as handle:
        handle.write("# Generated by dft/stil_read.py from %s: <index> <chain> <position> <cell>\n"
                     % arguments.stil.name)
        index = 0
        for number, chain in enumerate(stil.chains):
            for position, cell in enumerate(chain["cells"]):
                handle.write("%d %d %d %s\n" % (index, number, position, cell))
                index += 1
    patterns = [group for group in expander.groups if group["kind"] == "pattern"]
    with (arguments.output / "patterns.txt").open("w") as handle:
        handle.write("# Generated by dft/stil_read.py from %s: <number> <kind> <name> <capture cycles>\n"
                     % arguments.stil.name)
        for group in patterns:
            captures = sum(1 for operation in group["operations"] if operation[0] == "cycle")
            handle.write("%s %d\n" % (" ".join(group["words"]), captures))
    shifts = sum(operation[1] for group in expander.groups for operation in group["operations"]
                 if operation[0] == "shift")
    cycles = sum(1 for group in expander.groups for operation in group["operations"] if operation[0] == "cycle")
    print("%s: %d signals, %d chains of %d cells, %d patterns, %d vectors (%d shift cycles)"
          % (arguments.stil, len(stil.signals), len(stil.chains), sum(len(chain["cells"]) for chain in stil.chains),
             len(patterns), shifts + cycles, shifts))


if __name__ == "__main__":
    main()
