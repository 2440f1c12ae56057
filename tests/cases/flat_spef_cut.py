"""Write a copy of a block's SPEF without the parasitics of three nets of its core reset synchronizer, which
the flat timing must report as nets without parasitics. Usage: flat_spef_cut.py SPEF OUT"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
names = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.M))
cut = [number for number, name in names.items() if name.startswith("u_core_reset/")][:3]
if len(cut) < 3:
    sys.exit("FAIL fewer than three nets of u_core_reset in %s" % source)
count = 0
for number in cut:
    text, found = re.subn(r"^\*D_NET \*%s .*?^\*END\n" % number, "", text, flags=re.M | re.S)
    count += found
if count != 3:
    sys.exit("FAIL %d of three nets removed" % count)
open(target, "w").write(text)
print("removed the parasitics of %s" % " ".join(names[number] for number in cut))
