"""Reset assertion and release of each revision, from the figures of its timing sessions.

Usage: reset_summary.py LIMIT DIR...

Each DIR holds one revision's figures, alone_CORNER.txt and flat_CORNER.txt for the slow, typical and fast
corners, as checks/reset_assertion.tcl writes them.
"""

import os
import re
import sys

SESSIONS = ("alone", "flat")
CORNERS = ("slow", "typical", "fast")
OUTPUTS = ("m_axi_arvalid", "m_axi_rready", "iommu_req_valid", "iommu_rsp_ready", "desc_valid", "db_valid",
           "cfg_in_ready", "cfg_out_valid")
COPIES = {"alone": ("",), "flat": ("u_port0", "u_port1")}

PATTERNS = {
    "session": r"session (\w+) corner (\w+) netlist (\S+)$",
    "sdc": r"sdc copy \{(\w*)\} output (\w+) (?:delay (\S+) slack (\S+)|none)$",
    "sdc_release": r"sdc_release copy \{(\w*)\} clock (\w+) side (\w+) (?:pin \{(\S+)\} check (\w+) slack (\S+)|none)$",
    "assertion": r"assertion copy \{(\w*)\} output (\w+) max (\S+) min (\S+) pin \{(\S+)\}$",
    "release": r"release copy \{(\w*)\} clock (\w+) check (\w+) pin \{(\S+)\} slack (\S+) arrival (\S+) required (\S+)$",
    "clocked": r"clocked copy \{(\w*)\} output (\w+)((?: (?:setup|hold) \S+)*)$",
    "faults": r"faults (\d+)$",
    "end": r"end$",
}

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def read_figures(path):
    figures = {key: [] for key in PATTERNS}
    if not os.path.exists(path):
        fail("no figures %s" % path)
        return None
    for line in open(path).read().splitlines():
        for key, pattern in PATTERNS.items():
            match = re.match(pattern, line)
            if match:
                figures[key].append(match.groups())
                break
        else:
            fail("unparsed line in %s: %s" % (path, line))
    if not figures["end"]:
        fail("%s is incomplete" % path)
        return None
    if int(figures["faults"][0][0]):
        fail("%s records %s faults" % (path, figures["faults"][0][0]))
    return figures


def label(copy):
    return copy or "-"


def cell(value):
    return "none" if value is None else "%.2f" % value


