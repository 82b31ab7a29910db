"""Put the timing derates into the setup and hold arcs of a core timing view.

write_timing_model leaves the SDC's derates out of the check arcs of the
inputs, and the chip does not derate a check arc. flow/scripts/view_checks.tcl
times each input's check again, in the same corner, once without the derates
and once with them, and writes a table:

    PORT CLOCK setup|hold rise|fall NO_DERATE DERATED

This script rewrites each setup_rising and hold_rising arc of the view with
the derated values. It stops, leaving the view as it was, where an arc's
value differs from the table's value without derates by more than 3 ps
(the table then does not time what the model timed), where an arc has no
row in the table, where a row matches no arc, or where an arc's constraint
is not a scalar.

Usage: view_derates.py LIBERTY TABLE   (LIBERTY is rewritten in place)
"""

import re
import sys

TOLERANCE = 0.003  # ns
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall"}


def fail(message):
    sys.exit(f"view_derates.py: {message}")


def block_end(text, start):
    """Index just past the brace that closes the group opening at start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail(f"unbalanced braces after offset {start}")


def groups(text, name, start=0, end=None):
    """Each group NAME(ARG) { ... } between start and end, as (start, end, arg)."""
    end = len(text) if end is None else end
    found = []
    pattern = re.compile(r"\b" + name + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        close = block_end(text, match.start())
        found.append((match.start(), close, match.group(1)))
        position = close


def read_table(path):
    rows = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6 or fields[2] not in ("setup", "hold") or fields[3] not in ("rise", "fall"):
                fail(f"{path}:{number}: unparsed row: {line}")
            try:
                plain, derated = float(fields[4]), float(fields[5])
            except ValueError:
                fail(f"{path}:{number}: unparsed value: {line}")
            key = tuple(fields[:4])
            if key in rows:
                fail(f"{path}:{number}: row given twice: {line}")
            rows[key] = (plain, derated)
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def main():
    if len(sys.argv) != 3:
        fail("usage: view_derates.py LIBERTY TABLE")
    lib_path, table_path = sys.argv[1], sys.argv[2]
    text = open(lib_path).read()
    rows = read_table(table_path)
    used = set()
    edits = []  # (start, end, new text)
    largest = (0.0, None)
    for pin_start, pin_end, pin in groups(text, "pin"):
        for arc_start, arc_end, _ in groups(text, "timing", pin_start, pin_end):
            body = text[arc_start:arc_end]
            kind = re.search(r"\btiming_type\s*:\s*(\w+)\s*;", body)
            if not kind or kind.group(1) not in CHECKS:
                continue
            related = re.search(r'\brelated_pin\s*:\s*"?([^";]+)"?\s*;', body)
            if not related:
                fail(f"{pin}: a {kind.group(1)} arc without a related pin")
            check = CHECKS[kind.group(1)]
            tables = 0
            for group_name, edge in EDGES.items():
                for table_start, table_end, template in groups(text, group_name, arc_start, arc_end):
                    tables += 1
                    if template != "scalar":
                        fail(f"{pin} {check} {edge} against {related.group(1)}: not a scalar ({template})")
                    values = re.compile(r'values\s*\(\s*"\s*(-?[0-9.eE+-]+)\s*"\s*\)')
                    found = values.search(text, table_start, table_end)
                    if not found:
                        fail(f"{pin} {check} {edge} against {related.group(1)}: unparsed values")
                    key = (pin, related.group(1), check, edge)
                    if key not in rows:
                        fail(f"{pin} {check} {edge} against {related.group(1)}: no row in {table_path}")
                    plain, derated = rows[key]
                    model = float(found.group(1))
                    if abs(model - plain) > TOLERANCE:
                        fail(f"{pin} {check} {edge} against {related.group(1)}: the view reads {model:.5f} ns, "
                             f"the table {plain:.5f} ns without derates")
                    used.add(key)
                    edits.append((found.start(1), found.end(1), f"{derated:.5f}"))
                    if abs(derated - model) > abs(largest[0]):
                        largest = (derated - model, key)
            if tables == 0:
                fail(f"{pin}: a {kind.group(1)} arc against {related.group(1)} without constraint tables")
    unused = sorted(set(rows) - used)
    if unused:
        fail(f"{len(unused)} rows match no arc of the view, the first {' '.join(unused[0])}")
    if not edits:
        fail(f"no setup or hold arc in {lib_path}")
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    with open(lib_path, "w") as file:
        file.write(text)
    change, key = largest
    print(f"view_derates.py: {len(edits)} check values derated in {lib_path}; "
          f"the largest change {change:+.5f} ns at {' '.join(key)}")


if __name__ == "__main__":
    main()
