# ============================================================================
# liberty.py : Liberty groups, tables and interpolation
# ============================================================================

import bisect
import re

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.items = []

    def attribute(self, name, default=None):
        for key, value in self.items:
            if key == name and not isinstance(value, Group):
                return value
        return default

    def groups(self, kind=None):
        return [value for _, value in self.items if isinstance(value, Group) and kind in (None, value.kind)]

    def walk(self, kind):
        for group in self.groups():
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


# ============================================================================
# Reading and writing
# ============================================================================
def tokens(text, path):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path} line {line}: unreadable text")
        word = match.group(0)
        position = match.end()
        if not (word[0].isspace() or word.startswith("/*") or word.startswith("\\")):
            found.append((word, line))
        line += word.count("\n")
    return found


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise LibertyError(f"{path}: {error.strerror}")
    words = tokens(text, path)
    root = Group("file", [])
    stack = [root]
    index = 0

    def expect(symbol):
        nonlocal index
        if index >= len(words) or words[index][0] != symbol:
            line = words[min(index, len(words) - 1)][1] if words else 0
            raise LibertyError(f"{path} line {line}: expected '{symbol}'")
        index += 1

    while index < len(words):
        word, line = words[index]
        if word == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path} line {line}: '}}' without a group")
            stack.pop()
            index += 1
            if index < len(words) and words[index][0] == ";":
                index += 1
            continue
        name = word
        index += 1
        if index >= len(words):
            raise LibertyError(f"{path} line {line}: the file ends after {name}")
        symbol = words[index][0]
        if symbol == ":":
            index += 1
            value = []
            while index < len(words) and words[index][0] not in (";", "}"):
                value.append(unquote(words[index][0]))
                index += 1
            if index < len(words) and words[index][0] == ";":
                index += 1
            stack[-1].items.append((name, " ".join(value)))
        elif symbol == "(":
            index += 1
            args = []
            while index < len(words) and words[index][0] != ")":
                if words[index][0] != ",":
                    args.append(unquote(words[index][0]))
                index += 1
            expect(")")
            if index < len(words) and words[index][0] == "{":
                index += 1
                group = Group(name, args)
                stack[-1].items.append((name, group))
                stack.append(group)
            else:
                if index < len(words) and words[index][0] == ";":
                    index += 1
                stack[-1].items.append((name, args))
        else:
            raise LibertyError(f"{path} line {line}: unreadable statement at {name}")
    if len(stack) != 1:
        raise LibertyError(f"{path}: the file ends inside group {stack[-1].kind}")
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def write(library, path):
    lines = []

    def quoted(word):
        return word if re.fullmatch(r"[-+.\w]+", word) else f'"{word}"'

    def emit(group, depth):
        indent = "  " * depth
        lines.append(f"{indent}{group.kind} ({', '.join(quoted(arg) for arg in group.args)}) {{")
        for key, value in group.items:
            if isinstance(value, Group):
                emit(value, depth + 1)
            elif isinstance(value, list):
                lines.append(f"{indent}  {key} ({', '.join(quoted(arg) for arg in value)});")
            else:
                lines.append(f"{indent}  {key} : {quoted(value)};")
        lines.append(f"{indent}}}")

    emit(library, 0)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ============================================================================
# Tables
# ============================================================================
def numbers(text, where):
    try:
        return [float(word) for word in text.replace(",", " ").split()]
    except ValueError:
        raise LibertyError(f"{where}: unreadable numbers {text!r}")


class Table:
    def __init__(self, index_1, index_2, values):
        self.index_1 = index_1
        self.index_2 = index_2
        self.values = values

    def points(self):
        for row, first in enumerate(self.index_1 or [None]):
            for column, second in enumerate(self.index_2 or [None]):
                yield first, second, self.values[row][column]

    def at(self, first, second):
        def segment(index, value):
            if len(index) < 2:
                return 0, 0, 0.0
            position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
            return position, position + 1, (value - index[position]) / (index[position + 1] - index[position])

        rows = segment(self.index_1, first) if self.index_1 else (0, 0, 0.0)
        columns = segment(self.index_2, second) if self.index_2 else (0, 0, 0.0)

        def row_value(row):
            low, high, weight = columns
            return self.values[row][low] + weight * (self.values[row][high] - self.values[row][low])

        low, high, weight = rows
        return row_value(low) + weight * (row_value(high) - row_value(low))


def templates(library):
    found = {}
    for group in library.groups("lu_table_template"):
        indices = {}
        for key in ("index_1", "index_2"):
            value = group.attribute(key)
            if value is not None:
                indices[key] = numbers(",".join(value), f"template {group.args}")
        found[group.args[0]] = indices
    return found


def table(group, known, where):
    indices = dict(known.get(group.args[0] if group.args else "scalar", {}))
    for key in ("index_1", "index_2"):
        value = group.attribute(key)
        if value is not None:
            indices[key] = numbers(",".join(value), where)
    rows = [numbers(row, where) for row in group.attribute("values", [])]
    index_1, index_2 = indices.get("index_1"), indices.get("index_2")
    if not rows:
        raise LibertyError(f"{where}: no values")
    if index_2 is None and len(rows) == 1 and index_1 is not None:
        rows = [[value] for value in rows[0]]
    expected_rows = len(index_1) if index_1 else 1
    expected_columns = len(index_2) if index_2 else 1
    if len(rows) != expected_rows or any(len(row) != expected_columns for row in rows):
        raise LibertyError(f"{where}: values do not fit the table's indices")
    return Table(index_1, index_2, rows)


# ============================================================================
# Pins of a cell
# ============================================================================
class Arc:
    def __init__(self, related, kind, early, tables):
        self.related = related
        self.kind = kind
        self.early = early
        self.tables = tables


class Pin:
    def __init__(self, name, direction, capacitance, arcs):
        self.name = name
        self.direction = direction
        self.capacitance = capacitance
        self.arcs = arcs


def cell_pins(path, cell_name):
    library = read(path)
    known = templates(library)
    cells = [group for group in library.groups("cell") if group.args[:1] == [cell_name]]
    if len(cells) != 1:
        raise LibertyError(f"{path}: no cell {cell_name}")
    pins = {}
    for group in cells[0].walk("pin"):
        name = group.args[0]
        capacitance = {}
        for key in ("rise_capacitance", "fall_capacitance"):
            value = group.attribute(key, group.attribute("capacitance"))
            if value is not None:
                capacitance[key.split("_")[0]] = numbers(value, f"{path} pin {name} {key}")[0]
        arcs = []
        for timing in group.groups("timing"):
            kind = timing.attribute("timing_type", "combinational")
            related = timing.attribute("related_pin", name)
            tables = {}
            for entry in timing.groups():
                if entry.kind in TABLES:
                    tables[entry.kind] = table(entry, known, f"{path} pin {name} {kind} {entry.kind}")
            arcs.append(Arc(related, kind, timing.attribute("sdf_cond") is not None, tables))
        pins[name] = Pin(name, group.attribute("direction"), capacitance, arcs)
    if not pins:
        raise LibertyError(f"{path}: cell {cell_name} has no pins")
    return library, pins
