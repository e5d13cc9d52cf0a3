#!/usr/bin/env python3
# ============================================================================
# check_goals.py : sustained-run figures against the top's goals
# ============================================================================

import argparse
import ast
import json
import operator
import re
import sys
import tomllib

from check_lines import InputError, Report, number

# The testbench prints FIGURE NAME VALUE, which the sign-off report keeps as
# bench_NAME
PREFIX = "bench_"

OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub,
             ast.Mult: operator.mul, ast.Div: operator.truediv}


def read_log(path, text):
    figures = {}
    for index, line in enumerate(text.splitlines(), 1):
        if not line.startswith("FIGURE"):
            continue
        match = re.fullmatch(r"FIGURE (\w+) (\S+)", line.strip())
        if not match:
            raise InputError(f"{path}:{index}: unparsed figure line: {line}")
        name = PREFIX + match.group(1)
        value = number(match.group(2), f"{path}:{index}")
        if figures.get(name, value) != value:
            raise InputError(f"{path}:{index}: {match.group(1)} given twice, {figures[name]:g} and {value:g}")
        figures[name] = value
    return figures


def read_source(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not path.endswith(".json"):
        return read_log(path, text)
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: no JSON ({error.msg}, line {error.lineno})")
    found = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(found, dict):
        raise InputError(f"{path}: the report has no figures")
    return {name: number(str(value), f"{path} {name}")
            for name, value in found.items() if name.startswith(PREFIX)}


def evaluate(expression, figures):
    """A goal's value: numbers and figures joined by + - * /."""
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return float(node.value)
        if isinstance(node, ast.Name):
            if node.id not in figures:
                raise InputError(f"figure {node.id} is missing")
            return figures[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        raise InputError(f"unparsed goal value {expression!r}")
    try:
        return walk(ast.parse(expression, mode="eval"))
    except (SyntaxError, ZeroDivisionError) as error:
        raise InputError(f"goal value {expression!r}: {error}")


def read_goals(path):
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    goals = limits.get("goal", [])
    if not goals:
        raise InputError(f"{path}: no goal")
    for goal in goals:
        if "figure" not in goal or not set(goal) & {"min", "max"} or set(goal) - {"figure", "value", "min", "max"}:
            raise InputError(f"{path}: unparsed goal {goal}")
    return goals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True, help="limits file that holds the goals")
    parser.add_argument("source", help="bench log of the sustained run, or a sign-off report")
    options = parser.parse_args()

    report = Report("goals")
    try:
        goals = read_goals(options.limits)
        figures = read_source(options.source)
    except InputError as error:
        report.item("inputs", False, str(error))
        return report.finish()

    report.note("source", options.source)
    judged = 0
    for goal in goals:
        name = goal["figure"]
        names = [name] + re.findall(r"[A-Za-z_]\w*", goal.get("value", ""))
        if not any(figure.startswith(PREFIX) for figure in names):
            report.note("not judged", f"{name} is a layout figure, which sign-off's own goals check judges")
            continue
        judged += 1
        try:
            value = evaluate(goal["value"], figures) if "value" in goal else figures.get(name)
            if value is None:
                raise InputError(f"figure {name} is missing")
        except InputError as error:
            report.item(name, False, str(error))
            continue
        bounds = []
        passed = True
        if "min" in goal:
            bounds.append(f"at least {goal['min']:g}")
            passed &= value >= goal["min"]
        if "max" in goal:
            bounds.append(f"at most {goal['max']:g}")
            passed &= value <= goal["max"]
        report.item(name, passed, f"{value:g} ({', '.join(bounds)})")
    if judged == 0:
        report.item("inputs", False, f"{options.limits}: no goal on a figure of the sustained run")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
