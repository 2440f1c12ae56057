"""Write a copy of a flat session's figures without the path reports of the first copy's desc inputs, whose
boundary figures the comparison must then find missing. Usage: flat_paths_missing.py FIGURES OUT"""

import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()
kept = [line for line in lines if not line.startswith("path copy {u_port0} desc input ")]
if len(kept) == len(lines):
    sys.exit("FAIL no path report of the desc inputs of u_port0 in %s" % source)
open(target, "w").write("\n".join(kept) + "\n")
print("removed %d path lines" % (len(lines) - len(kept)))
