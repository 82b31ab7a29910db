#!/usr/bin/env python3
# Hand-off manifest

import argparse
import datetime
import hashlib
import os
import subprocess
import sys

MANIFEST = "MANIFEST.txt"
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "bist")

# What each view is and what it rests on
CORNER_NOTES = {
    "slow": "1.08 V and 125 C",
    "typ": "1.20 V and 25 C",
    "fast": "1.32 V and -40 C, with the SRAMs' fast view at -55 C, the kit's only one",
}
EXTRACTION = "one extraction by extract_parasitics with the kit's calibrated rule set (IHP_rcx_patterns.rules)"

VIEWS = [
    ("fireworm_core/fireworm_core.gds", "layout",
     "routed layout of the core, with the kit's cell and SRAM layouts"),
    ("fireworm_core/fireworm_core.lef", "abstract",
     "physical abstract: pins, TopMetal1 supply straps and Metal1 to Metal5 blocked over the whole outline, "
     "with the gate area behind each input"),
]
VIEWS += [(f"fireworm_core/fireworm_core_{corner}.lib", "timing",
           f"timing model of the routed core by write_timing_model, mode func only, at {CORNER_NOTES[corner]}, "
           f"on the typical wires of fireworm_core_{corner}.spef, every input driven ideally; "
           "out_clk follows link_clk by a combinational arc")
          for corner in CORNERS]
VIEWS += [
    ("fireworm_core/fireworm_core.v", "netlist",
     "netlist of 6_final.odb without supply pins, fill and decap cells, with the antenna diodes that the SPEF names"),
    ("fireworm_core/fireworm_core_pg.v", "netlist",
     "the same netlist with supply pins and decap cells, for LVS"),
]
VIEWS += [(f"fireworm_core/fireworm_core_{corner}.spef", "typical",
           f"{EXTRACTION}; the three corners' files are the same")
          for corner in CORNERS]
VIEWS += [(f"fireworm_core/fireworm_core_{mode}.sdc", "constraints",
           f"written by write_sdc on 6_final.odb from constraints/fireworm_core/{mode}.sdc, with each budget's "
           "reference pin taken on the routed clock trees; the reasons for the exceptions are in that file")
          for mode in MODES]
VIEWS += [
    ("fireworm_chip/fireworm_chip.gds", "layout",
     "sealed and filled layout of the chip, with the core's own GDS in place of its abstract"),
    ("fireworm_chip/fireworm_chip.v", "netlist",
     "netlist of the routed chip without pad fillers and corners; u_core is one instance of fireworm_core, "
     "whose cells are in fireworm_core.v"),
    ("fireworm_chip/fireworm_chip.spef", "typical",
     f"the chip's own nets from the pads to the core's pins, {EXTRACTION}, for every corner; "
     "the core's nets are in its own SPEF"),
]
VIEWS += [(f"fireworm_chip/fireworm_chip_{mode}.sdc", "constraints",
           f"written by write_sdc on the routed chip from constraints/fireworm_chip/{mode}.sdc; "
           "the reasons for the exceptions are in that file")
          for mode in MODES]

KINDS = {
    "layout": "full layout",
    "netlist": "full netlist",
    "constraints": "constraints",
    "abstract": "rests on an abstract",
    "timing": "rests on an abstract, typical-only wires",
    "typical": "typical-only model",
}
LEVELS = ("fireworm_core", "fireworm_chip")

