#!/usr/bin/env python3
# Floorplan comparison of two layouts: the base and final revisions, or two releases of one revision

import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef  # noqa: E402

DEFAULT_LEFS = ('asap7_tech_1x_201209.lef', 'asap7sc7p5t_28_L_1x_220121a.lef',
                'asap7sc7p5t_28_SL_1x_220121a.lef', 'fakeregfile_32x46.lef')
SHOWN = 10


def read(path, lef):
    print(f'compare: reading {path}')
    design = lefdef.read_def(path, lef, skip=('NETS', 'SPECIALNETS', 'FILLS', 'REGIONS', 'GROUPS', 'SCANCHAINS'))
    for section in ('COMPONENTS', 'PINS'):
        if section not in design.sections:
            raise lefdef.FormatError(f'{path}: no {section} section')
    unknown = sorted({c.master for c in design.components.values() if c.master not in lef.macros})
    if unknown:
        raise lefdef.FormatError(f'{path}: masters missing from the LEF: {", ".join(unknown[:5])}')
    print(f'compare: {len(design.components)} components, {len(design.pins)} pins, '
          f'{len(design.blockages)} blockages')
    return design


def show(value, units):
    if isinstance(value, (int, float)):
        return f'{value / units:g}'
    if isinstance(value, (tuple, list)):
        if all(isinstance(v, (int, float)) for v in value):
            return '(' + ' '.join(show(v, units) for v in value) + ')'
        return '[' + ' '.join(show(v, units) for v in value) + ']'
    return str(value)


def compare(label, base, final, units, names=('base', 'final')):
    """Compare two dicts of name -> value and print each difference."""
    first, second = names
    differences = []
    for name in sorted(set(base) | set(final)):
        if name not in final:
            differences.append(f'{lefdef.unescape(name)} only in {first}: {show(base[name], units)}')
        elif name not in base:
            differences.append(f'{lefdef.unescape(name)} only in {second}: {show(final[name], units)}')
        elif base[name] != final[name]:
            differences.append(f'{lefdef.unescape(name)}: {first} {show(base[name], units)}, {second} {show(final[name], units)}')
    for line in differences[:SHOWN]:
        print(f'  {label}: {line}')
    if len(differences) > SHOWN:
        print(f'  {label}: and {len(differences) - SHOWN} more differences')
    return differences


def pin_shapes(design):
    return {name: tuple(sorted(pin.placed_shapes())) for name, pin in design.pins.items()}


def blockage_shapes(design):
    shapes = {}
    for blockage in design.blockages:
        key = f'{blockage.kind} {blockage.layer or ""}'.strip()
        options = ' '.join(blockage.options)
        shapes.setdefault(key, []).extend((options, r) if options else r for r in blockage.rects)
    return {key: tuple(sorted(value)) for key, value in shapes.items()}


def macro_places(design, lef):
    return {c.name: (c.master, c.status, c.x, c.y, c.orient) for c in design.components.values()
            if lef.macros[c.master].cls == 'BLOCK'}


def main():
    parser = argparse.ArgumentParser(description='Compare the die, pins, blockages and macros of two layouts.')
    parser.add_argument('base', help='DEF of the base revision, or of the earlier release')
    parser.add_argument('final', help='DEF of the final revision, or of the later release')
    parser.add_argument('--names', nargs=2, default=('base', 'final'), metavar=('FIRST', 'SECOND'),
                        help='names of the two layouts in the messages (default: base final)')
    parser.add_argument('--lef', action='append', help='LEF files (default: the ASAP7 files the flow reads)')
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        if 'FLOW_HOME' not in os.environ:
            print('FAIL read: FLOW_HOME is not set and no --lef was given')
            return 2
        lef_dir = Path(os.environ['FLOW_HOME']) / 'platforms' / 'asap7' / 'lef'
        lefs = [str(lef_dir / name) for name in DEFAULT_LEFS]
    try:
        lef = lefdef.read_lef(lefs)
        base = read(args.base, lef)
        final = read(args.final, lef)
    except (OSError, lefdef.FormatError) as error:
        print(f'FAIL read: {error}')
        return 2
    if base.units != final.units:
        print(f'FAIL units: {args.names[0]} {base.units}, {args.names[1]} {final.units} per micron')
        return 1
    units = base.units

    failed = 0
    checks = (
        ('die-area', 'die area', {'DIEAREA': tuple(base.die_points)}, {'DIEAREA': tuple(final.die_points)}),
        ('pins', 'pins (name, layer, shape)', pin_shapes(base), pin_shapes(final)),
        ('blockages', 'blockage layers', blockage_shapes(base), blockage_shapes(final)),
        ('macros', 'macros (name, master, status, location, orientation)', macro_places(base, lef), macro_places(final, lef)),
    )
    for name, what, in_base, in_final in checks:
        differences = compare(name, in_base, in_final, units, args.names)
        if not in_base and not in_final:
            print(f'FAIL {name}: neither layout has any')
            failed += 1
        elif differences and name == 'die-area':
            print(f'FAIL {name}: the die areas differ')
            failed += 1
        elif differences:
            print(f'FAIL {name}: {len(differences)} of {len(set(in_base) | set(in_final))} {what} differ')
            failed += 1
        elif name == 'die-area':
            print(f'PASS {name}: {show(base.die_points, units)} um in both')
        else:
            print(f'PASS {name}: {len(in_base)} {what} the same in both')
    print(f'compare: {len(checks) - failed} of {len(checks)} checks passed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
