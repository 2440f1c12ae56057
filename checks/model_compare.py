#!/usr/bin/env python3
"""Boundary slacks of the timing models against flat timing, model minus flat, each bit and side.

usage: model_compare.py LABEL FLAT_FIGURES MODEL_FIGURES [LABEL FLAT_FIGURES MODEL_FIGURES ...]
"""

import re
import sys

OPTIMISM_LIMIT = 1.0
PESSIMISM_LISTED = 5.0

SESSION = re.compile(r"^session (flat|model) corner (\w+) mode (\w+) (.*)$")
BIT = re.compile(r"^bit \{(\S*)\} \{(\S+)\} (input|output) (\w+) (?:setup (-?[\d.]+) hold (-?[\d.]+)|none)$")
RESET = re.compile(r"^reset copy \{(\S+)\} (\w+) setup (-?[\d.]+)$")
KNOWN = {"annotation", "clock", "clock_pin", "clock_registers", "clock_macros", "boundary_bits",
         "clock_neighbours", "budget_error", "class", "class_threshold", "boundary_pin", "boundary_no_path",
         "clock_port_registers", "neighbour_delay", "neighbour_delays", "reconvergence_credit", "path_crpr", "path"}


def read_figures(path, session, failures):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.append("%s: cannot be read (%s)" % (path, error.strerror))
        return None
    header = SESSION.match(lines[0]) if lines else None
    if not header or header.group(1) != session or lines[-1] != "end":
        failures.append("%s: no complete %s session" % (path, session))
        return None
    model = re.search(r"\bmodel (\S+)", header.group(4))
    figures = {"corner": header.group(2), "bits": {}, "resets": {}, "model": model.group(1) if model else None}
    if header.group(3) != "func":
        failures.append("%s: mode %s, where the models stand for func alone" % (path, header.group(3)))
    for line in lines[1:-1]:
        word = line.split(" ", 1)[0]
        bit = BIT.match(line)
        reset = RESET.match(line)
        if bit:
            copy, pin, direction, interface, setup, hold = bit.groups()
            slacks = None if setup is None else {"setup": float(setup), "hold": float(hold)}
            figures["bits"][(copy, pin)] = (direction, interface, slacks)
        elif reset:
            figures["resets"][reset.group(1, 2)] = float(reset.group(3))
        elif word == "fault":
            failures.append("%s: %s" % (path, line))
        elif word not in KNOWN:
            failures.append("%s: unparsed line {%s}" % (path, line))
    if not figures["bits"]:
        failures.append("%s: no boundary bits" % path)
    return figures


def model_margin(path):
    """The margin that flow/model_margin.py wrote into a model, or None."""
    try:
        with open(path) as model:
            head = [next(model, "") for _ in range(10)]
    except (OSError, TypeError):
        return None
    for line in head:
        match = re.search(r"model_margin\.py: (early clock-to-output arcs [\d.]+ ps earlier)", line)
        if match:
            return match.group(1)
    return None


def cause(direction, side, margin):
    if direction == "input" and side == "hold":
        return ("as traced at desc_credit_valid and iommu_rsp_valid, the model's hold table stands a constant above the "
                "block's own worst path at every slew, while the arrivals at the pins, the library hold and the "
                "reconvergence credit agree with flat timing")
    if direction == "input":
        return "not traced"
    load = "the model's arcs read at the lumped load of its pin and the top's net"
    if side == "hold" and margin:
        return "%s, and %s" % (margin, load)
    return load


