#!/usr/bin/env python3
"""Reads back the hand-off views of one revision: abstract, timing models and netlist.

usage: views_check.py HANDOFF_FOLDER DESIGN
"""

import re
import sys

CORNERS = ["fast", "typical", "slow"]
SUPPLIES = {"VDD", "VSS"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(stream, position):
    # a group's body up to its closing brace: attributes and subgroups in order
    attributes = {}
    groups = []
    while position < len(stream):
        token = stream[position]
        if token == "}":
            return attributes, groups, position + 1
        name = token
        position += 1
        if stream[position] == ":":
            value = []
            position += 1
            while stream[position] != ";":
                value.append(stream[position])
                position += 1
            attributes[name] = " ".join(value).strip('"')
            position += 1
        elif stream[position] == "(":
            arguments = []
            position += 1
            while stream[position] != ")":
                if stream[position] != ",":
                    arguments.append(stream[position].strip('"'))
                position += 1
            position += 1
            if position < len(stream) and stream[position] == "{":
                body_attributes, body_groups, position = parse_group(stream, position + 1)
                groups.append((name, arguments, body_attributes, body_groups))
            else:
                attributes.setdefault(name, []).append(arguments)
                if position < len(stream) and stream[position] == ";":
                    position += 1
        else:
            raise ValueError(f"unparsed Liberty token {name!r} before {stream[position]!r}")
    raise ValueError("Liberty file ends inside a group")


def read_liberty(path):
    stream = tokens(open(path).read())
    if stream[0] != "library" or stream[1] != "(":
        raise ValueError(f"{path}: no library group")
    attributes, groups, end = parse_group(stream, 5)
    if end != len(stream):
        raise ValueError(f"{path}: text after the library group")
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, not one")
    pins = {}

    def collect(group_list):
        for name, arguments, body_attributes, body_groups in group_list:
            if name == "pin":
                arcs = []
                for arc_name, _, arc_attributes, arc_groups in body_groups:
                    if arc_name != "timing":
                        continue
                    tables = {}
                    for table_name, _, table_attributes, _ in arc_groups:
                        values = table_attributes.get("values")
                        if values is None:
                            raise ValueError(f"{path}: pin {arguments[0]}: table {table_name} has no values")
                        numbers = [float(number) for row in values[0] for number in row.split(",")]
                        tables[table_name] = numbers
                    arcs.append((arc_attributes, tables))
                pins[arguments[0]] = (body_attributes.get("direction"), arcs)
            elif name == "bus":
                collect(body_groups)

    collect(cells[0][3])
    return cells[0][1][0], pins


def read_lef(path):
    pins = {}
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
            pins[name] = None
        elif name and words[:1] == ["DIRECTION"]:
            pins[name] = words[1].lower()
        elif words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return pins


def read_ports(path, design):
    # the module's declarations up to its first instance
    ports = {}
    inside = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:2] == ["module", design]:
            inside = True
            continue
        if not inside:
            continue
        if words[:1] in (["wire"], ["endmodule"]) or (words and words[0] not in ("input", "output", "inout")
                                                      and not line.startswith(" ")):
            break
        if words[:1] in (["input"], ["output"], ["inout"]):
            direction = words[0]
            if words[1].startswith("["):
                high, low = (int(bound) for bound in words[1][1:-1].split(":"))
                step = 1 if high >= low else -1
                for bit in range(low, high + step, step):
                    ports[f"{words[2]}[{bit}]"] = direction
            else:
                ports[words[1]] = direction
    if not ports:
        raise ValueError(f"{path}: module {design} has no ports")
    return ports


def ranges(names):
    # bus bits joined into ranges
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    words = []
    for base, bits in sorted(buses.items()):
        if bits == [None]:
            words.append(base)
            continue
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            words.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
            if bit is not None:
                start = previous = bit
    return ", ".join(words) or "none"


def corner_value(arcs, timing_type, early):
    # clock-to-output or clock tree delay at the smallest transition and load
    values = []
    for attributes, tables in arcs:
        if attributes.get("timing_type") != timing_type:
            continue
        if timing_type == "rising_edge" and ("sdf_cond" in attributes) != early:
            continue
        for table in ("cell_rise", "cell_fall"):
            if table in tables:
                values.append(tables[table][0])
    return max(values) if values else None


