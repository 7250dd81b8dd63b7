#!/usr/bin/env python3
# Cells, flops and area by unit and by register group, from a hierarchical synthesis

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

# Planned cells of one instance of each module (the plan's unit table). The
# reciprocals are planned inside the trackers and the deriver.
PLAN_CELLS = {
    "tone_ingress": 600,
    "symbol_writer": 1300,
    "pilot_sequence": 300,
    "cluster_correlator": 2000,
    "kalman_tracker": 4500,
    "tap_deriver": 3000,
    "deconv_equalizer": 2000,
    "equalizer_lane": 10000,
    "tone_egress": 400,
    "tap_store": 600,
    "csr_bridge": 300,
    "csr_registers": 2500,
}

# Liberty that synthesis maps to (slow corner, LVT) and the two macros
PLATFORM_LIBERTY = (
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "fakeram7_256x256.lib",
    "fakeram_256x64.lib",
)

DEFAULT_DETAILS = (
    "layer[0].u_tracker,layer[1].u_tracker",
    "u_deriver",
    "layer[0].u_correlator,layer[1].u_correlator",
    "layer[0].u_tracker.divider,layer[1].u_tracker.divider,u_deriver.divider",
    "layer[0].u_tracker.product_unit,u_deriver.product_unit",
)


class InputError(Exception):
    pass


# Liberty
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    depth = 0
    in_comment = False
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    with opener(path, "rt") as handle:
        for raw in handle:
            line = raw
            if in_comment:
                if "*/" not in line:
                    continue
                line = line.split("*/", 1)[1]
                in_comment = False
            line = re.sub(r"/\*.*?\*/", "", line)
            if "/*" in line:
                line = line.split("/*", 1)[0]
                in_comment = True

            if cell is None:
                match = re.match(r"\s*cell\s*\(\s*\"?([^)\"\s]+)\"?\s*\)", line)
                if match and depth == 1:
                    cell = {"area": None, "directions": {}, "kind": "logic"}
                    cells[match.group(1)] = cell
                    cell_depth = depth
            elif pin is None and depth == cell_depth + 1:
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^)\"\s]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    pin_depth = depth
                match = re.match(r"\s*area\s*:\s*([-+0-9.eE]+)", line)
                if match:
                    cell["area"] = float(match.group(1))
                if re.match(r"\s*ff\s*\(", line):
                    cell["kind"] = "flop"
                if re.match(r"\s*latch\s*\(", line) and cell["kind"] == "logic":
                    cell["kind"] = "latch"
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell["kind"] = "clock gate"
                if re.match(r"\s*memory\s*\(", line):
                    cell["kind"] = "macro"
            elif pin is not None and depth == pin_depth + 1:
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match:
                    cell["directions"][pin] = match.group(1)

            plain = re.sub(r"\"[^\"]*\"", "", line)
            depth += plain.count("{") - plain.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if depth != 0:
        raise InputError(f"{path}: unbalanced braces at the end")


# Netlist
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|([0-9]+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|([0-9]+)|([\[\]:{},.()=;#]))")


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.wires = {}
        self.instances = []
        self.assigns = []


def tokenize(text, where):
    tokens = []
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = TOKEN.match(text, position)
        if not match:
            raise InputError(f"{where}: cannot read '{text[position:position + 40].strip()}'")
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)[1:]))
        elif match.group(2):
            tokens.append(("name", match.group(2)))
        elif match.group(3):
            tokens.append(("constant", match.group(3)))
        elif match.group(4):
            tokens.append(("number", int(match.group(4))))
        else:
            tokens.append(("symbol", match.group(5)))
    return tokens


class Reader:
    def __init__(self, tokens, where):
        self.tokens = tokens
        self.position = 0
        self.where = where

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise InputError(f"{self.where}: expected {value or kind}, found {token[1]}")
        self.position += 1
        return token[1]

    def at(self, value):
        return self.peek() == ("symbol", value)

    def done(self):
        return self.position == len(self.tokens)


def parse_range(reader):
    high = reader.take("number")
    low = high
    if reader.at(":"):
        reader.take("symbol", ":")
        low = reader.take("number")
    reader.take("symbol", "]")
    return high, low


