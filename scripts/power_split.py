#!/usr/bin/env python3
# SRAM clock power split

import argparse
import glob
import json
import math
import os
import re
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
KIT_LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
GROUPS = {"clock": "Clock network", "sequential": "Sequential logic", "combinational": "Combinational logic", "pad": "Pads"}
TOLERANCE_MW = 0.001


class Failure(Exception):
    pass


def progress(message):
    print(f"power_split: {message}", file=sys.stderr, flush=True)


def read_text(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a finite number")
    return value


# Read Liberty views

def liberty_units(text, path):
    """Joules per Liberty energy unit, from the capacitance and voltage units."""
    capacitance = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*"?(\w+)"?\s*\)', text)
    voltage = re.search(r'voltage_unit\s*:\s*"?([\d.]+)\s*(\w*V)"?', text)
    if not capacitance or not voltage:
        raise Failure(f"{path}: no capacitive_load_unit or voltage_unit")
    farads = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}.get(capacitance[2].lower())
    volts = {"mV": 1e-3, "V": 1.0}.get(voltage[2])
    if farads is None or volts is None:
        raise Failure(f"{path}: unknown unit in '{capacitance[0]}' or '{voltage[0]}'")
    return float(capacitance[1]) * farads * (float(voltage[1]) * volts) ** 2


def block_at(text, start, path):
    """The text between the brace that follows start and its matching brace."""
    opening = text.find("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise Failure(f"{path}: unbalanced braces after offset {start}")


def groups(text, kind, path):
    """Each (name, body) of the groups of one kind directly inside text."""
    found = []
    depth = 0
    index = 0
    header = re.compile(r'\b' + kind + r'\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        elif depth == 0 and (match := header.match(text, index)) and (index == 0 or not text[index - 1].isalnum() and text[index - 1] != "_"):
            body = block_at(text, match.end() - 1, path)
            found.append((match[1], body))
            index = match.end() + len(body) + 1
            continue
        index += 1
    return found


def table_values(body, path):
    match = re.search(r'values\s*\(((?:\s*"[^"]*"\s*,?\s*\\?\s*)+)\)', body)
    if not match:
        raise Failure(f"{path}: a power table without values")
    rows = re.findall(r'"([^"]*)"', match[1])
    return [number(value.strip(), path) for row in rows for value in row.split(",")]


def edge_energies(pin_body, path):
    """The energy per edge of each internal_power group, as the mean of its rise and fall tables."""
    energies = []
    for _, power in groups(pin_body, "internal_power", path):
        tables = {direction: table_values(body, path) for direction in ("rise_power", "fall_power")
                  for _, body in groups(power, direction, path)}
        if set(tables) != {"rise_power", "fall_power"} or len(tables["rise_power"]) != len(tables["fall_power"]):
            raise Failure(f"{path}: an internal_power group without matching rise and fall tables")
        energies.append([(rise + fall) / 2 for rise, fall in zip(tables["rise_power"], tables["fall_power"])])
    return energies


def cell_text(text, cell, path):
    match = re.search(r'\bcell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{', text)
    if not match:
        raise Failure(f"{path}: no cell {cell}")
    return block_at(text, match.end() - 1, path)


def sram_views(folder):
    """{SRAM cell: {clock pin: joules per edge}} from the Liberty views that the power run read."""
    paths = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    if not paths:
        raise Failure(f"{folder}/power holds no macro Liberty view")
    views = {}
    for path in paths:
        text = read_text(path)
        joules = liberty_units(text, path)
        names = re.findall(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
        if len(names) != 1:
            raise Failure(f"{path}: {len(names)} cells, not one")
        clocks = {}
        for pin, body in groups(cell_text(text, names[0], path), "pin", path):
            if not re.search(r'\bclock\s*:\s*"?true', body):
                continue
            energies = [value for table in edge_energies(body, path) for value in table]
            if not energies:
                raise Failure(f"{path}: clock pin {pin} has no internal power")
            # Stop on a clock energy that depends on the state, because the split has no state probabilities.
            if max(energies) - min(energies) > 1e-9 * max(abs(value) for value in energies):
                raise Failure(f"{path}: clock pin {pin} has {len(energies)} differing energies")
            clocks[pin] = energies[0] * joules
        if not clocks:
            raise Failure(f"{path}: {names[0]} has no clock pin")
        views[names[0]] = clocks
        progress(f"{os.path.basename(path)}: {names[0]}, " + ", ".join(f"{pin} {energy * 1e12:.4f} pJ per edge" for pin, energy in clocks.items()))
    return views


def gate_energies(path, cell):
    """{pin: the largest energy per edge over its tables} for the clock gate cell, in joules."""
    text = read_text(path)
    first = re.search(r'\bcell\s*\(', text)
    joules = liberty_units(text[:first.start() if first else len(text)], path)
    energies = {}
    for pin, body in groups(cell_text(text, cell, path), "pin", path):
        tables = edge_energies(body, path)
        if tables:
            energies[pin] = max(value for table in tables for value in table) * joules
    for pin in ("CLK", "GATE", "GCLK"):
        if pin not in energies:
            raise Failure(f"{path}: {cell} pin {pin} has no internal power")
    progress(f"{cell}: " + ", ".join(f"{pin} {energy * 1e12:.4f} pJ" for pin, energy in energies.items()) + " per edge at most")
    return energies


# Read sign-off results

def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
        figures = report["figures"]
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path} cannot be read as a sign-off report") from None
    wanted = ["power_mw", "macro_power_mw", "workload_ns"] + [f"{group}_power_mw" for group in GROUPS]
    if missing := [name for name in wanted if not isinstance(figures.get(name), (int, float))]:
        raise Failure(f"{path} lacks the figures {', '.join(missing)}")
    return report.get("name", "?"), figures


def read_instances(folder, cells):
    """{instance: (cell, internal W, total W)} of the SRAMs in instances.tsv."""
    path = os.path.join(folder, "power", "instances.tsv")
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}: unexpected header")
    found = {}
    for count, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path} line {count}: {len(fields)} fields, not 6")
        values = [number(field, f"{path} line {count}") for field in fields[2:]]
        if fields[1] in cells:
            found[fields[0]] = (fields[1], values[0], values[3])
    progress(f"instances.tsv: {len(lines) - 1} instances, {len(found)} SRAMs")
    return found


