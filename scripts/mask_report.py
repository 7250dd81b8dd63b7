#!/usr/bin/env python3
# Layers, cells and nets that a metal-only ECO changed against its base

import argparse
import collections
import hashlib
import os
import re
import sys
import xml.etree.ElementTree

import klayout.db as db

# V0 and every pin, label, net and blockage datatype are base layers, since
# the router draws none of them and the block's pins and labels must stay.
# M1 is metal, because the router draws M1 in the top cell; the M1 of the
# cells' own pins is held by the comparison of the cells.
METAL = re.compile(r"(M[1-9]|V[1-8]) drawing")
WIRING = re.compile(rb"\+ (ROUTED|FIXED|COVER|NOSHIELD) ")
LISTED = 20


class ReportError(Exception):
    pass


def kit_layers(technology_path):
    try:
        technology = xml.etree.ElementTree.parse(technology_path).getroot()
        properties_file = technology.findtext("layer-properties_file")
        properties_path = os.path.join(os.path.dirname(technology_path), properties_file)
        properties = xml.etree.ElementTree.parse(properties_path).getroot()
    except (OSError, TypeError, xml.etree.ElementTree.ParseError) as error:
        raise ReportError(f"cannot read the kit's layer names: {error}")

    # Names of the layer properties first, then those of the DEF layer map
    layers = {}
    for layer in properties.iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)@1", layer.findtext("source", ""))
        name = re.fullmatch(r"\d+\s*/\s*\d+\s+(.+)", layer.findtext("name") or "")
        if source and name:
            layers[int(source.group(1)), int(source.group(2))] = name.group(1)
    layer_map = technology.findtext(".//lefdef/layer-map", "")
    for name, number, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", layer_map):
        layers.setdefault((int(number), int(datatype)), name)
    if not any(METAL.fullmatch(name) for name in layers.values()):
        raise ReportError(f"{properties_path} names no metal or via layer")
    return layers


def read_gds(path, kit):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReportError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ReportError(f"{path} has {len(tops)} top cells")
    top = tops[0]
    layer_keys = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
                  for index in layout.layer_indexes()}
    cell_names = {cell.cell_index(): cell.name for cell in layout.each_cell()}

    # Child cells, with the vias told apart by their layers
    cells = {}
    via_layers = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        content = {}
        sizes = {}
        for layer, key in layer_keys.items():
            shapes = list(cell.shapes(layer).each())
            if shapes:
                content[key] = sorted(str(shape) for shape in shapes)
                sizes[key] = (len(shapes), sum(shape.area() for shape in shapes))
        if sizes and all(METAL.fullmatch(kit.get(key, "")) for key in sizes):
            via_layers[cell.name] = sizes
        content["instances"] = sorted(f"{cell_names[child.cell_index]} {child.cplx_trans}"
                                      for child in cell.each_inst())
        cells[cell.name] = content

    # Placed cells by name, vias by place
    placed = {}
    vias = collections.Counter()
    for instance in top.each_inst():
        cell = cell_names[instance.cell_index]
        place = str(instance.cplx_trans)
        if instance.is_regular_array():
            place += f" array {instance.na}x{instance.nb} {instance.a} {instance.b}"
        if cell in via_layers:
            vias[cell, place] += 1
        else:
            name = instance.property(1) if instance.has_prop_id() else None
            placed[name or f"{cell} {place}"] = (cell, place)
    if not placed:
        raise ReportError(f"{path} has no placed cell in its top cell")

    # Top cell shapes with their areas
    shapes = {key: collections.Counter((str(shape), shape.area()) for shape in top.shapes(layer).each())
              for layer, key in layer_keys.items()}
    return {"top": top.name, "dbu": layout.dbu, "cells": cells, "via_layers": via_layers,
            "placed": placed, "vias": vias, "shapes": shapes}