def parse_expression(reader, module):
    if reader.at("{"):
        reader.take("symbol", "{")
        bits = parse_expression(reader, module)
        while reader.at(","):
            reader.take("symbol", ",")
            bits += parse_expression(reader, module)
        reader.take("symbol", "}")
        return bits
    if reader.peek()[0] == "constant":
        reader.take("constant")
        return []
    name = reader.take("name")
    if name not in module.wires:
        raise InputError(f"{reader.where}: wire {name} is not declared in {module.name}")
    indices = module.wires[name]
    if reader.at("["):
        reader.take("symbol", "[")
        high, low = parse_range(reader)
        selected = range(min(high, low), max(high, low) + 1)
        for index in selected:
            if index not in indices:
                raise InputError(f"{reader.where}: {name}[{index}] is outside its declaration")
        return [(name, index) for index in selected]
    return [(name, index) for index in indices]


def parse_statement(text, where, modules, module):
    reader = Reader(tokenize(text, where), where)
    keyword = reader.peek()[1]

    if keyword == "module":
        reader.take()
        module = Module(reader.take("name"))
        if module.name in modules:
            raise InputError(f"{where}: module {module.name} is defined twice")
        modules[module.name] = module
        reader.take("symbol", "(")
        while not reader.at(")"):
            reader.take("name")
            if reader.at(","):
                reader.take("symbol", ",")
        reader.take("symbol", ")")
        reader.take("symbol", ";")
        return module

    if module is None:
        raise InputError(f"{where}: statement outside a module")

    if keyword in ("input", "output", "inout", "wire", "reg"):
        reader.take()
        if reader.peek() == ("name", "signed"):
            reader.take()
        high, low = 0, 0
        if reader.at("["):
            reader.take("symbol", "[")
            high, low = parse_range(reader)
        name = reader.take("name")
        reader.take("symbol", ";")
        if not reader.done():
            raise InputError(f"{where}: more than one name in a declaration")
        if keyword in ("input", "output", "inout"):
            module.directions[name] = keyword
        module.wires[name] = list(range(min(high, low), max(high, low) + 1))
        return module

    if keyword == "assign":
        reader.take()
        target = parse_expression(reader, module)
        reader.take("symbol", "=")
        source = parse_expression(reader, module)
        reader.take("symbol", ";")
        module.assigns.append((target, source))
        return module

    cell_type = reader.take("name")
    if reader.at("#"):
        raise InputError(f"{where}: parameterized instance of {cell_type}, the netlist is not mapped")
    instance_name = reader.take("name")
    reader.take("symbol", "(")
    pins = {}
    while not reader.at(")"):
        reader.take("symbol", ".")
        pin = reader.take("name")
        reader.take("symbol", "(")
        pins[pin] = [] if reader.at(")") else parse_expression(reader, module)
        reader.take("symbol", ")")
        if reader.at(","):
            reader.take("symbol", ",")
    reader.take("symbol", ")")
    reader.take("symbol", ";")
    if not reader.done():
        raise InputError(f"{where}: text after the instance {instance_name}")
    module.instances.append((cell_type, instance_name, pins))
    return module


def read_netlist(path):
    modules = {}
    module = None
    statement = ""
    start = 0
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not statement:
                if not line:
                    continue
                if re.fullmatch(r"/\*.*\*/", line) or re.fullmatch(r"\(\*.*\*\)", line):
                    continue
                if line == "endmodule":
                    if module is None:
                        raise InputError(f"{path}:{number}: endmodule outside a module")
                    module = None
                    continue
                start = number
            statement += " " + line
            if line.endswith(";"):
                module = parse_statement(statement, f"{path}:{start}", modules, module)
                statement = ""
    if statement or module is not None:
        raise InputError(f"{path}: the file ends inside a statement or module")
    if not modules:
        raise InputError(f"{path}: no module")
    return modules


