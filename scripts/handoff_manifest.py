import argparse
import datetime
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser(description="write the manifest of one revision's hand-off folder")
parser.add_argument("folder")
parser.add_argument("--revision", required=True)
parser.add_argument("--design", required=True, help="module of the top")
parser.add_argument("--top-level", required=True, help="build folder name of the top")
parser.add_argument("--partition", action="append", default=[], help="LEVEL:MODULE of a partition")
parser.add_argument("--databases", required=True, help="sha256sum list of the databases read")
parser.add_argument("--readback", action="append", default=[], help="log whose PASS lines are quoted")
parser.add_argument("--eco", help="patch folder of the ECO that made the top's database")
parser.add_argument("--base", help="routed database that the ECO started from")
args = parser.parse_args()

corners = ["slow", "typical", "fast"]
modes = ["func", "shift"]
design = args.design
partitions = [entry.split(":") for entry in args.partition]

files = [(f"{design}.gds", "GDS of the whole block, partitions merged in")]
files.append((f"{design}.lef", "abstract of the top, pins and blocked layers"))
files += [(f"{design}.{corner}.lib", f"timing model of the block at the {corner} corner, func mode")
          for corner in corners]
files.append((f"{design}.v", "netlist of the top, without physical-only cells"))
files += [(f"{module}.v", f"netlist of the partition {module}") for level, module in partitions]
files += [(f"{design}.{corner}.spef", f"parasitics of the top at the {corner} corner") for corner in corners]
files += [(f"{module}.{corner}.spef", f"parasitics of {module} at the {corner} corner")
          for level, module in partitions for corner in corners]
files += [(f"{design}.{mode}.sdc", f"constraints of the {mode} mode, written flat") for mode in modes]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


missing = [name for name, _ in files
           if not os.path.isfile(os.path.join(args.folder, name)) or os.path.getsize(os.path.join(args.folder, name)) == 0]
if missing:
    sys.exit(f"FAIL hand-off files missing or empty: {', '.join(missing)}")

commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                         capture_output=True, text=True, check=True).stdout.strip()
databases = []
with open(args.databases) as sums:
    for line in sums:
        digest, path = line.split()
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
        databases.append((path, digest, stamp.strftime("%Y-%m-%d %H:%M UTC")))
checks = []
for log in args.readback:
    with open(log) as lines:
        checks += [line.strip()[5:] for line in lines if line.startswith("PASS ")]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


title = f"Hand-off of revision {args.revision}"
lines = [title, "=" * len(title), ""]
lines += [f"Written by ``make handoff-{args.revision}`` from commit {commit}"
          + (" with uncommitted changes" if changed else "") + ", on the routed databases below.", ""]
lines += table(["Database", "SHA-256", "Written"], databases) + [""]
if args.eco:
    if not args.base or not os.path.isfile(args.base):
        sys.exit(f"FAIL the ECO's base database {args.base} is missing")
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(args.base), datetime.timezone.utc)
    lines += [f"The top's database is the ECO of {args.eco}, a change in metal only on the routed base",
              f"{args.base} (SHA-256 {sha256(args.base)}, written {stamp.strftime('%Y-%m-%d %H:%M UTC')}).",
              "Its cells, their places, the fill and the base layers are those of the base.", ""]
lines += table(["File", "Content", "SHA-256"],
               [(name, text, sha256(os.path.join(args.folder, name))) for name, text in files]) + [""]
lines += [
    "Times and capacitances are in ps and fF in the timing models and the constraints, and the SPEF files",
    "give their own units. The three SPEF files of a level come from one extraction, since the kit's",
    "extraction rules hold a single corner. The timing models were written from the flat netlists and",
    "SPEF files with the constraints of the func mode, without their driving cells. They leave out the",
    "exceptions that end at ports (the bounds on scan_out), so those outputs are timed as ordinary",
    "outputs. The constraints take the reference register of their port budgets at the slow corner.",
    "The SRAM cells of the GDS are empty, since the kit gives the SRAMs as abstracts only.",
    "",
]
lines += ["Read-back", "---------", ""]
lines += [f"* {check}" for check in checks]
with open(os.path.join(args.folder, "manifest.rst"), "w") as manifest:
    manifest.write("\n".join(lines) + "\n")
print(f"manifest: {os.path.join(args.folder, 'manifest.rst')}, {len(files)} files")
