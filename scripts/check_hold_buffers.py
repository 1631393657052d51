#!/usr/bin/env python3
# Hold buffers and clock tree buffers of a routed layout

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef  # noqa: E402

# Hold buffers (hold*): no more than in the release 1.2 layouts. Spare cells are named
# spare_*, so none of them is counted.
BOUNDS = {'base': 2530, 'final': 3181}

# Clock tree buffers (clkbuf*): no more than in release 1.1.
# The 32 SRAM clock buffers are not counted, in either release.
CLOCK_BOUNDS = {'base': 1425, 'final': 1181}

PHYSICAL_ONLY = re.compile(r'^(TAPCELL|FILLER|DECAP)')
SCAN_FLOP = re.compile(r'^SDF')


class DefError(Exception):
    pass


def read_def(path):
    """Components {name: master} and nets {name: [(instance, pin)]} of a DEF."""
    components = {}
    nets = {}
    section = None
    statement = []
    with lefdef.open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ('COMPONENTS', 'NETS'):
                    section = words[0]
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ';':
                continue
            if statement[0] != '-':
                raise DefError(f'{path}: unexpected line in {section}: {" ".join(statement[:6])}')
            if section == 'COMPONENTS':
                components[statement[1].replace('\\', '')] = statement[2]
            else:
                pins = []
                words = statement[2:]
                index = 0
                while index < len(words) and words[index] == '(':
                    pins.append((words[index + 1].replace('\\', ''), words[index + 2]))
                    index += 4
                nets[statement[1]] = pins
            statement = []
    if not components:
        raise DefError(f'{path}: no COMPONENTS section')
    if not nets:
        raise DefError(f'{path}: no NETS section')
    return components, nets


def count(components, nets):
    hold = {name for name in components if name.startswith('hold')}
    clock = {name for name in components if name.startswith('clkbuf')}
    cells = sum(1 for master in components.values()
                if not PHYSICAL_ONLY.match(master))
    flops = sum(1 for master in components.values() if SCAN_FLOP.match(master))

    # Follow each hold buffer's output to the pins that it feeds
    loads = defaultdict(list)
    fed = {}
    for pins in nets.values():
        driver = [inst for inst, pin in pins if inst in hold and pin == 'Y']
        for inst in driver:
            for load, pin in pins:
                if load != inst:
                    loads[inst].append((load, pin))
        for load, pin in pins:
            if load in hold and pin == 'A':
                fed[load] = [inst for inst, p in pins if inst in hold and p == 'Y']
    in_series = sum(1 for inst in hold if any(load in hold for load, _ in loads[inst]))

    # Chains end at the last hold buffer before a cell that is not one
    ends = defaultdict(int)
    lengths = []
    for inst in hold:
        targets = [(load, pin) for load, pin in loads[inst] if load not in hold]
        if not targets:
            continue
        length = 1
        current = inst
        while fed.get(current):
            current = fed[current][0]
            length += 1
        lengths.append(length)
        for load, pin in targets:
            master = components.get(load, '')
            if SCAN_FLOP.match(master):
                ends[f'scan flop {pin}'] += 1
            elif load == 'PIN':
                ends['output port'] += 1
            else:
                ends['other cell'] += 1
    return {
        'cells': cells, 'flops': flops, 'hold': len(hold), 'clock': len(clock),
        'in_series': in_series, 'ends': dict(ends),
        'long_chains': sum(1 for length in lengths if length >= 3),
    }


def main():
    parser = argparse.ArgumentParser(description='Hold and clock tree buffers of a routed DEF against the bounds of its revision')
    parser.add_argument('def_file')
    parser.add_argument('--rev', choices=sorted(BOUNDS), required=True)
    args = parser.parse_args()

    print(f'hold buffers: reading {args.def_file}')
    try:
        components, nets = read_def(args.def_file)
    except (OSError, DefError) as error:
        print(f'FAIL read: {error}')
        return 2
    figures = count(components, nets)

    print(f'hold buffers: {figures["cells"]} placed cells and SRAMs without fill, taps and end caps, {figures["flops"]} scan flops')
    print(f'hold buffers: {figures["hold"]} hold buffers, {figures["in_series"]} of them drive another one, '
          f'{figures["long_chains"]} chains of three or more')
    for end, number in sorted(figures['ends'].items()):
        print(f'hold buffers: chains ending at a {end}: {number}')
    print(f'hold buffers: {figures["clock"]} clock tree buffers')

    failed = 0
    bound = BOUNDS[args.rev]
    if figures['hold'] > bound:
        print(f'FAIL hold-buffers: {figures["hold"]} hold buffers, over the bound of {bound} for {args.rev}')
        failed += 1
    else:
        print(f'PASS hold-buffers: {figures["hold"]} hold buffers, within the bound of {bound} for {args.rev}')
    bound = CLOCK_BOUNDS[args.rev]
    if figures['clock'] > bound:
        print(f'FAIL clock-buffers: {figures["clock"]} clock tree buffers, over the bound of {bound} for {args.rev}')
        failed += 1
    else:
        print(f'PASS clock-buffers: {figures["clock"]} clock tree buffers, within the bound of {bound} for {args.rev}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
