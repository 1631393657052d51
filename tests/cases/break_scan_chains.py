#!/usr/bin/env python3
"""Broken scan netlist for the shift check."""

import argparse
import os
import re
import sys

SWAP_CHAIN = 3
SWAP_LINKS = (100, 600)
CUT_CHAIN = 9
CUT_LINK = 400


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"chain (\d+) length", line)
            if header:
                current = int(header.group(1))
                chains[current] = []
            elif line.startswith("  ") and current is not None:
                chains[current].append(line.strip())
    return chains


def statement_span(text, name):
    """Find the instance statement of a cell by its name."""
    pattern = re.compile(r"^\s*\w+\s+" + re.escape("\\" + name + " ") + r"\s*\(|^\s*\w+\s+" + re.escape(name) + r"\s*\(", re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"break_scan_chains: {name} is not in the netlist")
    return match.start(), text.index(";", match.end()) + 1


SI_PIN = re.compile(r"\.SI\(\s*(\\\S+ |[^()\s]+)\s*\)")


def set_scan_input(text, name, net):
    """Connect the SI pin of a flop to another net; return the text and the old net."""
    start, end = statement_span(text, name)
    statement = text[start:end]
    pins = SI_PIN.findall(statement)
    if len(pins) != 1:
        raise SystemExit(f"break_scan_chains: {name} has {len(pins)} SI pins")
    statement = SI_PIN.sub(lambda _: f".SI({net})", statement)
    return text[:start] + statement + text[end:], pins[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report", help="chain order written when the chains were stitched")
    parser.add_argument("output")
    args = parser.parse_args()

    chains = read_chains(args.report)
    with open(args.netlist) as handle:
        text = handle.read()

    # swap the scan inputs of two flops in one chain, which leaves a loop out of it
    first = chains[SWAP_CHAIN][SWAP_LINKS[0]]
    second = chains[SWAP_CHAIN][SWAP_LINKS[1]]
    text, first_net = set_scan_input(text, first, "SWAP_PLACEHOLDER")
    text, second_net = set_scan_input(text, second, first_net)
    text, _ = set_scan_input(text, first, second_net)
    print(f"break_scan_chains: chain {SWAP_CHAIN}: swapped the scan inputs of flops "
          f"{SWAP_LINKS[0]} and {SWAP_LINKS[1]} ({first}, {second})")

    # cut one link by giving a flop an undriven scan input
    flop = chains[CUT_CHAIN][CUT_LINK]
    text, old_net = set_scan_input(text, flop, "scan_cut")
    declaration = text.find("output [15:0] scan_out;")
    if declaration < 0:
        raise SystemExit("break_scan_chains: the netlist does not declare scan_out[15:0]")
    header_end = declaration + len("output [15:0] scan_out;")
    text = text[:header_end] + "\n wire scan_cut;" + text[header_end:]
    print(f"break_scan_chains: chain {CUT_CHAIN}: cut the link into flop {CUT_LINK} ({flop}), "
          f"which was {old_net.strip()}")

    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"break_scan_chains: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
