#!/usr/bin/env python3
"""Cells of a flat netlist by type, and the difference against a base netlist."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
NOT_CELLS = {"module", "macromodule", "primitive", "function", "task"}


def census(path):
    counts = collections.Counter()
    modules = 0
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match:
                continue
            if match.group(1) in ("module", "macromodule"):
                modules += 1
            elif match.group(1) not in NOT_CELLS:
                counts[match.group(1)] += 1
    # A hierarchical netlist would count each module's cells once, not once
    # for every instance of it.
    if modules != 1:
        raise ValueError(f"{path}: {modules} modules, where a flat netlist has one")
    if not counts:
        raise ValueError(f"{path}: no cell instances found")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("base")
    arguments = parser.parse_args()

    try:
        changed = census(arguments.netlist)
        base = census(arguments.base)
    except (OSError, ValueError) as error:
        print(f"cell_census: {error}", file=sys.stderr)
        return 1

    names = sorted(set(changed) | set(base))
    width = max(len(name) for name in names + ["cell"])
    row = f"{{:<{width}}} {{:>8}} {{:>8}} {{:>10}}"
    print(f"Cells of {arguments.netlist} against {arguments.base}")
    print()
    print(row.format("cell", "base", "netlist", "difference"))
    for name in names:
        print(row.format(name, base[name], changed[name], f"{changed[name] - base[name]:+d}"))
    total_base = sum(base.values())
    total = sum(changed.values())
    print(row.format("total", total_base, total, f"{total - total_base:+d}"))

    # Types that differ
    print()
    differing = [name for name in names if changed[name] != base[name]]
    if differing:
        print(row.format("changed", "base", "netlist", "difference"))
        for name in differing:
            print(row.format(name, base[name], changed[name], f"{changed[name] - base[name]:+d}"))
    else:
        print("no cell type differs in count")
    return 0


if __name__ == "__main__":
    sys.exit(main())
