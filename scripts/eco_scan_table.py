#!/usr/bin/env python3
# Table of the ECO's new scan flops, for the integration notes
import argparse
import re
import sys

NEW_FLOP = re.compile(r"^u_regs\.error_(seen|inputs)\[(\d+)\]\$_SDFF_PP0_$")


def read_record(path):
    """Chains of a stitch record as lists of flop names, from their scan_in end."""
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            header = re.match(r"^chain (\d+) length (\d+) (\S+) (\S+)$", line)
            if header:
                chains.append((int(header.group(2)), []))
            elif line.startswith("  ") and chains:
                chains[-1][1].append(line.strip())
            elif line.strip():
                raise SystemExit(f"eco_scan_table: {path}:{number}: unread line")
    for index, (length, flops) in enumerate(chains):
        if length != len(flops):
            raise SystemExit(f"eco_scan_table: {path}: chain {index} says {length} flops and lists {len(flops)}")
    return [flops for length, flops in chains]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="scan_chains_eco.txt of a revision")
    args = parser.parse_args()
    chains = read_record(args.record)
    rows = []
    for index, flops in enumerate(chains):
        places = []
        for position, name in enumerate(flops, 1):
            match = NEW_FLOP.match(name)
            if match:
                places.append(f"{position} ({match.group(1)} {match.group(2)})")
        rows.append((index, len(flops), ", ".join(places)))
    width = max(len(row[2]) for row in rows)
    rule = f"=====  ======  {'=' * width}"
    print(rule)
    print(f"Chain  Length  {'New flops: place from scan_in (register, input)':<{width}}".rstrip())
    print(rule)
    for index, length, places in rows:
        print(f"{index:<5}  {length:<6,}  {places}")
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
