# bad input for the spare report: the first gate input on the first spare tie net taken off that net, so that it
# hangs on no net
import re
import sys

text = open(sys.argv[1]).read()
nets = text.find("\nNETS ")
if nets < 0:
    sys.exit(f"{sys.argv[1]}: no NETS section")
tie = re.compile(r"^\s*- (spare_[A-Za-z0-9]+_\d+)_tie_lo\b[^;]*;", re.M).search(text, nets)
if not tie:
    sys.exit(f"{sys.argv[1]}: no spare tie net")
for connection in re.finditer(r"\( (spare_\S+) (\S+) \)", tie.group()):
    inst, pin = connection.groups()
    if inst != f"{tie.group(1)}_tie" and pin != "D":
        break
else:
    sys.exit(f"{sys.argv[1]}: tie net {tie.group(1)}_tie_lo holds no gate input")
start = tie.start() + connection.start()
end = tie.start() + connection.end()
open(sys.argv[2], "w").write(text[:start] + text[end:].lstrip(" "))
print(f"{inst} {pin} taken off {tie.group(1)}_tie_lo")
