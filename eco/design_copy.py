#!/usr/bin/env python3

import argparse
import json
import os
import sys

SOURCE_SUFFIXES = (".sv", ".svh", ".v", ".vh")


def include_files(folders):
    names = []
    for folder in folders:
        if not os.path.isdir(folder):
            sys.exit(f"design_copy.py: include folder {folder} not found")
        names += sorted(os.path.join(folder, name) for name in os.listdir(folder)
                        if name.endswith(SOURCE_SUFFIXES))
    return names


def sources(design):
    bench = design.get("bench") or {}
    named = design["files"] + bench.get("files", []) + bench.get("data", [])
    folders = design.get("inc", []) + bench.get("inc", [])
    names = []
    for name in named + include_files(folders):
        if name not in names:
            names.append(name)
    for name in names:
        if not os.path.isfile(name):
            sys.exit(f"design_copy.py: {name} not found")
    return names


def rewrite(design, prefix):
    def under(paths):
        return [os.path.join(prefix, path) for path in paths]

    copy = dict(design)
    copy["files"] = under(design["files"])
    copy["inc"] = under(design.get("inc", []))
    if design.get("bench"):
        bench = dict(design["bench"])
        for key in ("files", "inc", "data"):
            bench[key] = under(bench.get(key, []))
        copy["bench"] = bench
    return copy


parser = argparse.ArgumentParser()
parser.add_argument("design", help="design description, relative to the project root")
parser.add_argument("--prefix", help="write the description with its RTL and bench under this folder")
arguments = parser.parse_args()

with open(arguments.design) as file:
    design = json.load(file)

if arguments.prefix:
    json.dump(rewrite(design, arguments.prefix), sys.stdout, indent=2)
    print()
else:
    print("\n".join(sources(design)))
