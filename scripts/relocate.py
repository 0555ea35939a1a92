#!/usr/bin/env python3
# Point a design copy's file lists at the copy
#
# Usage: relocate.py COPY
# The design description and the RTL file list name their files from the
# project's root, so a copy under COPY would still name the root's files.
# Each name that exists in the copy is given the COPY prefix, and a name
# that is missing there stops the script.

import json
import os
import sys


def fail(message):
    print(f"relocate: FAIL {message}")
    sys.exit(1)


def moved(copy, path):
    if not os.path.exists(os.path.join(copy, path)):
        fail(f"{path} is not in {copy}")
    return os.path.join(copy, path)


def main():
    if len(sys.argv) != 2:
        fail("usage: relocate.py COPY")
    copy = sys.argv[1].rstrip("/")

    # Rewrite the design description
    design_path = os.path.join(copy, "design.json")
    with open(design_path) as handle:
        design = json.load(handle)
    design["files"] = [moved(copy, path) for path in design["files"]]
    design["bench"]["files"] = [moved(copy, path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [moved(copy, path) for path in design["bench"]["data"]]
    design["model"] = moved(copy, design["model"])
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    # Rewrite the RTL file list
    list_path = os.path.join(copy, "rtl", "files.f")
    with open(list_path) as handle:
        lines = handle.read().splitlines()
    names = [moved(copy, line.strip()) if line.strip() and not line.startswith(("#", "//", "+", "-")) else line
             for line in lines]
    with open(list_path, "w") as handle:
        handle.write("\n".join(names) + "\n")

    count = len(design["files"]) + len(design["bench"]["files"]) + len(design["bench"]["data"]) + 1
    print(f"relocate: {count} names in {design_path} and {len(lines)} lines of {list_path} now point into {copy}")


if __name__ == "__main__":
    main()
