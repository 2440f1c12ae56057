#!/usr/bin/env python3
"""Spare cells of a placed or routed layout: their count and area by kind and region, which of them a change has
used, and how far a placeable point of the core is from a complete group of free ones; on a revision that has used
spares, from a complete group as placed, with the distance to the free ones reported beside it.

usage: spare_report.py DESIGN.def
"""
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow", "settings.tcl")
SPARE = re.compile(r"spare_([A-Za-z0-9]+)_(\d+)_(?:tie|([a-z0-9]+)_\d+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROW = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;")
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID"}
SHOWN = 20


class Unparsed(Exception):
    pass


def kind_of(master):
    return master.split("_", 1)[0].lower()


# settings

def settings():
    script = f"""source {{{SETTINGS}}}
puts "lefs [join [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]]"
foreach name {{SPARE_GROUP_CELLS SPARE_FLOP_CELL SPARE_FIELD_PITCH SPARE_FIELD_REACH MACRO_PLACE_HALO
              FILL_CELLS TAP_CELL_NAME}} {{
  puts "$name [join $::env($name)]"
}}
foreach {{region patterns contents}} $::env(SPARE_DENSE_REGIONS) {{
  puts "region $region [join $contents]"
}}
"""
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    if result.returncode:
        raise Unparsed(f"{SETTINGS}: {result.stderr.strip()[-300:]}")
    values = {}
    regions = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "region":
            plan = words[2:]
            if len(plan) % 2:
                raise Unparsed(f"{SETTINGS}: region {words[1]} has an odd list of cells and counts")
            regions[words[1]] = Counter()
            for master, count in zip(plan[0::2], plan[1::2]):
                regions[words[1]][kind_of(master)] += int(count)
        else:
            values[words[0]] = words[1:]
    return values, regions


# LEF: sites, sizes, classes and pin directions

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = pin = site = None
        definitions = False
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                head = words[0]
                if definitions:
                    definitions = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None and site is None:
                    if head == "PROPERTYDEFINITIONS":
                        definitions = True
                    elif head == "MACRO":
                        macro = masters[words[1]] = {"name": words[1], "size": None, "class": None, "pins": {}}
                    elif head == "SITE":
                        site = words[1]
                    continue
                if site is not None:
                    if head == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif head == "END" and words[1:2] == [site]:
                        site = None
                    continue
                if pin is not None:
                    if head == "DIRECTION":
                        macro["pins"][pin]["direction"] = words[1]
                    elif head == "USE":
                        macro["pins"][pin]["use"] = words[1]
                    elif head == "END" and words[1:2] == [pin]:
                        pin = None
                    continue
                if head == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif head == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        raise Unparsed(f"{path}:{number}: SIZE of {macro['name']}")
                    macro["size"] = (float(words[1]), float(words[3]))
                elif head == "CLASS":
                    macro["class"] = words[1]
                elif head == "END" and words[1:2] == [macro["name"]]:
                    if macro["size"] is None:
                        raise Unparsed(f"{path}: macro {macro['name']} has no SIZE")
                    macro = None
        if macro is not None or pin is not None or site is not None or definitions:
            raise Unparsed(f"{path}: ends inside a statement")
    return masters, sites


# DEF: rows, components, ports and the nets of the spares