def session_summary(revision, session, runs, limit):
    print("\n%s, %s: assertion delay from the fall of rst_n, ps" % (revision, session))
    where = "at the port" if session == "alone" else "at the neighbour receiver input (u_rN_OUTPUT/A)"
    print("measured %s, with the derates of the constraints" % where)
    print("%-16s %-8s %8s %8s %8s %8s" % ("output", "copy", "max SS", "min FF", "max TT", "min TT"))
    for copy in COPIES[session]:
        for output in OUTPUTS:
            values = {}
            for corner in CORNERS:
                found = [row for row in runs[corner]["assertion"] if row[:2] == (copy, output)]
                if not found:
                    fail("%s %s %s: no assertion figures for %s%s" % (revision, session, corner,
                                                                      copy + "/" if copy else "", output))
                    values[corner] = (None, None)
                    continue
                latest, earliest = float(found[0][2]), float(found[0][3])
                values[corner] = (latest, earliest)
                if latest > limit:
                    fail("%s %s %s: assertion delay to %s%s is %.2f ps, above %s ps" % (
                        revision, session, corner, copy + "/" if copy else "", output, latest, limit))
            print("%-16s %-8s %8s %8s %8s %8s" % (output, label(copy), cell(values["slow"][0]), cell(values["fast"][1]),
                                                  cell(values["typical"][0]), cell(values["typical"][1])))

    # the constraints as written, at the slow corner
    rows = [row for row in runs["slow"]["sdc"] if row[2] is not None]
    if rows:
        worst = min(rows, key=lambda row: float(row[3]))
        print("max delay from rst_n as the constraints give it, SS: worst slack %.2f ps at %s%s (delay %.2f ps)"
              % (float(worst[3]), worst[0] + "/" if worst[0] else "", worst[1], float(worst[2])))
    for copy in COPIES[session]:
        for clock in ("clk", "ref_clk"):
            rows = [row for row in runs["slow"]["sdc_release"] if row[:2] == (copy, clock)]
            late = [row for row in rows if row[2] == "max" and row[3] is not None]
            early = [row for row in rows if row[2] == "min" and row[3] is not None]
            text = "; ".join("%s slack %.2f ps at %s" % (row[4], float(row[5]), row[3]) for row in late + early)
            if not early:
                text += "; no early check (hold false path)"
            print("release on %s as the constraints give it, SS: %s" % (clock, text))

    # recovery and removal, and the window they leave for a release on the clock
    print("recovery and removal slack with the reset's input delay of the constraints, ps")
    print("%-8s %-8s %-9s %9s %9s %9s  %s" % ("copy", "clock", "check", "SS", "TT", "FF", "pin"))
    window = {}
    for copy in COPIES[session]:
        for clock in ("clk", "ref_clk"):
            keys = sorted({(row[2], row[3]) for corner in CORNERS for row in runs[corner]["release"]
                           if row[:2] == (copy, clock)}, key=lambda key: (key[0] != "recovery", key[1]))
            if not any(check == "recovery" for check, _ in keys) or not any(check == "removal" for check, _ in keys):
                fail("%s %s: no recovery and removal figures on %s for copy %s" % (revision, session, clock,
                                                                                    label(copy)))
            for check, pin in keys:
                slacks = []
                for corner in CORNERS:
                    found = [float(row[4]) for row in runs[corner]["release"] if row[:4] == (copy, clock, check, pin)]
                    slacks.append(found[0] if found else None)
                    if not found:
                        fail("%s %s %s: no %s figure at %s" % (revision, session, corner, check, pin))
                print("%-8s %-8s %-9s %9s %9s %9s  %s" % (label(copy), clock, check, *(cell(s) for s in slacks), pin))
                present = [slack for slack in slacks if slack is not None]
                if present:
                    side = "latest" if check == "recovery" else "earliest"
                    value = min(present) if check == "recovery" else -min(present)
                    previous = window.get((clock, side))
                    if previous is None or (value < previous if side == "latest" else value > previous):
                        window[(clock, side)] = value
    for clock in ("clk", "ref_clk"):
        if (clock, "earliest") in window and (clock, "latest") in window:
            reference = "its pin" if session == "alone" else "the top's port"
            print("release on %s: the reset must rise from %.2f to %.2f ps after a rising edge of %s at %s"
                  % (clock, window[(clock, "earliest")], window[(clock, "latest")], clock, reference))

    # clocked paths from the second synchronizer stage
    if session == "alone":
        print("clocked paths from the second synchronizer stage, slack against the port budgets, ps")
    else:
        print("clocked paths from the second synchronizer stage, slack at the neighbour registers, ps")
    print("%-16s %-8s %10s %10s" % ("output", "copy", "setup SS", "hold FF"))
    for copy in COPIES[session]:
        for output in OUTPUTS:
            slacks = []
            for corner, check in (("slow", "setup"), ("fast", "hold")):
                found = [row[2] for row in runs[corner]["clocked"] if row[:2] == (copy, output)]
                match = re.search(r"\b%s (\S+)" % check, found[0]) if found else None
                if not match:
                    fail("%s %s %s: no %s path from the synchronizer to %s" % (revision, session, corner, check,
                                                                               output))
                slacks.append(float(match.group(1)) if match else None)
            print("%-16s %-8s %10s %10s" % (output, label(copy), *(cell(s) for s in slacks)))


def main():
    limit = float(sys.argv[1])
    for folder in sys.argv[2:]:
        revision = os.path.basename(os.path.normpath(folder))
        for session in SESSIONS:
            runs = {}
            for corner in CORNERS:
                figures = read_figures(os.path.join(folder, "%s_%s.txt" % (session, corner)))
                if figures is None:
                    break
                runs[corner] = figures
            if len(runs) == len(CORNERS):
                session_summary(revision, session, runs, limit)
    if failures:
        print("\nFAIL reset check: %d faults" % len(failures))
        sys.exit(1)
    print("\nreset check: every output asserted through the clear arc within %g ps on every revision, session and"
          " corner" % limit)


if __name__ == "__main__":
    main()
