"""Deliberate test bug: feeds the middle flop of scan chain 3 from the scan input of its twin in chain 5."""

import argparse
import os
import re
import sys


def chain_flops(order_path):
    chains = {}
    chain = None
    with open(order_path) as order:
        for line in order:
            header = re.match(r"chain (\d+) ", line)
            if header:
                chain = int(header.group(1))
                chains[chain] = []
            elif line.startswith("possible"):
                chain = None
            elif chain is not None and line.strip() and "lockup latch" not in line:
                chains[chain].append(line.strip().replace("\\", ""))
    return chains


def instance_pattern(name):
    # Names with brackets or dollars are escaped identifiers, ended by a space
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        verilog_name = re.escape(name) + r"\s"
    else:
        verilog_name = re.escape("\\" + name + " ")
    return re.compile(r"^\s*\w+\s+" + verilog_name + r"\s*\((?P<body>.*?)\);", re.MULTILINE | re.DOTALL)


def scan_input(text, name):
    match = instance_pattern(name).search(text)
    if match is None:
        sys.exit(f"flop {name} is not in the netlist")
    pin = re.search(r"\.SI\(([^()]*)\)", match.group("body"))
    if pin is None:
        sys.exit(f"flop {name} has no SI connection")
    return match, pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/handoff/ussela_pnt.v")
    parser.add_argument("--order", default="build/flow/scan_chains.txt")
    arguments = parser.parse_args()

    chains = chain_flops(arguments.order)
    broken = chains[3][len(chains[3]) // 2]
    source = chains[5][len(chains[3]) // 2]

    with open(arguments.netlist) as netlist:
        text = netlist.read()

    _, source_pin = scan_input(text, source)
    source_net = source_pin.group(1)
    match, pin = scan_input(text, broken)
    body_start = match.start("body")
    start = body_start + pin.start(1)
    end = body_start + pin.end(1)
    text = text[:start] + source_net + text[end:]

    # A new file in place of the old one, so that a linked copy of the build is left alone
    with open(arguments.netlist + ".new", "w") as netlist:
        netlist.write(text)
    os.replace(arguments.netlist + ".new", arguments.netlist)
    print(f"{broken} (chain 3) now shifts from {source_net.strip()}, the scan input of {source} (chain 5)")


if __name__ == "__main__":
    main()
