#!/usr/bin/env python3
"""Margins on a timing model as written, for a top that reads it. A model that has them already is refused.

usage: model_margin.py MODEL [OUTPUT]   (in place without OUTPUT)
"""

import re
import sys

MARKER = "model_margin.py:"

# The early clock-to-output arcs are read at the lumped load of the model's pin and the top's net, where flat
# timing sees the routed net behind the output buffer. They came out up to 3.0 ps late at SS (1.9 TT, 1.4 FF)
# against flat timing on release 1.2's layout, and up to 5.1 ps late at SS on release 2.0's (cfg_out_data[30]),
# which reads hold at the top's registers too well. They are written 6 ps earlier.
EARLY_OUTPUT_MARGIN = 6.0

# The top bounds the release of each reset from its pin with the clock latency ignored, while the model's
# setup arc counts from the clock edge at the internal registers. The clock's maximum tree delay is added, so
# that the arc stands for the reset's own path.
RESETS = {"rst_n": "clk", "ref_rst_n": "ref_clk"}


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("FAIL model_margin: unbalanced group at offset %d" % start)


def groups(text, pattern):
    for match in re.finditer(pattern, text):
        yield match, block_end(text, match.start())


def attribute(text, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, text)
    return match.group(1).strip() if match else None


def templates(text):
    found = {}
    for match, end in groups(text, r"lu_table_template\((\w+)\)\s*\{"):
        body = text[match.end():end]
        found[match.group(1)] = re.findall(r"index_1\(\"([^\"]*)\"\)", body)
    return found


TABLE = re.compile(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{\s*values\(((?:\s*\"[^\"]*\"\s*,?\s*\\?)+)\);")


def number(value):
    text = "%.4f" % value
    text = text.rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def rewrite_tables(body, names, change):
    """Apply change(row, column, value) to the value tables named in names."""
    count = 0

    def replace(match):
        nonlocal count
        if match.group(1) not in names:
            return match.group(0)
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", match.group(3))]
        rows = [[change(match.group(2), row, column, value) for column, value in enumerate(values)]
                for row, values in enumerate(rows)]
        count += 1
        lines = ",\\\n ".join("\"%s\"" % ",".join(number(value) for value in values) for values in rows)
        return "%s(%s) {\n values(%s);" % (match.group(1), match.group(2), lines)

    return TABLE.sub(replace, body), count


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: model_margin.py MODEL [OUTPUT]")
    source = sys.argv[1]
    target = sys.argv[-1]
    text = open(source).read()
    if MARKER in text:
        sys.exit("FAIL model_margin: %s already carries its margins" % source)
    cell = re.search(r"\bcell\s*\(\s*\"?\w+\"?\s*\)\s*\{", text)
    if not cell:
        sys.exit("FAIL model_margin: no cell in %s" % source)
    index_1 = templates(text)

    # maximum clock tree delay of each clock pin, by clock slew
    tree = {}
    for match, end in groups(text, r"\bpin\(\"([^\"]+)\"\)\s*\{"):
        body = text[match.end():end]
        for timing, timing_end in groups(body, r"\btiming\(\)\s*\{"):
            if attribute(body[timing.end():timing_end], "timing_type") == "max_clock_tree_path":
                table = TABLE.search(body[timing.end():timing_end])
                if table and table.group(1) == "cell_rise":
                    tree[match.group(1)] = (index_1[table.group(2)],
                                            [float(value) for value in re.findall(r"[-\d.e]+", table.group(3))])

    # arcs of each pin
    pieces = []
    last = 0
    early_arcs = 0
    resets = {}
    for match, end in groups(text, r"\bpin\(\"([^\"]+)\"\)\s*\{"):
        pin = match.group(1)
        body = text[match.start():end]
        new_body = []
        position = 0
        for timing, timing_end in groups(body, r"\btiming\(\)\s*\{"):
            group = body[timing.start():timing_end]
            timing_type = attribute(group, "timing_type")
            if timing_type == "rising_edge" and attribute(group, "sdf_cond") is not None:
                group, count = rewrite_tables(group, ("cell_rise", "cell_fall"),
                                              lambda template, row, column, value: value - EARLY_OUTPUT_MARGIN)
                early_arcs += count
            elif pin in RESETS and timing_type == "setup_rising":
                clock = RESETS[pin]
                if attribute(group, "related_pin") != clock or clock not in tree:
                    sys.exit("FAIL model_margin: %s has no setup arc on %s with a clock tree delay" % (pin, clock))
                slews, delays = tree[clock]

                def add_tree(template, row, column, value):
                    if index_1[template] != slews:
                        sys.exit("FAIL model_margin: %s and the tree of %s differ in clock slews" % (pin, clock))
                    return value + delays[row]

                group, count = rewrite_tables(group, ("rise_constraint", "fall_constraint"), add_tree)
                resets[pin] = resets.get(pin, 0) + count
            new_body.append(body[position:timing.start()])
            new_body.append(group)
            position = timing_end
        new_body.append(body[position:])
        pieces.append(text[last:match.start()])
        pieces.append("".join(new_body))
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)

    missing = [pin for pin in RESETS if not resets.get(pin)]
    if not early_arcs or missing:
        sys.exit("FAIL model_margin: %d early clock-to-output arcs, no reset arc on %s" % (
            early_arcs, " ".join(missing) or "-"))
    note = "  /* %s early clock-to-output arcs %g ps earlier; setup of %s with the maximum clock tree delay of %s */\n" % (
        MARKER, EARLY_OUTPUT_MARGIN, ", ".join(RESETS), ", ".join(RESETS.values()))
    library = re.search(r"library\s*\([^)]*\)\s*\{\n", text)
    text = text[:library.end()] + note + text[library.end():]
    open(target, "w").write(text)
    print("model_margin: %s, %d early clock-to-output tables %g ps earlier, reset setup tables %s" % (
        target, early_arcs, EARLY_OUTPUT_MARGIN, ", ".join("%s %d" % item for item in sorted(resets.items()))))


if __name__ == "__main__":
    main()
