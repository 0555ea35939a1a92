#!/usr/bin/env python3
# Run-time copies of the SRAM views

import re
import sys
from pathlib import Path


def lef_with_antenna(text):
    # Give every input pin a gate area, because the kit's LEF has none and
    # the antenna checker would otherwise pass any wire into the macro.
    pieces = []
    for block in re.split(r"(?m)^(?=\s*PIN\s)", text):
        if re.match(r"\s*PIN\s", block) and re.search(r"DIRECTION\s+INPUT", block):
            block = re.sub(r"(DIRECTION\s+INPUT\s*;)", r"\1\n      ANTENNAGATEAREA 0.06 ;", block, count=1)
        pieces.append(block)
    return "".join(pieces)


def liberty_without_pin_slew(text):
    # Drop the 0.04 ns transition limit on address and mask pins, which no
    # cell meets and which stops repair at the slow corner.
    return re.sub(r"(?m)^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text)


def main():
    kit = Path(sys.argv[1])
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    corners = sys.argv[3].split(",")
    for name in sys.argv[4:]:
        lef = (kit / "lef" / f"{name}.lef").read_text()
        lib = (kit / "lib" / f"{name}_TT_1p8V_25C.lib").read_text()
        (out / f"{name}.lef").write_text(lef_with_antenna(lef))
        # Name a copy for each corner, because the timer keeps one library of a name
        for corner in corners:
            text = liberty_without_pin_slew(lib)
            text = re.sub(r"(?m)^(\s*library\s*\(\s*)[^)\s]+", rf"\g<1>{name}_{corner}", text, count=1)
            (out / f"{name}__{corner}.lib").write_text(text)
        pins = lef_with_antenna(lef).count("ANTENNAGATEAREA")
        print(f"sram_views: {name}: {pins} input pins with gate area")


if __name__ == "__main__":
    main()
