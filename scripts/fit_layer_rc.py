#!/usr/bin/env python3
"""Fit the wire resistance and capacitance of each routing layer to sign-off's
extraction of a routed layout, and write them as set_layer_rc commands.

usage: fit_layer_rc.py LAYOUT.def SLOW.spef TYP.spef FAST.spef OUTPUT.tcl

Each signal net routed over 20 um gives one equation: the extracted wire
capacitance (the D_NET total, in the file's C_UNIT) against the net's routed
length on Metal2 to Metal5 and its via count, and the same for the sum of its
resistors. A least-squares fit gives a value per um of each layer and a value
per via. Each corner is fitted from its own file. Any file that is missing or
unreadable, a net line that does not parse, too few nets or a fit that misses
the median net by more than 10% stops the script with an error.
"""
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
ALL_LAYERS = ["Metal1"] + LAYERS + ["TopMetal1", "TopMetal2"]
MIN_LENGTH_UM = 20.0
MIN_NETS = 1000


def fail(message):
    sys.exit(f"fit_layer_rc: {message}")


def read_def(path):
    """Routed length (um) per layer and via count of each net."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no NETS section")
    nets = {}
    name = None
    layer = None
    previous = None
    for number, line in enumerate(section.group(1).splitlines(), 1):
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "-":
            name = tokens[1].replace("\\", "")
            nets[name] = [0.0] * len(LAYERS) + [0]
            layer = None
            previous = None
            continue
        if name is None:
            fail(f"{path}: NETS line {number} comes before any net")
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                if layer not in ALL_LAYERS:
                    fail(f"{path}: NETS line {number}: unknown layer {layer}")
                previous = None
                index += 2
                continue
            if token == "(":
                end = tokens.index(")", index)
                if layer is not None:
                    point = tokens[index + 1:end]
                    if len(point) < 2 or (previous is None and "*" in point[:2]):
                        fail(f"{path}: NETS line {number}: point {' '.join(point)} does not parse")
                    x = previous[0] if point[0] == "*" else int(point[0])
                    y = previous[1] if point[1] == "*" else int(point[1])
                    if previous is not None and layer in LAYERS:
                        nets[name][LAYERS.index(layer)] += (abs(x - previous[0]) + abs(y - previous[1])) / scale
                    previous = (x, y)
                index = end + 1
                continue
            if token == "RECT":
                index = tokens.index(")", index) + 1
                continue
            if layer is not None and re.match(r"(?i)^via", token):
                nets[name][-1] += 1
            index += 1
    if not nets:
        fail(f"{path} lists no nets")
    return nets


def read_spef(path):
    """Wire capacitance (fF) and summed resistance (ohm) of each net."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cap_unit = None
    res_unit = None
    names = {}
    nets = {}
    section = None
    current = None
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * {"PF": 1000.0, "FF": 1.0}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or cap_unit is None or res_unit is None:
                    fail(f"{path}:{number}: net line does not parse, or comes before the units")
                current = names.get(fields[1], fields[1]).replace("\\", "")
                nets[current] = [float(fields[2]) * cap_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN") or line.startswith("*CAP"):
                section = "other"
            elif line.startswith("*END"):
                section = None
                current = None
            elif line[:1] == "*" and line[1:2].isalpha():
                section = None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) != 2:
                    fail(f"{path}:{number}: name map line does not parse")
                names[fields[0]] = fields[1]
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) != 4 or current is None:
                    fail(f"{path}:{number}: resistor line does not parse")
                nets[current][1] += float(fields[3]) * res_unit
    if not nets:
        fail(f"{path} holds no nets")
    return nets


def fit(lengths, measured, what, corner):
    solution = np.linalg.lstsq(lengths, measured, rcond=None)[0]
    if np.any(solution <= 0):
        fail(f"{what} at the {corner} corner fits a value of zero or less: {solution}")
    ratio = np.median(measured / (lengths @ solution))
    if abs(ratio - 1.0) > 0.1:
        fail(f"{what} at the {corner} corner misses the median net by {ratio:.3f}")
    return solution, ratio


def main():
    if len(sys.argv) != 6:
        fail("usage: fit_layer_rc.py LAYOUT.def SLOW.spef TYP.spef FAST.spef OUTPUT.tcl")
    routes = read_def(sys.argv[1])
    lines = [
        "# Wire resistance and capacitance of each routing layer, per corner",
        "# Generated by scripts/fit_layer_rc.py; do not edit. Fitted to sign-off's",
        "# extraction of a routed layout of the core (see the run record).",
        "# Units: kohm and pF per um, kohm per via, as setRC.tcl.",
    ]
    for corner, path in zip(("slow", "typ", "fast"), sys.argv[2:5]):
        extracted = read_spef(path)
        rows, caps, resistances = [], [], []
        for name, row in routes.items():
            if sum(row[:-1]) < MIN_LENGTH_UM or name not in extracted:
                continue
            rows.append(row)
            caps.append(extracted[name][0])
            resistances.append(extracted[name][1])
        if len(rows) < MIN_NETS:
            fail(f"only {len(rows)} nets over {MIN_LENGTH_UM} um are in both the layout and {path}")
        lengths = np.array(rows, dtype=float)
        cap, cap_ratio = fit(lengths, np.array(caps), "capacitance", corner)
        res, res_ratio = fit(lengths, np.array(resistances), "resistance", corner)
        lines.append(f"# {corner}: {len(rows)} nets; median extracted / fitted: capacitance {cap_ratio:.3f},"
                     f" resistance {res_ratio:.3f}")
        for index, layer in enumerate(LAYERS):
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {res[index] / 1000.0:.5e}"
                         f" -capacitance {cap[index] / 1000.0:.5e}")
        for via in ("Via1", "Via2", "Via3", "Via4"):
            lines.append(f"set_layer_rc -corner {corner} -via {via} -resistance {res[-1] / 1000.0:.5e}")
        lines.append(f"# {corner}: fitted capacitance of a via {cap[-1]:.3f} fF, which set_layer_rc can't take")
    with open(sys.argv[5], "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
