# bad input for the spare report: the cells of the hit region's spare groups removed from COMPONENTS and from
# every net, and the nets left without a connection removed with them
import re
import sys

REGION = "hit"

text = open(sys.argv[1]).read()
prefix = f"spare_{REGION}_"
removed = {"COMPONENTS": 0, "NETS": 0}


def section(name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}\n", start)
    if start < 0 or end < 0:
        sys.exit(f"{sys.argv[1]}: no {name} section")
    return start + 1, end + 1


def component(match):
    if not match.group(1).startswith(prefix):
        return match.group()
    removed["COMPONENTS"] += 1
    return ""


def net(match):
    statement = match.group()
    if prefix not in statement:
        return statement
    statement = re.sub(rf"\( {prefix}\d+_\S+ \S+ \) ?", "", statement)
    if not re.search(r"\(\s*\S+\s+\S+\s*\)", statement.split("+", 1)[0]):
        removed["NETS"] += 1
        return ""
    return statement


for name, edit in (("COMPONENTS", component), ("NETS", net)):
    start, end = section(name)
    body = re.sub(r"^ *- (\S+)[^;]*;\n", edit, text[start:end], flags=re.M)
    body = re.sub(rf"^{name} (\d+) ;", lambda match: f"{name} {int(match.group(1)) - removed[name]} ;", body, count=1)
    text = text[:start] + body + text[end:]
if not removed["COMPONENTS"]:
    sys.exit(f"{sys.argv[1]}: no spare cell of region {REGION}")
open(sys.argv[2], "w").write(text)
print(f"{removed['COMPONENTS']} cells and {removed['NETS']} nets of region {REGION} removed")
