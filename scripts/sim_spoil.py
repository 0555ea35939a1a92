# Spoiled inputs for the netlist simulations

import argparse
import pathlib
import re
import sys


def fail(message):
    print(f"sim-spoil: FAIL {message}")
    sys.exit(1)


# Rewrite one pin of one instance in a netlist's text
def rewire(text, instance, pin, net):
    name = re.escape(instance)
    statement = re.compile(r"(\s\\?" + name + r"\s*\()([^;]*?)(\);)", re.S)
    matches = list(statement.finditer(text))
    if len(matches) != 1:
        fail(f"{len(matches)} instances named {instance}")
    match = matches[0]
    body, count = re.subn(r"\." + pin + r"\((?:\\\S+ |[^)]*)\)", f".{pin}({net})", match.group(2))
    if count != 1:
        fail(f"{instance} has no pin {pin}")
    print(f"sim-spoil: {instance} pin {pin} now on {net}")
    return text[:match.start(2)] + body + text[match.end(2):]


def spoil_scan(arguments):
    # Tie low the shift enable of the last flop of one chain, so that it loads
    # its functional input instead of the chain
    report = pathlib.Path(arguments.report).read_text().splitlines()
    heading = f"chain {arguments.chain} "
    flop = None
    for number, line in enumerate(report):
        if line.startswith(heading):
            flop = report[number + 2].split()[1]
    if flop is None:
        fail(f"no chain {arguments.chain} in {arguments.report}")
    text = pathlib.Path(arguments.netlist).read_text()
    pathlib.Path(arguments.output).write_text(rewire(text, flop, "SCE", "1'b0"))


def spoil_switch(arguments):
    # Clock the fast leg's enable on the rising edge, where it cuts a pulse short
    text = pathlib.Path(arguments.netlist).read_text()
    found = re.findall(r"\\(u_clk\.u_switch\.fast_enable\S*) ", text)
    if len(found) != 1:
        fail(f"{len(found)} fast enable flops")
    pathlib.Path(arguments.output).write_text(rewire(text, found[0], "CLK", "clk_kfast"))


def spoil_reset(arguments):
    # Drop the reset of m_axis_tlast from a copy of the RTL
    output = pathlib.Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    sources = []
    for line in pathlib.Path(arguments.files).read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        source = pathlib.Path(line)
        text = source.read_text()
        if source.name == "sdm_host.sv":
            text, count = re.subn(r"\n\s*m_axis_tlast <= 1'b0;", "", text, count=1)
            if count != 1:
                fail("no reset of m_axis_tlast in sdm_host.sv")
            print("sim-spoil: removed the reset of m_axis_tlast from sdm_host.sv")
        (output / source.name).write_text(text)
        sources.append(str(output / source.name))
    (output / "files.f").write_text("\n".join(sources) + "\n")


def main():
    parser = argparse.ArgumentParser()
    kinds = parser.add_subparsers(dest="kind", required=True)
    scan = kinds.add_parser("scan")
    scan.add_argument("netlist")
    scan.add_argument("report")
    scan.add_argument("output")
    scan.add_argument("--chain", type=int, default=3)
    switch = kinds.add_parser("switch")
    switch.add_argument("netlist")
    switch.add_argument("output")
    reset = kinds.add_parser("reset")
    reset.add_argument("files")
    reset.add_argument("output")
    arguments = parser.parse_args()
    {"scan": spoil_scan, "switch": spoil_switch, "reset": spoil_reset}[arguments.kind](arguments)


if __name__ == "__main__":
    main()
