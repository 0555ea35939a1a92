#!/usr/bin/env python3
"""Block pin order."""

import re
import sys

# Transform of a pin shape by its placement orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    """Return the die box, the units and each pin's use, layer, centre and box."""
    units = None
    die = None
    pins = []
    current = None
    in_pins = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise SystemExit(f"pins: FAIL die area that is not a rectangle: {line.strip()}")
                die = numbers
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                if words[0] == "-":
                    current = {"name": words[1], "use": "SIGNAL", "shapes": [], "place": None}
                    pins.append(current)
                if current is None:
                    continue
                match = re.search(r"\+ USE (\w+)", line)
                if match:
                    current["use"] = match.group(1)
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    corners = [int(match.group(index)) for index in range(2, 6)]
                    current["shapes"].append((match.group(1), corners))
                match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    current["place"] = (int(match.group(1)), int(match.group(2)), match.group(3))
    if units is None or die is None or not in_pins:
        raise SystemExit(f"pins: FAIL {path} has no UNITS, DIEAREA or PINS section")

    placed = []
    for pin in pins:
        if pin["place"] is None or not pin["shapes"]:
            raise SystemExit(f"pins: FAIL pin {pin['name']} has no placed shape")
        x, y, orientation = pin["place"]
        turn = ORIENTATIONS[orientation]
        layers = sorted({layer for layer, _ in pin["shapes"]})
        xs, ys = [], []
        for _, (x0, y0, x1, y1) in pin["shapes"]:
            for corner_x, corner_y in ((x0, y0), (x1, y1)):
                dx, dy = turn(corner_x, corner_y)
                xs.append(x + dx)
                ys.append(y + dy)
        placed.append({
            "name": pin["name"], "use": pin["use"], "layer": ",".join(layers),
            "x": x / units, "y": y / units,
            "box": (min(xs), min(ys), max(xs), max(ys)),
        })
    return die, units, placed


def write(def_path, out_path):
    die, units, pins = read_def_pins(def_path)
    east, south, supplies = [], [], []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        left, bottom, right, top = pin["box"]
        if right == die[2]:
            east.append(pin)
        elif bottom == die[1]:
            south.append(pin)
        else:
            raise SystemExit(f"pins: FAIL {pin['name']} is on neither the east nor the south edge")
    east.sort(key=lambda pin: -pin["y"])
    south.sort(key=lambda pin: pin["x"])

    with open(out_path, "w") as target:
        target.write(f"# Pin order of the block, written by scripts/pin_order.py from {def_path}\n")
        target.write("# edge index pin layer x_um y_um\n")
        for edge, row in (("east", east), ("south", south)):
            for index, pin in enumerate(row, 1):
                target.write(f"{edge} {index} {pin['name']} {pin['layer']} {pin['x']:.3f} {pin['y']:.3f}\n")
    print(f"pins: {len(east)} on the east edge, {len(south)} on the south edge, "
          f"{len(supplies)} supply pins left out, written to {out_path}")


def expand(item):
    """Names of one list item, such as 'smp_data[55] down to smp_data[0], smp_valid'."""
    names = []
    for part in item.split(","):
        part = part.strip()
        match = re.fullmatch(r"(\w+)\[(\d+)\] (down|up) to (\w+)\[(\d+)\]", part)
        if match:
            base, first, _, other, last = match.groups()
            first, last = int(first), int(last)
            if base != other or (match.group(3) == "down") != (first > last):
                raise SystemExit(f"pins: FAIL cannot read the range '{part}'")
            step = -1 if first > last else 1
            names.extend(f"{base}[{bit}]" for bit in range(first, last + step, step))
        elif re.fullmatch(r"\w+(\[\d+\])?", part):
            names.append(part)
        else:
            raise SystemExit(f"pins: FAIL cannot read '{part}' in the pin order")
    return names


def read_document(path):
    """East (north to south) and south (west to east) orders of the section Pin order."""
    lines = open(path).read().splitlines()
    start = None
    for number in range(len(lines) - 1):
        if lines[number].strip() == "Pin order" and re.fullmatch(r"-{3,}", lines[number + 1].strip()):
            start = number + 2
            break
    if start is None:
        raise SystemExit(f"pins: FAIL {path} has no section Pin order")
    orders = {}
    paragraph = []
    edge = None
    for number in range(start, len(lines)):
        if number + 1 < len(lines) and re.fullmatch(r"[-=~^]{3,}", lines[number + 1].strip()):
            break
        line = lines[number]
        text = line.strip()
        if text.startswith("#."):
            if paragraph:
                words = " ".join(paragraph)
                paragraph = []
                edge = "east" if "north to south" in words else "south" if "west to east" in words else None
                if edge is None or edge in orders:
                    raise SystemExit(f"pins: FAIL {path} line {number + 1} starts a list under '{words}'")
                orders[edge] = []
            if edge is None:
                raise SystemExit(f"pins: FAIL {path} line {number + 1} lists pins before naming an edge")
            orders[edge].append(text[2:].strip())
        elif text and line.startswith(" ") and edge is not None and not paragraph:
            orders[edge][-1] += " " + text
        elif text:
            paragraph.append(text)
    for edge in ("east", "south"):
        if not orders.get(edge):
            raise SystemExit(f"pins: FAIL {path} gives no {edge} edge order")
    return {edge: [name for entry in items for name in expand(entry)] for edge, items in orders.items()}


def check(pins_path, doc_path):
    listed = {"east": [], "south": []}
    with open(pins_path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6 or words[0] not in listed:
                raise SystemExit(f"pins: FAIL cannot read {pins_path} line {number}: {line.strip()}")
            edge, _, name, layer, x, y = words
            listed[edge].append((float(x), float(y), name, layer))
    listed["east"].sort(key=lambda pin: -pin[1])
    listed["south"].sort(key=lambda pin: pin[0])
    wanted = read_document(doc_path)

    faults = 0
    for edge in ("east", "south"):
        found = [pin[2] for pin in listed[edge]]
        layers = sorted({pin[3] for pin in listed[edge]})
        for index, (have, want) in enumerate(zip(found, wanted[edge]), 1):
            if have != want:
                faults += 1
                print(f"pins: FAIL {edge} edge place {index} holds {have}, the document gives {want}")
        if len(found) != len(wanted[edge]):
            faults += 1
            print(f"pins: FAIL {len(found)} pins on the {edge} edge, the document gives {len(wanted[edge])}")
        print(f"pins: {edge} edge, {len(found)} pins on {' '.join(layers)}, "
              f"{'same order as' if found == wanted[edge] else 'differs from'} {doc_path}")
    if faults:
        print(f"pins: FAIL, {faults} differences")
        return 1
    print("pins: the layout's pin order is the document's")
    return 0


USAGE = """usage:
  pin_order.py write DEF OUT     list the pins along the east and south edges
  pin_order.py check PINS DOC    hold that list to the pin order of a document
"""


def main(argv):
    if len(argv) == 4 and argv[1] == "write":
        write(argv[2], argv[3])
        return 0
    if len(argv) == 4 and argv[1] == "check":
        return check(argv[2], argv[3])
    print(USAGE.strip(), file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
