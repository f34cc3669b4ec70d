#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("summary", help="final.txt of the layout flow")
parser.add_argument("--layout", help="routed DEF, by default final.def beside the summary")
parser.add_argument("--settings", default=str(check_floorplan.ROOT / "flow" / "settings.tcl"))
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
        for name, value in re.findall(r"(router markers|antenna violations|wiring faults|slew violations|capacitance violations|fanout violations) (\d+)", line):
            counts[name] = counts.get(name, 0) + int(value)

if slacks != 4:
    failures.append("expected setup and hold at two corners, found %d slack lines" % slacks)
for name in ("router markers", "antenna violations", "slew violations", "capacitance violations", "fanout violations"):
    if name not in counts:
        failures.append("no count of %s" % name)
    elif counts[name] != 0 and name.replace(" ", "_") not in pending:
        failures.append("%d %s" % (counts[name], name))
if counts.get("wiring faults", 0) != 0:
    failures.append("%d wiring faults" % counts["wiring faults"])

# spares on the routed layout, fill and every buffer included
layout = pathlib.Path(arguments.layout or pathlib.Path(arguments.summary).with_name("final.def"))
if layout.exists():
    settings = check_floorplan.read_settings(arguments.settings)
    route_settings = check_floorplan.read_settings(pathlib.Path(arguments.settings).with_name("route_common.tcl"))
    settings["fill_cells"] = route_settings["fill_cells"]
    masters, _ = check_floorplan.read_lefs(check_floorplan.lef_files(settings))
    report = check_floorplan.Report(check_floorplan.read_pending(pathlib.Path(arguments.pending)))
    check_floorplan.check_spares(report, settings, check_floorplan.Design(layout), masters,
                                 key="routed_spares", label="routed spare")
    if report.failures:
        failures.append("%d spare checks failed on %s" % (report.failures, layout))
else:
    failures.append("no routed layout %s for the spare check" % layout)

for failure in failures:
    print("routed layout: " + failure)
print("routed layout: %s" % ("FAIL" if failures else "pass"))
sys.exit(1 if failures else 0)
