import math
import re
import sys

# The budgets count from the register nearest the mean clock arrival, midway between early and late. Registers
# with the same midway arrival can differ by about 1.5 ps in their early or late arrival alone, so a slack may
# move by that much when another timer picks another register of the same midway arrival.
REFERENCE_TOLERANCE_PS = 0.5
SLACK_TOLERANCE_PS = 2.0


def fail(text):
    print(f"FAIL {text}")
    return 1


def read_figures(path):
    figures = {"clocks": [], "means": {}, "arrivals": {}, "slacks": {}}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if words[:1] == ["clock"]:
                figures["clocks"].append(" ".join(words[1:]))
            elif words[:1] == ["mean"] and len(words) == 3:
                figures["means"][words[1]] = float(words[2])
            elif words[:1] == ["arrival"] and len(words) == 4:
                figures["arrivals"][(words[1], words[2])] = float(words[3])
            elif words[:1] == ["slack"] and len(words) == 5:
                figures["slacks"][words[1]] = (words[2], float(words[3]), float(words[4]))
            else:
                raise SystemExit(f"FAIL {path}:{number}: unparsed line {line.strip()!r}")
    for part in ("clocks", "means", "arrivals", "slacks"):
        if not figures[part]:
            raise SystemExit(f"FAIL {path}: no {part} in the figures")
    return figures


def read_messages(path):
    # the tool's messages while the constraints were read
    messages = []
    inside = False
    ended = False
    with open(path) as log:
        for line in log:
            if line.startswith("constraints "):
                inside = True
            elif line.startswith("end of constraints"):
                inside = False
                ended = True
            elif inside and ("[WARNING" in line or "[ERROR" in line or line.startswith(("Warning", "Error"))):
                messages.append(line.strip())
    if not ended:
        raise SystemExit(f"FAIL {path}: the constraints were not read to their end")
    return messages


def read_references(path):
    pattern = re.compile(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]")
    references = {}
    with open(path) as sdc:
        for line in sdc:
            match = pattern.search(line)
            if match:
                references.setdefault(match.group(1), set()).add(match.group(2))
    if not references:
        raise SystemExit(f"FAIL {path}: no port budget with a reference register")
    return references


def equal(source, written):
    if math.isinf(source) or math.isinf(written):
        return source == written
    return abs(source - written) <= SLACK_TOLERANCE_PS


def main(mode, source_path, written_path, written_log, written_sdc):
    source = read_figures(source_path)
    written = read_figures(written_path)
    faults = 0

    messages = read_messages(written_log)
    if messages:
        faults += fail(f"{len(messages)} messages while the written constraints were read, such as {messages[0]}")
    else:
        print("ok   written constraints read without a warning")

    if source["clocks"] != written["clocks"]:
        faults += fail(f"clocks differ: {source['clocks']} against {written['clocks']}")
    else:
        print(f"ok   clocks: {'; '.join(written['clocks'])}")

    # the written budgets' reference registers against the mean arrival on the hand-off parasitics
    for clock, pins in sorted(read_references(written_sdc).items()):
        mean = written["means"].get(clock)
        if mean is None:
            faults += fail(f"no mean arrival of {clock}")
            continue
        if len(pins) != 1:
            faults += fail(f"{len(pins)} reference registers for {clock}: {sorted(pins)}")
        for pin in sorted(pins):
            arrival = written["arrivals"].get((clock, pin))
            if arrival is None:
                faults += fail(f"reference register {pin} of {clock} has no arrival")
            elif abs(arrival - mean) > REFERENCE_TOLERANCE_PS:
                faults += fail(f"reference register {pin} of {clock} at {arrival:.2f} ps, {arrival - mean:+.2f} ps "
                               f"from the mean arrival {mean:.2f} ps")
            else:
                print(f"ok   reference register of {clock} at {arrival:.2f} ps, {arrival - mean:+.2f} ps from the "
                      f"mean arrival")

    missing = sorted(set(source["slacks"]) ^ set(written["slacks"]))
    if missing:
        faults += fail(f"{len(missing)} pins in one set of figures only, such as {missing[0]}")

    differ = []
    for name in sorted(set(source["slacks"]) & set(written["slacks"])):
        source_kind, *source_pair = source["slacks"][name]
        written_kind, *written_pair = written["slacks"][name]
        for kind, source_slack, written_slack in zip(("setup", "hold"), source_pair, written_pair):
            if not equal(source_slack, written_slack):
                gap = math.inf if math.isinf(source_slack - written_slack) else abs(written_slack - source_slack)
                differ.append((gap, name, kind, source_slack, written_slack))
    if differ:
        differ.sort(reverse=True)
        gap, name, kind, source_slack, written_slack = differ[0]
        faults += fail(f"{len(differ)} slacks differ by more than {SLACK_TOLERANCE_PS} ps, most at {name} ({kind} "
                       f"{source_slack:.2f} ps from the project's constraints, {written_slack:.2f} ps written)")
    else:
        print(f"ok   slack at {len(written['slacks'])} ports and data pins within {SLACK_TOLERANCE_PS} ps of the "
              f"project's constraints")

    # worst slack at the endpoints: outputs and data pins, since an input port's figure is that of its paths
    endpoints = [pair for kind, *pair in written["slacks"].values() if kind != "input"]
    finite = [value for pair in endpoints for value in pair if not math.isinf(value)]
    if not finite:
        faults += fail("no endpoint has a finite slack")
    else:
        print(f"     worst endpoint slack with the written constraints: setup {min(p[0] for p in endpoints):.1f} ps, "
              f"hold {min(p[1] for p in endpoints):.1f} ps")
    print(f"SDC {'FAIL' if faults else 'PASS'} {mode}")
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) != 6 or sys.argv[1] not in ("func", "shift"):
        raise SystemExit("usage: sdc_readback.py func|shift SOURCE_FIGURES WRITTEN_FIGURES WRITTEN_LOG WRITTEN_SDC")
    sys.exit(main(*sys.argv[1:]))