def read_activity(folder):
    """{pin: (toggles per second, static probability)} from the annotation script."""
    path = os.path.join(folder, "activity", "activity.tcl")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for count, line in enumerate(read_text(path).splitlines(), 1):
        # The data ends where the loop that applies it begins.
        if line.startswith("foreach "):
            break
        match = pattern.match(line)
        if not match:
            raise Failure(f"{path} line {count} cannot be parsed: {line[:80]}")
        rate, probability = (number(value, f"{path} line {count}") for value in match.group(2, 3))
        if rate < 0 or not 0 <= probability <= 1:
            raise Failure(f"{path} line {count}: rate {rate} or probability {probability} out of range")
        activity[match[1].replace("\\[", "[").replace("\\]", "]")] = (rate, probability)
    else:
        raise Failure(f"{path} ends without the loop that applies it")
    progress(f"activity.tcl: {len(activity)} pins and ports")
    return activity


def clock_gates(folder, pins):
    """{(SRAM instance, clock pin): clock gate instance} where a gate drives the pin through buffers alone."""
    path = os.path.join(folder, "layout", "final.v")
    text = read_text(path)
    statement = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);', re.M | re.S)
    connection = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)')
    srams = {instance for instance, _ in pins}
    drivers = {}
    loads = {}
    for match in statement.finditer(text):
        name = match[2].lstrip("\\")
        connected = {pin: net.strip() for pin, net in connection.findall(match[3])}
        for pin in ("X", "Y", "GCLK"):
            if pin in connected:
                drivers[connected[pin]] = (match[1], name, connected)
        if name in srams:
            loads[name] = connected
    gates = {}
    for instance, pin in pins:
        if pin not in loads.get(instance, {}):
            raise Failure(f"{path}: {instance} has no {pin} connection")
        net = loads[instance][pin]
        # Follow buffers and inverters back towards the clock source.
        for _ in range(100):
            cell, name, connected = drivers.get(net, (None, None, {}))
            if "GCLK" in connected:
                gates[(instance, pin)] = name
                break
            if set(connected) not in ({"A", "X"}, {"A", "Y"}):
                break
            net = connected["A"]
    progress(f"final.v: {len(gates)} of {len(pins)} SRAM clock pins behind a clock gate")
    return gates


