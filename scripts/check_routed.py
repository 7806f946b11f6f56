#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def fail(problems, text):
    problems.append(text)


def read_summary(path, problems):
    figures = {}
    if not path.is_file():
        fail(problems, f"missing report {path}")
        return figures
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        parts = line.split()
        if len(parts) != 2:
            fail(problems, f"unread line in {path}: {line}")
            continue
        figures[parts[0]] = parts[1]
    return figures


def check_slack(figures, path, problems):
    for key in ("worst_slack_ps", "worst_hold_slack_ps"):
        if key not in figures:
            fail(problems, f"{path} has no {key}")
            continue
        value = float(figures[key])
        if value < 0:
            fail(problems, f"{key} {value} ps")


def check_drc(path, problems):
    if not path.is_file():
        fail(problems, f"missing report {path}")
        return
    text = path.read_text().split()
    if len(text) != 2 or text[0] != "drc_violations" or not text[1].isdigit():
        fail(problems, f"unread DRC report {path}")
        return
    if int(text[1]) != 0:
        fail(problems, f"{text[1]} router DRC violations")


def check_def(path, problems):
    if not path.is_file():
        fail(problems, f"missing layout {path}")
        return
    die = None
    section = None
    net_name = None
    net_pins = 0
    net_routed = False
    unrouted = []
    macros_outside = []
    placed_macros = 0
    statement = ""
    for line in path.open():
        stripped = line.strip()
        if stripped.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
            die = numbers[:4]
        if stripped.startswith("COMPONENTS "):
            section = "components"
            continue
        if stripped.startswith("NETS "):
            section = "nets"
            continue
        if stripped.startswith("END "):
            section = None
            continue
        if section == "components":
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (fakeram\S+|cru_order|cru_slice) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if match:
                placed_macros += 1
                x, y = int(match.group(4)), int(match.group(5))
                if die is None or not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
                    macros_outside.append(match.group(1))
            elif re.match(r"\s*- \S+ (fakeram\S+|cru_order|cru_slice) ", statement):
                macros_outside.append(statement.split()[1] + " (not placed)")
            statement = ""
        if section == "nets":
            if stripped.startswith("- "):
                net_name = stripped.split()[1]
                net_pins = 0
                net_routed = False
            for first, _ in re.findall(r"\( (\S+) (\S+) \)", stripped):
                if not re.fullmatch(r"-?\d+|\*", first):
                    net_pins += 1
            if "+ ROUTED" in stripped:
                net_routed = True
            if stripped.endswith(";") and net_name is not None:
                if net_pins >= 2 and not net_routed:
                    unrouted.append(net_name)
                net_name = None
    if die is None:
        fail(problems, f"{path} has no DIEAREA")
    if unrouted:
        fail(problems, f"{len(unrouted)} unrouted nets, first {unrouted[0]}")
    if macros_outside:
        fail(problems, f"{len(macros_outside)} macros outside the die or unplaced, first {macros_outside[0]}")
    return placed_macros


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_routed.py LEVEL BUILD_FOLDER")
    level = sys.argv[1]
    folder = Path(sys.argv[2])
    problems = []
    summary = folder / "reports" / "6_report.summary"
    check_slack(read_summary(summary, problems), summary, problems)
    check_drc(folder / "reports" / "6_eco_check.drc", problems)
    macros = check_def(folder / "6_final.def", problems)
    for problem in problems:
        print(f"FAIL {level}: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS {level}: slack, DRC, routed nets and {macros} macros")


if __name__ == "__main__":
    main()
