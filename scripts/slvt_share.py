#!/usr/bin/env python3
import re
import sys
from pathlib import Path

LIMIT = 0.25
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "supply0", "supply1"}
VT_SUFFIXES = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}


class Unreadable(Exception):
    pass


def read_netlist(path):
    """The module's name, the number of instances of each master and the number of spare cells."""
    if not path.is_file():
        raise Unreadable(f"no netlist {path}")
    module = None
    ended = False
    masters = {}
    spares = 0
    for line in path.open():
        if line.startswith("module "):
            if module is not None:
                raise Unreadable(f"{path} holds more than one module")
            module = line.split()[1].split("(")[0]
            continue
        if line.startswith("endmodule"):
            ended = True
            continue
        match = re.match(r"^ (\S+) (\\\S+ |\S+)\s*\(", line)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] = masters.get(match.group(1), 0) + 1
            spares += match.group(2).startswith("spare_")
    if module is None or not ended:
        raise Unreadable(f"{path} is not a whole module")
    if not masters:
        raise Unreadable(f"{path} has no instance")
    return module, masters, spares


def vt_of(master):
    for suffix, vt in VT_SUFFIXES.items():
        if master.endswith(suffix):
            return vt
    return None


def count(module, netlists, spares, counted):
    """Cells of a module by Vt and its spare cells, with the modules that it places counted once per instance."""
    if module in counted:
        return counted[module]
    totals = {"spare": spares[module]}
    for master, number in netlists[module].items():
        if master in netlists:
            for vt, cells in count(master, netlists, spares, counted).items():
                totals[vt] = totals.get(vt, 0) + number * cells
        elif vt_of(master):
            totals[vt_of(master)] = totals.get(vt_of(master), 0) + number
        elif not master.startswith("fakeram_"):
            raise Unreadable(f"{module} places {master}, which is neither a cell, an SRAM nor a level")
    counted[module] = totals
    return totals


def own_cells(module, netlists, spares):
    totals = {"spare": spares[module]}
    for master, number in netlists[module].items():
        if vt_of(master):
            totals[vt_of(master)] = totals.get(vt_of(master), 0) + number
    return totals


def main():
    if len(sys.argv) < 4:
        print("usage: slvt_share.py REPORT TOP NETLIST...")
        return 2
    report = Path(sys.argv[1])
    top = sys.argv[2]
    lines = []
    failed = False
    netlists = {}
    spares = {}
    try:
        for path in sys.argv[3:]:
            module, masters, spare_cells = read_netlist(Path(path))
            netlists[module] = masters
            spares[module] = spare_cells
        if top not in netlists:
            raise Unreadable(f"no netlist of {top}")
        rows = [(module, own_cells(module, netlists, spares), "") for module in netlists]
        rows.append((f"{top} whole", count(top, netlists, spares, {}), "each partition counted once per placement"))
    except Unreadable as error:
        lines.append(f"FAIL cannot read: {error}")
        rows = []
        failed = True

    if rows:
        lines.append(f"{'level':<16} {'cells':>8} {'spare':>6} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'SLVT share':>10}  verdict")
    for name, totals, note in rows:
        spare = totals.pop("spare")
        cells = sum(totals.values())
        slvt = totals.get("SLVT", 0)
        if cells == 0:
            lines.append(f"FAIL {name}: no cells counted")
            failed = True
            continue
        share = slvt / cells
        verdict = "PASS" if share <= LIMIT else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{name:<16} {cells:>8} {spare:>6} {slvt:>8} {totals.get('LVT', 0):>8} {totals.get('RVT', 0):>8} "
                     f"{100 * share:>9.1f}%  {verdict}")
        if note:
            lines.append(f"  ({note})")
    lines.append("  (cells counts every placed cell with a signal pin; spare counts the spare cells among them)")
    lines.append(f"slvt share: {'FAIL' if failed else 'PASS'} against at most {100 * LIMIT:.0f}% at every level and overall")
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
