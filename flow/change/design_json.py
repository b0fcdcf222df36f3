#!/usr/bin/env python3
"""Design description of a patched copy of the sources, with the change's bench runs."""

import argparse
import json
import os
import sys

MOVED_LISTS = (("files",), ("inc",), ("verilog",), ("bench", "files"), ("bench", "inc"), ("bench", "data"))
MOVED_NAMES = (("model",),)


def lookup(design, keys):
    value = design
    for key in keys[:-1]:
        value = value.get(key) or {}
    return value, keys[-1]


# Paths stay relative to the project's root, from where sign-off reads them.
def moved(path, copy, problems):
    target = os.path.join(copy, path)
    if os.path.isabs(path) or path.startswith(".."):
        problems.append(f"{path}: not a path inside the project")
    elif not os.path.exists(target):
        problems.append(f"{path}: not in the copy ({target})")
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="the project's design.json")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, relative to the project's root")
    parser.add_argument("--plusargs", nargs="*", default=[], help="bench runs to add")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)
    problems = []

    for keys in MOVED_LISTS:
        parent, key = lookup(design, keys)
        if parent.get(key):
            parent[key] = [moved(path, arguments.copy, problems) for path in parent[key]]
    for keys in MOVED_NAMES:
        parent, key = lookup(design, keys)
        if parent.get(key):
            parent[key] = moved(parent[key], arguments.copy, problems)

    # Added runs
    bench = design.get("bench")
    if arguments.plusargs and not bench:
        problems.append("the design has no bench to add runs to")
    for plusargs in arguments.plusargs:
        if bench and plusargs in bench["plusargs"]:
            problems.append(f"{plusargs}: the bench already has this run")
        elif bench:
            bench["plusargs"].append(plusargs)

    if problems:
        for problem in problems:
            print(f"design_json: {problem}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")
    print(f"design_json: {arguments.output}, {len(design['files'])} RTL files, "
          f"{len(bench['plusargs']) if bench else 0} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
