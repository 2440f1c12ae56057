#!/usr/bin/env python3
"""Write the design description of the ECO revision: the base description with its RTL and bench read from the
patched copy, and its list of runs. A run given as "a,b" takes the place of the base runs a and b, which the
patched bench then runs one after the other; any other run is added."""
import json
import sys

base_file, source_dir = sys.argv[1], sys.argv[2]
extra_runs = sys.argv[3:]

design = json.load(open(base_file))


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{source_dir}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
runs = design["bench"]["plusargs"]
for run in extra_runs:
    names = run.split(",")
    if len(names) == 1:
        runs.append(f"+test={run}")
        continue
    for name in names:
        if f"+test={name}" not in runs:
            sys.exit(f"no base run {name} to join")
    runs[runs.index(f"+test={names[0]}")] = f"+test={run}"
    for name in names[1:]:
        runs.remove(f"+test={name}")
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
