"""Write a copy of a flat session's figures in which the worst hold path of the first copy's scan inputs has
lost its pin figure, a line the comparison must refuse. Usage: flat_paths_unparsed.py FIGURES OUT"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r"^(path copy \{u_port0\} scan input hold rank 1 .*?) pin_slack \S+", r"\1", text, flags=re.M)
if count != 1:
    sys.exit("FAIL %d worst hold paths of the scan inputs of u_port0 in %s" % (count, source))
open(target, "w").write(text)
