#!/usr/bin/env python3
# copies a level's final layout and reports with the routing of its first
# signal net removed, for the routed check's failing case
import shutil
import sys
from pathlib import Path

source = Path(sys.argv[1])
target = Path(sys.argv[2])
(target / "reports").mkdir(parents=True, exist_ok=True)
for name in ("6_report.summary", "6_eco_check.drc"):
    shutil.copy(source / "reports" / name, target / "reports" / name)

layout = (source / "6_final.def").read_text()
nets = layout.index("\nNETS ")
start = layout.index("\n    - ", nets) + 1
end = layout.index(";", start)
header = layout[start:end].split("\n")[0]
(target / "6_final.def").write_text(layout[:start] + header + " " + layout[end:])