# Yosys stat report
def read_stat(path):
    modules = {}
    current = None
    section = None
    hierarchy = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            where = f"{path}:{number}"
            if not line.strip():
                section = None
                continue
            if re.match(r"Found gzip magic in file ", line) or re.fullmatch(r"\d+\. Printing statistics\.", line):
                continue
            match = re.fullmatch(r"=== (.+) ===", line)
            if match:
                hierarchy = match.group(1) == "design hierarchy"
                current = {"cells": None, "types": {}, "area": None, "total_cells": None}
                modules[match.group(1)] = current
                section = None
                continue
            if current is None:
                raise InputError(f"{where}: unparsed line '{line.strip()}'")
            if re.fullmatch(r"\s*\+-+(Local )?Count.*", line) or re.fullmatch(r"\s*\|\s+\+-(Local )?Area.*", line) \
                    or re.fullmatch(r"\s*\|\s+\|\s*", line):
                continue
            match = re.fullmatch(r"\s*Chip area for (top )?module '\\?(.+)': ([0-9.]+)", line)
            if match:
                current["area"] = float(match.group(3))
                continue
            if re.fullmatch(r"\s*of which used for sequential elements: .*", line):
                continue
            match = re.fullmatch(r"\s*(\d+|-)\s+(-|[0-9.]+(?:E[-+]\d+)?)\s+(\S+(?: \S+){0,2})", line)
            if not match:
                raise InputError(f"{where}: unparsed line '{line.strip()}'")
            count, label = match.group(1), match.group(3)
            if label in ("wires", "wire bits", "public wires", "public wire bits", "ports", "port bits",
                         "memories", "memory bits", "processes"):
                continue
            if " " in label or (count == "-" and label != "submodules"):
                raise InputError(f"{where}: unparsed line '{line.strip()}'")
            if label == "cells":
                if hierarchy:
                    current["total_cells"] = int(count)
                else:
                    current["cells"] = int(count)
                section = "types"
                continue
            if label == "submodules":
                section = "submodules"
                continue
            if hierarchy and section is None:
                continue
            if section == "types":
                current["types"][label] = int(count)
            elif section != "submodules":
                raise InputError(f"{where}: unparsed line '{line.strip()}'")
    if not modules:
        raise InputError(f"{path}: no module statistics")
    return modules


# Design
def base_name(module_name):
    return module_name.split("$", 1)[0]


def register_group(instance_name):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", instance_name)
    name = re.sub(r"\[\d+\]", "", name)
    if re.fullmatch(r"_\d+_", name):
        return "(unnamed)"
    return name


class Design:
    def __init__(self, modules, cells, top):
        if top not in modules:
            raise InputError(f"top module {top} is not in the netlist")
        self.modules = modules
        self.cells = cells
        self.top = top
        self.local = {}
        for module in modules.values():
            self.local[module.name] = self.local_figures(module)
        self.totals = {}
        self.items = {}

    def count_unloaded(self):
        # Cells whose outputs reach no register, macro, port or sub-instance
        for module in self.modules.values():
            items = attribute(self.modules, self.cells, module.name, detail_label)
            self.items[module.name] = items
            unloaded = [area for found, area, is_flop in items if not found]
            self.local[module.name]["unloaded"] = len(unloaded)
            self.local[module.name]["unloaded_area"] = sum(unloaded)

    def local_figures(self, module):
        figures = {"cells": 0, "flops": 0, "area": 0.0}
        for cell_type, instance_name, pins in module.instances:
            if cell_type in self.modules:
                continue
            cell = self.cells.get(cell_type)
            if cell is None:
                raise InputError(f"{module.name}: cell {cell_type} of {instance_name} is in no Liberty file")
            if cell["area"] is None:
                raise InputError(f"cell {cell_type} has no area in its Liberty")
            figures["cells"] += 1
            figures["area"] += cell["area"]
            if cell["kind"] == "flop":
                figures["flops"] += 1
        return figures

    def total(self, module_name, stack=()):
        if module_name in self.totals:
            return self.totals[module_name]
        if module_name in stack:
            raise InputError(f"module {module_name} instantiates itself")
        result = dict(self.local[module_name])
        for cell_type, instance_name, pins in self.modules[module_name].instances:
            if cell_type in self.modules:
                below = self.total(cell_type, stack + (module_name,))
                for key in result:
                    result[key] += below[key]
        self.totals[module_name] = result
        return result

    def children(self, module_name):
        return [(instance_name, cell_type) for cell_type, instance_name, pins in self.modules[module_name].instances
                if cell_type in self.modules]

    def find(self, path):
        # instance names of generate blocks hold dots of their own
        module_name = self.top
        rest = path
        while rest:
            found = None
            for instance_name, cell_type in self.children(module_name):
                if rest == instance_name or rest.startswith(instance_name + "."):
                    if found is None or len(instance_name) > len(found[0]):
                        found = (instance_name, cell_type)
            if found is None:
                raise InputError(f"no instance {rest} under {module_name}")
            rest = rest[len(found[0]) + 1:]
            module_name = found[1]
        return module_name

    def plan(self, module_name):
        estimate = PLAN_CELLS.get(base_name(module_name), 0)
        for instance_name, cell_type in self.children(module_name):
            estimate += self.plan(cell_type)
        return estimate