# What the views were built and timed on
MODELS = [
    "The chip was placed and routed around fireworm_core.lef, and timed in every mode against the core's "
    "func Liberty abstract, so its shift timing is checked only flat (make flat-timing).",
    "The core's Liberty leaves out every path inside the core, shift and BIST timing, and power.",
    "Every SPEF, and so every Liberty file of the core, rests on typical wires. The kit gives calibrated "
    "extraction rules for no other corner.",
    "The SRAM macros are the kit's own views: Liberty at each corner, a behavioural Verilog model without timing.",
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def written(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M")


def git(root, *args):
    result = subprocess.run(["git", "-C", root, *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views and write their manifest.")
    parser.add_argument("folder", nargs="?", help="hand-off folder, which gets MANIFEST.txt")
    parser.add_argument("--level", choices=LEVELS, action="append",
                        help="level to check, both when not given")
    parser.add_argument("--target", default="handoff", help="make target of the run")
    parser.add_argument("--run", default="", help="name of the run, such as the routing pass")
    parser.add_argument("--source", action="append", default=[], metavar="LEVEL=DATABASE",
                        help="routed database that a level's views were written from")
    parser.add_argument("--list", action="store_true", help="print each view's path and stop")
    options = parser.parse_args()
    levels = options.level or list(LEVELS)
    views = [view for view in VIEWS if view[0].split("/")[0] in levels]
    if options.list:
        print("\n".join(path for path, _, _ in views))
        return
    if not options.folder or not os.path.isdir(options.folder):
        sys.exit(f"handoff_manifest: no hand-off folder '{options.folder}'")
    manifest = os.path.join(options.folder, MANIFEST)
    if os.path.exists(manifest):
        os.remove(manifest)
    faults = []

    # Read the routed databases
    sources = []
    for option in options.source:
        level, _, path = option.partition("=")
        if level not in LEVELS or not path:
            sys.exit(f"handoff_manifest: cannot read --source {option}")
        if level not in levels:
            continue
        if not os.path.isfile(path):
            faults.append(f"no routed database of {level}: {path}")
            continue
        sources.append((level, path, os.path.getsize(path), written(path), sha256(path)))

    # Check every view
    print(f"handoff_manifest: checking {len(views)} views of {', '.join(levels)} in {options.folder}")
    rows = []
    for path, kind, note in views:
        full = os.path.join(options.folder, path)
        if not os.path.isfile(full):
            faults.append(f"missing view: {path}")
            continue
        size = os.path.getsize(full)
        if size == 0:
            faults.append(f"empty view: {path}")
            continue
        rows.append((path, size, sha256(full), written(full), kind))
        print(f"  {path}: {size} bytes")

    # Refuse files that the list does not name
    listed = {path for path, _, _ in views}
    for directory, _, files in os.walk(options.folder):
        for name in files:
            path = os.path.relpath(os.path.join(directory, name), options.folder)
            if path != MANIFEST and path not in listed:
                faults.append(f"unlisted file: {path}")
    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        sys.exit(f"handoff_manifest: {len(faults)} faults, no manifest written")

    # Name the commit and the run
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    commit = git(root, "rev-parse", "HEAD").strip()
    changed = [line for line in git(root, "status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changed else f"dirty, {len(changed)} changed or untracked"
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")

    # Write the manifest
    width = max(len(path) for path, _, _, _, _ in rows)
    lines = [
        "Fireworm-DPP hand-off views",
        "Generated by scripts/handoff_manifest.py at the end of the run below. Do not edit.",
        "",
        f"Run:     make {options.target}, {now}" + (f", {options.run}" if options.run else ""),
        f"Commit:  {commit} (tree {tree})",
        f"Levels:  {', '.join(levels)}",
        "",
    ]
    if sources:
        lines.append("Every view was written by this run from these routed databases:")
        for level, path, size, time, digest in sources:
            lines.append(f"  {level}: {path}, {size} bytes, written {time} UTC, SHA-256 {digest}")
        lines.append("")
    lines += [
        f"{'View'.ljust(width)}  {'Bytes':>11}  {'Written (UTC)':16}  {'Model':40}  SHA-256",
    ]
    for path, size, digest, time, kind in rows:
        lines.append(f"{path.ljust(width)}  {size:>11}  {time:16}  {KINDS[kind]:40}  {digest}")
    lines += ["", "What each view is", ""]
    for path, kind, note in views:
        lines.append(f"{path} ({KINDS[kind]})")
        lines.append(f"    {note}")
    lines += ["", "Models behind the views", ""]
    lines += [f"- {model}" for model in MODELS]
    with open(manifest, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: wrote {manifest}, {len(rows)} views, commit {commit[:7]}, tree {tree}")


if __name__ == "__main__":
    main()
