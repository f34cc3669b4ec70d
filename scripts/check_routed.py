#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("summary", help="final.txt of the layout flow")
parser.add_argument("--pending", default="signoff/pending")
arguments = parser.parse_args()

pending = ""
try:
    with open(arguments.pending) as handle:
        pending = handle.read()
except FileNotFoundError:
    pass

failures = []
slacks = 0
counts = {}
with open(arguments.summary) as handle:
    for line in handle:
        timing = re.match(r"(\w+)\s+(setup|hold)\s+worst\s+(-?[\d.]+) ns\s+total\s+(-?[\d.]+) ns", line)
        if timing:
            corner, check, worst, total = timing.groups()
            slacks += 1
            if float(worst) < 0.0 and ("routed_%s_%s" % (check, corner)) not in pending:
                failures.append("%s slack %s ns at the %s corner" % (check, worst, corner))
        for name, value in re.findall(r"(router markers|antenna violations|wiring faults) (\d+)", line):
            counts[name] = int(value)

if slacks != 4:
    failures.append("expected setup and hold at two corners, found %d slack lines" % slacks)
for name in ("router markers", "antenna violations"):
    if name not in counts:
        failures.append("no count of %s" % name)
    elif counts[name] != 0 and name.replace(" ", "_") not in pending:
        failures.append("%d %s" % (counts[name], name))
if counts.get("wiring faults", 0) != 0:
    failures.append("%d wiring faults" % counts["wiring faults"])

for failure in failures:
    print("routed layout: " + failure)
print("routed layout: %s" % ("FAIL" if failures else "pass"))
sys.exit(1 if failures else 0)