def cross_check(design, stat):
    for module in design.modules.values():
        entry = stat.get(module.name)
        if entry is None:
            raise InputError(f"module {module.name} has no section in the stat report")
        local = design.local[module.name]
        types = defaultdict(int)
        for cell_type, instance_name, pins in module.instances:
            if cell_type not in design.modules:
                types[cell_type] += 1
        if dict(types) != entry["types"]:
            raise InputError(f"{module.name}: the cell types of the stat report differ from the netlist")
        if entry["cells"] != local["cells"]:
            raise InputError(f"{module.name}: {entry['cells']} cells in the stat report, {local['cells']} in the netlist")
        if entry["area"] is None or abs(entry["area"] - local["area"]) > 0.01:
            raise InputError(f"{module.name}: area {entry['area']} in the stat report, {local['area']:.6f} in the netlist")
    extra = set(stat) - set(design.modules) - {"design hierarchy"}
    if extra:
        raise InputError(f"the stat report has modules that the netlist lacks: {sorted(extra)[:3]}")
    hierarchy = stat.get("design hierarchy")
    total = design.total(design.top)
    if hierarchy is None or hierarchy["total_cells"] != total["cells"]:
        raise InputError("the stat report's hierarchy total does not match the netlist")
    if abs(hierarchy["area"] - total["area"]) > 0.01:
        raise InputError("the stat report's chip area does not match the netlist")


# Fan-out cones: every leaf cell gets the set of labels that it reaches. A
# register's own flops reach their group, and a combinational cell reaches
# the registers, clock gates, macros, sub-instance inputs and ports that its
# outputs feed through other combinational cells.
def attribute(modules, cells, module_name, label_of):
    module = modules[module_name]
    if module.assigns:
        raise InputError(f"{module_name}: assign statements are not handled, synthesis must insert buffers")
    loads = defaultdict(list)
    outputs = []
    logic_cells = []
    items = []
    for cell_type, instance_name, pins in module.instances:
        if cell_type in modules:
            sub = modules[cell_type]
            for pin, bits in pins.items():
                if pin not in sub.directions:
                    raise InputError(f"{module_name}: {cell_type} has no port {pin}")
                if sub.directions[pin] != "output":
                    for bit in bits:
                        loads[bit].append(label_of("instance", instance_name))
            continue
        cell = cells[cell_type]
        is_logic = cell["kind"] == "logic"
        if is_logic:
            index = len(outputs)
            outputs.append([])
            logic_cells.append(len(items))
            items.append([None, cell["area"], False])
        else:
            label = label_of(cell["kind"], instance_name)
            items.append([frozenset((label,)), cell["area"], cell["kind"] == "flop"])
        for pin, bits in pins.items():
            direction = cell["directions"].get(pin)
            if direction is None:
                raise InputError(f"{module_name}: {cell_type} has no pin {pin} in its Liberty")
            if direction == "output":
                if is_logic:
                    outputs[index].extend(bits)
                continue
            for bit in bits:
                if is_logic:
                    loads[bit].append(index)
                elif cell["kind"] == "flop" and pin.upper().startswith("CLK"):
                    loads[bit].append(label_of("clock", instance_name))
                else:
                    loads[bit].append(label)
    for name, direction in module.directions.items():
        if direction != "input":
            for index in module.wires[name]:
                loads[(name, index)].append(label_of("port", name))

    # depth first, with a loop check
    state = [0] * len(outputs)
    sinks = [None] * len(outputs)
    for start in range(len(outputs)):
        if state[start]:
            continue
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if expanded:
                found = set()
                for bit in outputs[index]:
                    for target in loads.get(bit, ()):
                        if isinstance(target, int):
                            found |= sinks[target]
                        else:
                            found.add(target)
                sinks[index] = frozenset(found)
                state[index] = 2
                continue
            if state[index] == 2:
                continue
            if state[index] == 1:
                raise InputError(f"{module_name}: combinational loop")
            state[index] = 1
            stack.append((index, True))
            for bit in outputs[index]:
                for target in loads.get(bit, ()):
                    if isinstance(target, int) and state[target] != 2:
                        if state[target] == 1:
                            raise InputError(f"{module_name}: combinational loop")
                        stack.append((target, False))
    for index, position in enumerate(logic_cells):
        items[position][0] = sinks[index]
    return items


