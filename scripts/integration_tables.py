#!/usr/bin/env python3
# Print the clock tables of the integration guide from a sign-off report
#
# Usage: integration_tables.py REPORT.json [DEF]
# DEF names the layout where the report records more than one, such as the
# start of a metal-only change beside the changed layout.
# Prints reStructuredText: the mean clock arrival at the registers of each clock
# port in every mode and corner, and each port group's spread about that mean.
# It fails, printing nothing, on a report without a figure or item that a
# table needs.

import json
import re
import sys

MODES = ["fast", "slow", "shift"]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
# Clocks whose arrival the report gives in each mode, in table order
CLOCKS = {
    "fast": ["clk_kfast", "clk_kslow", "clk_core", "clk_host", "clk_ring"],
    "slow": ["clk_kfast", "clk_kslow", "clk_core", "clk_host", "clk_ring"],
    "shift": ["clk_kfast", "clk_kslow", "clk_core", "clk_scan"],
}
# What drives each clock's registers, as the guide names it
SOURCE = {
    "clk_kfast": "clk_kfast port, the switch's own flops",
    "clk_kslow": "clk_kslow port, the switch's own flops",
    "clk_core": {"fast": "clk_kfast port through the switch", "slow": "clk_kslow port through the switch",
                 "shift": "clk_scan port through the switch's test gate"},
    "clk_host": "clk_host port",
    "clk_ring": "clk_ring port",
    "clk_scan": "clk_scan port, the registers behind the scan ports",
}
PORT_SKEW = re.compile(r"^([0-9.]+) ns \(at most ([0-9.]+)\), (\S+) at ([0-9.]+), mean ([0-9.]+); (\d+) of (\d+) port registers over$")


LINES = []


def emit(line=""):
    LINES.append(line)


def fail(message):
    print(f"integration_tables: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: integration_tables.py REPORT.json [DEF]")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    inputs = report.get("inputs", {})
    defs = [digest for path, digest in inputs.items()
            if path.endswith(".def") and (len(sys.argv) == 2 or path == sys.argv[2])]
    if len(defs) != 1:
        fail(f"the report records {len(defs)} DEF files{' at ' + sys.argv[2] if len(sys.argv) == 3 else ''}, not one")
    layout = defs[0][:12]

    def figure(name):
        if name not in figures:
            fail(f"the report has no figure {name}")
        return figures[name]

    emit(f".. list-table:: Mean clock arrival at the registers, ns, layout {layout}")
    emit("   :header-rows: 1")
    emit()
    emit("   * - Mode")
    emit("     - Clock")
    emit("     - From")
    for corner in CORNERS:
        emit(f"     - {corner}")
    for mode in MODES:
        for clock in CLOCKS[mode]:
            source = SOURCE[clock]
            if isinstance(source, dict):
                source = source[mode]
            emit(f"   * - {mode}")
            emit(f"     - {clock}")
            emit(f"     - {source}")
            for corner in CORNERS:
                emit(f"     - {figure(f'clock_arrival_{clock}_{mode}_{corner}_ns'):.3f}")
    emit()

    items = {}
    for check in report.get("checks", {}).values():
        for item in check.get("items", []):
            items[item["name"]] = item
    emit(f".. list-table:: Arrival at the port registers about their mean, ns, layout {layout}")
    emit("   :header-rows: 1")
    emit()
    emit("   * - Mode")
    emit("     - Clock")
    emit("     - Corner")
    emit("     - Registers")
    emit("     - Mean")
    emit("     - Farthest")
    emit("     - Spread")
    emit("     - Limit")
    rows = 0
    for mode in MODES:
        for corner in CORNERS:
            for name, item in sorted(items.items()):
                prefix = f"port_skew/{mode}/{corner}/"
                if not name.startswith(prefix):
                    continue
                match = PORT_SKEW.match(item["text"])
                if not match:
                    fail(f"cannot read item {name}: {item['text']}")
                spread, limit, pin, farthest, mean, over, count = match.groups()
                emit(f"   * - {mode}")
                emit(f"     - {name[len(prefix):]}")
                emit(f"     - {corner}")
                emit(f"     - {count}")
                emit(f"     - {float(mean):.3f}")
                emit(f"     - {float(farthest):.3f}")
                emit(f"     - {float(spread):.3f}")
                emit(f"     - {float(limit):.2f}")
                rows += 1
    if rows == 0:
        fail("the report has no port_skew items")
    emit()
    # Print only a complete result
    print("\n".join(LINES))


if __name__ == "__main__":
    main()
