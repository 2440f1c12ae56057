# bad input for the model comparison: a copy of a timing model with every hold constraint 5 ps lower
# usage: model_hold_optimistic.py MODEL OUTPUT

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from model_margin import attribute, groups, rewrite_tables  # noqa: E402

LOWERED = 5.0


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: model_hold_optimistic.py MODEL OUTPUT")
    text = open(sys.argv[1]).read()
    pieces = []
    last = 0
    tables = 0
    for timing, end in groups(text, r"\btiming\(\)\s*\{"):
        group = text[timing.start():end]
        if attribute(group, "timing_type") in ("hold_rising", "hold_falling"):
            group, count = rewrite_tables(group, ("rise_constraint", "fall_constraint"),
                                          lambda template, row, column, value: value - LOWERED)
            tables += count
        pieces.append(text[last:timing.start()])
        pieces.append(group)
        last = end
    pieces.append(text[last:])
    if not tables:
        sys.exit("FAIL model_hold_optimistic: no hold table in %s" % sys.argv[1])
    open(sys.argv[2], "w").write("".join(pieces))
    print("model_hold_optimistic: %s, %d hold tables %g ps lower" % (sys.argv[2], tables, LOWERED))


if __name__ == "__main__":
    main()