def summarize(items):
    parts = defaultdict(lambda: [0, 0, 0.0])
    shared = defaultdict(lambda: [0, 0, 0.0])
    for found, area, is_flop in items:
        if not found:
            target = parts[("unloaded", "")]
        elif len(found) == 1:
            target = parts[next(iter(found))]
        else:
            target = shared[found]
        target[0] += 1
        target[1] += 1 if is_flop else 0
        target[2] += area
    return parts, shared


# Labels of the detail tables. Groups that differ only in the component or
# the correlation term share a row.
GROUP_MERGES = (
    (r"(cluster_sum|symbol_total|term|cluster_next|total_sum)_(a0|ap|am)_[iq]", r"\1_*"),
    (r"(state|filtered|symbol_lag|term_lag|previous_pilot)_[iq]", r"\1_*"),
    (r"config_[a-z_]+", "config_*"),
)


def detail_label(kind, name):
    if kind == "flop":
        name = register_group(name)
        for pattern, replacement in GROUP_MERGES:
            name = re.sub(f"^{pattern}$", replacement, name)
        return ("register", name)
    if kind == "clock":
        return (kind, "")
    return (kind, name)


def label_text(label, instance_rows):
    kind, name = label
    if kind == "register":
        return f"``{name}``"
    if kind == "instance":
        return f"logic into {instance_rows.get(name, '``' + name + '``')}"
    if kind == "port":
        return f"logic into port ``{name}``"
    if kind == "clock":
        return "logic into clock pins"
    if kind == "unloaded":
        return "unloaded logic"
    return f"{kind} ``{name}``"


# Tables
def number(value):
    return f"{value:,}"


def rst_table(headers, rows, right=None):
    right = right if right is not None else set(range(1, len(headers)))
    widths = [len(header) for header in headers]
    for row in rows:
        for column, value in enumerate(row):
            widths[column] = max(widths[column], len(value))
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    lines.append("  ".join(header.ljust(widths[column]) for column, header in enumerate(headers)).rstrip())
    lines.append(rule)
    for row in rows:
        cells = []
        for column, value in enumerate(row):
            cells.append(value.rjust(widths[column]) if column in right else value.ljust(widths[column]))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# Flat netlist, each cell charged to the unit whose registers, clock gates
# and macros it alone feeds
def flat_by_unit(path, cells, units):
    modules = read_netlist(path)
    if len(modules) != 1:
        raise InputError(f"{path}: expected one flat module, found {len(modules)}")
    module_name = next(iter(modules))

    def owner(kind, name):
        if kind in ("port", "clock"):
            return "top level"
        for unit in units:
            if name.startswith(unit + "."):
                return unit
        return "top level"

    for cell_type, instance_name, pins in modules[module_name].instances:
        if cell_type not in cells:
            raise InputError(f"{path}: cell {cell_type} is in no Liberty file")
    items = attribute(modules, cells, module_name, owner)
    parts, shared = summarize(items)
    spread = [0, 0, 0.0]
    for figures in shared.values():
        for position in range(3):
            spread[position] += figures[position]
    unloaded = parts.pop(("unloaded", ""), [0, 0, 0.0])
    unloaded_names = {}
    for (cell_type, instance_name, pins), (found, area, is_flop) in zip(modules[module_name].instances, items):
        if not found:
            unloaded_names[instance_name] = (cell_type, area)
    return parts, spread, unloaded, unloaded_names


def routed_components(path):
    names = set()
    inside = False
    with open(path) as handle:
        for raw in handle:
            if raw.startswith("COMPONENTS "):
                inside = True
                continue
            if raw.startswith("END COMPONENTS"):
                return names
            if inside and raw.lstrip().startswith("- "):
                names.add(raw.split()[1].replace("\\", ""))
    raise InputError(f"{path}: no COMPONENTS section")


