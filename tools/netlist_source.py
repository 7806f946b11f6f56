import hashlib
import json
import os
import sys

level, netlist, source = sys.argv[1], sys.argv[2], sys.argv[3]
# a B0 level is laid out from the synthesized netlist of its A0 level
design = sys.argv[4] if len(sys.argv) > 4 else level
# an ECO level starts from the final database of its base level
bases = sys.argv[5:]
builds = [f"build/{name}/" for name in [level] + bases]
synthesized = f"build/{design}/1_synth.v"


def sha256(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


def recorded_input(sums):
    # the one input of a stage that an earlier stage of this level wrote
    if not os.path.exists(sums):
        sys.exit(f"{level}: no {sums}, so the origin of the netlist is unknown")
    found = []
    with open(sums) as file:
        for line in file:
            digest, path = line.split()
            if (any(path.startswith(build) for build in builds) and path.endswith(".odb")) or path == synthesized:
                found.append((path, digest))
    if len(found) != 1:
        sys.exit(f"{sums} names {len(found)} inputs from {' or '.join(builds)} or {synthesized}, not one")
    return found[0]


# Each file must be the one that the next step read: the layout netlist from
# its database, each database from the one before, the first from the
# synthesized netlist.
# A stage rewrites its sums before it runs, so a file older than its sums
# comes from an earlier run, or its stage failed or is still running.
def sums_of(made):
    sums = made.replace(".odb", ".sums") if made.endswith(".odb") else f"{made}.sums"
    if os.path.exists(sums) and os.path.getmtime(made) < os.path.getmtime(sums):
        sys.exit(f"{level}: {made} is older than {sums}; its stage has not finished")
    return sums


chain = [netlist]
path, digest = recorded_input(sums_of(netlist))
while True:
    if sha256(path) != digest:
        sys.exit(f"{level}: {chain[-1]} was made from another {path}; lay out again")
    chain.append(path)
    if path.endswith("1_synth.v"):
        break
    path, digest = recorded_input(sums_of(path))

# and the synthesized netlist from the RTL that the reference is read from
with open(f"build/{design}/synth_run.json") as file:
    inputs = [item for item in json.load(file)["inputs"] if item["role"] == "rtl"]
if not inputs:
    sys.exit(f"{level}: the synthesis record lists no RTL")
changed = [item["path"] for item in inputs if sha256(f"{source}/{item['path']}") != item["sha256"]]
if changed:
    sys.exit(f"{level}: {chain[-1]} was synthesized from other versions of {' '.join(changed)} than {source} holds")
print(f"{level}: {' <- '.join(chain)} ({digest[:12]}) <- the {len(inputs)} RTL files in {source}")
