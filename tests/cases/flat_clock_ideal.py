"""Write a copy of the context's constraints that leaves the clocks ideal, so that no copy is clocked through
its tree. Usage: flat_clock_ideal.py SDC OUT"""

import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()
kept = [line for line in lines if not line.startswith("set_propagated_clock")]
if len(kept) != len(lines) - 1:
    sys.exit("FAIL no single set_propagated_clock line in %s" % source)
open(target, "w").write("\n".join(kept) + "\n")
