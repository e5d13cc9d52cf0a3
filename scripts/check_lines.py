# ============================================================================
# check_lines.py : figure files and result lines of the level checks
# ============================================================================

import math


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is no number")
    if not math.isfinite(value):
        raise InputError(f"{where}: {text!r} is not finite")
    return value


# ============================================================================
# Figure files
# ============================================================================

class Figures:
    """Lines of a figures file, by their first word. Case files open with a
    banner of # lines, which the layout sessions never write."""

    def __init__(self, path, keys):
        self.path = path
        self.lines = []
        self.complete = False
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        for index, line in enumerate(text.splitlines(), 1):
            if line.startswith("#"):
                continue
            words = line.split()
            if not words:
                raise InputError(f"{path}:{index}: empty line")
            if self.complete:
                raise InputError(f"{path}:{index}: line after the end: {line}")
            if words[0] == "end" and len(words) == 1:
                self.complete = True
            elif words[0] in keys or words[0] in ("input", "missing", "error"):
                self.lines.append((index, words))
            else:
                raise InputError(f"{path}:{index}: unparsed line: {line}")

    def where(self, line_number):
        return f"{self.path}:{line_number}"

    def get(self, key):
        return [(index, words[1:]) for index, words in self.lines if words[0] == key]

    def problems(self):
        """Missing inputs, errors of the session and an early stop, as text."""
        found = [f"missing {' '.join(words)}" for _, words in self.get("missing")]
        found += [" ".join(words) for _, words in self.get("error")]
        if not self.complete and not found:
            found.append("the session stopped before its end")
        return found


def check_annotation(report, name, figures, shown=3):
    """One item for the loaded nets that a flat session found without
    parasitics, or with parasitics on one side of a partition port only."""
    counts = {}
    for index, words in figures.get("annotation"):
        if len(words) != 2 or words[0] not in ("unannotated", "partial") or not words[1].isdigit():
            raise InputError(f"{figures.where(index)}: unparsed annotation line")
        counts[words[0]] = int(words[1])
    if set(counts) != {"unannotated", "partial"}:
        raise InputError(f"{figures.path}: the annotation counts are missing")

    names = []
    for kind in ("unannotated", "partial"):
        listed = [words[0] for _, words in figures.get(kind) if len(words) == 1]
        if len(listed) != counts[kind] or len(listed) != len(figures.get(kind)):
            raise InputError(f"{figures.path}: {counts[kind]} {kind} nets counted, {len(listed)} listed")
        names += listed

    text = f"{counts['unannotated']} loaded nets without parasitics, {counts['partial']} with part"
    if names:
        text += ": " + ", ".join(names[:shown]) + (" ..." if len(names) > shown else "")
    report.item(name, not names, text)


# ============================================================================
# Result lines
# ============================================================================

# One line an item: its state, its name and two spaces at least, then the
# figure. The last line gives the verdict.
class Report:
    def __init__(self, title):
        self.title = title
        self.failed = 0

    def item(self, name, passed, text):
        if not passed:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL'} {name:<34}  {text}")

    def note(self, name, text):
        print(f"INFO {name:<34}  {text}")

    def finish(self):
        if self.failed:
            print(f"{self.title}: FAIL, {self.failed} items failed")
            return 1
        print(f"{self.title}: PASS")
        return 0
