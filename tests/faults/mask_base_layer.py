"""Deliberate test bug: writes a copy of a GDS with one Active box (11/0) added to its top cell at the die's centre."""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: mask_base_layer.py INPUT_GDS OUTPUT_GDS")
    input_path, output_path = sys.argv[1:]

    layout = db.Layout()
    layout.read(input_path)
    top = layout.top_cell()
    centre = top.bbox().center()
    half_side = int(0.1 / layout.dbu)
    box = db.Box(centre.x - half_side, centre.y - half_side, centre.x + half_side, centre.y + half_side)
    top.shapes(layout.layer(11, 0)).insert(box)
    layout.write(output_path)
    print(f"Active box {box.to_dtype(layout.dbu)} um added to {top.name} in {output_path}")


if __name__ == "__main__":
    main()