# Format tables

def rst_table(headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule])


def split(arguments):
    folder = arguments.folder
    progress(f"reading {folder}")
    name, figures = read_report(folder)
    with open(arguments.limits, "rb") as handle:
        fixed_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    views = sram_views(folder)
    instances = read_instances(folder, views)
    if not instances:
        raise Failure(f"{folder}/power/instances.tsv holds no SRAM")
    activity = read_activity(folder)

    # Find the clock and csb pins of each SRAM
    pins = []
    for instance, (cell, internal, total) in sorted(instances.items()):
        if cell not in fixed_mw:
            raise Failure(f"{arguments.limits}: [power.macro_mw] has no figure for {cell}")
        for pin in sorted(views[cell]):
            port = pin.removeprefix("clk")
            for wanted in (pin, f"csb{port}"):
                if f"{instance}.{wanted}" not in activity:
                    raise Failure(f"activity.tcl has no {instance}.{wanted}")
            pins.append((instance, pin))
    gates = clock_gates(folder, pins)

    # Price each clock pin and its share
    ports = []
    for instance, pin in pins:
        cell = instances[instance][0]
        energy = views[cell][pin]
        rate = activity[f"{instance}.{pin}"][0]
        csb_rate, csb_high = activity[f"{instance}.csb{pin.removeprefix('clk')}"]
        share = 1 - csb_high
        gate = gates.get((instance, pin))
        if gate:
            if f"{gate}.CLK" not in activity:
                raise Failure(f"activity.tcl has no {gate}.CLK")
            source_rate = activity[f"{gate}.CLK"][0]
        else:
            source_rate = rate
        ports.append({"instance": instance, "pin": pin, "energy": energy, "rate": rate, "csb_rate": csb_rate,
                      "share": share, "gate": gate, "part_mw": energy * rate * 1e3,
                      "ungated_mw": energy * source_rate * 1e3, "expected_mw": energy * source_rate * share * 1e3})

    # Hold the SRAM parts to the report
    srams = []
    for instance, (cell, internal, total) in sorted(instances.items()):
        clock_mw = sum(port["part_mw"] for port in ports if port["instance"] == instance)
        # The Liberty energy times the rate must be what the timer counted as internal power.
        if clock_mw > internal * 1e3 * 1.001 + TOLERANCE_MW:
            raise Failure(f"{instance}: clock-pin part {clock_mw:.4f} mW exceeds its internal power {internal * 1e3:.4f} mW")
        srams.append((instance, cell, fixed_mw[cell], clock_mw, total * 1e3 - clock_mw, total * 1e3 + fixed_mw[cell]))
    macro_mw = sum(row[5] for row in srams)
    if abs(macro_mw - figures["macro_power_mw"]) > TOLERANCE_MW:
        raise Failure(f"macro_power_mw {figures['macro_power_mw']:.4f} is not instances.tsv's SRAM total plus the fixed part, {macro_mw:.4f} mW")
    parts_mw = figures["macro_power_mw"] + sum(figures[f"{group}_power_mw"] for group in GROUPS)
    if abs(parts_mw - figures["power_mw"]) > TOLERANCE_MW:
        raise Failure(f"the parts add up to {parts_mw:.4f} mW, not power_mw {figures['power_mw']:.4f}")
    progress(f"parts add up: macro_power_mw {macro_mw:.3f} is instances.tsv's SRAMs plus {sum(row[2] for row in srams):g} mW fixed, and the groups give power_mw {parts_mw:.3f}")

    # Add one clock gate for each ungated pin
    gate_mw = 0.0
    ungated = [port for port in ports if not port["gate"]]
    if ungated:
        energies = gate_energies(arguments.liberty, arguments.gate_cell)
        gate_mw = sum((energies["CLK"] + energies["GCLK"]) * port["rate"] + energies["GATE"] * port["csb_rate"] for port in ungated) * 1e3
    saved_mw = sum(port["part_mw"] - port["expected_mw"] for port in ungated)
    expected_mw = figures["power_mw"] - saved_mw + gate_mw
    floor_mw = figures["power_mw"] - sum(port["part_mw"] for port in ports)

    # Build the tables
    text = [f"Run {name}, {figures['workload_ns'] / 1e3:.2f} us of workload", ""]
    text.append(rst_table(["SRAM", "Cell", "Fixed (mW)", "Clock pins (mW)", "Rest (mW)", "Total (mW)"],
                          [(instance, cell, f"{fixed:.3f}", f"{clock:.3f}", f"{rest:.3f}", f"{whole:.3f}")
                           for instance, cell, fixed, clock, rest, whole in srams]))
    text.append("")
    split_rows = [("Fixed SRAM part", sum(row[2] for row in srams)), ("SRAM clock pins", sum(row[3] for row in srams)),
                  ("Rest of SRAM power", sum(row[4] for row in srams))]
    split_rows += [(label, figures[f"{group}_power_mw"]) for group, label in GROUPS.items() if group != "pad" or figures["pad_power_mw"]]
    split_rows.append(("Total (power_mw)", figures["power_mw"]))
    text.append(rst_table(["Part", "Power (mW)", "Share"],
                          [(part, f"{value:.3f}", f"{100 * value / figures['power_mw']:.1f}%") for part, value in split_rows]))
    text.append("")
    headers = ["SRAM", "Port", "Clock edges (1/s)", "Energy (pJ)", "Clock pin (mW)", "Active share", "After gating (mW)"]
    rows = [(port["instance"], port["pin"].removeprefix("clk"), f"{port['rate']:.5g}", f"{port['energy'] * 1e12:.4f}",
             f"{port['part_mw']:.3f}", f"{100 * port['share']:.2f}%", f"{port['expected_mw']:.3f}") for port in ports]
    if gates:
        headers.append("Measured (mW)")
        rows = [row + ((f"{port['part_mw']:.3f}",) if port["gate"] else ("ungated",)) for row, port in zip(rows, ports)]
    text.append(rst_table(headers, rows))
    text.append("")
    outcome = [("power_mw", figures["power_mw"])]
    if gates:
        gated = [port for port in ports if port["gate"]]
        outcome.append((f"Measured clock-pin part of {len(gated)} gated pins", sum(port["part_mw"] for port in gated)))
        outcome.append(("Expected from the shares", sum(port["expected_mw"] for port in gated)))
        outcome.append(("Same pins without gating", sum(port["ungated_mw"] for port in gated)))
    if ungated:
        outcome.append((f"Clock-pin part saved by gating {len(ungated)} pins", -saved_mw))
        outcome.append((f"{len(ungated)} {arguments.gate_cell} at the clock rate", gate_mw))
        outcome.append(("Expected power_mw after gating", expected_mw))
    outcome.append(("Every SRAM clock stopped", floor_mw))
    text.append(rst_table(["Figure", "Power (mW)"], [(label, f"{value:.3f}") for label, value in outcome]))
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off run's power and estimate SRAM clock gating.")
    parser.add_argument("folder", help="sign-off output folder")
    parser.add_argument("--limits", default=os.path.join(HERE, "..", "signoff", "abha_sdm.limits.toml"))
    parser.add_argument("--liberty", help="the kit's tt Liberty, by default under $PDK_ROOT")
    parser.add_argument("--gate-cell", default="sky130_fd_sc_hd__sdlclkp_4")
    parser.add_argument("--rst", help="also write the tables to this file")
    arguments = parser.parse_args()
    try:
        if not arguments.liberty:
            if "PDK_ROOT" not in os.environ:
                raise Failure("PDK_ROOT is not set and no --liberty is given")
            arguments.liberty = os.path.join(os.environ["PDK_ROOT"], KIT_LIBERTY)
        if not os.path.isfile(arguments.limits):
            raise Failure(f"{arguments.limits} is missing")
        text = split(arguments)
    except (Failure, OSError, tomllib.TOMLDecodeError) as error:
        print(f"power_split: FAIL {error}")
        sys.exit(1)
    print(text, end="")
    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            handle.write(text)
    progress("PASS")


if __name__ == "__main__":
    main()
