import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    # klayout exits 0 on SystemExit with a message, so the code is set here
    sys.stderr.write(f"spare_picture: {message}\n")
    sys.exit(1)


# inputs_file, def_file and out_file come from klayout -rd
for name in ("inputs_file", "def_file", "out_file"):
    if name not in globals():
        fail(f"{name} not given")
for path in (inputs_file, def_file):
    if not os.path.isfile(path):
        fail(f"{path} not found")

# cell sizes
sizes = {}
for line in open(inputs_file):
    kind, value = line.split(None, 1)
    if kind != "lef":
        continue
    if not os.path.isfile(value.strip()):
        fail(f"{value.strip()} of {inputs_file} not found")
    macro = None
    for lef_line in open(value.strip()):
        words = lef_line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not units or not die or "\nCOMPONENTS" not in text or "END COMPONENTS" not in text:
    fail(f"{def_file} lacks its units, die area or components")
units = int(units.group(1))
die = [int(value) for value in die.groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

# spares by region
regions = ["field", "hit", "status", "read", "descriptor", "tap"]
dense = ["hit", "status", "read", "descriptor"]
spare_name = re.compile(r"spare_(field|hit|status|read|descriptor)_(\d+)_(?:tie|[a-z0-9]+_\d+)$|spare_(tap)_\S+$")

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("spares")
names = ["die", "macro", "cell", "ring", "legend"] + regions
layers = {name: layout.layer(number, 0) for number, name in enumerate(names, 1)}
top.shapes(layers["die"]).insert(db.Box(*die))

counts = dict.fromkeys(regions, 0)
groups = {}
pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
for match in pattern.finditer(components):
    name, master, x, y, orientation = match.groups()
    name = name.replace("\\", "")
    spare = spare_name.match(name)
    if name.startswith("spare_") and not spare:
        fail(f"spare {name} does not follow spare_<region>_<index>_<kind>_<n>")
    if master not in sizes:
        if spare:
            fail(f"spare {name} is a {master}, which no LEF of {inputs_file} holds")
        continue
    width, height = (round(value * units) for value in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    if spare:
        region = spare.group(1) or spare.group(3)
        counts[region] += 1
        top.shapes(layers[region]).insert(box)
        if region in dense:
            key = (region, int(spare.group(2)))
            groups[key] = groups[key] + box if key in groups else box
        elif region == "tap":
            groups[(region, name)] = box
    elif master.startswith("fake"):
        top.shapes(layers["macro"]).insert(box)
    elif not master.startswith(("FILLER", "TAP", "DECAP")):
        top.shapes(layers["cell"]).insert(box)
missing = [region for region in regions if not counts[region]]
if missing:
    fail(f"no spare of region {', '.join(missing)} in {def_file}")

# rings round the dense groups and taps
# Groups of a region that stand within a few microns of each other share one ring, so that a region split
# into far places still gets a ring at each.
gap = 5 * units
clusters = []
for (region, _), box in sorted(groups.items(), key=lambda item: str(item[0])):
    for cluster in clusters:
        if cluster[0] == region and cluster[1].enlarged(gap, gap).overlaps(box):
            cluster[1] = cluster[1] + box
            break
    else:
        clusters.append([region, box])
# Each label stands above its ring, or below it where a macro or the die's edge is in the way.
macros = [db.Box(shape.box) for shape in top.shapes(layers["macro"]).each()]
margin = 4 * units
text_size = 4 * units
for region, box in clusters:
    ring = box.enlarged(margin, margin)
    top.shapes(layers["ring"]).insert(ring)
    width = round(0.8 * text_size * len(region))
    left = min(max(ring.left, die[0]), die[2] - width)
    label = db.Box(left, ring.top + units // 2, left + width, ring.top + units // 2 + text_size)
    if label.top > die[3] or any(label.overlaps(macro) for macro in macros):
        label.move(0, -(ring.height() + text_size + units))
    text = db.Text(region, db.Trans(label.left, label.bottom))
    text.size = text_size
    top.shapes(layers["legend"]).insert(text)

# legend below the die
row_height = 6 * units
legend_top = die[1] - 4 * units
x = die[0] + 4 * units
for region in regions:
    top.shapes(layers[region]).insert(db.Box(x, legend_top - 3 * units, x + 6 * units, legend_top))
    caption = f"{region} ({counts[region]})"
    text = db.Text(caption, db.Trans(x + 8 * units, legend_top - 3 * units))
    text.size = text_size
    top.shapes(layers["legend"]).insert(text)
    x += 8 * units + round(0.8 * text_size * len(caption)) + 10 * units
view_bottom = legend_top - row_height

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
    "cell": ("#dcdcdc", 0, True),
    "macro": ("#b4c3d2", 1, True),
    "field": ("#009e73", 2, True),
    "hit": ("#e69f00", 2, True),
    "status": ("#cc3399", 2, True),
    "read": ("#56b4e9", 2, True),
    "descriptor": ("#0072b2", 2, True),
    "tap": ("#d55e00", 2, True),
    "ring": ("#000000", 3, False),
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
summary = ", ".join(f"{counts[region]} {region}" for region in regions)
print(f"wrote {out_file}: spares {summary}, {len(clusters)} rings")
