#!/usr/bin/env python3
"""Fails a layout whose own timing report shows negative setup or hold slack.

usage: slack_check.py REPORT
"""

import re
import sys

text = open(sys.argv[1]).read()
status = 0
for check in ("setup", "hold"):
    match = re.search(rf"^{check} wns\s+(-?\d+(?:\.\d+)?)\s*$", text, re.M)
    if not match:
        print(f"FAIL {check}: no worst slack in {sys.argv[1]}")
        status = 1
        continue
    slack = float(match.group(1))
    print(f"{'FAIL' if slack < 0 else 'ok  '} {check} worst slack {slack:+.1f} ps")
    status |= slack < 0
print("SLACK FAIL" if status else "SLACK PASS")
sys.exit(status)
