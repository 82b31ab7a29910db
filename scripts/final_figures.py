#!/usr/bin/env python3
# Final figures table

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

LEVELS = ("fireworm_core", "fireworm_chip")
CORNERS = ("slow", "typ", "fast")
RAILS = ("VDD", "VSS")
CLOCK_TREE_CORNERS = ("slow", "fast")
FLAT_MODES = ("func", "shift", "bist")

# Static drop scales with current, so the limit at 1.25 times the workload's
# power is read at the workload's power as 2% / 1.25.
IR_LIMIT_PCT = 2.0
IR_POWER_FACTOR = 1.25

KINDS = {
    "core": "sign-off run folder of fireworm_core (report.json)",
    "chip": "sign-off run folder of fireworm_chip (report.json)",
    "latency": "log of make latency",
    "decap_spares": "log of make check-decap-spares",
    "utilization": "log of make check-utilization",
    "clock_tree_slow": "log of make check-clock-tree, slow corner",
    "clock_tree_fast": "log of make check-clock-tree, fast corner",
    "flat": "folder of make flat-timing ({mode}_{corner}.log)",
    "density": "density report of make chip_density",
}


class Missing(Exception):
    pass


def git(*args):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    result = subprocess.run(["git", "-C", root, *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"final_figures: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def shown(path):
    """Name a path from the checkout's root where it lies inside it."""
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    full = os.path.abspath(path)
    return os.path.relpath(full, root) if full.startswith(root + os.sep) else path


class Source:
    def __init__(self, kind, path, commit):
        self.kind = kind
        self.path = path
        self.commit = commit
        self.folder = shown(path if os.path.isdir(path) else os.path.dirname(path))
        self._report = None

    def text(self, name=None):
        path = os.path.join(self.path, name) if name else self.path
        if not os.path.isfile(path):
            raise Missing(f"no file {shown(path)}")
        with open(path) as file:
            return file.read()

    def report(self):
        if self._report is None:
            text = self.text("report.json")
            try:
                self._report = json.loads(text)
            except json.JSONDecodeError as error:
                raise Missing(f"{self.path}/report.json cannot be read: {error}")
        return self._report


# Reading of sign-off reports
def figure(source, name):
    figures = source.report().get("figures", {})
    if name not in figures or figures[name] is None:
        raise Missing(f"figure {name} is not in {source.path}/report.json")
    return figures[name]


def check(source, name):
    report = source.report()
    if name in report.get("not_run", []):
        raise Missing(f"check {name} was not run in {source.path}")
    checks = report.get("checks", {})
    if name not in checks:
        raise Missing(f"check {name} is not in {source.path}/report.json")
    return checks[name]


def items(source, check_name, pattern):
    found = [item for item in check(source, check_name).get("items", []) if re.fullmatch(pattern, item["name"])]
    if not found:
        raise Missing(f"check {check_name} of {source.path} has no item {pattern}")
    return found


def corner_names(source):
    """Map slow, typ and fast to the report's own corner names."""
    names = {}
    for key in source.report().get("figures", {}):
        match = re.fullmatch(r"setup_slack_[a-z]+_((slow|typ|fast)_\w+)_ns", key)
        if match:
            names[match.group(2)] = match.group(1)
    return names


def modes(level):
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "signoff", f"{level}.toml")
    with open(path, "rb") as file:
        configuration = tomllib.load(file)
    return [mode["name"] for mode in configuration.get("mode", [])]


def first_clause(text):
    return re.split(r"[:;(]", text, maxsplit=1)[0].strip()


# Reading of the project's own check logs
def closing(source, pattern):
    text = source.text()
    if not re.search(pattern, text, re.MULTILINE):
        raise Missing(f"{source.path} has no closing line, so the check did not finish")
    return text


def verdict_line(text, source, rule):
    match = re.search(rf"^(PASS|FAIL)  {re.escape(rule)}: (.*)$", text, re.MULTILINE)
    if not match:
        raise Missing(f"{source.path} has no PASS or FAIL line for {rule}")
    return match.group(1).lower(), match.group(2)


def note_line(text, source, rule):
    match = re.search(rf"^note  {re.escape(rule)}: (.*)$", text, re.MULTILINE)
    if not match:
        raise Missing(f"{source.path} has no note for {rule}")
    return match.group(1)


def number(pattern, text, source, what):
    match = re.search(pattern, text)
    if not match:
        raise Missing(f"{source.path}: cannot read {what}")
    return match.group(1)


# Rows
# Each row function returns (figure, status) or raises Missing.
def timing_row(source, mode, corner):
    names = corner_names(source)
    if corner not in names:
        raise Missing(f"{source.path} has no {corner} corner")
    full = names[corner]
    setup = figure(source, f"setup_slack_{mode}_{full}_ns")
    hold = figure(source, f"hold_slack_{mode}_{full}_ns")
    statuses = [item["status"] for item in items(source, "slack", rf"(setup|hold)/{mode}/{re.escape(full)}")]
    return f"setup {setup:.3f} ns, hold {hold:.3f} ns", worst(statuses)


def port_row(source, mode, registers, flat):
    outputs = [item for item in check(source, "slack").get("items", [])
               if re.fullmatch(rf"output_(setup|hold)/{mode}/\w+", item["name"])]

    # The chip's view of the core has no shift arcs, so its shift ports are
    # timed only flat, where no clock reaches a register of its own.
    if not outputs and not registers:
        trees = [item for item in check(source, "clocks").get("items", []) if item["name"] == f"tree/{mode}"]
        if trees and "no clock reaches a register" in trees[0]["text"]:
            if flat is None:
                raise Missing(f"{source.path} times no port in {mode}, and no flat input stands in")
            statuses = [flat_row(flat, mode, corner)[1] for corner in CORNERS]
            return f"no register is clocked in {mode} at this level, so its ports are timed flat only", worst(statuses)
    parts = []
    for kind in ("output_setup", "output_hold"):
        own = [item for item in outputs if item["name"].startswith(kind + "/")]
        if not own:
            raise Missing(f"check slack of {source.path} has no item {kind}/{mode}")
        slacks = [(float(number(r"^(-?[\d.]+) ns", item["text"], source, item["name"])), item) for item in own]
        value, low = min(slacks, key=lambda pair: pair[0])
        corner = low["name"].split("/")[2].split("_")[0]
        parts.append(f"{kind.replace('_', ' ')} {value:.3f} ns ({corner})")
    statuses = [item["status"] for item in outputs]
    if registers:
        skews = items(source, "clocks", rf"port_skew/{mode}/\w+/\w+")
        spread = {}
        for item in skews:
            clock = item["name"].split("/")[3]
            value = float(number(r"^(-?[\d.]+) ns", item["text"], source, item["name"]))
            if clock not in spread or value > spread[clock][0]:
                limit = number(r"at most ([\d.]+)", item["text"], source, item["name"])
                spread[clock] = (value, limit, item["name"].split("/")[2].split("_")[0])
        parts += [f"{clock} port registers spread {value:.3f} ns ({corner}, at most {limit})"
                  for clock, (value, limit, corner) in sorted(spread.items())]
        statuses += [item["status"] for item in skews]
    return ", ".join(parts), worst(statuses)


def ir_row(source, rail):
    item = items(source, "ir", rf"drop/{rail}")[0]
    percent = float(number(r"^([\d.]+) %", item["text"], source, f"drop/{rail}"))
    millivolts = number(r"([\d.]+) mV", item["text"], source, f"drop/{rail}")
    share = number(r"at most ([\d.]+)", item["text"], source, f"drop/{rail}")
    power = figure(source, "power_mw")
    return (f"{percent:.3f}% ({millivolts} mV) at {power:.1f} mW, {percent * IR_POWER_FACTOR:.3f}% at "
            f"{IR_POWER_FACTOR} times it, level's share {share}% at workload power"), item["status"]


def ir_total_row(core, chip, rail):
    total = 0.0
    for source in (core, chip):
        item = items(source, "ir", rf"drop/{rail}")[0]
        total += float(number(r"^([\d.]+) %", item["text"], source, f"drop/{rail}"))
    scaled = total * IR_POWER_FACTOR
    status = "pass" if scaled <= IR_LIMIT_PCT else "fail"
    return f"{total:.3f}% at workload power, {scaled:.3f}% at {IR_POWER_FACTOR} times it (at most {IR_LIMIT_PCT}%)", status


def antenna_row(source):
    item = items(source, "antenna", r"nets")[0]
    return first_clause(item["text"]), item["status"]


def drc_row(source):
    result = check(source, "drc")
    found = [item for item in result.get("items", []) if item["name"] == "deck"]
    if not found:
        raise Missing(f"check drc of {source.path} has no item deck")
    markers = figure(source, "drc_violations")
    return f"{markers} markers, {first_clause(found[0]['text'])}", result["status"]


def lvs_row(source):
    result = check(source, "lvs")
    parts = []
    for name in ("opens", "shorts"):
        parts.append(first_clause(items(source, "lvs", name)[0]["text"]))
    tops = items(source, "lvs", r"top/\w+")
    parts.append(first_clause(tops[0]["text"]))
    return ", ".join(parts), result["status"]


def clock_row(source):
    latency = figure(source, "clock_latency_ns")
    skew = figure(source, "clock_skew_ns")
    slew = figure(source, "clock_slew_ps")
    statuses = [item["status"] for item in items(source, "clocks", r"(tree|slew)/.*")]
    return (f"insertion delay {latency:.3f} ns, skew {skew:.3f} ns, clock-pin slew {slew:.0f} ps"), worst(statuses)


def cells_row(source, names):
    parts = [f"{figure(source, name):,.0f} {label}" for name, label in names]
    return ", ".join(parts), "read"


def utilization_row(source):
    text = closing(source, r"^check_utilization: \d+ passed, \d+ failed$")
    status, detail = verdict_line(text, source, "floorplan")
    share = number(r"is ([\d.]+)%", detail, source, "the floorplan's utilization")
    final = note_line(text, source, "final")
    if "not built" in final:
        raise Missing(f"{source.path}: the final database was not measured")
    final_share = number(r"is ([\d.]+)%", final, source, "the final utilization")
    return f"{share}% at the floorplan (52% planned), {final_share}% of the rows in the final database", status


def decap_rows(source):
    text = closing(source, r"^check_decap_spares: \d+ passed, \d+ failed$")
    rows = []
    status, detail = verdict_line(text, source, "decap_total")
    total = number(r"is ([\d.]+)% of", detail, source, "the decap share")
    window_status, window = verdict_line(text, source, "decap")
    lowest = number(r"lowest decap share is ([\d.]+)%", window, source, "the lowest window")
    below = re.search(r"(\d+) below", window)
    rows.append(("decap", f"{total}% of the standard-cell area, lowest 100 um window {lowest}%"
                 + (f", {below.group(1)} windows under 4%" if below else ""), worst([status, window_status])))
    area_status, area = verdict_line(text, source, "spare_area")
    reach_status, reach = verdict_line(text, source, "spare_reach")
    groups_status, groups = verdict_line(text, source, "spare_groups")
    share = number(r"is ([\d.]+)% of the cell area", area, source, "the spare share")
    count = number(r"^(\d+ of \d+) groups", groups, source, "the spare groups")
    covered = number(r"^(\d+ of \d+) logic cells", reach, source, "the spare reach")
    rows.append(("spares", f"{share}% of the cell area, {count} groups complete, {covered} logic cells within 150 um",
                 worst([area_status, reach_status, groups_status])))
    return rows


def clock_tree_row(source, corner):
    text = closing(source, rf"^check_clock_tree {corner}: \d+ passed, \d+ failed$")
    counts = re.search(rf"^check_clock_tree {corner}: (\d+) passed, (\d+) failed$", text, re.MULTILINE)
    wires = re.search(rf"^timing {corner} with (.*)$", text, re.MULTILINE)
    parts = []
    for clock in ("core_clk", "link_clk", "ring_clk"):
        note = note_line(text, source, f"{corner} {clock}")
        delay = number(r"insertion delay ([\d.]+ to [\d.]+) ns", note, source, f"the insertion delay of {clock}")
        parts.append(f"{clock} {delay} ns")
    passed = len(re.findall(rf"^PASS  {corner} lead ", text, re.MULTILINE))
    failed = len(re.findall(rf"^FAIL  {corner} lead ", text, re.MULTILINE))
    leads = f"SRAM leads {passed} passed, {failed} failed" if passed + failed else "SRAM leads not judged"
    status = "fail" if int(counts.group(2)) else "pass"
    wiring = f" ({wires.group(1)})" if wires else ""
    return f"insertion delay {', '.join(parts)}; {leads}{wiring}", status


def flat_row(source, mode, corner):
    log = os.path.join(source.path, f"{mode}_{corner}.log")
    flat = Source(source.kind, log, source.commit)
    text = closing(flat, rf"^flat_timing {mode} {corner}: \d+ passed, \d+ failed$")
    setup_status, setup = verdict_line(text, flat, f"{mode} {corner} setup")
    hold_status, hold = verdict_line(text, flat, f"{mode} {corner} hold")
    setup_wns = number(r"WNS (-?[\d.]+) ns", setup, flat, "setup WNS")
    hold_wns = number(r"WNS (-?[\d.]+) ns", hold, flat, "hold WNS")
    other = re.findall(rf"^FAIL  {mode} {corner} (\w+):", text, re.MULTILINE)
    other = [rule for rule in other if rule not in ("setup", "hold")]
    status = worst([setup_status, hold_status] + ["fail"] * len(other))
    return f"setup {setup_wns} ns, hold {hold_wns} ns" + (f", failed: {', '.join(other)}" if other else ""), status


def latency_row(source):
    text = closing(source, r"^LATENCY (PASS|FAIL)")
    latency = number(r"goal latency_link_cycles: ([\d.]+)", text, source, "the latency")
    spread = number(r"goal latency_spread_link_cycles: ([\d.]+)", text, source, "the latency spread")
    rate = number(r"goal depth_beats_per_link_cycle: ([\d.]+)", text, source, "the throughput")
    status = "pass" if re.search(r"^LATENCY PASS$", text, re.MULTILINE) else "fail"
    return (f"{float(latency):.0f} link cycles (at most 32), spread {float(spread):.0f}, "
            f"{float(rate):.4f} depth beats a link cycle"), status


def density_row(source):
    text = source.text()
    layers = re.findall(r"^(\w+)\s+Density % =\s*([\d.]+)%", text, re.MULTILINE)
    if not layers:
        raise Missing(f"{source.path} has no density figures")
    markers = re.search(r"^\[drc\] (\d+) markers", text, re.MULTILINE)
    if not markers:
        raise Missing(f"{source.path} has no marker count")
    status = "pass" if markers.group(1) == "0" else "fail"
    return ", ".join(f"{layer} {value}%" for layer, value in layers) + f"; {markers.group(1)} density markers", status


def worst(statuses):
    for status in ("error", "fail", "open"):
        if status in statuses:
            return status
    return "pass" if statuses else "read"


# Table
def build_rows(sources):
    """Return the rows in order, each as (group, item, kind, producer)."""
    plan = []
    short = {"fireworm_core": "core", "fireworm_chip": "chip"}
    for level in LEVELS:
        for mode in modes(level):
            for corner in CORNERS:
                plan.append(("Timing", f"{short[level]} {mode} {corner}", short[level],
                             lambda source, m=mode, c=corner: timing_row(source, m, c)))
    for level in LEVELS:
        for mode in modes(level):
            plan.append(("Port budgets", f"{short[level]} {mode}", short[level],
                         lambda source, m=mode, r=(level == "fireworm_core"): port_row(source, m, r, sources.get("flat"))))
    for mode in FLAT_MODES:
        for corner in CORNERS:
            plan.append(("Flat timing", f"chip and core {mode} {corner}", "flat",
                         lambda source, m=mode, c=corner: flat_row(source, m, c)))
    plan.append(("Latency", "last-subframe beat to depth beat", "latency", latency_row))
    for level in LEVELS:
        for rail in RAILS:
            plan.append(("IR drop", f"{short[level]} {rail}", short[level], lambda source, r=rail: ir_row(source, r)))
    for rail in RAILS:
        plan.append(("IR drop", f"chip and core {rail}", "core+chip",
                     lambda core, chip, r=rail: ir_total_row(core, chip, r)))
    plan.append(("Decap and spares", "", "decap_spares", decap_rows))
    plan.append(("Utilization", "core", "utilization", utilization_row))
    plan.append(("Utilization", "core, sign-off's measure", "core",
                 lambda source: (f"{figure(source, 'utilisation_pct'):.1f}% of the core area, macros included",
                                 "read")))
    for level in LEVELS:
        plan.append(("Antennas", short[level], short[level], antenna_row))
    for level in LEVELS:
        plan.append(("DRC", short[level], short[level], drc_row))
    for level in LEVELS:
        plan.append(("LVS", short[level], short[level], lvs_row))
    plan.append(("Density", "chip", "density", density_row))
    plan.append(("Clock trees", "core", "core", clock_row))
    for corner in CLOCK_TREE_CORNERS:
        plan.append(("Clock trees", f"core {corner}, own check", f"clock_tree_{corner}",
                     lambda source, c=corner: clock_tree_row(source, c)))
    plan.append(("Cells", "core", "core", lambda source: cells_row(
        source, [("logic_cells", "logic cells"), ("registers", "registers"), ("placed_cells", "placed instances")])))
    plan.append(("Cells", "chip", "chip", lambda source: cells_row(source, [("placed_cells", "placed instances")])))
    return plan


def run(plan, sources):
    rows, missing = [], []
    for group, item, kind, producer in plan:
        label = f"{group}: {item}" if item else group
        try:
            if kind == "core+chip":
                needed = [sources.get("core"), sources.get("chip")]
                if None in needed:
                    raise Missing("needs the sign-off runs of both levels")
                figure_text, status = producer(*needed)
                origin = needed
            else:
                if kind not in sources:
                    raise Missing(f"no {kind} input ({KINDS[kind]})")
                origin = [sources[kind]]
                result = producer(sources[kind])
                if isinstance(result, list):
                    for name, figure_text, status in result:
                        rows.append((group, name, figure_text, status, origin))
                    continue
                figure_text, status = result
            rows.append((group, item, figure_text, status, origin))
        except Missing as reason:
            missing.append((label, str(reason)))
    return rows, missing


def rst_table(rows, title_lines):
    header = ("Group", "Item", "Figure", "Status", "Run folder", "Commit")
    body = []
    for group, item, figure_text, status, origin in rows:
        folders = ", ".join(f"``{source.folder}``" for source in origin)
        commits = ", ".join(sorted({source.commit for source in origin}))
        body.append((group, item, figure_text, status, folders, commits))
    lines = list(title_lines)
    lines += [".. list-table::", "   :header-rows: 1", "   :widths: 12 14 44 6 16 8", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the final figures of both levels as one table.")
    parser.add_argument("--input", action="append", default=[], metavar="KIND=PATH[@COMMIT]",
                        help="one input: " + "; ".join(f"{kind}: {text}" for kind, text in KINDS.items()))
    parser.add_argument("--commit", help="commit of every input that names none, HEAD when not given")
    parser.add_argument("--output", help="rst file to write")
    parser.add_argument("--missing", action="store_true",
                        help="list the rows that cannot be filled; with --output, write the filled rows and that list")
    options = parser.parse_args()

    # Read the inputs
    default_commit = options.commit or git("rev-parse", "--short", "HEAD")
    sources = {}
    for text in options.input:
        kind, _, rest = text.partition("=")
        if kind not in KINDS or not rest:
            sys.exit(f"final_figures: cannot read --input {text}; kinds are {', '.join(KINDS)}")
        path, _, commit = rest.partition("@")
        sources[kind] = Source(kind, path, commit or default_commit)
        print(f"final_figures: {kind} from {path} at {commit or default_commit}")

    # Fill every row
    plan = build_rows(sources)
    rows, missing = run(plan, sources)
    print(f"final_figures: {len(rows)} rows filled, {len(missing)} missing")
    if missing:
        for label, reason in missing:
            print(f"MISSING  {label}: {reason}")
    if missing and not options.missing:
        sys.exit(f"final_figures: {len(missing)} rows have no figure, nothing written")
    if not options.output:
        if options.missing:
            sys.exit(1 if missing else 0)
        sys.exit("final_figures: no --output given")

    # Write the page
    target = "make final-figures-missing" if options.missing else "make final-figures"
    title = [
        f".. Generated by scripts/final_figures.py ({target}). Do not edit.",
        "",
        "Final figures",
        "=============",
        "",
        "Each row gives a figure of the routed design, the status that its own run gave it, and",
        "the run folder and commit that made it. Drops are scaled to 1.25 times the workload's",
        "power linearly, since a static drop grows with the current.",
        "",
    ]
    if missing:
        title[5:5] = [
            f"The table is not complete. {len(missing)} of {len(missing) + len(rows)} rows have no figure yet, and they",
            "are listed under the table with the reason.",
            "",
        ]
    page = rst_table(rows, title)
    if missing:
        page += "\nRows without a figure\n---------------------\n\n"
        page += "".join(f"- {label}: {reason}\n" for label, reason in missing)
    with open(options.output, "w") as file:
        file.write(page)
    print(f"final_figures: wrote {options.output}" + (f" with {len(missing)} rows missing" if missing else ""))
    if missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
