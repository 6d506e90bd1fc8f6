#!/usr/bin/env python3
"""Checks that a delivered SDC stands alone: no sourced file, no sign-off procs, literal port budgets, a clock."""

import argparse
import re
import sys

SIGNOFF_PROCS = ("at_mean_arrival", "mean_clock_arrival")
DELAY_COMMANDS = ("set_input_delay", "set_output_delay")
OPTIONS_WITH_VALUE = ("-clock", "-reference_pin")
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
COMMAND_START = r"(?:^|[;{\[])\s*"


def logical_lines(text):
    """Lines with their continuations joined, each with the number of its first line."""
    lines = []
    pending = ""
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        lines.append((start, pending + line))
        pending = ""
    if pending:
        lines.append((start, pending))
    return lines


def words(text):
    """Tcl words of one command, up to a ';' or an unmatched closing brace or bracket."""
    result = []
    word = ""
    depth = 0
    quoted = False
    for char in text:
        if quoted:
            word += char
            quoted = char != '"'
            continue
        if depth == 0 and char in " \t":
            if word:
                result.append(word)
                word = ""
            continue
        if depth == 0 and (char == ";" or char in "}]"):
            break
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        elif char == '"' and depth == 0:
            quoted = True
        word += char
    if word:
        result.append(word)
    return result


def substitutes_variable(word):
    """True where Tcl would substitute a variable: a '$' outside braces, or an expanded word."""
    if word.startswith("{*}"):
        return True
    depth = 0
    escaped = False
    for index, char in enumerate(word):
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "$" and depth == 0 and re.match(r"[A-Za-z0-9_:{(]", word[index + 1:index + 2]):
            return True
    return False


def delay_problem(arguments):
    """What stands where a set_input_delay or set_output_delay needs its number, or None."""
    if any(substitutes_variable(word) for word in arguments):
        return "a Tcl variable in its place"
    skip = False
    for word in arguments:
        if skip:
            skip = False
            continue
        value = word.strip("{}")
        if NUMBER.match(value):
            return None
        if word in OPTIONS_WITH_VALUE:
            skip = True
        elif word.startswith("-"):
            continue
        else:
            return f"'{word}' in its place"
    return "no value at all"


def check(path):
    failures = []
    text = open(path).read()
    clocks = 0
    for number, line in logical_lines(text):
        where = f"{path}:{number}"
        if "/opt/signoff" in line:
            failures.append(f"{where}: refers to /opt/signoff")
        for proc in SIGNOFF_PROCS:
            if re.search(rf"\b{proc}\b", line):
                failures.append(f"{where}: calls the sign-off proc {proc}")
        if line.lstrip().startswith("#"):
            continue
        if re.search(COMMAND_START + r"source\b", line):
            failures.append(f"{where}: source command")
        if re.search(COMMAND_START + r"create_clock\b", line):
            clocks += 1
        for command in DELAY_COMMANDS:
            for match in re.finditer(COMMAND_START + rf"{command}\b", line):
                problem = delay_problem(words(line[match.end():]))
                if problem:
                    failures.append(f"{where}: {command} has no numeric value ({problem})")
    if not clocks:
        failures.append(f"{path}: no create_clock")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    failures = []
    for path in args.sdc:
        try:
            failures += check(path)
        except (OSError, UnicodeDecodeError) as error:
            failures.append(f"{path}: cannot read: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_sdc_standalone: {len(args.sdc)} files, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
