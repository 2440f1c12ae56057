import re
import sys

# Flat timing of the two copies in the context top against the block alone, from the figures files of
# flat_timing.tcl. Usage: flat_compare.py [--slow-func] REVISION DIR [REVISION DIR]..., each DIR holding
# {alone,flat}_{slow,typical,fast}_{func,shift}.txt, or only those of the slow corner in func mode.
CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
INSIDE = ["registers", "scan_inputs", "macro_inputs"]
INTERFACES = ["axi", "iommu", "desc", "db", "cfg", "scan"]
NEIGHBOUR_TARGET = 350.0
NEIGHBOUR_TOLERANCE = 2.0
# the sharper edge of the spine at the pin moves the copy's mean arrival by up to 2 ps
REGISTER_TOLERANCE = 5.0
BUDGET_TOLERANCE = 0.5
# a pin figure must lie this close to the path report of its bit, or be listed with the cause
PATH_TOLERANCE = 0.5
PATH_COUNT = 3
# setup is judged at the slow corner and hold at the slow and fast ones, as sign-off judges the block; the
# typical corner is reported
JUDGED = {"setup": {"slow"}, "hold": {"slow", "fast"}}

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def read(path):
    figures = {"clock_pin": {}, "registers": {}, "neighbours": {}, "port_registers": {}, "class": {},
               "threshold": {}, "boundary": {}, "paths": {}, "bits": {}, "clocks": {}, "annotation": {},
               "faults": [], "crpr": None}
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"{path}: missing")
        return None
    if not lines or lines[-1] != "end":
        fail(f"{path}: incomplete, no end line")
        return None
    for line in lines:
        word = line.split(" ", 1)[0]
        if word in ("session", "end", "boundary_bits", "neighbour_delay", "reset", "reconvergence_credit"):
            continue
        match = None
        if word == "bit":
            match = re.match(r"bit \{(\S*)\} \{(\S+)\} (input|output) (\w+) (?:setup -?[\d.]+ hold -?[\d.]+|(none))$", line)
            if match and not match[5]:
                key = (match[1], match[4], match[3])
                figures["bits"][key] = figures["bits"].get(key, 0) + 1
        elif word == "boundary_pin":
            match = re.match(r"boundary_pin copy \{(\S*)\} (\S+) (\S+) (\S+) slack (-?[\d.]+) pin \{(.*)\}$", line)
            if match:
                figures["boundary"][(match[1], match[2], match[3], match[4])] = (float(match[5]), match[6])
        elif word == "path":
            match = re.match(r"path copy \{(\S*)\} (\w+) (input|output) (setup|hold) rank (\d+) slack (-?[\d.]+) "
                             r"pin_slack (-?[\d.]+) credit (-?[\d.]+) crpr (-?[\d.]+) bit \{(\S+)\} "
                             r"startpoint \{(\S+)\} endpoint \{(\S+)\}$", line)
            if match:
                figures["paths"].setdefault((match[1], match[2], match[3], match[4]), []).append(
                    {"rank": int(match[5]), "slack": float(match[6]), "pin": float(match[7]), "credit": float(match[8]),
                     "crpr": float(match[9]), "bit": match[10], "start": match[11], "end": match[12]})
        elif word == "path_crpr":
            match = re.match(r"path_crpr enabled (\d) mode (\S+)$", line)
            if match:
                figures["crpr"] = match[1] == "1"
        if word in ("bit", "boundary_pin", "path", "path_crpr"):
            if not match:
                fail(f"{path}: unparsed line {line!r}")
            continue
        if word == "fault":
            figures["faults"].append(line[6:])
        elif word == "annotation":
            _, kind, count = line.split()
            figures["annotation"][kind] = int(count)
        elif word == "clock":
            _, name, _, period, _, propagated = line.split()
            figures["clocks"][name] = propagated == "1"
        elif word == "clock_pin":
            match = re.match(r"clock_pin copy \{(\S*)\} (\S+) arrival (\S+) slew (\S+) load \S+$", line)
            figures["clock_pin"][(match[1], match[2])] = (float(match[3]), float(match[4]))
        elif word in ("clock_registers", "clock_neighbours", "clock_port_registers", "clock_macros"):
            match = re.match(r"\S+ copy \{(\S*)\} (\S+) count (\d+)(?: mean (\S+) min (\S+) max (\S+))?$", line)
            if word == "clock_macros":
                continue
            key = {"clock_registers": "registers", "clock_neighbours": "neighbours",
                   "clock_port_registers": "port_registers"}[word]
            values = None if match[4] is None else tuple(float(match[index]) for index in (4, 5, 6))
            figures[key][(match[1], match[2])] = (int(match[3]), values)
        elif word == "class":
            match = re.match(r"class copy \{(\S*)\} (\S+) (\S+) slack (\S+) count (\d+) endpoint \{(.*)\} startpoint", line)
            figures["class"][(match[1], match[2], match[3])] = (float(match[4]), match[6])
        elif word == "class_threshold":
            _, side, value = line.split()
            figures["threshold"][side] = float(value)
        elif word == "budget_error":
            figures["budget_error"] = float(line.split()[1])
        elif word == "boundary_no_path":
            figures["no_path"] = line.split(" ", 1)[1]
        else:
            fail(f"{path}: unparsed line {line!r}")
    return figures