def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {}, "ports": {}, "nets": {}}
    counts = {}
    section = None
    net = None
    connections = []
    buffer = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS",
                                "GROUPS", "FILLS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "PINPROPERTIES",
                                "STYLES", "SCANCHAINS"):
                    section = words[0]
                    if section in ("COMPONENTS", "PINS", "NETS"):
                        if len(words) != 3 or not words[1].isdigit():
                            raise Unparsed(f"{path}:{number}: {stripped[:80]}")
                        counts[section] = [int(words[1]), 0]
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    if len(values) != 4:
                        raise Unparsed(f"{path}:{number}: DIEAREA is not a rectangle")
                    design["die"] = values
                elif words[0] == "ROW":
                    match = ROW.match(stripped)
                    if not match:
                        raise Unparsed(f"{path}:{number}: {stripped[:80]}")
                    design["rows"].append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
                elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                    design["complete"] = True
                elif words[0] not in HEADER:
                    raise Unparsed(f"{path}:{number}: {stripped[:80]}")
                continue
            if stripped == f"END {section}":
                if buffer or net is not None:
                    raise Unparsed(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if section == "COMPONENTS":
                buffer.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(buffer)
                buffer = []
                words = text.split()
                if words[0] != "-" or len(words) < 3:
                    raise Unparsed(f"{path}:{number}: {text[:80]}")
                placement = PLACEMENT.search(text)
                if placement is None and re.search(r"\+\s*(PLACED|FIXED|COVER)\b", text):
                    raise Unparsed(f"{path}:{number}: placement of component {words[1]}")
                design["components"][words[1]] = (words[2],) + (
                    (placement.group(1), int(placement.group(2)), int(placement.group(3)), placement.group(4))
                    if placement else (None, None, None, None))
                counts[section][1] += 1
            elif section == "PINS":
                buffer.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(buffer)
                buffer = []
                words = text.split()
                if words[0] != "-":
                    raise Unparsed(f"{path}:{number}: {text[:80]}")
                direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
                design["ports"][words[1]] = direction.group(1) if direction else None
                counts[section][1] += 1
            elif section == "NETS":
                # The connections come before the first '+'; what follows, routing included, is skipped.
                if net is None:
                    if not stripped.startswith("- "):
                        raise Unparsed(f"{path}:{number}: {stripped[:80]}")
                    words = stripped.split(None, 2)
                    net = words[1]
                    rest = words[2] if len(words) > 2 else ""
                    reading = True
                    connections = []
                else:
                    rest = stripped
                if reading:
                    cut = rest.find("+")
                    if cut >= 0:
                        reading = False
                        rest = rest[:cut]
                    connections.append(rest)
                if stripped.endswith(";"):
                    text = " ".join(connections)
                    if "spare_" in text or net.startswith("spare_"):
                        design["nets"][net] = CONNECTION.findall(text)
                    counts[section][1] += 1
                    net = None
    if section is not None:
        raise Unparsed(f"{path}: ends inside {section}")
    if not design.get("complete"):
        raise Unparsed(f"{path}: no END DESIGN")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in counts:
            raise Unparsed(f"{path}: no {name} section")
        declared, found = counts[name]
        if declared != found:
            raise Unparsed(f"{path}: {name} declares {declared} and holds {found}")
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise Unparsed(f"{path}: no UNITS, DIEAREA or ROW")
    return design


def footprint(component, masters, dbu):
    master, status, x, y, orient = component
    width, height = (round(value * dbu) for value in masters[master]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip().splitlines()[-1])
    path = sys.argv[1]
    values, plans = settings()
    masters, sites = read_lefs(values["lefs"])
    design = read_def(path)
    dbu = design["units"]
    components = design["components"]
    faults = []

    for name, component in components.items():
        if component[0] not in masters:
            raise Unparsed(f"{path}: component {name} of master {component[0]}, which no LEF holds")

    # spares by group
    groups = defaultdict(list)
    ties = {}
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        # a tap buffer on a stored bit stands alone, in a region of its own
        if name.startswith("spare_tap_"):
            groups[("tap", len([key for key in groups if key[0] == "tap"]))].append(name)
            continue
        match = SPARE.match(name)
        if not match:
            raise Unparsed(f"{path}: spare {name} does not follow the spare naming")
        region, index, kind = match.group(1), int(match.group(2)), match.group(3)
        if region != "field" and region not in plans:
            raise Unparsed(f"{path}: spare {name} of region {region}, which is not in SPARE_DENSE_REGIONS")
        if kind is None:
            ties[(region, index)] = name
        groups[(region, index)].append(name)
    regions = ["field"] + list(plans) + (["tap"] if any(key[0] == "tap" for key in groups) else [])

    # pins of the spares on nets, and the drivers of those nets
    pin_net = {}
    driven = {}
    for net, pins in design["nets"].items():
        driver = False
        for inst, pin in pins:
            if inst == "PIN":
                if pin not in design["ports"]:
                    raise Unparsed(f"{path}: net {net} names port {pin}, which PINS lacks")
                driver = driver or design["ports"][pin] in ("INPUT", "INOUT")
                continue
            if inst not in components:
                raise Unparsed(f"{path}: net {net} names component {inst}, which COMPONENTS lacks")
            pins_of_master = masters[components[inst][0]]["pins"]
            if pin not in pins_of_master:
                raise Unparsed(f"{path}: net {net} names pin {pin} of {inst}, which its master lacks")
            driver = driver or pins_of_master[pin]["direction"] in ("OUTPUT", "INOUT")
            if inst.startswith("spare_"):
                pin_net[(inst, pin)] = net
        driven[net] = driver

    # floating inputs
    floating = []
    for group_cells in groups.values():
        for name in group_cells:
            for pin, info in masters[components[name][0]]["pins"].items():
                if info["direction"] != "INPUT" or info["use"] in ("POWER", "GROUND"):
                    continue
                net = pin_net.get((name, pin))
                if net is None:
                    floating.append(f"input {name}/{pin} floats on no net")
                elif not driven[net]:
                    floating.append(f"input {name}/{pin} floats on net {net}, which has no driver")
    for line in floating[:SHOWN]:
        faults.append(line)
    if len(floating) > SHOWN:
        faults.append(f"{len(floating) - SHOWN} more floating spare inputs")

    # used and free
    # A spare flop's clock, scan enable and scan input are wired from the start and its output is in a chain, so
    # only its data input tells whether a change took it.
    flop_cell = values["SPARE_FLOP_CELL"][0]
    used = {}
    for (region, index), group_cells in groups.items():
        tie_net = f"spare_{region}_{index}_tie_lo"
        for name in group_cells:
            if name == ties.get((region, index)):
                continue
            master = components[name][0]
            taken = False
            for pin, info in masters[master]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = pin_net.get((name, pin))
                if info["direction"] == "INPUT":
                    if (master == flop_cell and pin in ("CLK", "SE", "SI")) or region == "tap":
                        continue
                    taken = taken or net != tie_net
                elif master != flop_cell:
                    taken = taken or net is not None
            used[name] = taken

    # counts and areas by kind and region
    def area(name):
        width, height = masters[components[name][0]]["size"]
        return width * height

    table = defaultdict(lambda: [0, 0.0])
    kinds = []
    for (region, index), group_cells in groups.items():
        for name in group_cells:
            kind = kind_of(components[name][0])
            if kind not in kinds:
                kinds.append(kind)
            for key in ((kind, region), (kind, "all"), ("all", region), ("all", "all")):
                table[key][0] += 1
                table[key][1] += area(name)
    plan_order = [kind_of(master) for master in values["SPARE_GROUP_CELLS"]]
    kinds.sort(key=lambda kind: (plan_order.index(kind) if kind in plan_order else len(plan_order), kind))
    columns = regions + ["all"]
    print(f"spare cells of {path}")
    print(f"{'kind':<10}" + "".join(f"{column:>16}" for column in columns))
    print(f"{'':<10}" + "".join(f"{'cells':>7}{'um2':>9}" for column in columns))
    for kind in kinds + ["all"]:
        print(f"{kind:<10}" + "".join(f"{table[(kind, column)][0]:>7}{table[(kind, column)][1]:>9.2f}"
                                      for column in columns))

    # share of the placed cells
    left_out = set(values["FILL_CELLS"]) | set(values["TAP_CELL_NAME"])
    placed = [name for name, component in components.items() if component[1] and component[0] not in left_out]
    placed_area = sum(area(name) for name in placed)
    standard = [name for name in placed if masters[components[name][0]]["class"] != "BLOCK"]
    standard_area = sum(area(name) for name in standard)
    spare_count, spare_area = table[("all", "all")]
    print()
    print(f"share of the placed cells, fill and tap cells left out: {spare_count} of {len(placed)} cells "
          f"({100.0 * spare_count / max(len(placed), 1):.2f}%), {spare_area:.2f} of {placed_area:.2f} um2 "
          f"({100.0 * spare_area / max(placed_area, 1e-9):.2f}%)")
    print(f"share of the placed standard cells, macros left out as well: {spare_count} of {len(standard)} cells "
          f"({100.0 * spare_count / max(len(standard), 1):.2f}%), {spare_area:.2f} of {standard_area:.2f} um2 "
          f"({100.0 * spare_area / max(standard_area, 1e-9):.2f}%)")

    # use by region, and the complete free groups
    needed = Counter(kind_of(master) for master in values["SPARE_GROUP_CELLS"])
    complete = []
    placed_complete = []
    by_region = {region: Counter() for region in regions}
    for (region, index), group_cells in groups.items():
        cells = [name for name in group_cells if name != ties.get((region, index))]
        free = [name for name in cells if not used[name] and components[name][1]]
        by_region[region]["groups"] += 1
        by_region[region]["cells"] += len(cells)
        by_region[region]["used"] += len(cells) - len(free)
        by_region[region]["free"] += len(free)
        boxes = [footprint(components[name], masters, dbu) for name in group_cells if components[name][1]]
        center = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2.0,
                  (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2.0) if boxes else None
        placed = [name for name in cells if components[name][1]]
        if center and not needed - Counter(kind_of(components[name][0]) for name in placed):
            placed_complete.append(center)
        if center and not needed - Counter(kind_of(components[name][0]) for name in free):
            complete.append(center)
            by_region[region]["complete"] += 1
    print()
    print("gates and flops by region: used when an input is off the group's tie net or a gate's output is on a "
          "net (a flop by its data input alone)")
    print(f"{'region':<12}{'groups':>7}{'complete':>9}{'cells':>7}{'used':>7}{'free':>7}")
    total = Counter()
    for region in regions:
        counts = by_region[region]
        total.update(counts)
        print(f"{region:<12}{counts['groups']:>7}{counts['complete']:>9}{counts['cells']:>7}{counts['used']:>7}"
              f"{counts['free']:>7}")
    print(f"{'all':<12}{total['groups']:>7}{total['complete']:>9}{total['cells']:>7}{total['used']:>7}"
          f"{total['free']:>7}")
    print("complete: a group whose free cells hold every kind of SPARE_GROUP_CELLS as often as it is listed")

    # the plan of each dense region, and the field
    print()
    for region, plan in plans.items():
        present = Counter(kind_of(components[name][0]) for key, group_cells in groups.items() if key[0] == region
                          for name in group_cells if name != ties.get(key))
        short = [f"{kind} {present[kind]} of {count}" for kind, count in plan.items() if present[kind] < count]
        if short:
            faults.append(f"region {region} lacks planned cells: {', '.join(short)}")
        else:
            print(f"ok   spares: region {region} holds its planned {sum(plan.values())} cells")
    if by_region["field"]["groups"]:
        print(f"ok   spares: the field holds {by_region['field']['groups']} groups")
    else:
        faults.append("the field has no groups")
    if not floating:
        print(f"ok   spares: every input of the {spare_count} spare cells is on a driven net")

    # distance from the placeable core to the nearest complete group
    x_min = min(row[1] for row in design["rows"])
    y_min = min(row[2] for row in design["rows"])
    x_max = max(row[1] + (row[3] - 1) * row[5] + round(sites[row[0]][0] * dbu) for row in design["rows"])
    y_max = max(row[2] + (row[4] - 1) * row[6] + round(sites[row[0]][1] * dbu) for row in design["rows"])
    halo_x, halo_y = (round(float(value) * dbu) for value in values["MACRO_PLACE_HALO"])
    blocked = []
    for name, component in components.items():
        if component[1] and masters[component[0]]["class"] == "BLOCK":
            left, bottom, right, top = footprint(component, masters, dbu)
            blocked.append((left - halo_x, bottom - halo_y, right + halo_x, top + halo_y))
    # The flow fills the field's holes to SPARE_FIELD_REACH at the places that it gives the groups after global
    # placement, and legalization then moves a group by up to a micron, which the bound allows.
    bound = float(values["SPARE_FIELD_REACH"][0]) + 1.0
    pitch = round(float(values["SPARE_FIELD_PITCH"][0]) * dbu)
    def distances(centers):
        """The largest distance from a placeable point to the nearest of the centres, its point, the count of
        points, and the holes beyond the bound by square of the field's pitch."""
        worst = -1.0
        worst_point = None
        points = 0
        holes = defaultdict(lambda: [0, 0.0])
        step = dbu
        for y in range(y_min + step // 2, y_max, step):
            spans = [(box[0], box[2]) for box in blocked if box[1] <= y <= box[3]]
            row_distance = [(group_x, abs(y - group_y)) for group_x, group_y in centers]
            for x in range(x_min + step // 2, x_max, step):
                if any(left <= x <= right for left, right in spans):
                    continue
                points += 1
                nearest = min((abs(x - group_x) + dy for group_x, dy in row_distance), default=math.inf)
                if nearest > bound * dbu:
                    hole = holes[((x - x_min) // pitch, (y - y_min) // pitch)]
                    hole[0] += 1
                    hole[1] = max(hole[1], nearest)
                if nearest > worst:
                    worst = nearest
                    worst_point = (x, y)
        return worst, worst_point, points, holes

    used_any = any(used[name] for name in used)
    judged = placed_complete if used_any else complete
    what = "complete groups as placed" if used_any else "complete free groups"
    worst, worst_point, points, holes = distances(judged)
    if not points:
        raise Unparsed(f"{path}: no placeable point in the core")
    if worst == math.inf:
        faults.append(f"no {what[:-1]}, so {points} placeable points of the core have none within "
                      f"SPARE_FIELD_REACH and 1 um, {bound:g} um")
    else:
        figure = (f"largest distance from a placeable point of the core ({points} points on a 1 um grid) to the "
                  f"centre of the nearest of {len(judged)} {what}: {worst / dbu:.1f} um at "
                  f"{worst_point[0] / dbu:.1f}, {worst_point[1] / dbu:.1f} um")
        if worst / dbu > bound:
            print(f"{sum(hole[0] for hole in holes.values())} points farther than SPARE_FIELD_REACH from a complete "
                  f"group, in {len(holes)} squares of the field's pitch, the worst {min(len(holes), SHOWN)} by their lower left "
                  f"corner")
            print(f"{'x_um':>9}{'y_um':>9}{'points':>8}{'worst_um':>10}")
            for (column, row), (count, farthest) in sorted(holes.items(), key=lambda item: -item[1][1])[:SHOWN]:
                print(f"{(x_min + column * pitch) / dbu:>9.1f}{(y_min + row * pitch) / dbu:>9.1f}{count:>8}"
                      f"{farthest / dbu:>10.1f}")
            faults.append(f"{figure}, over SPARE_FIELD_REACH and 1 um, {bound:g} um")
        else:
            print(f"ok   spares: {figure}, within SPARE_FIELD_REACH and 1 um, {bound:g} um")

    if used_any:
        # A revision that took spares is judged on the plan as placed; what its free spares leave for a later
        # change is reported.
        free_worst, free_point, _, _ = distances(complete)
        if free_worst == math.inf:
            print("     no complete free group is left for a later change")
        else:
            print(f"     left for a later change: largest distance to the centre of the nearest of {len(complete)} "
                  f"complete free groups {free_worst / dbu:.1f} um at {free_point[0] / dbu:.1f}, "
                  f"{free_point[1] / dbu:.1f} um (not judged)")

    for fault in faults:
        print(f"FAIL spares: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unparsed, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL spare report: {error}")
        sys.exit(2)
