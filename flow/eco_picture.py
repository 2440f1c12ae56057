import re

import klayout.db as db
import klayout.lay as lay

# inputs_file, def_file, report_file and out_file come from klayout -rd
sizes = {}
with open(inputs_file) as listing:
    for line in listing:
        kind, value = line.split(None, 1)
        if kind != "lef":
            continue
        macro = None
        for lef_line in open(value.strip()):
            words = lef_line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))

# the cells that the patch added
added = set()
with open(report_file) as report:
    section = None
    for line in report:
        if not line.startswith(" "):
            section = line.strip()
        elif section == "cells added":
            added.add(line.strip())

text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("eco")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "cell", "added", "ring"], 1)}
top.shapes(layers["die"]).insert(db.Box(*die))

found = 0
pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
for match in pattern.finditer(components):
    name, master, x, y, orientation = match.groups()
    if master not in sizes:
        continue
    width, height = (round(value * units) for value in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    if master.startswith("fake"):
        top.shapes(layers["macro"]).insert(box)
    elif name.replace("\\", "") in added:
        found += 1
        top.shapes(layers["added"]).insert(box)
        top.shapes(layers["ring"]).insert(box.enlarged(2 * units, 2 * units))
    elif not master.startswith(("FILLER", "TAP", "DECAP")):
        top.shapes(layers["cell"]).insert(box)
if found != len(added):
    raise SystemExit(f"{found} of {len(added)} added cells found in {def_file}")

# die, macros and cells in grey, the added cells in red with a ring
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = {
    "added": ("#e00000", 1, True),
    "ring": ("#e00000", 2, False),
    "macro": ("#6f8fb0", 1, True),
    "cell": ("#c8c8c8", 0, True),
    "die": ("#000000", 1, False),
}
for name, (color, width, filled) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0"
    properties.frame_color = properties.fill_color = int(color[1:], 16)
    properties.width = width
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))
view.save_image(out_file, 1600, int(1600 * (die[3] - die[1]) / (die[2] - die[0])))
print(f"wrote {out_file}: {found} added cells")
