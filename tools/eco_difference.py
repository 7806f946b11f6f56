#!/usr/bin/env python3

import argparse
import hashlib
import json
import re
import sys


def point(name):
    register = re.fullmatch(r"(.*)\$_\w+_:(\w+)", name)
    if register:
        instance, pin = register.groups()
        return f"register {instance}" if pin == "data" else f"register {instance} pin {pin}"
    if name.startswith("$box") or ":" in name:
        return f"pin {name}"
    return f"output {name}"


def checksum(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of the eqcheck run")
parser.add_argument("--status", type=int, required=True, help="exit status of the eqcheck run")
parser.add_argument("--expected", required=True, help="the points that the patch must change, one a line")
parser.add_argument("--base", required=True)
parser.add_argument("--patched", required=True)
arguments = parser.parse_args()

faults = []
lines = [
    f"base     {arguments.base}  sha256 {checksum(arguments.base)}",
    f"patched  {arguments.patched}  sha256 {checksum(arguments.patched)}",
]

with open(arguments.expected) as file:
    expected = sorted(line.strip() for line in file if line.strip())

try:
    with open(arguments.report) as file:
        report = json.load(file)
except (OSError, ValueError) as error:
    print("\n".join(lines))
    print(f"FAIL no report of the comparison: {error}")
    sys.exit(1)

comparison = report.get("comparison") or {}
diagnosis = report.get("diagnosis") or {}
lines.append(f"eqcheck exit {arguments.status}, verdict {report.get('verdict')}")

# incomplete comparisons
if arguments.status not in (0, 1):
    faults.append(f"the comparison gave no verdict (exit {arguments.status}): {report.get('why')}")
compared = comparison.get("compare_points_compared")
comparable = comparison.get("compare_points_comparable")
if arguments.status == 0:
    lines.append(f"compare points: {compared} of {comparable} compared, all equal")
else:
    lines.append(f"compare points: {compared} of {comparable} compared, {diagnosis.get('undecided')} undecided")
    if diagnosis.get("undecided") != 0:
        faults.append(f"{diagnosis.get('undecided')} points undecided")
if compared is None or compared != comparable:
    faults.append(f"{compared} of {comparable} compare points compared")
if comparison.get("differences_truncated") is not False:
    faults.append("the list of differences is cut short")
for design in report.get("designs", []):
    points = design.get("compare_points", {})
    for key in ("one_sided", "open", "broken"):
        if points.get(key, 0) != 0:
            faults.append(f"{design.get('role')}: {points[key]} compare points {key.replace('_', ' ')}")

# the points that differ
differences = comparison.get("differences") or []
found = []
for difference in differences:
    name = point(difference["candidate"])
    if difference["golden"] != difference["candidate"]:
        name += f" (base {difference['golden']})"
    found.append(name)
found.sort()
if arguments.status == 1 and not found:
    faults.append("the comparison failed and listed no point")
if arguments.status == 0 and found:
    faults.append("the comparison passed and listed points")
if len(found) != comparison.get("differences_found", len(found)):
    faults.append(f"{len(found)} points listed of {comparison.get('differences_found')} found")

lines.append("")
lines.append(f"Points whose function differs ({len(found)}):")
lines += [f"  {name}" for name in found] or ["  none"]
lines.append("")
lines.append(f"Expected ({len(expected)}):")
lines += [f"  {name}" for name in expected] or ["  none"]
for name in sorted(set(found) - set(expected)):
    faults.append(f"unexpected difference: {name}")
for name in sorted(set(expected) - set(found)):
    faults.append(f"expected difference missing: {name}")

lines.append("")
lines += [f"FAIL {fault}" for fault in faults] or ["PASS the patch changes exactly the expected points"]
print("\n".join(lines))
sys.exit(1 if faults else 0)
