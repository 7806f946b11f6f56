#!/usr/bin/env python3
import math
import sys
from pathlib import Path

FIGURES = (
    "clk_mean_arrival_ps",
    "setup_wns_ps", "setup_tns_ps", "setup_violations", "setup_worst_slack_ps", "setup_worst_endpoint",
    "hold_wns_ps", "hold_tns_ps", "hold_violations", "hold_worst_slack_ps", "hold_worst_endpoint",
    "unconstrained_endpoints", "unread_inputs", "hold_left_out_endpoints",
    "unannotated_nets", "unloaded_drivers",
)
NUMBERS = [name for name in FIGURES if not name.endswith("_endpoint")]

# largest clock skew over every register of the design, in ps, by mode and clock
SKEW_BOUNDS_PS = {
    ("func", "clk"): 60.0,
    ("func", "pclk"): 1000.0,
    ("shift", "clk"): 1000.0,
    ("shift", "pclk"): 1000.0,
}
GROUPS = ("all", "top", "u_order", "u_slice0", "u_slice1", "u_slice2", "u_slice3")
KINDS = ("registers", "srams")


def read_latency(folder, mode):
    """{(kind, clock, group): (count, min, mean, max, skew)} of the run's
    clock latency report, and the reasons it fails."""
    report = folder / "clock_latency"
    if not report.is_file():
        return {}, [f"no clock latency report {report}"]
    rows = {}
    problems = []
    for line in report.read_text().splitlines():
        parts = line.split()
        if len(parts) >= 3 and parts[0] == "unread":
            problems.append(f"{parts[1]} latency unread at {' '.join(parts[2:])}")
            continue
        try:
            kind, clock, group = parts[:3]
            count = int(parts[3])
            figures = tuple(float(value) for value in parts[4:])
            if (kind not in KINDS or group not in GROUPS or len(figures) != 4 or count < 1
                    or not all(math.isfinite(value) for value in figures)):
                raise ValueError
        except (ValueError, IndexError):
            problems.append(f"unread line in {report}: {line}")
            continue
        rows[(kind, clock, group)] = (count,) + figures

    clocks = {clock for _, clock, _ in rows} | {clock for (bound_mode, clock) in SKEW_BOUNDS_PS if bound_mode == mode}
    for clock in sorted(clocks):
        if (mode, clock) not in SKEW_BOUNDS_PS:
            problems.append(f"no skew bound for {clock} in {mode}")
            continue
        whole = rows.get(("registers", clock, "all"))
        if whole is None:
            problems.append(f"{report} lacks the registers of {clock}")
            continue
        for kind in KINDS:
            counts = [rows[(kind, clock, group)][0] for group in GROUPS[1:] if (kind, clock, group) in rows]
            total = rows.get((kind, clock, "all"), (0,))[0]
            if sum(counts) != total:
                problems.append(f"{report}: the {kind} of {clock} by instance add up to {sum(counts)}, not {total}")
        bound = SKEW_BOUNDS_PS[(mode, clock)]
        if whole[4] > bound:
            means = ", ".join(f"{group} {rows[('registers', clock, group)][2]:.1f}"
                              for group in GROUPS[1:] if ("registers", clock, group) in rows)
            problems.append(f"{clock} skew {whole[4]:.1f} ps over {whole[0]} registers exceeds the bound of "
                            f"{bound:.1f} ps (mean insertion delay {means})")
    return rows, problems