def def_routing(path):
    try:
        with open(path, "rb") as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"cannot read the DEF: {error}")
    design = re.search(rb"^DESIGN (\S+) ;", text, re.MULTILINE)
    pins = re.search(rb"^PINS \d+ ;\n(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    nets = re.search(rb"^NETS (\d+) ;\n(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not design or not nets or not text.rstrip().endswith(b"END DESIGN"):
        raise ReportError(f"{path} lacks its DESIGN, NETS or END DESIGN section")

    # Nets of clock pins
    clocks = set()
    for statement in pins.group(1).split(b";\n") if pins else []:
        net = re.search(rb"\+ NET (\S+)", statement)
        if net and b"+ USE CLOCK" in statement:
            clocks.add(net.group(1).decode())

    # Wiring of each net
    wiring = {}
    for statement in nets.group(2).split(b";\n"):
        words = statement.split(None, 2)
        if not words:
            continue
        if words[0] != b"-" or len(words) < 2:
            raise ReportError(f"{path}: unparsed NETS statement {statement[:80]!r}")
        name = words[1].decode()
        routed = WIRING.search(statement)
        head = statement[:routed.start()] if routed else statement
        if b"+ USE CLOCK" in head:
            clocks.add(name)
        wiring[name] = hashlib.sha1(statement[routed.start():]).digest() if routed else None
    if len(wiring) != int(nets.group(1)) or not any(wiring.values()):
        raise ReportError(f"{path}: {len(wiring)} nets read of {int(nets.group(1))}, "
                          f"{sum(1 for routed in wiring.values() if routed)} of them routed")
    return design.group(1).decode(), wiring, clocks


def names(items):
    items = sorted(items)
    listed = " ".join(items[:LISTED])
    return listed + (f" and {len(items) - LISTED} more" if len(items) > LISTED else "") or "none"


def by_cell(vias):
    numbers = collections.Counter()
    for (cell, _), number in vias.items():
        numbers[cell] += number
    return numbers


def via_shapes(via_layers, numbers, key):
    count = area = 0
    for cell, number in numbers.items():
        shape_count, shape_area = via_layers[cell].get(key, (0, 0))
        count += number * shape_count
        area += number * shape_area
    return count, area


def compare(arguments):
    kit = kit_layers(arguments.technology)
    base = read_gds(arguments.base_gds, kit)
    eco = read_gds(arguments.eco_gds, kit)
    base_design, base_wiring, base_clocks = def_routing(arguments.base_def)
    eco_design, eco_wiring, eco_clocks = def_routing(arguments.eco_def)
    failures = []
    designs = {base["top"], eco["top"], base_design, eco_design}
    if len(designs) > 1 or base["dbu"] != eco["dbu"]:
        failures.append(f"the files hold different designs or units ({' '.join(sorted(designs))})")
    lines = [f"Mask report of {base_design}",
             f"Base  {arguments.base_gds} {arguments.base_def}",
             f"ECO   {arguments.eco_gds} {arguments.eco_def}", ""]

    # Top cell shapes per layer, each via counted on its own layers
    lines.append(f"{'Layer':<20} {'GDS':>8} {'Kind':<6} {'ECO shapes':>10} {'Added':>7} {'Removed':>7} "
                 f"{'Added um2':>10} {'Removed um2':>11}")
    eco_vias = by_cell(eco["vias"])
    vias_added = by_cell(eco["vias"] - base["vias"])
    vias_removed = by_cell(base["vias"] - eco["vias"])
    area_unit = base["dbu"] ** 2
    masks_changed = []
    base_changed = []
    metal_shapes = 0
    for key in sorted(base["shapes"].keys() | eco["shapes"].keys()):
        name = kit.get(key, "not in the kit")
        metal = bool(METAL.fullmatch(name))
        base_shapes = base["shapes"].get(key, collections.Counter())
        eco_shapes = eco["shapes"].get(key, collections.Counter())
        added = eco_shapes - base_shapes
        removed = base_shapes - eco_shapes
        via_count, _ = via_shapes(eco["via_layers"], eco_vias, key)
        via_added, via_added_area = via_shapes(eco["via_layers"], vias_added, key)
        via_removed, via_removed_area = via_shapes(base["via_layers"], vias_removed, key)
        shapes = sum(eco_shapes.values()) + via_count
        added_count = sum(added.values()) + via_added
        removed_count = sum(removed.values()) + via_removed
        added_area = (sum(area * count for (_, area), count in added.items()) + via_added_area) * area_unit
        removed_area = (sum(area * count for (_, area), count in removed.items()) + via_removed_area) * area_unit
        lines.append(f"{name:<20} {key[0]:>3}/{key[1]:<4} {'metal' if metal else 'base':<6} {shapes:>10} "
                     f"{added_count:>7} {removed_count:>7} {added_area:>10.3f} {removed_area:>11.3f}")
        if metal:
            metal_shapes += shapes
        if added_count or removed_count:
            if metal:
                masks_changed.append(name.split()[0])
            else:
                base_changed.append(f"{name} {key[0]}/{key[1]}")
    lines += ["", f"Masks changed: {', '.join(masks_changed) or 'none'}",
              f"Base layers changed: {', '.join(base_changed) or 'none'}", ""]
    if base_changed:
        failures.append(f"base layers changed: {', '.join(base_changed)}")
    if not metal_shapes:
        failures.append("the ECO's top cell has no metal shape")

    # Placed cells
    added = eco["placed"].keys() - base["placed"].keys()
    removed = base["placed"].keys() - eco["placed"].keys()
    moved = [name for name in base["placed"].keys() & eco["placed"].keys()
             if base["placed"][name] != eco["placed"][name]]
    lines += [f"Placed instances: {len(base['placed'])} in the base, {len(eco['placed'])} in the ECO",
              f"  added {len(added)}: {names(added)}",
              f"  removed {len(removed)}: {names(removed)}",
              f"  moved or changed {len(moved)}: {names(moved)}"]
    if added or removed or moved:
        failures.append(f"instances added {len(added)}, removed {len(removed)}, moved or changed {len(moved)}")

    # Cell definitions
    via_cells = base["via_layers"].keys() | eco["via_layers"].keys()
    one_side = (base["cells"].keys() ^ eco["cells"].keys()) - via_cells
    both = base["cells"].keys() & eco["cells"].keys()
    differ = [cell for cell in both if base["cells"][cell] != eco["cells"][cell]]
    lines += [f"Child cells: {len(both)} in both, {len(differ)} differ: {names(differ)}",
              f"  cells in one file only {len(one_side)}: {names(one_side)}",
              f"  vias in one file only: {names(base['via_layers'].keys() ^ eco['via_layers'].keys())}", ""]
    if differ or one_side:
        failures.append(f"cells differing {len(differ)}, in one file only {len(one_side)}")

    # Nets whose wiring changed
    clocks = base_clocks | eco_clocks
    changed = [net for net in base_wiring.keys() | eco_wiring.keys()
               if base_wiring.get(net) != eco_wiring.get(net)]
    clock_changed = sorted(net for net in changed if net in clocks)
    signal_changed = sorted(net for net in changed if net not in clocks)
    lines += [f"Nets whose routing changed: {len(changed)}, "
              f"clock {len(clock_changed)}, signal {len(signal_changed)}",
              f"  clock: {' '.join(clock_changed) or 'none'}",
              f"  signal: {' '.join(signal_changed) or 'none'}", ""]

    if failures:
        lines.append(f"FAIL mask_report: {'; '.join(failures)}")
    else:
        lines.append(f"PASS mask_report: base layers, placed instances and cells unchanged; "
                     f"masks changed {len(masks_changed)}, nets rerouted {len(changed)} (clock {len(clock_changed)})")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_gds")
    parser.add_argument("base_def")
    parser.add_argument("eco_gds")
    parser.add_argument("eco_def")
    parser.add_argument("report")
    parser.add_argument("--technology", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/asap7/KLayout/asap7.lyt"))
    arguments = parser.parse_args()

    # A crash leaves the report empty, so that no earlier PASS stands
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    open(arguments.report, "w").close()

    try:
        lines = compare(arguments)
    except ReportError as error:
        lines = [f"FAIL mask_report: {error}"]
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if lines[-1].startswith("FAIL") else 0)


if __name__ == "__main__":
    main()
