#!/usr/bin/env python3
# Copy a flat netlist with some output ports turned into wires

import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: strip_port.py NETLIST COPY PORT...")
source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()

for port in ports:
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"strip_port: {port} is not a port of the top module")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){port}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"strip_port: no output declaration of {port}")
    print(f"strip_port: {port} is a wire in {copy}")

open(copy, "w").write(text)
