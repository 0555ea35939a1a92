#!/usr/bin/env python3
# Splice the routed changed nets into the edited DEF

import re
import sys

base_path, edit_path, route_path, changed_path, out_path = sys.argv[1:6]


def sections(path):
    """Return the file's lines, the bounds of NETS, each net's entry and the via names."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = match.group(1)
            entries[current] = []
            order.append(current)
        if current is None:
            raise SystemExit(f"splice: FAIL unparsed line in {path}: {line}")
        entries[current].append(line)

    # Names of the vias that the DEF defines
    vias = set()
    inside = False
    for line in lines:
        if re.match(r"VIAS \d+ ;", line):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                vias.add(match.group(1))
    return lines, start, end, entries, order, vias


def pins(entry):
    """The connection list of a net entry, before its first option."""
    text = " ".join(entry)
    return text.split(" + ")[0].split()


with open(changed_path) as handle:
    changed = set(handle.read().split())
_, _, _, base, _, _ = sections(base_path)
lines, start, end, edit, order, edit_vias = sections(edit_path)
_, _, _, route, _, route_vias = sections(route_path)

# Check that the edit left every other net exactly as it was
for name in base:
    if name not in changed and edit.get(name) != base[name]:
        raise SystemExit(f"splice: FAIL net {name} differs from the base but is not listed as changed")
print(f"splice: {len(base) - len(changed & set(base))} nets of the base held unchanged")

# Take each changed net's wiring from the routed copy
missing_vias = route_vias - edit_vias
if missing_vias:
    raise SystemExit(f"splice: FAIL the router made vias that the edited DEF lacks: {sorted(missing_vias)[:5]}")
spliced = 0
for name in changed:
    if name not in route or name not in edit:
        raise SystemExit(f"splice: FAIL changed net {name} is missing from a DEF")
    if pins(route[name]) != pins(edit[name]):
        raise SystemExit(f"splice: FAIL net {name} has other pins in the routed copy")
    if not any("ROUTED" in line for line in route[name]):
        raise SystemExit(f"splice: FAIL net {name} is not routed")
    edit[name] = route[name]
    spliced += 1

body = [line for name in order for line in edit[name]]
with open(out_path, "w") as handle:
    handle.write("\n".join(lines[:start + 1] + body + lines[end:]))
print(f"splice: {spliced} routed nets spliced into {out_path}")