def read_run(folder):
    """The run's figures and the reasons it fails; figures are None where it could not run."""
    status_file = folder / "status"
    summary_file = folder / "summary"
    if not status_file.is_file():
        return None, ["no exit status, so the run never ended"]
    status = status_file.read_text().strip()
    if status != "0":
        log = folder / "run.log"
        last = log.read_text().strip().splitlines()[-1:] if log.is_file() else ["no log"]
        return None, [f"could not run (exit {status}): {last[0] if last else 'empty log'}"]
    if not summary_file.is_file():
        return None, ["could not run: no summary"]

    figures = {}
    for line in summary_file.read_text().splitlines():
        parts = line.split()
        if len(parts) != 2:
            return None, [f"could not run: unread line in {summary_file}: {line}"]
        figures[parts[0]] = parts[1]
    missing = [name for name in ("mode", "corner") + FIGURES if name not in figures]
    if missing:
        return None, [f"could not run: {summary_file} lacks {', '.join(missing)}"]
    try:
        for name in NUMBERS:
            figures[name] = float(figures[name])
    except ValueError:
        return None, [f"could not run: {name} is no number in {summary_file}"]

    problems = []
    for side in ("setup", "hold"):
        if figures[f"{side}_wns_ps"] < 0 or figures[f"{side}_violations"] > 0:
            problems.append(
                f"{side} WNS {figures[f'{side}_wns_ps']:.1f} ps, TNS {figures[f'{side}_tns_ps']:.1f} ps, "
                f"{figures[f'{side}_violations']:.0f} endpoints, worst at {figures[f'{side}_worst_endpoint']}")
    if figures["unconstrained_endpoints"] > 0:
        problems.append(f"{figures['unconstrained_endpoints']:.0f} unconstrained endpoints")
    if figures["unannotated_nets"] > 0:
        problems.append(f"{figures['unannotated_nets']:.0f} loaded nets without parasitics")
    figures["latency"], latency_problems = read_latency(folder, figures["mode"])
    problems.extend(latency_problems)
    return figures, problems


def latency_tables(runs):
    """Lines of the clock latency tables: the mean insertion delay of each
    hardened instance at a glance, then every figure of every group."""
    lines = ["clock insertion delay, mean by instance (ps)"]
    header = f"{'run':<14} {'clock':<5} {'kind':<9} " + " ".join(f"{group:>8}" for group in GROUPS) + \
        f" {'skew':>7} {'bound':>7}"
    lines.append(header)
    lines.append("-" * len(header))
    for name, figures in runs:
        rows = figures["latency"]
        for clock in sorted({clock for _, clock, _ in rows}):
            bound = SKEW_BOUNDS_PS.get((figures["mode"], clock))
            for kind in KINDS:
                if (kind, clock, "all") not in rows:
                    continue
                means = " ".join(f"{rows[(kind, clock, group)][2]:>8.1f}" if (kind, clock, group) in rows
                                 else f"{'-':>8}" for group in GROUPS)
                judged = f"{bound:>7.1f}" if kind == "registers" and bound is not None else f"{'-':>7}"
                lines.append(f"{name:<14} {clock:<5} {kind:<9} {means} {rows[(kind, clock, 'all')][4]:>7.1f} {judged}")
    lines.append("")
    lines.append("clock insertion delay by instance (ps)")
    header = f"{'run':<14} {'clock':<5} {'kind':<9} {'group':<8} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}"
    lines.append(header)
    lines.append("-" * len(header))
    for name, figures in runs:
        rows = figures["latency"]
        for clock in sorted({clock for _, clock, _ in rows}):
            for kind in KINDS:
                for group in GROUPS:
                    if (kind, clock, group) in rows:
                        count, least, mean, most, skew = rows[(kind, clock, group)]
                        lines.append(f"{name:<14} {clock:<5} {kind:<9} {group:<8} {count:>6} {least:>7.1f} "
                                     f"{mean:>7.1f} {most:>7.1f} {skew:>7.1f}")
    return lines


def sums_of(path):
    """{file: digest} of a sha256sum listing; None where it is missing."""
    if not path.is_file():
        return None
    found = {}
    for entry in path.read_text().splitlines():
        digest, name = entry.split(maxsplit=1)
        found[name.lstrip("*")] = digest
    return found


