# Spoiled copies of the RTL for the butterfly timing bench

import argparse
import difflib
import pathlib
import re
import sys


def fail(message):
    print(f"fft-timing-spoil: FAIL {message}")
    sys.exit(1)


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        fail(f"{count} places of {what} in sdm_store.sv, expected 1")
    return text.replace(old, new)


# One more register stage between each bank write register and port 0 of its
# macro, so that a butterfly result is written 10 cycles after its read
def write_late(text):
    stage = (
        "    // Spoiled: one more register stage on the write path\n"
        "    logic        write_enable_late;\n"
        "    logic [8:0]  write_address_late;\n"
        "    logic [31:0] write_data_late;\n"
        "\n"
        "    always_ff @(posedge clk or negedge rst_n) begin\n"
        "      if (!rst_n) begin\n"
        "        write_enable_late <= 1'b0;\n"
        "      end else begin\n"
        "        write_enable_late <= write_enable;\n"
        "      end\n"
        "    end\n"
        "\n"
        "    always_ff @(posedge clk) begin\n"
        "      write_address_late <= write_address;\n"
        "      write_data_late <= write_data;\n"
        "    end\n"
        "\n"
    )
    text = replace_once(text, "    sdm_sram_512x32 u_bank (\n", stage + "    sdm_sram_512x32 u_bank (\n",
                        "the bank macro instance")
    text = replace_once(text, ".port0_enable     (write_enable),", ".port0_enable     (write_enable_late),",
                        "the port 0 enable")
    text = replace_once(text, ".port0_address    (write_address),", ".port0_address    (write_address_late),",
                        "the port 0 address")
    text = replace_once(text, ".port0_write_data (write_data),", ".port0_write_data (write_data_late),",
                        "the port 0 data")
    return text, 3, stage.count("\n")


# A register on the read crossbar's output, so that the hop from the bank read
# registers to the butterfly input registers takes two cycles
def read_hop(text):
    old = (
        "    assign operand_x[32*g +: 32] = read_data[{transform_half, 1'(g), transform_select}];\n"
        "    assign operand_y[32*g +: 32] = read_data[{transform_half, 1'(g), ~transform_select}];\n"
    )
    new = (
        "    // Spoiled: one more cycle on the read crossbar\n"
        "    always @(posedge clk) begin\n"
        "      operand_x[32*g +: 32] <= read_data[{transform_half, 1'(g), transform_select}];\n"
        "      operand_y[32*g +: 32] <= read_data[{transform_half, 1'(g), ~transform_select}];\n"
        "    end\n"
    )
    return replace_once(text, old, new, "the read crossbar's assignments"), 2, 3


SPOILS = {"write_late": write_late, "read_hop": read_hop}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=sorted(SPOILS))
    parser.add_argument("files", help="RTL file list")
    parser.add_argument("output", help="folder of the copy")
    arguments = parser.parse_args()
    output = pathlib.Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    sources = []
    spoiled = 0
    for line in pathlib.Path(arguments.files).read_text().splitlines():
        line = re.sub(r"(//|#).*", "", line).strip()
        if not line or line.startswith(("-", "+")):
            continue
        source = pathlib.Path(line)
        text = source.read_text()
        if source.name == "sdm_store.sv":
            new_text, changed, added = SPOILS[arguments.kind](text)
            # The copy must differ in exactly the lines meant: `changed` lines
            # replaced and `added` lines inserted, nothing removed beyond them
            diff = [d for d in difflib.ndiff(text.splitlines(), new_text.splitlines()) if d[:2] in ("- ", "+ ")]
            removed = sum(1 for d in diff if d.startswith("- "))
            inserted = sum(1 for d in diff if d.startswith("+ "))
            if removed != changed or inserted != changed + added:
                fail(f"{arguments.kind} removes {removed} and adds {inserted} lines, expected {changed} and "
                     f"{changed + added}")
            print(f"fft-timing-spoil: {arguments.kind} in {output / source.name}: {removed} lines replaced, "
                  f"{inserted - removed} added")
            text = new_text
            spoiled += 1
        (output / source.name).write_text(text)
        sources.append(str(output / source.name))
    if spoiled != 1:
        fail(f"{spoiled} copies of sdm_store.sv in {arguments.files}, expected 1")
    (output / "files.f").write_text("\n".join(sources) + "\n")


if __name__ == "__main__":
    main()