def unit_table(design, flat):
    total = design.total(design.top)
    entries = []
    for instance_name, cell_type in design.children(design.top):
        entries.append((instance_name, base_name(cell_type), design.total(cell_type), design.plan(cell_type)))
    entries.sort(key=lambda entry: -entry[2]["cells"])
    entries.append(("top level", "ussela_pnt", design.local[design.top], 0))
    headers = ["Instance", "Module", "Plan", "Cells", "Flops", "Area (um2)", "Cells / plan", "Unloaded"]
    if flat is not None:
        headers += ["Cells, flat", "Flops, flat"]
    rows = []
    plan_total = 0
    for instance_name, module_name, figures, plan in entries:
        plan_total += plan
        row = [f"``{instance_name}``" if instance_name != "top level" else "top level", f"``{module_name}``",
               number(plan) if plan else "", number(figures["cells"]), number(figures["flops"]),
               f"{figures['area']:,.1f}", f"{figures['cells'] / plan:.1f}" if plan else "",
               number(figures["unloaded"])]
        if flat is not None:
            figures_flat = flat[0].get(instance_name, [0, 0, 0.0])
            row += [number(figures_flat[0]), number(figures_flat[1])]
        rows.append(row)
    if flat is not None:
        rows.append(["shared between units", "", "", "", "", "", "", "", number(flat[1][0]), number(flat[1][1])])
        rows.append(["unloaded", "", "", "", "", "", "", "", number(flat[2][0]), number(flat[2][1])])
    row = ["Total", "", number(plan_total), number(total["cells"]), number(total["flops"]),
           f"{total['area']:,.1f}", f"{total['cells'] / plan_total:.1f}", number(total["unloaded"])]
    if flat is not None:
        row += [number(sum(figures[0] for figures in flat[0].values()) + flat[1][0] + flat[2][0]),
                number(sum(figures[1] for figures in flat[0].values()) + flat[1][1] + flat[2][1])]
    rows.append(row)
    return rst_table(headers, rows, right=set(range(2, len(headers))))


def stat_totals(stat, cells, label):
    if "design hierarchy" in stat:
        entry = stat["design hierarchy"]
        count = entry["total_cells"]
    elif len(stat) == 1:
        entry = next(iter(stat.values()))
        count = entry["cells"]
    else:
        raise InputError(f"{label}: several modules and no design hierarchy section")
    types = entry["types"]
    for cell_type in types:
        if cell_type not in cells:
            raise InputError(f"{label}: cell {cell_type} is in no Liberty file")
    if count is None or entry["area"] is None:
        raise InputError(f"{label}: no cell count or chip area")
    if sum(types.values()) != count:
        raise InputError(f"{label}: cell types add up to {sum(types.values())}, not {count}")
    flops = sum(value for cell_type, value in types.items() if cells[cell_type]["kind"] == "flop")
    macro_area = sum(value * cells[cell_type]["area"] for cell_type, value in types.items()
                     if cells[cell_type]["kind"] == "macro")
    return count, flops, entry["area"], entry["area"] - macro_area


def totals_table(stat, flat_stat, cells, names):
    results = [(names[0], stat_totals(stat, cells, "hierarchical stat"))]
    if flat_stat is not None:
        results.append((names[1], stat_totals(flat_stat, cells, "flat stat")))
    rows = []
    for label, (count, flops, area, standard) in results:
        rows.append([label, number(count), number(flops), f"{area:,.1f}", f"{standard:,.1f}"])
    if flat_stat is not None:
        difference = [first - second for first, second in zip(results[0][1], results[1][1])]
        base = results[1][1]
        rows.append(["Difference", f"{difference[0]:+,} ({100 * difference[0] / base[0]:+.1f}%)",
                     f"{difference[1]:+,} ({100 * difference[1] / base[1]:+.1f}%)", f"{difference[2]:+,.1f}",
                     f"{difference[3]:+,.1f} ({100 * difference[3] / base[3]:+.1f}%)"])
    return rst_table(["Synthesis", "Cells", "Flops", "Area (um2)", "Standard cells (um2)"], rows)


def family(cell_type):
    if cell_type.startswith("fakeram"):
        return cell_type
    match = re.match(r"(.*?)x\d", cell_type)
    return match.group(1) if match else cell_type


def family_table(stat, flat_stat, names, count=6):
    counts = []
    for source in (stat.get("design hierarchy") or next(iter(stat.values())), next(iter(flat_stat.values()))):
        by_family = defaultdict(int)
        for cell_type, value in source["types"].items():
            by_family[family(cell_type)] += value
        counts.append(by_family)
    families = set(counts[0]) | set(counts[1])
    ranked = sorted(families, key=lambda name: -abs(counts[0][name] - counts[1][name]))
    rows = []
    for name in ranked[:count]:
        rows.append([f"``{name}``", number(counts[0][name]), number(counts[1][name]),
                     f"{counts[0][name] - counts[1][name]:+,}"])
    rest = sum(counts[0][name] - counts[1][name] for name in ranked[count:])
    rows.append(["other cell types", "", "", f"{rest:+,}"])
    return rst_table(["Cell type", names[0].split(",")[0], names[1].split(",")[0], "Difference"], rows)


