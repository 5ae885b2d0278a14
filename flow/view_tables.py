#!/usr/bin/env python3
# ==============================================================================
# view_tables.py
# Timing view's input constraints as tables over transition
# ==============================================================================

"""Usage: view_tables.py OUTPUT VARIATION TRANSITION LIB [TRANSITION LIB ...]

Each LIB is the same level's view from write_timing_model, written with
every data input at TRANSITION (ns). A view's setup, hold, recovery and
removal numbers are scalars taken at that transition, without on-chip
variation. VARIATION holds, for each transition, clock port and input, the
worst setup and hold slacks (rise, fall) from an ideal edge of that clock,
with and without the variation ("derated" and "plain" rows). OUTPUT is the first LIB with each
such scalar replaced by a table over the constrained pin's transition: the
number from every LIB plus what the variation takes from that input's
slack. Exit 1 when the views differ in anything but their numbers, or an
input with a check has no finite slack.
"""

import math
import re
import sys

TEMPLATE = "input_transition_template"
CONSTRAINT = re.compile(r"^(\s*)(rise|fall)_constraint\(scalar\) \{\s*$")
VALUES = re.compile(r'^\s*values\("([^"]+)"\);\s*$')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
RELATED_PIN = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
CHECKS = ("setup_", "hold_", "recovery_", "removal_")


def stop(message):
    print(f"view_tables: {message}", file=sys.stderr)
    sys.exit(1)


def constraints(lines):
    """Index of each scalar check's values line, keyed by pin, related pin,
    timing type and edge, with its number."""
    found = {}
    pin = related = timing_type = None
    for number, line in enumerate(lines):
        if match := PIN.match(line):
            pin, related, timing_type = match.group(1), None, None
        elif line.strip() == "timing() {":
            related, timing_type = None, None
        elif match := RELATED_PIN.match(line):
            related = match.group(1)
        elif match := TIMING_TYPE.match(line):
            timing_type = match.group(1)
        elif match := CONSTRAINT.match(line):
            if not (timing_type or "").startswith(CHECKS):
                stop(f"line {number + 1}: scalar constraint in a {timing_type} arc")
            values = VALUES.match(lines[number + 1])
            if values is None:
                stop(f"line {number + 2}: no values after the constraint")
            key = (pin, related, timing_type, match.group(2))
            if None in key or key in found:
                stop(f"line {number + 1}: constraint {key} is not unique")
            found[key] = (number, float(values.group(1)))
    return found


def variation(path, transitions):
    """What the variation adds to each check: (transition, clock port, pin,
    check type, edge) to ns."""
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8 or fields[1] not in ("derated", "plain"):
                stop(f"{path} line {number} is not a slack row")
            slacks[(float(fields[0]), fields[1], fields[2], fields[3])] = fields[4:]
    added = {}
    for (transition, derating, clock, pin), values in slacks.items():
        if derating != "derated":
            continue
        plain = slacks.get((transition, "plain", clock, pin))
        if plain is None:
            stop(f"{path} has no plain row for {pin} against {clock} at {transition:g} ns")
        for (check, edge), derated_slack, plain_slack in zip(
                (("setup", "rise"), ("setup", "fall"), ("hold", "rise"), ("hold", "fall")), values, plain):
            try:
                added[(transition, clock, pin, check, edge)] = float(plain_slack) - float(derated_slack)
            except ValueError:
                added[(transition, clock, pin, check, edge)] = None
    if not {key[0] for key in added} >= set(transitions):
        stop(f"{path} lacks some of the transitions {transitions}")
    return added


def main(arguments):
    if len(arguments) < 6 or len(arguments) % 2 != 0:
        stop(__doc__.strip().splitlines()[0])
    output, variation_path = arguments[:2]
    pairs = [(float(arguments[i]), arguments[i + 1]) for i in range(2, len(arguments), 2)]
    transitions = [transition for transition, _ in pairs]
    if transitions != sorted(set(transitions)):
        stop(f"transitions {transitions} do not rise")
    added = variation(variation_path, transitions)

    views = []
    for _, path in pairs:
        with open(path) as handle:
            views.append(handle.read().splitlines())
    tables = [constraints(lines) for lines in views]
    if not tables[0]:
        stop(f"{pairs[0][1]} holds no scalar constraint")

    # Apart from their numbers, the views must be alike
    base = views[0]
    for (_, path), lines, table in zip(pairs[1:], views[1:], tables[1:]):
        if table.keys() != tables[0].keys():
            stop(f"{path} has other constraints than {pairs[0][1]}")
        if len(lines) != len(base):
            stop(f"{path} has {len(lines)} lines, {pairs[0][1]} {len(base)}")
        for index, (line, first) in enumerate(zip(lines, base)):
            if line != first and not VALUES.match(line) and not line.lstrip().startswith("comment"):
                stop(f"{path} line {index + 1} differs beyond its numbers")

    # Recovery and removal follow setup and hold
    index_line = ", ".join(f"{transition:.5f}" for transition in transitions)
    replaced = {}
    largest = (0.0, None)
    for key, (index, _) in tables[0].items():
        pin, clock, timing_type, edge = key
        check = "setup" if timing_type.startswith(("setup_", "recovery_")) else "hold"
        row = []
        for transition, table in zip(transitions, tables):
            extra = added.get((transition, clock, pin, check, edge))
            if extra is None or not math.isfinite(extra) or abs(extra) > 1.0:
                stop(f"{pin} has a {timing_type} check against {clock} but no finite {check} slack "
                     f"at {transition:g} ns ({extra})")
            row.append(table[key][1] + extra)
            if extra > largest[0]:
                largest = (extra, f"{pin} {check} {edge} at {transition:g} ns")
        indent = CONSTRAINT.match(base[index]).group(1)
        replaced[index] = f"{indent}{edge}_constraint({TEMPLATE}) {{"
        replaced[index + 1] = (f'{indent}  index_1("{index_line}");\n'
                               f'{indent}  values("{", ".join(f"{value:.5f}" for value in row)}");')

    text = []
    template_written = False
    for index, line in enumerate(base):
        if line.lstrip().startswith("comment") and index < 5:
            line = re.sub(r":.*", ': "input checks tabled over transition by flow/view_tables.py";', line)
        if not template_written and line.strip().startswith("lu_table_template("):
            text.append(f"  lu_table_template({TEMPLATE}) {{\n"
                        f"    variable_1 : constrained_pin_transition;\n"
                        f'    index_1("{index_line}");\n  }}')
            template_written = True
        text.append(replaced.get(index, line))
    if not template_written:
        stop(f"{pairs[0][1]} has no lu_table_template")

    with open(output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"VIEW tables {len(tables[0])} checks over {len(transitions)} input transitions "
          f"({transitions[0]:g} to {transitions[-1]:g} ns), variation adds up to {largest[0]:.3f} ns ({largest[1]})")


if __name__ == "__main__":
    main(sys.argv[1:])
