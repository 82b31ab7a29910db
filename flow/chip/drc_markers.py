# Count the markers of a KLayout DRC report

import argparse
import glob
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("run_dir")
parser.add_argument("--def", dest="def_file", help="chip DEF that places the core")
parser.add_argument("--core-lef", help="the core's abstract, for its size")
args = parser.parse_args()


# Stop with status 2 where the report cannot be read, and 1 on markers
def fail(message):
    print(f"[drc] {message}", file=sys.stderr)
    sys.exit(2)


if bool(args.def_file) != bool(args.core_lef):
    fail("--def and --core-lef go together")


# Read a file or stop
def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Find the core's outline in the chip, in um
def core_outline(def_file, lef_file):
    text = read_text(def_file)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    place = re.search(r"-\s+u_core\s+(\S+)\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    if not units or not place:
        fail(f"no placed u_core in {def_file}")
    master, x, y, orient = place.groups()
    if orient != "N":
        fail(f"u_core stands in {orient}, and only N is read")
    size = re.search(rf"MACRO\s+{master}\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", read_text(lef_file), re.S)
    if not size:
        fail(f"no size of {master} in {lef_file}")
    x0 = int(x) / int(units.group(1))
    y0 = int(y) / int(units.group(1))
    return x0, y0, x0 + float(size.group(1)), y0 + float(size.group(2))


# Read a marker's points from its geometry values
# Text and number values carry no place and are skipped.
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")


def marker_points(item):
    points = []
    for value in item.iter("value"):
        text = value.text or ""
        if re.match(r"\s*(polygon|box|edge|edge-pair|path)\s*:", text):
            points += [(float(x), float(y)) for x, y in POINT.findall(text)]
    return points


# Find where each cell of a report stands in the top cell
# A deep run reports a marker in the frame of the cell that holds it, such
# as the core's. Only a cell placed once, unrotated and unscaled, can be
# placed, and a marker in any other cell stops the split.
TRANS = re.compile(rf"^r0 \*1 ({NUMBER}),({NUMBER})$")


def cell_offsets(root):
    parents = {}
    for cell in root.iter("cell"):
        name = cell.findtext("name")
        if name is None:
            continue
        parents[name] = [(ref.findtext("parent"), (ref.findtext("trans") or "").strip())
                         for ref in cell.iter("ref")]
    offsets = {}

    def offset(name, depth=0):
        if name in offsets:
            return offsets[name]
        references = parents.get(name)
        if references is None or depth > 32:
            return None
        if not references:
            offsets[name] = (0.0, 0.0)
            return offsets[name]
        if len(references) != 1:
            return None
        parent, trans = references[0]
        match = TRANS.match(trans)
        base = offset(parent, depth + 1)
        if not match or base is None:
            return None
        offsets[name] = (base[0] + float(match.group(1)), base[1] + float(match.group(2)))
        return offsets[name]

    return {name: offset(name) for name in parents}


outline = core_outline(args.def_file, args.core_lef) if args.def_file else None

# Read every report of the run
reports = glob.glob(f"{args.run_dir}/*.lyrdb")
if not reports:
    fail(f"no report in {args.run_dir}")
counts = {}
places = {}
for report in reports:
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"cannot read {report}: {error}")
    offsets = cell_offsets(root)
    for item in root.iter("item"):
        rule = item.find("category").text.strip("'")
        counts[rule] = counts.get(rule, 0) + 1
        if outline is None:
            continue
        cell = item.findtext("cell")
        shift = offsets.get(cell) if cell is not None else (0.0, 0.0)
        if shift is None:
            fail(f"cannot place cell {cell} of {report} in the top cell")
        points = [(x + shift[0], y + shift[1]) for x, y in marker_points(item)]
        x0, y0, x1, y1 = outline
        if not points:
            place = "unplaced"
        elif all(x0 <= x <= x1 and y0 <= y <= y1 for x, y in points):
            place = "inside"
        else:
            place = "outside"
        places.setdefault(rule, {"inside": 0, "outside": 0, "unplaced": 0})[place] += 1

# Split the markers at the core's outline
# A marker wholly inside it comes from the core's own layout. One outside
# or across the edge involves the chip's own shapes.
total = sum(counts.values())
for rule, count in sorted(counts.items()):
    if outline is None:
        print(f"[drc] {rule}: {count} markers")
        continue
    split = places[rule]
    line = f"[drc] {rule}: {count} markers, {split['inside']} inside the core and {split['outside']} outside it"
    if split["unplaced"]:
        line += f", {split['unplaced']} without a place"
    print(line)
print(f"[drc] {total} markers in {len(reports)} reports")
if outline is not None:
    inside = sum(split["inside"] for split in places.values())
    outside = sum(split["outside"] for split in places.values())
    unplaced = total - inside - outside
    print("[drc] core outline ({:.2f}, {:.2f}) to ({:.2f}, {:.2f}) um: {} markers inside it, {} outside it"
          .format(*outline, inside, outside))
    if unplaced:
        fail(f"{unplaced} markers carry no place, so the split is incomplete")
sys.exit(1 if total else 0)
