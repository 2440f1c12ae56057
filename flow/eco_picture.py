import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    # klayout exits 0 on SystemExit with a message, so the code is set here
    sys.stderr.write(f"eco_picture: {message}\n")
    sys.exit(1)


# inputs_file, def_file, base_def_file, spares_file, nets_file, freed_file and out_file come from klayout -rd
inputs = ("inputs_file", "def_file", "base_def_file", "spares_file", "nets_file", "freed_file")
for name in inputs + ("out_file",):
    if name not in globals():
        fail(f"{name} not given")
for name in inputs:
    if not os.path.isfile(globals()[name]):
        fail(f"{globals()[name]} not found")

# cell sizes and wire widths
sizes = {}
widths = {}
for line in open(inputs_file):
    kind, value = line.split(None, 1)
    if kind != "lef":
        continue
    if not os.path.isfile(value.strip()):
        fail(f"{value.strip()} of {inputs_file} not found")
    macro = layer = None
    for lef_line in open(value.strip()):
        words = lef_line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[:1] == ["LAYER"] and not macro:
            layer = words[1]
        elif layer and words[:3] == ["TYPE", "ROUTING", ";"]:
            widths[layer] = None
        elif layer in widths and widths[layer] is None and words[:1] == ["WIDTH"]:
            widths[layer] = float(words[1])
if not widths or None in widths.values():
    fail(f"no routing layer with its width in the LEFs of {inputs_file}")

# spares that the change used
used = set()
with open(spares_file) as report:
    lines = report.read().splitlines()
if not lines or lines[0].split()[:2] != ["patch", "cell"]:
    fail(f"{spares_file} does not begin with its table")
for line in lines[1:]:
    if not line.strip():
        break
    words = line.split()
    if len(words) < 6 or not all(re.fullmatch(r"-?\d+(\.\d+)?", word) for word in words[-3:]):
        fail(f"unparsed row of {spares_file}: {line.strip()}")
    used.add(words[-4])

# nets that the change routed
routed = set()
for path in (nets_file, freed_file):
    routed |= {line.strip() for line in open(path) if line.strip()}
if not routed:
    fail(f"no net in {nets_file} or {freed_file}")


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die or any(word not in text for word in ("\nCOMPONENTS", "END COMPONENTS", "\nNETS", "END NETS")):
        fail(f"{path} lacks its units, die area, components or nets")
    return text, int(units.group(1)), [int(value) for value in die.groups()]


# Returns each net's wire segments as (layer, x1, y1, x2, y2); vias, patches and single points are left out.
def net_segments(text, path, names):
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    segments = {}
    for match in re.finditer(r"\n\s*-\s+(\S+)([^;]*);", nets):
        name = match.group(1).replace("\\", "")
        if name not in names:
            continue
        body = match.group(2)
        start = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s", body)
        if not start:
            segments[name] = []
            continue
        wiring = re.split(r"\+\s+(?!ROUTED|FIXED|COVER|NOSHIELD)", body[start.start():])[0]
        wiring = re.sub(r"RECT\s*\([^)]*\)|VIRTUAL\s*\([^)]*\)|MASK\s+\d+", " ", wiring)
        found = []
        for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s|\bNEW\s", wiring)[1:]:
            layer = part.split()[0]
            if layer not in widths:
                fail(f"net {name} of {path} has wiring on {layer}, which is no routing layer of the LEFs")
            x = y = None
            for point in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                next_x = x if point.group(1) == "*" else int(point.group(1))
                next_y = y if point.group(2) == "*" else int(point.group(2))
                if x is not None and (next_x, next_y) != (x, y):
                    found.append((layer, x, y, next_x, next_y))
                x, y = next_x, next_y
        segments[name] = found
    return segments


text, units, die = read_def(def_file)
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
wires = net_segments(text, def_file, routed)
missing = sorted(routed - set(wires))
if missing:
    fail(f"{len(missing)} routed nets not in {def_file}: {' '.join(missing[:5])}")
bare = sorted(name for name, found in wires.items() if not found)
if bare:
    fail(f"{len(bare)} routed nets without wiring in {def_file}: {' '.join(bare[:5])}")

# Wiring of a net that the base had already is drawn faintly: a segment lying within one of the base's on
# the same layer is kept metal, since the patch only adds points to a kept path.
base_text, base_units, _ = read_def(base_def_file)
if base_units != units:
    fail(f"{base_def_file} has {base_units} units to the micron, {def_file} {units}")
base_wires = net_segments(base_text, base_def_file, routed)
del base_text


def within(segment, others):
    layer, x1, y1, x2, y2 = segment
    for other_layer, a1, b1, a2, b2 in others:
        if other_layer != layer:
            continue
        if x1 == x2 == a1 == a2 and min(b1, b2) <= min(y1, y2) and max(y1, y2) <= max(b1, b2):
            return True
        if y1 == y2 == b1 == b2 and min(a1, a2) <= min(x1, x2) and max(x1, x2) <= max(a1, a2):
            return True
    return False


layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("eco")
names = ["die", "macro", "cell", "spare", "kept", "wire", "used", "ring", "legend"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(names, 1)}
top.shapes(layers["die"]).insert(db.Box(*die))

new_metal = kept_metal = 0
for name, found in wires.items():
    for segment in found:
        layer, x1, y1, x2, y2 = segment
        width = round(widths[layer] * units)
        wire = db.Path([db.Point(x1, y1), db.Point(x2, y2)], width)
        if within(segment, base_wires.get(name, [])):
            kept_metal += abs(x2 - x1) + abs(y2 - y1)
            top.shapes(layers["kept"]).insert(wire)
        else:
            new_metal += abs(x2 - x1) + abs(y2 - y1)
            top.shapes(layers["wire"]).insert(wire)

# cells
found = set()
spare_count = 0
used_boxes = []
pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
for match in pattern.finditer(components):
    name, master, x, y, orientation = match.groups()
    name = name.replace("\\", "")
    if master not in sizes:
        if name in used:
            fail(f"spare {name} is a {master}, which no LEF of {inputs_file} holds")
        continue
    width, height = (round(value * units) for value in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    if name in used:
        found.add(name)
        used_boxes.append(box)
        top.shapes(layers["used"]).insert(box)
    elif name.startswith("spare_"):
        spare_count += 1
        top.shapes(layers["spare"]).insert(box)
    elif master.startswith("fake"):
        top.shapes(layers["macro"]).insert(box)
    elif not master.startswith(("FILLER", "TAP", "DECAP")):
        top.shapes(layers["cell"]).insert(box)
missing = sorted(used - found)
if missing:
    fail(f"{len(missing)} spares of {spares_file} not in {def_file}: {' '.join(missing[:5])}")

# rings round the used spares, one for those within a few microns of each other
margin = 2 * units
gap = 2 * margin + units
clusters = []
for box in sorted(used_boxes, key=lambda box: (box.left, box.bottom)):
    for index, cluster in enumerate(clusters):
        if cluster.enlarged(gap, gap).overlaps(box):
            clusters[index] = cluster + box
            break
    else:
        clusters.append(box)
merged = True
while merged:
    merged = False
    for first in range(len(clusters)):
        for second in range(first + 1, len(clusters)):
            if clusters[first].enlarged(gap, gap).overlaps(clusters[second]):
                clusters[first] = clusters[first] + clusters.pop(second)
                merged = True
                break
        if merged:
            break
for box in clusters:
    top.shapes(layers["ring"]).insert(box.enlarged(margin, margin))

# legend below the die, in rows of the die's width
text_size = 4 * units
row_top = die[1] - 4 * units
x = die[0] + 4 * units
entries = [
    ("used", f"spares used ({len(used)})"),
    ("spare", f"other spares ({spare_count})"),
    ("wire", f"new wiring of {len(routed)} nets ({new_metal / units:.0f} um)"),
    ("kept", f"base wiring kept ({kept_metal / units:.0f} um)"),
]
for layer, caption in entries:
    width = 8 * units + round(0.8 * text_size * len(caption))
    if x + width > die[2]:
        x = die[0] + 4 * units
        row_top -= 7 * units
    if layer in ("wire", "kept"):
        middle = row_top - 3 * units // 2
        top.shapes(layers[layer]).insert(db.Path([db.Point(x, middle), db.Point(x + 6 * units, middle)], 0))
    else:
        top.shapes(layers[layer]).insert(db.Box(x, row_top - 3 * units, x + 6 * units, row_top))
    text = db.Text(caption, db.Trans(x + 8 * units, row_top - 3 * units))
    text.size = text_size
    top.shapes(layers["legend"]).insert(text)
    x += width + 10 * units
view_bottom = row_top - 6 * units

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "3")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# later layers are drawn over earlier ones
styles = {
    "die": ("#000000", 1, False),
    "cell": ("#e4e4e4", 0, True),
    "macro": ("#c4cfdb", 1, True),
    "spare": ("#f0b8b8", 1, True),
    "kept": ("#9ec3ea", 1, False),
    "wire": ("#0050d0", 2, False),
    "used": ("#e00000", 2, True),
    "ring": ("#e00000", 2, False),
    "legend": ("#000000", 1, False),
}
for name, (color, width, filled) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{names.index(name) + 1}/0"
    properties.frame_color = properties.fill_color = int(color[1:], 16)
    properties.width = width
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)

image_width = 2000
view_box = db.DBox(die[0] / units, view_bottom / units, die[2] / units, die[3] / units)
view.zoom_box(view_box)
view.save_image(out_file, image_width, round(image_width * view_box.height() / view_box.width()))
print(f"wrote {out_file}: {len(used)} spares used in {len(clusters)} rings, {len(routed)} nets with "
      f"{new_metal / units:.1f} um of new wiring and {kept_metal / units:.1f} um kept")
