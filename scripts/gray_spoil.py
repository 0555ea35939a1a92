# Spoiled copies of the RTL for the Gray crossing checks

import argparse
import difflib
import pathlib
import re
import sys


def fail(message):
    print(f"gray-spoil: FAIL {message}")
    sys.exit(1)


# Each spoil replaces one line of one file: the file's name, the line, its replacement
SPOILS = {
    # The sweep count in binary, which steps from 01 to 10 at the second commit
    "commit_binary": (
        "sdm_host.sv",
        "          commit_gray <= {write_next[5], write_next[5] ^ write_next[4]};\n",
        "          commit_gray <= write_next[5:4];\n",
    ),
    # The ring queues' write pointer in binary, which steps from 01 to 10 at the second write
    "write_binary": (
        "sdm_afifo.sv",
        "      write_gray <= write_next ^ (write_next >> 1);\n",
        "      write_gray <= write_next;\n",
    ),
    # The output buffer's read pointer in binary, which steps from 01 to 10 at the second word
    "read_binary": (
        "sdm_host.sv",
        "      read_gray <= read_next ^ (read_next >> 1);\n",
        "      read_gray <= read_next;\n",
    ),
    # A rewind one word past the commit pointer, so that the next sweep ends off a boundary
    "commit_offset": (
        "sdm_host.sv",
        "        write_pointer <= commit_pointer;\n",
        "        write_pointer <= commit_pointer + 6'd1;\n",
    ),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=sorted(SPOILS))
    parser.add_argument("files", help="RTL file list")
    parser.add_argument("output", help="folder of the copy")
    arguments = parser.parse_args()
    name, old, new = SPOILS[arguments.kind]
    output = pathlib.Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)

    # Copy each listed file, spoiling the one named
    sources = []
    spoiled = 0
    for line in pathlib.Path(arguments.files).read_text().splitlines():
        line = re.sub(r"(//|#).*", "", line).strip()
        if not line or line.startswith(("-", "+")):
            continue
        source = pathlib.Path(line)
        text = source.read_text()
        if source.name == name:
            count = text.count(old)
            if count != 1:
                fail(f"{count} places of '{old.strip()}' in {source}, expected 1")
            new_text = text.replace(old, new)

            # Check that the copy differs in that one line alone
            diff = [d for d in difflib.ndiff(text.splitlines(), new_text.splitlines()) if d[:2] in ("- ", "+ ")]
            if diff != ["- " + old.rstrip("\n"), "+ " + new.rstrip("\n")]:
                fail(f"{arguments.kind} changes {len(diff)} lines of {source}, expected one replaced")
            print(f"gray-spoil: {arguments.kind} in {output / source.name}: '{old.strip()}' is now '{new.strip()}'")
            text = new_text
            spoiled += 1
        (output / source.name).write_text(text)
        sources.append(str(output / source.name))
    if spoiled != 1:
        fail(f"{spoiled} copies of {name} in {arguments.files}, expected 1")
    (output / "files.f").write_text("\n".join(sources) + "\n")


if __name__ == "__main__":
    main()
