#!/usr/bin/env python3
"""Functional constraints of a grade, with its clocks written out."""

import argparse
import os
import re
import sys
import tomllib

# A setting of constraints/func.sdc: set sample_period [grade_setting SAMPLE_PERIOD_NS 8.695]
SETTING = re.compile(r"^set (\w+) \[grade_setting (\w+) (\S+)\]\s*$")
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
TOLERANCE_NS = 0.0005


def fail(level, text):
    print(f"check {level}_clocks: FAIL ({text})")
    sys.exit(1)


def write_out(level, lines, settings):
    """Return the lines with the grade's settings in place of their variables."""
    found = {}
    for index, line in enumerate(lines):
        match = SETTING.match(line)
        if match:
            found[match.group(2)] = (index, match.group(1))
    missing = sorted(set(found) - set(settings))
    if missing:
        fail(level, f"no value for {', '.join(missing)}, which the constraints read")
    unread = sorted(set(settings) - set(found))
    if unread:
        fail(level, f"the constraints read no {', '.join(unread)}")
    starts = [index for index, line in enumerate(lines) if line.startswith("proc grade_setting ")]
    if len(starts) != 1:
        fail(level, f"{len(starts)} definitions of grade_setting, 1 expected")

    # The settings block: its comment, the procedure and the settings, with the
    # blank line after them
    first = starts[0]
    while first > 0 and lines[first - 1].startswith("#"):
        first -= 1
    last = max(index for index, _ in found.values())
    depth = 0
    for index in range(starts[0], last + 1):
        line = lines[index]
        inside = depth > 0
        depth += line.count("{") - line.count("}")
        if not (inside or index == starts[0] or SETTING.match(line) or line.startswith("#") or not line.strip()):
            fail(level, f"line {index + 1} in the settings block is no setting: '{line.rstrip()}'")
    if depth != 0:
        fail(level, "the procedure grade_setting does not close before the last setting")
    if last + 1 < len(lines) and not lines[last + 1].strip():
        last += 1

    # The clocks of the grade, named in a comment in place of the block
    words = [f"{name} {settings[name]}" for name in sorted(found, key=lambda name: found[name][0])]
    header = ["# Grade\n", f"# The clocks of the {level} level, written out by make handoff:\n"]
    text = ""
    for number, word in enumerate(words):
        piece = word + ("," if number < len(words) - 1 else ".")
        if text and len(text) + len(piece) + 1 > 78:
            header.append(text + "\n")
            text = ""
        text = f"{text} {piece}" if text else f"# {piece}"
    header += [text + "\n", "\n"]

    variables = {variable: settings[name] for name, (_, variable) in found.items()}
    pattern = re.compile(r"\$(?:\{(\w+)\}|(\w+))")
    def value(match):
        name = match.group(1) or match.group(2)
        return variables.get(name, match.group(0))
    written = lines[:first] + header + [pattern.sub(value, line) for line in lines[last + 1:]]
    for number, line in enumerate(written, 1):
        if "grade_setting" in line or "::env(" in line or re.search(r"\$\{?(%s)\b" % "|".join(variables), line):
            fail(level, f"line {number} still reads a setting: '{line.rstrip()}'")
    return written


def clocks_of(text):
    """Return the period and setup uncertainty of each clock in constraints."""
    periods = {}
    uncertainty = {}
    for match in re.finditer(rf"^\s*create_clock\s.*?-name\s+\{{?(\w+)\}}?\s.*?-period\s+({NUMBER})", text, re.M):
        periods[match.group(1)] = float(match.group(2))
    for match in re.finditer(rf"^\s*create_generated_clock\s.*?-name\s+\{{?(\w+)\}}?\s.*?-source\s+"
                             rf"\[get_ports\s+\{{?(\w+)\}}?\]\s.*?-divide_by\s+(\d+)", text, re.M):
        name, source, divisor = match.groups()
        master = [clock for clock, port in ports_of(text).items() if port == source]
        if master and master[0] in periods:
            periods[name] = periods[master[0]] * int(divisor)
    for match in re.finditer(rf"^\s*set_clock_uncertainty\s+-setup\s+({NUMBER})\s+"
                             rf"(?:\[get_clocks\s+\{{?(\w+)\}}?\]|\{{?(\w+)\}}?)", text, re.M):
        uncertainty[match.group(2) or match.group(3)] = float(match.group(1))
    return periods, uncertainty


