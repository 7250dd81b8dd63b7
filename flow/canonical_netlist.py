"""Give the synthesised netlist's pass-through buffers a canonical order and names.

Yosys inserts a buffer for every direct connection between two nets of the
module (insbuf), the last cells that synthesis creates, and names them in the
order of the module's connection list. That order changed between two
syntheses of the same commit, so the same buffers came out under other names
and in another order, and placement then differed. This script sorts those
buffers by their nets, gives them the same set of names in that order, and
writes them in that order; every other line is kept as it is.

    python3 flow/canonical_netlist.py IN.v OUT.v
"""

import re
import sys

CELL = re.compile(r"^  (\S+) (_(\d+)_) \(\n(.*?)\n  \);\n", re.M | re.S)


def main(source, target):
    text = open(source).read()
    cells = list(CELL.finditer(text))
    if not cells:
        sys.exit(f"{source}: no generated cell names found")
    # The trailing run of generated names, by number, that are all buffers of
    # one type is what insbuf added.
    ordered = sorted(cells, key=lambda cell: int(cell.group(3)), reverse=True)
    buffer_type = ordered[0].group(1)
    if not buffer_type.startswith("BUF"):
        sys.exit(f"{source}: the last generated cell is a {buffer_type}, not a buffer")
    added = []
    for cell in ordered:
        if cell.group(1) != buffer_type:
            break
        added.append(cell)
    # They must lie together in the file, as write_verilog lists cells in the
    # order of their creation.
    added.sort(key=lambda cell: cell.start())
    for before, after in zip(added, added[1:]):
        if before.end() != after.start():
            sys.exit(f"{source}: the added buffers are not one block")
    bodies = sorted(cell.group(4) for cell in added)
    if len(set(bodies)) != len(bodies):
        sys.exit(f"{source}: two added buffers have the same connections")
    names = sorted((cell.group(2) for cell in added), key=lambda name: int(name.strip("_")))
    block = "".join(f"  {buffer_type} {name} (\n{body}\n  );\n" for name, body in zip(names, bodies))
    start, end = added[0].start(), added[-1].end()
    with open(target, "w") as out:
        out.write(text[:start] + block + text[end:])
    print(f"{len(added)} added {buffer_type} cells put in canonical order")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
