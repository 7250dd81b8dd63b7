"""Deliberate test bug: writes a copy of a DEF in which the first placed logic cell sits one site further east."""

import re
import sys

PLACED = re.compile(rb"^(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+)( -?\d+ \).*)$", re.DOTALL)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: base_cell_moved.py INPUT_DEF OUTPUT_DEF")
    input_path, output_path = sys.argv[1:]

    site_width = None
    moved = None
    section = None
    with open(input_path, "rb") as source, open(output_path, "wb") as copy:
        for line in source:
            words = line.split()
            if site_width is None and words[:1] == [b"ROW"]:
                site_width = int(words[words.index(b"STEP") + 1])
            if words[:1] == [b"COMPONENTS"]:
                section = "components"
            elif words[:2] == [b"END", b"COMPONENTS"]:
                section = None
            match = PLACED.match(line) if section and moved is None else None
            if match and site_width and not match.group(3).startswith((b"FILLER", b"TAPCELL")):
                x = int(match.group(4))
                line = match.group(1) + str(x + site_width).encode() + match.group(5)
                moved = (match.group(2).decode(), match.group(3).decode(), x)
            copy.write(line)

    if moved is None:
        sys.exit(f"{input_path} has no placed logic cell")
    name, master, x = moved
    print(f"{name} ({master}) moved from x {x} to {x + site_width} (one site) in {output_path}")


if __name__ == "__main__":
    main()
