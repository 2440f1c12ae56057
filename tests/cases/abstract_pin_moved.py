# bad input for the abstract compare: the descriptor link's desc_valid pin moved three M4 tracks (0.144 um) north
import re
import sys

text = open(sys.argv[1]).read()
pin = re.search(r"^  PIN desc_valid\n.*?^  END desc_valid\n", text, re.S | re.M)
if not pin:
    sys.exit("no pin desc_valid found")
rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group())
if not rect:
    sys.exit("pin desc_valid has no RECT")
x1, y1, x2, y2 = (float(value) for value in rect.groups())
moved = f"RECT  {x1:g} {y1 + 0.144:.3f} {x2:g} {y2 + 0.144:.3f} ;"
start = pin.start() + rect.start()
text = text[:start] + moved + text[pin.start() + rect.end():]
open(sys.argv[2], "w").write(text)
