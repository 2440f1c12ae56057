# bad input for the model comparison: a copy of a timing model as write_timing_model gives it when the clock
# port's driving cell is counted into every arc, 25 ps on ASAP7: clock-to-output arcs 25 ps later, setup checks
# 25 ps smaller and hold checks 25 ps larger. The layout tool's own writer leaves the driving cells out, so this
# stands in for such a model.
# usage: model_driving_cells.py MODEL OUTPUT

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from model_margin import attribute, groups, rewrite_tables  # noqa: E402

DRIVING_CELL = 25.0
SHIFTS = {"rising_edge": ("cell_rise", "cell_fall", DRIVING_CELL),
          "setup_rising": ("rise_constraint", "fall_constraint", -DRIVING_CELL),
          "hold_rising": ("rise_constraint", "fall_constraint", DRIVING_CELL)}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: model_driving_cells.py MODEL OUTPUT")
    text = open(sys.argv[1]).read()
    pieces = []
    last = 0
    tables = dict.fromkeys(SHIFTS, 0)
    for timing, end in groups(text, r"\btiming\(\)\s*\{"):
        group = text[timing.start():end]
        kind = attribute(group, "timing_type")
        if kind in SHIFTS and attribute(group, "related_pin") == "clk":
            rise, fall, shift = SHIFTS[kind]
            group, count = rewrite_tables(group, (rise, fall), lambda template, row, column, value: value + shift)
            tables[kind] += count
        pieces.append(text[last:timing.start()])
        pieces.append(group)
        last = end
    pieces.append(text[last:])
    if not all(tables.values()):
        sys.exit("FAIL model_driving_cells: no tables of %s in %s"
                 % (", ".join(kind for kind, count in tables.items() if not count), sys.argv[1]))
    open(sys.argv[2], "w").write("".join(pieces))
    print("model_driving_cells: %s, %s" % (sys.argv[2], ", ".join("%d %s tables" % (count, kind)
                                                                  for kind, count in tables.items())))


if __name__ == "__main__":
    main()