def unloaded_table(design, flat, routed):
    # Modules are named after their instance path, as the frontend
    # uniquifies them. Paths that differ only in layer or term share a row.
    kinds = defaultdict(lambda: [0, 0, 0, 0.0])
    for module_name, figures in design.local.items():
        if not figures["unloaded"]:
            continue
        path = module_name.split("$", 1)[1] if "$" in module_name else module_name
        path = path.split(".", 1)[1] if path.startswith(design.top + ".") else path
        path = re.sub(r"\[\d+\]", "[*]", path)
        path = re.sub(r"_(a0|ap|am)_[iq]\b", "_*", path)
        entry = kinds[(base_name(module_name), path)]
        entry[0] += 1
        entry[1] += figures["cells"]
        entry[2] += figures["unloaded"]
        entry[3] += figures["unloaded_area"]
    rows = []
    for (kind, path), (count, cells_local, unloaded, area) in sorted(kinds.items(), key=lambda item: -item[1][2]):
        rows.append([f"``{path}``", f"``{kind}``", number(count), number(cells_local), number(unloaded), f"{area:,.1f}"])
    total = design.total(design.top)
    rows.append(["Total", "", "", number(total["cells"]), number(total["unloaded"]), f"{total['unloaded_area']:,.1f}"])
    lines = [rst_table(["Instances", "Module", "Count", "Cells", "Unloaded", "Area (um2)"], rows)]
    if flat is not None:
        names = flat[3]
        buffers = sum(1 for cell_type, area in names.values() if cell_type.startswith("BUF"))
        lines.append("")
        lines.append(f"Flat netlist: {number(len(names))} unloaded cells, {number(buffers)} of them buffers, "
                     f"{sum(area for cell_type, area in names.values()):,.1f} um2.")
        if routed is not None:
            others = [name for name, (cell_type, area) in names.items() if not cell_type.startswith("BUF")]
            kept = [name for name in others if name in routed]
            kept_area = sum(names[name][1] for name in kept)
            lines.append(f"Routed block: {number(len(kept))} of the {number(len(others))} unloaded cells that are not "
                         f"buffers are still placed, {kept_area:,.1f} um2.")
    return "\n".join(lines)


def detail_table(design, paths, minimum):
    columns = []
    for path in paths:
        module_name = design.find(path)
        parts, shared = summarize(design.items[module_name])
        columns.append((path, module_name, parts, shared))

    # Sub-instances of one module type are counted together when there are
    # three or more of them.
    rows = {}
    order = []

    def add(key, text, position, figures, always=False):
        if key not in rows:
            rows[key] = [text, [[0, 0, 0.0] for column in columns], always]
            order.append(key)
        for index in range(3):
            rows[key][1][position][index] += figures[index]

    for position, (path, module_name, parts, shared) in enumerate(columns):
        children = design.children(module_name)
        kinds = defaultdict(list)
        for instance_name, cell_type in children:
            kinds[base_name(cell_type)].append(instance_name)
        instance_rows = {}
        for kind, names in kinds.items():
            for instance_name in names:
                if len(names) >= 3:
                    instance_rows[instance_name] = f"{len(names)} ``{kind}``"
                else:
                    instance_rows[instance_name] = f"``{instance_name}`` (``{kind}``)"
        for instance_name, cell_type in children:
            figures = design.total(cell_type)
            text = instance_rows[instance_name]
            add(("sub", text), text, position, (figures["cells"], figures["flops"], figures["area"]), always=True)
        for label, figures in parts.items():
            add(label, label_text(label, instance_rows), position, figures, always=label[0] == "unloaded")
        for figures in shared.values():
            add(("shared",), "logic shared between parts", position, figures, always=True)

    # small parts together
    body = []
    small = [[0, 0, 0.0] for column in columns]
    for key in order:
        text, figures, always = rows[key]
        if not always and max(entry[0] for entry in figures) < minimum:
            for position, entry in enumerate(figures):
                for index in range(3):
                    small[position][index] += entry[index]
            continue
        body.append((figures[0][0], text, figures))
    body.sort(key=lambda row: -row[0])
    if any(entry[0] for entry in small):
        body.append((0, f"other parts under {minimum} cells", small))

    # columns named by what their paths do not share
    names = [path.split(".") for path in paths]
    while len(names) > 1 and all(len(name) > 1 and name[-1] == names[0][-1] for name in names):
        names = [name[:-1] for name in names]
    headers = ["Part"]
    for name in names:
        if len(columns) > 1:
            headers += [f"Cells, {'.'.join(name)}", "Flops", "Area"]
        else:
            headers += ["Cells", "Flops", "Area (um2)"]
    table = []
    for key, text, figures in body:
        row = [text]
        for entry in figures:
            row += [number(entry[0]), number(entry[1]), f"{entry[2]:,.1f}"]
        table.append(row)
    row = ["Total"]
    for position, (path, module_name, parts, shared) in enumerate(columns):
        total = design.total(module_name)
        added = [sum(figures[position][index] for key, text, figures in body) for index in range(3)]
        if added[0] != total["cells"] or added[1] != total["flops"] or abs(added[2] - total["area"]) > 0.01:
            raise InputError(f"{path}: the parts add up to {added}, not to {total}")
        row += [number(total["cells"]), number(total["flops"]), f"{total['area']:,.1f}"]
    table.append(row)
    title = ", ".join(f"``{path}``" for path in paths) + f" (``{base_name(columns[0][1])}``)"
    return title, rst_table(headers, table)