def main():
    folder, design = sys.argv[1], sys.argv[2]
    failures = []
    lef = read_lef(f"{folder}/{design}.lef")
    ports = read_ports(f"{folder}/{design}.v", design)
    libraries = {}
    for corner in CORNERS:
        cell, pins = read_liberty(f"{folder}/{design}_{corner}.lib")
        if cell != design:
            failures.append(f"{corner} model: cell {cell}, not {design}")
        libraries[corner] = pins

    # pins and directions
    signal_pins = {name: direction for name, direction in lef.items() if name not in SUPPLIES}
    if set(lef) - set(signal_pins) != SUPPLIES:
        failures.append(f"abstract: supply pins {sorted(set(lef) - set(signal_pins))}, not {sorted(SUPPLIES)}")
    for name in sorted(set(signal_pins) ^ set(ports)):
        failures.append(f"pin {name} only in the {'abstract' if name in signal_pins else 'netlist'}")
    for name in sorted(set(signal_pins) & set(ports)):
        if signal_pins[name] != ports[name]:
            failures.append(f"pin {name}: {signal_pins[name]} in the abstract, {ports[name]} in the netlist")
    for corner, pins in libraries.items():
        model_pins = {name: direction for name, (direction, _) in pins.items()}
        for name in sorted(set(model_pins) ^ set(ports)):
            failures.append(f"{corner} model: pin {name} only in the {'model' if name in model_pins else 'netlist'}")
        for name in sorted(set(model_pins) & set(ports)):
            if model_pins[name] != ports[name]:
                failures.append(f"{corner} model: pin {name} is {model_pins[name]}, {ports[name]} in the netlist")

    # the same arcs at every corner
    arc_sets = {}
    for corner, pins in libraries.items():
        arc_sets[corner] = {(name, attributes.get("related_pin"), attributes.get("timing_type"), "sdf_cond" in attributes)
                            for name, (_, arcs) in pins.items() for attributes, _ in arcs}
    for corner in CORNERS[:-1]:
        for arc in sorted(arc_sets[corner] ^ arc_sets["slow"], key=str)[:20]:
            failures.append(f"arc {arc} not in both the {corner} and the slow model")

    # clock-to-output and clock tree delays in corner order
    outputs = sorted(name for name, direction in ports.items() if direction == "output")
    timed = 0
    print(f"{'output or clock':32} {'delay':14} {'fast':>9} {'typical':>9} {'slow':>9}")
    rows = [(name, "rising_edge", early) for name in outputs for early in (True, False)]
    rows += [(name, kind, None) for name in sorted(ports) if libraries["slow"].get(name, (None, []))[0] == "input"
             for kind in ("min_clock_tree_path", "max_clock_tree_path")]
    for name, kind, early in rows:
        values = [corner_value(libraries[corner].get(name, (None, []))[1], kind, early) for corner in CORNERS]
        if all(value is None for value in values):
            continue
        label = {True: "early", False: "late"}.get(early, kind.split("_")[0] + " tree")
        if any(value is None for value in values):
            failures.append(f"{name} {label}: missing at {CORNERS[values.index(None)]}")
            continue
        timed += 1
        if kind != "rising_edge" or name in ("desc_valid", "m_axi_arvalid", "iommu_req_valid", "db_valid", "cfg_out_valid"):
            print(f"{name:32} {label:14} " + " ".join(f"{value:9.1f}" for value in values))
        if not values[0] < values[1] < values[2]:
            failures.append(f"{name} {label}: fast {values[0]:.1f}, typical {values[1]:.1f}, slow {values[2]:.1f} ps "
                            "are not in corner order")
    undriven = [name for name in outputs if corner_value(libraries["slow"][name][1], "rising_edge", False) is None]
    unchecked = [name for name, direction in ports.items() if direction == "input"
                 and not any(attributes.get("timing_type") == "setup_rising" for attributes, _ in libraries["slow"][name][1])]
    print(f"{len(signal_pins)} signal pins in the abstract, netlist and models; {timed} delays compared")
    print(f"outputs without a clock arc: {ranges(undriven)}")
    print(f"inputs without a setup arc: {ranges(unchecked)}")
    if timed == 0:
        failures.append("no delay compared")

    for failure in failures[:50]:
        print("FAIL", failure)
    if failures:
        print(f"VIEWS FAIL ({len(failures)} findings)")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