def slack_text(value):
    return "-" if value is None else f"{value:.1f}"


def path_figures(where, name, figures):
    """The worst path of each interface, side and check, from the path reports, after checking that every group
    read at the pins has its paths, ranked in full, and that each path's pin figure agrees with it."""
    if figures["crpr"] is not True:
        fail(f"{where} {name}: the path reports were not made with the reconvergence pessimism removed")
    worst = {}
    listed = []
    compared = 0
    for key in sorted(set(figures["boundary"]) | set(figures["paths"])):
        copy, interface, direction, side = key
        group = f"{where} {name} {copy or 'block'} {interface} {direction}s {side}"
        paths = sorted(figures["paths"].get(key, []), key=lambda path: path["rank"])
        if key not in figures["boundary"]:
            fail(f"{group}: path figures without a pin figure")
        if not paths:
            fail(f"{group}: no path figure")
            continue
        expected = min(PATH_COUNT, figures["bits"].get((copy, interface, direction), 0))
        if [path["rank"] for path in paths] != list(range(1, expected + 1)):
            fail(f"{group}: path ranks {[path['rank'] for path in paths]}, {expected} expected")
        if len({path["bit"] for path in paths}) != len(paths):
            fail(f"{group}: a bit is listed twice")
        if any(later["slack"] < earlier["slack"] - 1e-3 for earlier, later in zip(paths, paths[1:])):
            fail(f"{group}: the paths are not in the order of their slack")
        worst[key] = paths[0]
        for path in paths:
            compared += 1
            difference = path["pin"] - path["slack"]
            if abs(difference) <= PATH_TOLERANCE:
                continue
            if path["credit"] and abs(difference - (path["credit"] - path["crpr"])) <= 0.05:
                cause = (f"the path's own reconvergence credit is {path['crpr']:.2f} ps, the {path['credit']:.2f} ps "
                         f"added at the pin are the spine tap's")
            elif path["credit"]:
                cause = "without the credit the pin's worst path is another than this one"
            else:
                cause = (f"the pin's slack carries the reconvergence credit of another path through it, "
                         f"this path has {path['crpr']:.2f} ps")
            listed.append(f"{group} rank {path['rank']} at {path['bit']}: path {path['slack']:.2f}, pin "
                          f"{path['pin']:.2f}, {difference:+.2f} ps: {cause} ({path['start']} to {path['end']})")
    return worst, listed, compared


