import re
import sys

# Worst hold slack of each endpoint class in the sign-off's timing tables of the fast corner, against the
# margin that the flow repaired the class to. Usage: hold_landing.py SETTINGS TABLE...
CLASSES = ["input_ports", "scan_inputs", "macro_inputs", "registers", "output_ports"]


def classify(port_end, endpoint, startpoint, macro_pins):
    if port_end == "1":
        return "output_ports"
    if endpoint in macro_pins:
        return "macro_inputs"
    if endpoint.endswith("/SI"):
        return "scan_inputs"
    if "/" not in startpoint:
        return "input_ports"
    return "registers"


def main():
    settings = open(sys.argv[1]).read()
    values = {}
    for name in ("HOLD_SLACK_MARGIN", "HOLD_MACRO_EXTRA_MARGIN"):
        found = re.search(r"^set ::env\(" + name + r"\) (\S+)$", settings, re.M)
        if not found:
            raise SystemExit(f"FAIL {sys.argv[1]}: no setting {name}")
        values[name] = float(found.group(1))
    margins = {name: values["HOLD_SLACK_MARGIN"] for name in CLASSES}
    margins["macro_inputs"] += values["HOLD_MACRO_EXTRA_MARGIN"]
    if len(sys.argv) < 3:
        raise SystemExit("usage: hold_landing.py SETTINGS TABLE...")
    print("hold at the fast corner in the sign-off's timing, by class, against the flow's margin")
    for table in sys.argv[2:]:
        macro_pins = set()
        slacks = []
        with open(table) as lines:
            for line in lines:
                words = line.rstrip("\n").split("\t")
                if words[0] == "macro_pin":
                    macro_pins.add(words[1])
                elif words[0] == "slack" and words[1] == "min" and words[2] in ("hold", "output hold"):
                    if len(words) != 7:
                        raise SystemExit(f"FAIL {table}: unparsed slack line {line.strip()!r}")
                    slacks.append((words[3], float(words[4]) * 1000.0, words[5], words[6]))
        if not slacks or not macro_pins:
            raise SystemExit(f"FAIL {table}: no hold slacks or no macro pins")
        worst = {}
        count = {}
        for port_end, slack, endpoint, startpoint in slacks:
            name = classify(port_end, endpoint, startpoint, macro_pins)
            count[name] = count.get(name, 0) + 1
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, endpoint)
        print(f"\n{table}")
        print(f"{'class':14} {'endpoints':>10} {'margin ps':>10} {'worst ps':>9} {'above margin':>13}  worst endpoint")
        for name in CLASSES:
            if name not in worst:
                print(f"{name:14} {0:10d} {margins[name]:10.1f} {'-':>9} {'-':>13}")
                continue
            slack, endpoint = worst[name]
            print(f"{name:14} {count[name]:10d} {margins[name]:10.1f} {slack:9.1f} {slack - margins[name]:+13.1f}  {endpoint}")


main()