def main():
    parser = argparse.ArgumentParser(description="Cells, flops and area by unit and by register group")
    parser.add_argument("--netlist", required=True, help="hierarchical netlist of the synthesis")
    parser.add_argument("--stat", required=True, help="yosys stat report of the same synthesis")
    parser.add_argument("--flat-stat", help="stat report of the flat synthesis, for the totals")
    parser.add_argument("--flat-netlist", help="netlist of the flat synthesis, for its cells by unit")
    parser.add_argument("--routed-def", help="DEF of the routed block, for the unloaded cells that remain")
    parser.add_argument("--liberty", nargs="+", help="Liberty files, by default the platform's")
    parser.add_argument("--top", default="ussela_pnt")
    parser.add_argument("--detail", nargs="*", default=list(DEFAULT_DETAILS),
                        help="instance paths to break down, comma-separated for columns side by side")
    parser.add_argument("--minimum", type=int, default=60, help="parts below this many cells share a row")
    parser.add_argument("--names", nargs=2, default=["hier-1.0, hierarchy kept", "release-b, flat"])
    arguments = parser.parse_args()

    try:
        liberty = arguments.liberty
        if not liberty:
            flow_home = os.environ.get("FLOW_HOME")
            if not flow_home:
                raise InputError("FLOW_HOME is not set and no --liberty was given")
            liberty = [os.path.join(flow_home, "platforms/asap7/lib/NLDM", name) for name in PLATFORM_LIBERTY]
        if arguments.routed_def and not arguments.flat_netlist:
            raise InputError("--routed-def needs --flat-netlist")
        inputs = [arguments.netlist, arguments.stat, arguments.flat_stat, arguments.flat_netlist, arguments.routed_def]
        for path in inputs + liberty:
            if path and not os.path.isfile(path):
                raise InputError(f"{path}: no such file")

        cells = {}
        for path in liberty:
            read_liberty(path, cells)
        design = Design(read_netlist(arguments.netlist), cells, arguments.top)
        design.count_unloaded()
        stat = read_stat(arguments.stat)
        cross_check(design, stat)
        flat_stat = read_stat(arguments.flat_stat) if arguments.flat_stat else None
        flat = None
        if arguments.flat_netlist:
            units = sorted((name for name, cell_type in design.children(design.top)), key=len, reverse=True)
            flat = flat_by_unit(arguments.flat_netlist, cells, units)
        routed = routed_components(arguments.routed_def) if arguments.routed_def else None

        print("Units")
        print()
        print(unit_table(design, flat))
        print()
        print("Totals")
        print()
        print(totals_table(stat, flat_stat, cells, arguments.names))
        if flat_stat is not None:
            print()
            print(family_table(stat, flat_stat, arguments.names))
        print()
        print("Unloaded cells")
        print()
        print(unloaded_table(design, flat, routed))
        for detail in arguments.detail:
            title, table = detail_table(design, detail.split(","), arguments.minimum)
            print()
            print(title)
            print()
            print(table)
    except (InputError, OSError, UnicodeDecodeError, EOFError) as error:
        print(f"area_breakdown: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