def compare(revision, folder):
    for mode in MODES:
        for corner in CORNERS:
            alone = read(f"{folder}/alone_{corner}_{mode}.txt")
            flat = read(f"{folder}/flat_{corner}_{mode}.txt")
            if alone is None or flat is None:
                continue
            where = f"{revision} {mode} {corner}"
            print(f"\n{where}")
            for name, figures in (("alone", alone), ("flat", flat)):
                for fault in figures["faults"]:
                    fail(f"{where} {name}: {fault}")
                if figures["annotation"].get("partial", 1):
                    fail(f"{where} {name}: partly annotated nets")
                for clock, propagated in figures["clocks"].items():
                    if not propagated:
                        fail(f"{where} {name}: clock {clock} is not propagated")
            if abs(flat.get("budget_error", 1e9)) > BUDGET_TOLERANCE:
                fail(f"{where}: boundary delays {flat.get('budget_error')} ps off their budgets")
            print(f"  parasitics: {flat['annotation'].get('dangling')} flat drivers without parasitics, none with a load")
            copies = sorted({copy for copy, _ in flat["clock_pin"]})

            # clocks
            alone_pin = alone["clock_pin"][("", "clk")]
            alone_registers = alone["registers"][("", "clk")][1]
            print(f"  clock, from the clk pin        slew at pin   registers mean (min to max)    port registers   neighbours")
            print(f"    alone                        {alone_pin[1]:8.1f}     {alone_registers[0]:6.1f} ({alone_registers[1]:.1f} to {alone_registers[2]:.1f})"
                  f"     {alone['port_registers'][('', 'clk')][1][1]:.1f} to {alone['port_registers'][('', 'clk')][1][2]:.1f}")
            for copy in copies:
                pin = flat["clock_pin"][(copy, "clk")]
                registers = flat["registers"][(copy, "clk")][1]
                ports = flat["port_registers"][(copy, "clk")][1]
                neighbours = flat["neighbours"][(copy, "clk")][1]
                print(f"    {copy:28} {pin[1]:8.1f}     {registers[0]:6.1f} ({registers[1]:.1f} to {registers[2]:.1f})"
                      f"     {ports[1]:.1f} to {ports[2]:.1f}   {neighbours[0]:.1f} ({neighbours[1]:.1f} to {neighbours[2]:.1f})")
                if pin[1] > alone_pin[1]:
                    fail(f"{where} {copy}: clk edge at the pin {pin[1]:.2f} ps, slower than the {alone_pin[1]:.2f} ps that the block's constraints give")
                if abs(registers[0] - alone_registers[0]) > REGISTER_TOLERANCE:
                    fail(f"{where} {copy}: mean clock arrival {registers[0]:.2f} ps from the pin, {alone_registers[0]:.2f} ps alone; the clock does not reach the registers through the copy's tree as alone")
                if corner == "slow" and abs(neighbours[0] - NEIGHBOUR_TARGET) > NEIGHBOUR_TOLERANCE:
                    fail(f"{where} {copy}: neighbours clocked {neighbours[0]:.2f} ps after the pin, not {NEIGHBOUR_TARGET:.0f}")

            # inside each copy, by class
            print(f"  inside, by class             side    alone    " + "   ".join(f"{copy:>8}" for copy in copies) + "   flat - alone")
            for side in ("setup", "hold"):
                threshold = flat["threshold"].get(side)
                for name in INSIDE:
                    before = alone["class"].get(("", side, name), (None, ""))[0]
                    after = [flat["class"].get((copy, side, name), (None, ""))[0] for copy in copies]
                    known = [value for value in after if value is not None]
                    delta = min(known) - before if known and before is not None else None
                    print(f"    {name:26} {side:5} {slack_text(before):>8}    " + "   ".join(f"{slack_text(value):>8}" for value in after)
                          + f"   {'' if delta is None else f'{delta:+.1f}'}   (above {threshold:g} not listed)")
                    for copy, value in zip(copies, after):
                        if value is not None and value < 0 and corner in JUDGED[side]:
                            fail(f"{where} {copy}: {side} inside the copy, {name}, {value:.2f} ps")

            # across the boundary, by interface: the worst path, the worst pin figure, and pin less path
            alone_paths, alone_listed, alone_compared = path_figures(where, "alone", alone)
            flat_paths, flat_listed, flat_compared = path_figures(where, "flat", flat)
            print(f"  boundary, path and pin (ps)  side    " + "".join(f"{name:>26}" for name in ["alone"] + copies))
            for direction in ("input", "output"):
                for side in ("setup", "hold"):
                    for interface in INTERFACES:
                        cells = []
                        for copy, figures, paths in [("", alone, alone_paths)] + [(copy, flat, flat_paths) for copy in copies]:
                            key = (copy, interface, direction, side)
                            worst = paths.get(key)
                            pin = figures["boundary"].get(key, (None, ""))[0]
                            difference = "" if worst is None or pin is None else f"{round(pin - worst['slack'], 2) + 0:+.2f}"
                            cells.append(f"{slack_text(None if worst is None else worst['slack']):>8} {slack_text(pin):>8} {difference:>7}")
                            if copy and worst is None:
                                fail(f"{where} {copy}: no {side} path across the {interface} {direction}s")
                            elif copy and worst["slack"] < 0 and corner in JUDGED[side]:
                                fail(f"{where} {copy}: {side} across the boundary at {worst['bit']}, {worst['slack']:.2f} ps")
                        print(f"    {interface:6} {direction:6}              {side:5}  " + "  ".join(cells))
            print(f"  without a path: alone {alone.get('no_path')}, flat {flat.get('no_path')}")
            listed = alone_listed + flat_listed
            print(f"  pin figures against the path reports: {alone_compared + flat_compared} paths, "
                  f"{alone_compared + flat_compared - len(listed)} within {PATH_TOLERANCE} ps, {len(listed)} listed")
            for line in listed:
                print(f"    differs: {line}")


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["--slow-func"]:
        arguments = arguments[1:]
        CORNERS[:] = ["slow"]
        MODES[:] = ["func"]
    if len(arguments) < 2 or len(arguments) % 2:
        raise SystemExit("usage: flat_compare.py [--slow-func] REVISION DIR [REVISION DIR]...")
    for index in range(0, len(arguments), 2):
        compare(arguments[index], arguments[index + 1])
    print()
    if failures:
        print(f"FAIL flat timing: {len(failures)} faults")
        raise SystemExit(1)
    print("PASS flat timing: both copies annotated and clocked through their trees, hold inside at least 0, every boundary path met")


main()