def compare(label, flat, model, failures, report):
    if flat["corner"] != model["corner"]:
        failures.append("%s: flat corner %s against model corner %s" % (label, flat["corner"], model["corner"]))
        return
    for key in sorted(set(flat["bits"]) - set(model["bits"])):
        failures.append("%s: %s/%s has no line in the model session" % ((label,) + key))
    for key in sorted(set(model["bits"]) - set(flat["bits"])):
        failures.append("%s: %s/%s has no line in the flat session" % ((label,) + key))

    # each side of each bit, by interface
    differences = {}
    without_path = 0
    optimistic = []
    for key in sorted(set(flat["bits"]) & set(model["bits"])):
        direction, interface, flat_slacks = flat["bits"][key]
        model_slacks = model["bits"][key][2]
        name = "%s/%s" % key
        if flat_slacks is None and model_slacks is None:
            without_path += 1
            continue
        if flat_slacks is None or model_slacks is None:
            failures.append("%s: %s %s has a path only %s" % (
                label, name, direction, "in the model" if flat_slacks is None else "in flat timing"))
            continue
        for side in ("setup", "hold"):
            difference = model_slacks[side] - flat_slacks[side]
            differences.setdefault((interface, direction, side), []).append(
                (difference, name, flat_slacks[side], model_slacks[side]))
            if difference > OPTIMISM_LIMIT:
                optimistic.append((difference, interface, direction, side, name))

    report.append("%s: %d bits without a path in both, %d compared" % (
        label, without_path, sum(len(values) for values in differences.values()) // 2))
    for (interface, direction, side), values in sorted(differences.items()):
        high = max(values)
        low = min(values)
        report.append("%s %-5s %-6s %-5s worst optimism %7.2f at %s (flat %.2f, model %.2f), "
                      "worst pessimism %7.2f at %s" % (label, interface, direction, side, high[0], high[1],
                                                       high[2], high[3], -low[0], low[1]))

    # resets, where the flat session has them
    for key, slack in sorted(model["resets"].items()):
        name = "%s/%s" % key
        if key not in flat["resets"]:
            report.append("%s reset %s setup %.2f in the model, no flat figure to compare" % (label, name, slack))
            continue
        difference = slack - flat["resets"][key]
        report.append("%s reset %s setup optimism %.2f (flat %.2f, model %.2f)" % (
            label, name, difference, flat["resets"][key], slack))
        if difference > OPTIMISM_LIMIT:
            failures.append("%s: reset %s reads %.2f ps more optimistic than flat timing" % (label, name, difference))
        elif difference < -PESSIMISM_LISTED:
            report.append("%s pessimism reset %s: %.2f: the clock's maximum tree delay in the reset arc" % (
                label, name, -difference))

    # optimism beyond the tolerance: the worst of each interface, then the count
    worst = {}
    for difference, interface, direction, side, name in optimistic:
        key = (interface, direction, side)
        if key not in worst or difference > worst[key][0]:
            worst[key] = (difference, name)
    for (interface, direction, side), (difference, name) in sorted(worst.items()):
        failures.append("%s: %s %s %s at %s reads %.2f ps more optimistic than flat timing" % (
            label, interface, direction, side, name, difference))
    if optimistic:
        failures.append("%s: %d bit sides read more than %g ps more optimistic than flat timing" % (
            label, len(optimistic), OPTIMISM_LIMIT))

    # pessimism worth a cause
    margin = model_margin(model["model"])
    if not margin:
        failures.append("%s: %s carries no margins of flow/model_margin.py, so its reset arcs count the clock "
                        "latency inside as slack" % (label, model["model"]))
    for (interface, direction, side), values in sorted(differences.items()):
        low = min(values)
        count = sum(1 for value in values if value[0] < -PESSIMISM_LISTED)
        if count:
            report.append("%s pessimism %s %s %s: %d bits above %g ps, worst %.2f at %s: %s" % (
                label, interface, direction, side, count, PESSIMISM_LISTED, -low[0], low[1],
                cause(direction, side, margin)))


def main():
    arguments = sys.argv[1:]
    if not arguments or len(arguments) % 3:
        sys.exit("usage: model_compare.py LABEL FLAT MODEL [LABEL FLAT MODEL ...]")
    failures = []
    report = []
    for index in range(0, len(arguments), 3):
        label, flat_path, model_path = arguments[index:index + 3]
        before = len(failures)
        flat = read_figures(flat_path, "flat", failures)
        model = read_figures(model_path, "model", failures)
        if flat and model and len(failures) == before:
            compare(label, flat, model, failures, report)
    for line in report:
        print(line)
    for line in failures:
        print("FAIL " + line)
    if failures:
        sys.exit(1)
    print("ok   models: no port reads more than %g ps more optimistic than flat timing, in %d comparisons" % (
        OPTIMISM_LIMIT, len(arguments) // 3))


if __name__ == "__main__":
    main()
