#!/usr/bin/env python3
"""Spare list check"""

import csv
import re
import sys
from collections import defaultdict


def read_def_spares(path):
    """Return the spare instances of a DEF with their cells"""
    spares = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(spare_\S+)\s+sky130_fd_sc_hd__(\S+)", line)
                if match:
                    spares[match.group(1)] = match.group(2)
    return spares


def main():
    list_path, def_path, config_path = sys.argv[1:4]
    used_path = sys.argv[4] if len(sys.argv) > 4 else None
    config = open(config_path).read()
    gates = re.search(r"set spare_gates \{([^}]*)\}", config).group(1).split()
    tie = re.search(r"set spare_tie (\S+)", config).group(1)
    flop = re.search(r"set spare_flop (\S+)", config).group(1)
    mix = sorted(gates + [tie, flop])

    # Read the list
    rows = []
    with open(list_path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines):
        rows.append(row)
    print(f"spares: {len(rows)} cells listed in {list_path}")

    # A list of the changed layout marks each spare's use; the base's has no marks
    marked = bool(rows) and "use" in rows[0]
    if used_path and not marked:
        print(f"spares: FAIL {list_path} has no use column, so the spares in use can't be held to {used_path}")
        sys.exit(1)

    # Hold it to the DEF and to the groups' mix
    failures = []
    in_def = read_def_spares(def_path)
    listed = {row["instance"]: row["cell"] for row in rows}
    if not rows or listed != in_def:
        missing = sorted(set(in_def) - set(listed))[:3]
        extra = sorted(set(listed) - set(in_def))[:3]
        failures.append(f"list and DEF differ: {len(in_def)} spares in the DEF, missing {missing}, not in the DEF {extra}")
    groups = defaultdict(list)
    for row in rows:
        groups[row["group"]].append(row)
    for group, members in sorted(groups.items()):
        if sorted(member["cell"] for member in members) != mix:
            failures.append(f"group {group} holds another mix")
        for member in members:
            has_clock = member["clock"] in ("clk_core", "clk_host", "clk_ring")
            if (member["cell"] == flop) != has_clock:
                failures.append(f"{member['instance']} has clock '{member['clock']}'")
            float(member["x_um"])
            float(member["y_um"])
            if marked and member.get("use") not in ("spare", "patch"):
                failures.append(f"{member['instance']} has use '{member.get('use')}'")

    # Hold the marks of the spares in use to the patch's own list
    in_use = sorted(row["instance"] for row in rows if row.get("use") == "patch")
    if used_path:
        with open(used_path) as handle:
            used = sorted(handle.read().split())
        if in_use != used:
            failures.append(f"{len(in_use)} spares marked in use, but the patch took {len(used)}: "
                            f"{sorted(set(in_use) ^ set(used))[:3]} differ")
    elif in_use:
        failures.append(f"{len(in_use)} spares marked in use, with no list of the patch's spares to hold them to")
    for failure in failures[:10]:
        print(f"spares: FAIL {failure}")
    if failures:
        sys.exit(1)
    clocks = defaultdict(int)
    for row in rows:
        if row["clock"]:
            clocks[row["clock"]] += 1
    print(f"spares: PASS {len(groups)} groups of {len(mix)} cells, flops by clock {dict(sorted(clocks.items()))}, "
          f"{len(in_use)} in use, as in the DEF")


if __name__ == "__main__":
    main()