def max_delays(text):
    """Return the distinct values of set_max_delay, to the picosecond."""
    values = set()
    for statement in re.findall(r"^\s*set_max_delay\b(?:[^\n]*\\\n)*[^\n]*", text, re.M):
        statement = statement.replace("\\\n", " ")
        numbers = [word for word in statement.split()[1:] if re.fullmatch(NUMBER, word)]
        if len(numbers) == 1:
            values.add(round(float(numbers[0]), 3))
    return values


def ports_of(text):
    """Return the port of each primary clock."""
    return {match.group(1): match.group(2) for match in re.finditer(
        r"^\s*create_clock\s.*?-name\s+\{?(\w+)\}?\s.*?\[get_ports\s+\{?(\w+)\}?\]", text, re.M)}


def settings_of(config, mode):
    """Print the constraint settings of one mode of a sign-off configuration."""
    try:
        with open(config, "rb") as source:
            modes = tomllib.load(source).get("mode", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"handoff: cannot read {config}: {error}")
    found = [entry for entry in modes if entry.get("name") == mode]
    if len(found) != 1 or not found[0].get("vars"):
        sys.exit(f"handoff: {config} has no mode {mode} with vars")
    print(" ".join(f"{name}={value}" for name, value in found[0]["vars"].items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings-of", metavar="CONFIG", help="print the vars of one mode of a sign-off configuration")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--level")
    parser.add_argument("--source")
    parser.add_argument("--output")
    parser.add_argument("--settings", help="NAME=VALUE pairs, separated by blanks")
    parser.add_argument("--signoff", help="sign-off run whose functional constraints must have these clocks")
    parser.add_argument("--corners", default="")
    options = parser.parse_args()
    if options.settings_of:
        settings_of(options.settings_of, options.mode)
        return
    if not (options.level and options.source and options.output and options.settings is not None):
        parser.error("--level, --source, --output and --settings are needed")
    if options.corners.split() and not options.signoff:
        parser.error("--corners needs --signoff")
    level = options.level

    settings = {}
    for pair in options.settings.split():
        name, _, value = pair.partition("=")
        if not re.fullmatch(NUMBER, value):
            fail(level, f"{pair} is no number of nanoseconds")
        settings[name] = value
    if not settings:
        fail(level, "no clock settings")
    try:
        with open(options.source) as source:
            lines = source.readlines()
    except OSError as error:
        fail(level, f"cannot read {options.source}: {error.strerror}")

    # Write the constraints out
    written = write_out(level, lines, settings)
    periods, uncertainty = clocks_of("".join(written))
    if not periods:
        fail(level, f"no clocks in the written constraints of {options.source}")
    figures = ", ".join(f"{clock} {periods[clock]:g} ns" for clock in sorted(periods))
    print(f"handoff: {level}: functional constraints written out with {figures}")

    # Compare with the clocks that sign-off timed at each corner
    compared = 0
    for corner in options.corners.split():
        path = os.path.join(options.signoff, "timing", "func", corner, "effective.sdc")
        try:
            with open(path) as effective:
                timed = effective.read()
            timed_periods, timed_uncertainty = clocks_of(timed)
        except OSError as error:
            fail(level, f"cannot read {path}: {error.strerror}")
        for clock in sorted(set(periods) | set(timed_periods)):
            ours, theirs = periods.get(clock), timed_periods.get(clock)
            if ours is None or theirs is None or abs(ours - theirs) > TOLERANCE_NS:
                fail(level, f"sign-off timed {clock} at {corner} with a period of {theirs} ns, "
                     f"the written constraints give {ours} ns")
        for clock in sorted(set(uncertainty) | set(timed_uncertainty)):
            ours, theirs = uncertainty.get(clock), timed_uncertainty.get(clock)
            if ours is None or theirs is None or abs(ours - theirs) > TOLERANCE_NS:
                fail(level, f"sign-off timed {clock} at {corner} with a setup uncertainty of {theirs} ns, "
                     f"the written constraints give {ours} ns")
        ours, theirs = max_delays("".join(written)), max_delays(timed)
        if ours != theirs:
            fail(level, f"sign-off bounded paths at {corner} with set_max_delay of "
                 f"{', '.join(f'{value:g}' for value in sorted(theirs))} ns, the written constraints with "
                 f"{', '.join(f'{value:g}' for value in sorted(ours))} ns")
        compared += 1

    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    with open(options.output, "w") as output:
        output.writelines(written)
    if compared:
        print(f"check {level}_clocks: PASS ({len(periods)} clocks, their setup uncertainty and "
              f"{len(max_delays(''.join(written)))} path bounds as sign-off timed them at {compared} corners)")
    else:
        print(f"check {level}_clocks: PASS ({len(periods)} clocks written out)")


if __name__ == "__main__":
    main()