def current_digest(path):
    import hashlib
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_hierarchy(layouts, top_sums, view_sums):
    """Reasons why the layouts read do not belong together: the top must be
    laid out on the partitions' present views, and each view must come from
    the partition layout that the flat run read."""
    problems = []
    read = {}
    for sums in layouts:
        listing = sums_of(sums)
        if listing is None:
            problems.append(f"no sums of the layout read, {sums}")
            continue
        read.update(listing)
    top = sums_of(top_sums) if top_sums else None
    if top_sums and top is None:
        problems.append(f"no sums of the top's floorplan, {top_sums}")
    for sums in view_sums:
        views = sums_of(sums)
        if views is None:
            problems.append(f"no sums of the partition views, {sums}")
            continue
        for name, digest in views.items():
            if name.endswith("6_final.odb") and read.get(name) != digest:
                problems.append(f"the views beside {name} were written from another version of it")
        if top is None:
            continue
        for name, digest in top.items():
            if Path(name).parent == sums.parent:
                if not Path(name).is_file():
                    problems.append(f"{name}, which the top was laid out on, is missing")
                elif current_digest(name) != digest:
                    problems.append(f"the top was laid out on another version of {name}")
    return problems


def main():
    if len(sys.argv) < 3:
        print("usage: flat_timing_summary.py SUMMARY RUN_FOLDER... [--layout SUMS]... [--top-sums SUMS] [--view-sums SUMS]...")
        return 2
    output = Path(sys.argv[1])
    folders = []
    layouts = []
    top_sums = None
    view_sums = []
    arguments = iter(sys.argv[2:])
    for argument in arguments:
        if argument == "--layout":
            layouts.append(Path(next(arguments)))
        elif argument == "--top-sums":
            top_sums = Path(next(arguments))
        elif argument == "--view-sums":
            view_sums.append(Path(next(arguments)))
        else:
            folders.append(Path(argument))

    lines = []
    for sums in layouts:
        if not sums.is_file():
            lines.append(f"layout sums {sums} missing")
            continue
        for name, digest in sums_of(sums).items():
            if name.endswith(".odb"):
                lines.append(f"read {name} sha256 {digest[:12]}")
    lines.append("")
    header = (f"{'run':<14} {'setup WNS':>9} {'TNS':>9} {'fails':>5} {'hold WNS':>9} {'TNS':>9} {'fails':>5} "
              f"{'unconstr':>8} {'unannot':>7}  verdict")
    lines.append(header)
    lines.append("-" * len(header))
    verdicts = []
    failed = 0
    for folder in folders:
        figures, problems = read_run(folder)
        name = folder.name
        if figures is None:
            lines.append(f"{name:<14} {'not run':>9}" + " " * 63 + "  FAIL")
        else:
            lines.append(
                f"{name:<14} {figures['setup_wns_ps']:>9.1f} {figures['setup_tns_ps']:>9.1f} "
                f"{figures['setup_violations']:>5.0f} {figures['hold_wns_ps']:>9.1f} {figures['hold_tns_ps']:>9.1f} "
                f"{figures['hold_violations']:>5.0f} {figures['unconstrained_endpoints']:>8.0f} "
                f"{figures['unannotated_nets']:>7.0f}  {'FAIL' if problems else 'PASS'}")
        if problems:
            failed += 1
            verdicts.extend(f"FAIL {name}: {problem}" for problem in problems)
        else:
            verdicts.append(f"PASS {name}")
    lines.append("")
    lines.append("worst endpoints")
    for folder in folders:
        figures, _ = read_run(folder)
        if figures is not None:
            lines.append(f"{folder.name} setup {figures['setup_worst_slack_ps']:.1f} ps "
                         f"{figures['setup_worst_endpoint']}")
            lines.append(f"{folder.name} hold {figures['hold_worst_slack_ps']:.1f} ps "
                         f"{figures['hold_worst_endpoint']}")
    lines.append("")
    lines.extend(latency_tables([(folder.name, figures) for folder in folders
                                 for figures in [read_run(folder)[0]] if figures is not None]))
    hierarchy = check_hierarchy(layouts, top_sums, view_sums)
    if hierarchy:
        failed += 1
        verdicts.extend(f"FAIL layouts: {problem}" for problem in hierarchy)
    lines.append("")
    lines.extend(verdicts)
    if not folders:
        lines.append("FAIL no run was given")
        failed = 1
    passed = sum(1 for verdict in verdicts if verdict.startswith("PASS"))
    lines.append(f"flat timing: {passed} of {len(folders)} runs pass" + (", layouts do not match" if hierarchy else ""))
    output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
