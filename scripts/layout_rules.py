# Whole-die wire widths and short-edge gaps
import os
import sys

import klayout.db as db

# Width rules
# M4 to M7 may not be drawn at an even multiple of their minimum width up to
# the maximum width (kit rules M4.W.3 to M7.W.3); M4 and M6 run horizontally,
# so their width is measured vertically, and M5 and M7 the other way. M2 and M3
# take only the widths of the technology LEF's width table.
WIDTH_MULTIPLE = [
    ("M4", 40, "vertical", 24, 480),
    ("M5", 50, "horizontal", 24, 480),
    ("M6", 60, "vertical", 32, 640),
    ("M7", 70, "horizontal", 32, 640),
]
WIDTH_TABLE = [
    ("M2", 20, "vertical", [18, 90, 162, 234, 306, 378]),
    ("M3", 30, "horizontal", [18, 90, 162, 234, 306, 378]),
]

# Gaps at short edges
# M2 and M3 take M1's spacing rules, which follow the lengths of the two facing
# edges: 25 nm between an edge of 36 nm or less and a longer one (S.2), 27 nm
# when both lie from 24 to 36 nm (S.3), and 31 nm when both are under 24 nm
# (S.4) or one is under 24 nm and the other from 24 to 36 nm (S.5).
GAP_LAYERS = [("M2", 20), ("M3", 30)]
SHORT_NM = 24
MID_NM = 36
GAP_S2_NM = 25
GAP_S3_NM = 27
GAP_S45_NM = 31

LISTED = 20


def fail(message):
    print(f"layout rules: ERROR {message}")
    sys.exit(2)


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
    return value


# Read the layout
files = setting("LAYOUT_GDS").split()
top_name = setting("LAYOUT_TOP")
drawn = setting("LAYOUT_LAYERS").split()
report_path = setting("LAYOUT_REPORT")
layout = db.Layout()
for path in files:
    if not os.path.isfile(path):
        fail(f"no file {path}")
    print(f"layout rules: reading {path}")
    layout.read(path)
if not layout.has_cell(top_name):
    fail(f"no cell {top_name} in {' '.join(files)}")
top = layout.cell(top_name)
dbu_per_nm = round(0.001 / layout.dbu)


def nm(value):
    return value * dbu_per_nm


# Read one layer, flat and merged, once
# A layer that the level is not routed on must be empty, and is skipped.
regions = {}


def layer_region(name, number):
    if name in regions:
        return regions[name]
    index = layout.find_layer(number, 0)
    region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    region.merge()
    if name not in drawn:
        if not region.is_empty():
            fail(f"layer {name} ({number}/0) has {region.count()} shapes, but LAYOUT_LAYERS leaves it out")
        print(f"layout rules: {name} is not drawn, skipped")
        region = None
    elif region.is_empty():
        fail(f"layer {name} ({number}/0) is empty under {top_name}")
    else:
        print(f"layout rules: {name} has {region.count()} merged shapes")
    regions[name] = region
    return region


def place(pair):
    box = pair.bbox()
    return f"({box.center().x * layout.dbu:.3f}, {box.center().y * layout.dbu:.3f})"


# Find every width across the layer's wires narrower than a bound
# Wires at the minimum width are left out first, since they are legal and make
# up nearly every shape.
def widths(region, direction, minimum, bound):
    wide = region.sized(-(nm(minimum) // 2)).sized(nm(minimum) // 2)
    candidates = region.interacting(wide)
    found = []
    pairs = candidates.width_check(nm(bound) + 1, False, db.Metrics.Projection)
    for pair in pairs.each():
        first = pair.first
        if direction == "horizontal" and first.dx() != 0:
            continue
        if direction == "vertical" and first.dy() != 0:
            continue
        found.append((pair.distance(), pair))
    return found


markers = {}
lines = []

# Check the width multiples
for name, number, direction, minimum, maximum in WIDTH_MULTIPLE:
    rule = f"{name}.W.3"
    markers[rule] = []
    region = layer_region(name, number)
    if region is None:
        continue
    for width, pair in widths(region, direction, minimum, maximum):
        if width % nm(2 * minimum) == 0:
            markers[rule].append(f"{width / dbu_per_nm:.0f} nm at {place(pair)}")

# Check the width tables
for name, number, direction, table in WIDTH_TABLE:
    rule = f"{name}.width_table"
    markers[rule] = []
    region = layer_region(name, number)
    if region is None:
        continue
    allowed = {nm(width) for width in table}
    for width, pair in widths(region, direction, table[0], table[-1]):
        if width not in allowed:
            markers[rule].append(f"{width / dbu_per_nm:.0f} nm at {place(pair)}")

# Measure the gaps at short edges
for name, number in GAP_LAYERS:
    region = layer_region(name, number)
    if region is None:
        continue
    edges = region.edges()
    short = edges.with_length(0, nm(SHORT_NM), False)
    middle = edges.with_length(nm(SHORT_NM), nm(MID_NM) + 1, False)
    long = edges.with_length(nm(MID_NM) + 1, None, False)
    upto_mid = short + middle
    checks = [
        (f"{name}.S.4-5", short.space_check(nm(GAP_S45_NM), False, db.Metrics.Projection)),
        (f"{name}.S.4-5", short.separation_check(middle, nm(GAP_S45_NM), False, db.Metrics.Projection)),
        (f"{name}.S.3", middle.space_check(nm(GAP_S3_NM), False, db.Metrics.Projection)),
        (f"{name}.S.2", upto_mid.separation_check(long, nm(GAP_S2_NM), False, db.Metrics.Projection)),
    ]
    for rule, pairs in checks:
        markers.setdefault(rule, [])
        for pair in pairs.each():
            markers[rule].append(f"{pair.distance() / dbu_per_nm:.1f} nm at {place(pair)}")

# Write the report
total = 0
for rule, found in markers.items():
    total += len(found)
    lines.append(f"{rule} {len(found)}")
    for text in found[:LISTED]:
        lines.append(f"  {text}")
lines.append(f"markers {total}")
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
if total:
    print(f"layout rules: FAIL, {total} markers in {top_name}")
    sys.exit(1)
print(f"layout rules: PASS, no marker in {top_name}")
