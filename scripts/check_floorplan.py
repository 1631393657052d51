#!/usr/bin/env python3
# Floorplan, placement and scan checks

import argparse
import os
import re
import sys
import time
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# Targets
ASPECT = 1.25
ASPECT_TOLERANCE = 0.01
UTILIZATION = {'final': (56.0, 60.0), 'base': (50.0, 58.0)}
KEEPOUT_SIZE = 24.0
KEEPOUT_CENTRE = (0.35, 0.5)
KEEPOUT_LAYERS = ('M1', 'M4')
KEEPOUT_MARGIN = 0.5
ACCESS_SIZE = 4.0
ACCESS_RISE = 8.0
ACCESS_LAYERS = ('M5', 'M7')
MACRO = 'fakeregfile_32x46'
MACRO_COUNT = 32
MACRO_ORIENTS = {'N': 'R0', 'FN': 'MY'}
CHANNEL_MIN = 1.0
CHAIN_COUNT = 16
CHAIN_SPREAD = 4

# Spare cells
# count from the floorplan's spare grid
SPARE_CLUSTERS = 60
SPARE_DISTANCE = 20.0
SPARE_SRAM_HALO = 2.0

# Planned cells of every cluster
SPARE_MIX = {
    'SDFHx1_ASAP7_75t_L': 3,
    'NAND2x1_ASAP7_75t_L': 1,
    'NOR2x1_ASAP7_75t_L': 2,
    'AOI21x1_ASAP7_75t_L': 2,
    'OAI21x1_ASAP7_75t_L': 1,
    'AO21x1_ASAP7_75t_L': 1,
    'OR2x2_ASAP7_75t_L': 1,
    'INVx2_ASAP7_75t_L': 1,
    'BUFx4_ASAP7_75t_L': 1,
    'BUFx2_ASAP7_75t_L': 1,
    'TIEHIx1_ASAP7_75t_L': 1,
    'TIELOx1_ASAP7_75t_L': 1,
}

# Kinds that every cluster must hold at least once, by master prefix
SPARE_MINIMUM = (
    ('scan flop', ('SDFH',)),
    ('NAND2', ('NAND2',)),
    ('NOR2', ('NOR2',)),
    ('AOI21 or OAI21', ('AOI21', 'OAI21')),
    ('inverter', ('INV',)),
    ('BUFx4 or stronger', ('BUFx4', 'BUFx5', 'BUFx6', 'BUFx8', 'BUFx10', 'BUFx12', 'BUFx16', 'BUFx24')),
    ('tie high', ('TIEHI',)),
    ('tie low', ('TIELO',)),
)

# Cells that need no spare nearby, by master prefix
SPARE_UNMEASURED = ('TAPCELL', 'FILLER', 'FILLERxp5', 'DECAP')

# Edge of each port, by exact name or by prefix
EDGE_NAMES = {'clk': 'north', 'rst_n': 'north', 'eg_stop': 'east'}
EDGE_PREFIXES = (('in_', 'west'), ('gnt_', 'south'), ('xbar_', 'east'), ('ahb_', 'north'), ('scan_', 'north'))

# Bits per input or output of the wide buses; bus field k holds bits [k*W +: W]
FIELD_WIDTH = {'in_output': 5, 'in_pointer': 15, 'gnt_output': 5, 'xbar_input': 5}

# Field 0 sits at the north on the west and east edges, and at the west on the south and north edges
ORDER_TEXT = {'west': 'north to south', 'east': 'north to south', 'south': 'west to east', 'north': 'west to east'}

DEFAULT_LEFS = ('asap7_tech_1x_201209.lef', 'asap7sc7p5t_28_L_1x_220121a.lef',
                'asap7sc7p5t_28_SL_1x_220121a.lef', 'fakeregfile_32x46.lef')

CHECKS = ('aspect', 'utilization', 'keepout-blockage', 'keepout-routing-blockage', 'keepout-cells',
          'keepout-rows', 'keepout-wires', 'access-blockage', 'access-wires', 'pin-edges', 'pin-order', 'macro-count', 'macro-orientation',
          'macro-channel', 'macro-keepout', 'macro-grid', 'layers-signal', 'layers-supply',
          'scan-chains', 'scan-balance', 'scan-coverage', 'scan-enable',
          'spare-clusters', 'spare-mix', 'spare-distance', 'spare-inputs', 'spare-outputs', 'spare-blocked',
          'spare-fixed')

failures = []


def report(name, passed, text):
    print(f'{"PASS" if passed else "FAIL"} {name}: {text}')
    if not passed:
        failures.append(name)


def examples(items, count=4):
    items = list(items)
    text = ', '.join(lefdef.unescape(str(item)) for item in items[:count])
    if len(items) > count:
        text += f' and {len(items) - count} more'
    return text


def um(value, units):
    return value / units


def bus_of(name):
    match = re.fullmatch(r'(.+)\[(\d+)\]', name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def expected_edge(name):
    base, _ = bus_of(name)
    if base in EDGE_NAMES:
        return EDGE_NAMES[base]
    for prefix, edge in EDGE_PREFIXES:
        if base.startswith(prefix):
            return edge
    return None


def parse_arguments():
    parser = argparse.ArgumentParser(description='Check a placed or routed DEF against the floorplan and scan targets.')
    parser.add_argument('def_file', help='placed or routed DEF')
    parser.add_argument('--rev', required=True, choices=sorted(UTILIZATION), help='revision, for the utilization range')
    parser.add_argument('--lef', action='append', help='LEF files (default: the ASAP7 files the flow reads)')
    parser.add_argument('--routed', action='store_true', help='the DEF must hold signal wiring')
    parser.add_argument('--limits', default=str(ROOT / 'signoff' / 'jiaxing_sch.limits.toml'),
                        help='limits file with the top routing layers')
    parser.add_argument('--macros', type=int, default=MACRO_COUNT, help='expected number of SRAMs')
    parser.add_argument('--chains', type=int, default=CHAIN_COUNT, help='expected number of scan chains')
    parser.add_argument('--spare-clusters', type=int, default=SPARE_CLUSTERS, help='expected number of spare clusters')
    parser.add_argument('--only', help='comma-separated checks to run')
    parser.add_argument('--skip', help='comma-separated checks to leave out')
    return parser.parse_args()


def selected_checks(args):
    chosen = list(CHECKS)
    for option in (args.only, args.skip):
        if option:
            unknown = set(option.split(',')) - set(CHECKS)
            if unknown:
                sys.exit(f'floorplan: unknown checks {", ".join(sorted(unknown))}; known: {", ".join(CHECKS)}')
    if args.only:
        chosen = [name for name in CHECKS if name in args.only.split(',')]
    if args.skip:
        chosen = [name for name in chosen if name not in args.skip.split(',')]
    return chosen


class WireScan:
    """Collects the wiring figures while the DEF is read."""

    def __init__(self, lef, keepout, keepout_layers, access, access_layers):
        self.lef = lef
        self.keepout = keepout
        self.keepout_layers = keepout_layers
        self.access = access
        self.access_layers = access_layers
        self.inside = Counter()
        self.inside_examples = []
        self.access_nets = defaultdict(set)
        self.access_examples = []
        self.count = Counter()
        self.top = {}

    def __call__(self, kind, net, layer, rect):
        self.count[kind] += 1
        position = self.lef.layers[layer].index if layer in self.lef.layers else None
        if position is None:
            raise lefdef.FormatError(f'wiring on layer {layer}, which the LEF does not define')
        if kind not in self.top or position > self.lef.layers[self.top[kind]].index:
            self.top[kind] = layer
        if layer in self.keepout_layers and lefdef.overlaps(rect, self.keepout):
            self.inside[kind] += 1
            if len(self.inside_examples) < 4:
                self.inside_examples.append(f'{kind} {lefdef.unescape(net or "fill")} on {layer}')
        if layer in self.access_layers and lefdef.overlaps(rect, self.access):
            if kind == 'signal' and net not in self.access_nets[kind] and len(self.access_examples) < 4:
                self.access_examples.append(f'{lefdef.unescape(net)} on {layer}')
            self.access_nets[kind].add(net)


def main():
    args = parse_arguments()
    checks = selected_checks(args)
    started = time.time()

    # Read the limits, the LEFs and the DEF
    try:
        with open(args.limits, 'rb') as handle:
            routing = tomllib.load(handle)['routing']
        top_signal = routing['top_layer']
        top_supply = routing['top_supply_layer']
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        report('read', False, f'cannot read the top routing layers from {args.limits}: {error!r}')
        return 2
    lefs = args.lef
    if not lefs:
        if 'FLOW_HOME' not in os.environ:
            report('read', False, 'FLOW_HOME is not set and no --lef was given')
            return 2
        lef_dir = Path(os.environ['FLOW_HOME']) / 'platforms' / 'asap7' / 'lef'
        lefs = [str(lef_dir / name) for name in DEFAULT_LEFS]
    print(f'floorplan: reading {len(lefs)} LEF files')
    try:
        lef = lefdef.read_lef(lefs)
    except (OSError, lefdef.FormatError) as error:
        report('read', False, f'cannot read the LEF: {error}')
        return 2
    keepout_layers = lef.layers_between(*KEEPOUT_LAYERS)

    # The keep-out follows from the die, which the DEF gives in its first lines
    die_line = None
    units = None
    try:
        with lefdef.open_text(args.def_file) as handle:
            for line in handle:
                if line.startswith('UNITS'):
                    units = int(line.split()[3])
                if line.startswith('DIEAREA'):
                    die_line = line
                    break
    except (OSError, ValueError, IndexError) as error:
        report('read', False, f'cannot read {args.def_file}: {error}')
        return 2
    if die_line is None or units is None:
        report('read', False, f'{args.def_file} has no UNITS or DIEAREA ahead of its sections')
        return 2
    numbers = [int(v) for v in re.findall(r'-?\d+', die_line)]
    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    width = die[2] - die[0]
    height = die[3] - die[1]
    centre_x = die[0] + KEEPOUT_CENTRE[0] * width
    centre_y = die[1] + KEEPOUT_CENTRE[1] * height
    half = KEEPOUT_SIZE * units / 2
    keepout = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
    access_size = ACCESS_SIZE * units
    access_y = keepout[1] + ACCESS_RISE * units
    access = (keepout[2] - access_size, access_y, keepout[2], access_y + access_size)
    access_layers = lef.layers_between(*ACCESS_LAYERS)

    wires = WireScan(lef, keepout, keepout_layers, access, access_layers)
    print(f'floorplan: reading {args.def_file}')
    try:
        design = lefdef.read_def(args.def_file, lef, shapes=wires, connectivity=True)
    except (OSError, lefdef.FormatError) as error:
        report('read', False, f'cannot read the DEF: {error}')
        return 2
    for section in ('COMPONENTS', 'PINS', 'NETS'):
        if section not in design.sections:
            report('read', False, f'{args.def_file} has no {section} section')
            return 2
    unknown = sorted({c.master for c in design.components.values() if c.master not in lef.macros})
    if unknown:
        report('read', False, f'masters missing from the LEF: {examples(unknown)}')
        return 2
    print(f'floorplan: {design.design}, {len(design.components)} components, {len(design.pins)} pins, '
          f'{len(design.nets)} nets, {wires.count["signal"]} signal and {wires.count["special"]} supply '
          f'wire and via shapes, read in {time.time() - started:.0f} s')
    print(f'floorplan: keep-out expected at ({um(keepout[0], units):.3f} {um(keepout[1], units):.3f}) '
          f'({um(keepout[2], units):.3f} {um(keepout[3], units):.3f}) um')

    print(f'floorplan: access patch expected at ({um(access[0], units):.3f} {um(access[1], units):.3f}) '
          f'({um(access[2], units):.3f} {um(access[3], units):.3f}) um')

    context = {
        'args': args, 'lef': lef, 'design': design, 'units': units, 'die': die, 'keepout': keepout,
        'access': access,
        'wires': wires, 'top_signal': top_signal, 'top_supply': top_supply,
    }
    for name in checks:
        CHECK_FUNCTIONS[name](context)
    left_out = [name for name in CHECKS if name not in checks]
    if left_out:
        print(f'floorplan: not run: {", ".join(left_out)}')
    print(f'floorplan: {len(checks) - len(failures)} of {len(checks)} checks passed')
    return 1 if failures else 0


# Outline and utilization

def check_aspect(ctx):
    design = ctx['design']
    units = ctx['units']
    die = ctx['die']
    width = um(die[2] - die[0], units)
    height = um(die[3] - die[1], units)
    ratio = height / width
    rectangle = design.die_is_rectangle()
    passed = rectangle and abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE
    shape = '' if rectangle else ', the die is not a rectangle'
    report('aspect', passed, f'H/W = {ratio:.4f} ({width:.3f} x {height:.3f} um){shape}, '
           f'target {ASPECT} within {ASPECT_TOLERANCE * 100:.0f}%')


def row_box(row, lef, units):
    site_width, site_height = lef.sites[row.site]
    x2 = row.x + (row.nx - 1) * row.sx + round(site_width * units)
    y2 = row.y + (row.ny - 1) * row.sy + round(site_height * units)
    return (row.x, row.y, x2, y2)


def component_box(component, lef, units):
    macro = lef.macros[component.master]
    width = round(macro.width * units)
    height = round(macro.height * units)
    if component.orient in lefdef.ROTATED:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def check_utilization(ctx):
    design = ctx['design']
    lef = ctx['lef']
    units = ctx['units']
    rev = ctx['args'].rev
    boxes = []
    for row in design.rows:
        if row.site not in lef.sites:
            report('utilization', False, f'row {row.name} uses site {row.site}, which the LEF does not define')
            return
        boxes.append(row_box(row, lef, units))
    if not boxes:
        report('utilization', False, 'the DEF has no rows, so the core is unknown')
        return
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = um(core[2] - core[0], units) * um(core[3] - core[1], units)
    cells = taps = macros = 0.0
    for component in design.components.values():
        macro = lef.macros[component.master]
        area = macro.width * macro.height
        if macro.cls == 'BLOCK':
            macros += area
        elif macro.cls.startswith('CORE SPACER'):
            continue
        elif macro.cls.startswith('CORE') or macro.cls.startswith('ENDCAP'):
            cells += area
            if 'WELLTAP' in macro.cls:
                taps += area
        else:
            report('utilization', False, f'component {component.name} has class {macro.cls}, which has no place here')
            return
    utilization = 100.0 * (cells + macros) / core_area
    low, high = UTILIZATION[rev]
    report('utilization', low <= utilization <= high,
           f'{utilization:.1f}% = (standard cells {cells:.1f} um2 incl. taps {taps:.1f} + macros {macros:.1f}) '
           f'/ core {core_area:.1f} um2, {rev} range {low:.0f}..{high:.0f}%')


# Keep-out

def covers(rect, keepout, units):
    tolerance = 0.005 * units
    margin = KEEPOUT_MARGIN * units
    inside = (rect[0] <= keepout[0] + tolerance and rect[1] <= keepout[1] + tolerance
              and rect[2] >= keepout[2] - tolerance and rect[3] >= keepout[3] - tolerance)
    snug = (rect[0] >= keepout[0] - margin and rect[1] >= keepout[1] - margin
            and rect[2] <= keepout[2] + margin and rect[3] <= keepout[3] + margin)
    return inside and snug


def box_text(rect, units):
    return '(' + ' '.join(f'{um(v, units):.3f}' for v in rect) + ')'


def check_keepout_blockage(ctx):
    design = ctx['design']
    units = ctx['units']
    keepout = ctx['keepout']
    hard = [b for b in design.blockages if b.kind == 'PLACEMENT'
            and not any(o == 'SOFT' or o.startswith('PARTIAL') for o in b.options)]
    found = [r for b in hard for r in b.rects if covers(r, keepout, units)]
    if found:
        report('keepout-blockage', True, f'hard placement blockage {box_text(found[0], units)} um covers the keep-out')
    else:
        seen = examples([box_text(r, units) for b in hard for r in b.rects]) or 'none'
        report('keepout-blockage', False, f'no hard placement blockage covers the keep-out '
               f'{box_text(keepout, units)} um within {KEEPOUT_MARGIN} um; placement blockages: {seen}')


def check_keepout_routing_blockage(ctx):
    design = ctx['design']
    lef = ctx['lef']
    units = ctx['units']
    keepout = ctx['keepout']
    layers = [name for name in lef.routing_layers() if name in lef.layers_between(*KEEPOUT_LAYERS)]
    missing = [layer for layer in layers
               if not any(covers(r, keepout, units) for b in design.blockages
                          if b.kind == 'LAYER' and b.layer == layer for r in b.rects)]
    report('keepout-routing-blockage', not missing,
           f'routing blockages on {", ".join(layers)}: '
           + (f'missing or misplaced on {", ".join(missing)}' if missing else 'all cover the keep-out'))


def check_keepout_cells(ctx):
    design = ctx['design']
    lef = ctx['lef']
    units = ctx['units']
    keepout = ctx['keepout']
    unplaced = [c.name for c in design.components.values() if c.x is None]
    inside = [c.name for c in design.components.values()
              if c.x is not None and lefdef.overlaps(component_box(c, lef, units), keepout)]
    text = f'components overlapping the keep-out: {len(inside)}'
    if inside:
        text += f' ({examples(inside)})'
    if unplaced:
        text += f'; not placed: {len(unplaced)} ({examples(unplaced)})'
    report('keepout-cells', not inside and not unplaced, text)


def check_keepout_rows(ctx):
    design = ctx['design']
    lef = ctx['lef']
    units = ctx['units']
    keepout = ctx['keepout']
    crossing = []
    for row in design.rows:
        if row.site not in lef.sites:
            report('keepout-rows', False, f'row {row.name} uses site {row.site}, which the LEF does not define')
            return
        if lefdef.overlaps(row_box(row, lef, units), keepout):
            crossing.append(row.name)
    boxes = [row_box(row, lef, units) for row in design.rows]
    beside = sum(1 for box in boxes if box[1] < keepout[3] and box[3] > keepout[1])
    text = f'{len(crossing)} of {len(design.rows)} rows cross the keep-out, {beside} rows stand beside it'
    if crossing:
        text += f' ({examples(crossing)})'
    report('keepout-rows', not crossing and beside > 0, text)


def check_keepout_wires(ctx):
    wires = ctx['wires']
    routed = ctx['args'].routed
    inside = wires.inside
    total = sum(inside.values())
    text = (f'{inside["signal"]} signal, {inside["special"]} supply and {inside["fill"]} fill shapes '
            f'on {KEEPOUT_LAYERS[0]} to {KEEPOUT_LAYERS[1]} inside the keep-out')
    if total:
        text += f' ({", ".join(wires.inside_examples)})'
    passed = total == 0
    if wires.count['signal'] == 0:
        text += '; the DEF holds no signal wiring'
        if routed:
            text += ', but --routed was given'
            passed = False
    if wires.count['special'] == 0:
        text += '; the DEF holds no supply wiring'
        passed = False
    report('keepout-wires', passed, text)


def check_access_blockage(ctx):
    design = ctx['design']
    lef = ctx['lef']
    units = ctx['units']
    access = ctx['access']
    layers = [name for name in lef.routing_layers() if name in lef.layers_between(*ACCESS_LAYERS)]
    missing = [layer for layer in layers
               if not any(covers(r, access, units) for b in design.blockages
                          if b.kind == 'LAYER' and b.layer == layer for r in b.rects)]
    report('access-blockage', not missing,
           f'routing blockages over the access patch on {", ".join(layers)}: '
           + (f'missing or misplaced on {", ".join(missing)}' if missing else 'all cover it'))


def check_access_wires(ctx):
    wires = ctx['wires']
    routed = ctx['args'].routed
    signal = wires.access_nets['signal']
    supply = wires.access_nets['special']
    text = (f'{len(signal)} signal nets and {len(supply)} supply nets on '
            f'{ACCESS_LAYERS[0]} to {ACCESS_LAYERS[1]} in the access patch')
    if signal:
        text += f' ({", ".join(wires.access_examples)})'
    passed = not signal
    if wires.count['signal'] == 0:
        text += '; the DEF holds no signal wiring'
        if routed:
            text += ', but --routed was given'
            passed = False
    if not {'VDD', 'VSS'} <= supply:
        text += '; VDD and VSS straps must both cross it'
        passed = False
    report('access-wires', passed, text)


# Pins

def pin_boxes(ctx):
    design = ctx['design']
    boxes = {}
    for pin in design.pins.values():
        shapes = pin.placed_shapes()
        if shapes:
            boxes[pin.name] = (min(r[0] for _, r in shapes), min(r[1] for _, r in shapes),
                               max(r[2] for _, r in shapes), max(r[3] for _, r in shapes))
        else:
            boxes[pin.name] = None
    return boxes


def is_supply(pin):
    return pin.use in ('POWER', 'GROUND')


def nearest_edge(box, die):
    distances = {'west': box[0] - die[0], 'east': die[2] - box[2], 'south': box[1] - die[1], 'north': die[3] - box[3]}
    edge = min(distances, key=distances.get)
    return edge, distances[edge]


def check_pin_edges(ctx):
    design = ctx['design']
    die = ctx['die']
    units = ctx['units']
    boxes = pin_boxes(ctx)
    wrong = []
    off_edge = []
    unplaced = []
    no_rule = []
    per_edge = Counter()
    for pin in design.pins.values():
        if is_supply(pin):
            continue
        want = expected_edge(pin.name)
        if want is None:
            no_rule.append(pin.name)
            continue
        box = boxes[pin.name]
        if box is None:
            unplaced.append(pin.name)
            continue
        edge, distance = nearest_edge(box, die)
        if distance > 0.05 * units:
            off_edge.append(pin.name)
        elif edge != want:
            wrong.append(f'{pin.name} on {edge}, wants {want}')
        else:
            per_edge[edge] += 1
    text = ', '.join(f'{per_edge[e]} {e}' for e in ('west', 'south', 'east', 'north')) + ' on their edges'
    for label, items in (('on the wrong edge', wrong), ('off the die edge', off_edge),
                         ('not placed', unplaced), ('with no edge rule', no_rule)):
        if items:
            text += f'; {len(items)} {label} ({examples(items)})'
    report('pin-edges', not (wrong or off_edge or unplaced or no_rule) and sum(per_edge.values()) > 0, text)


def check_pin_order(ctx):
    design = ctx['design']
    boxes = pin_boxes(ctx)
    buses = defaultdict(list)
    for pin in design.pins.values():
        base, index = bus_of(pin.name)
        if index is None or is_supply(pin) or boxes[pin.name] is None:
            continue
        edge = expected_edge(pin.name)
        if edge is None:
            continue
        box = boxes[pin.name]
        if edge in ('west', 'east'):
            along = -(box[1] + box[3]) / 2
        else:
            along = (box[0] + box[2]) / 2
        buses[(base, edge)].append((index // FIELD_WIDTH.get(base, 1), along, pin.name))
    bad = []
    for (base, edge), pins in sorted(buses.items()):
        spans = {}
        for field, along, name in pins:
            low, high = spans.get(field, (along, along))
            spans[field] = (min(low, along), max(high, along))
        fields = sorted(spans)
        for before, after in zip(fields, fields[1:]):
            if spans[before][1] >= spans[after][0]:
                bad.append(f'{base} field {after} not {ORDER_TEXT[edge]} of field {before}')
                break
    text = f'{len(buses)} buses checked, field 0 first: west and east edges north to south, south and north edges west to east'
    if bad:
        text += f'; {len(bad)} out of order ({examples(bad)})'
    report('pin-order', not bad and len(buses) > 0, text)


# Macros

def macro_components(ctx):
    lef = ctx['lef']
    return [c for c in ctx['design'].components.values() if lef.macros[c.master].cls == 'BLOCK']


def pin_side_in_r0(macro):
    """Edge of the master that holds all its signal pins, before any mirroring."""
    boxes = [r for pin in macro.pins.values() if pin.use not in ('POWER', 'GROUND') for _, r in pin.shapes]
    if not boxes:
        return None
    margin = 0.1 * min(macro.width, macro.height)
    if all(r[0] <= margin for r in boxes):
        return 'west'
    if all(r[2] >= macro.width - margin for r in boxes):
        return 'east'
    if all(r[1] <= margin for r in boxes):
        return 'south'
    if all(r[3] >= macro.height - margin for r in boxes):
        return 'north'
    return None


MIRROR = {'N': {}, 'FN': {'west': 'east', 'east': 'west'}, 'FS': {'south': 'north', 'north': 'south'},
          'S': {'west': 'east', 'east': 'west', 'south': 'north', 'north': 'south'}}


def check_macro_count(ctx):
    macros = macro_components(ctx)
    masters = Counter(c.master for c in macros)
    expected = ctx['args'].macros
    others = {m: n for m, n in masters.items() if m != MACRO}
    text = f'{masters[MACRO]} {MACRO}, expected {expected}'
    if others:
        text += f'; other macros: {", ".join(f"{n} {m}" for m, n in others.items())}'
    report('macro-count', masters[MACRO] == expected and not others, text)


def check_macro_orientation(ctx):
    macros = macro_components(ctx)
    orients = Counter(c.orient for c in macros)
    wrong = [f'{c.name} {c.orient}' for c in macros if c.orient not in MACRO_ORIENTS]
    text = ', '.join(f'{n} {MACRO_ORIENTS.get(o, o or "unplaced")}' for o, n in sorted(orients.items(), key=str))
    if wrong:
        text += f'; {len(wrong)} not R0 or MY ({examples(wrong)})'
    report('macro-orientation', not wrong and len(macros) > 0, text or 'no macros')


def check_macro_channel(ctx):
    lef = ctx['lef']
    units = ctx['units']
    macros = [c for c in macro_components(ctx) if c.x is not None]
    boxes = {c.name: component_box(c, lef, units) for c in macros}
    wrong = []
    counted = Counter()
    for component in macros:
        box = boxes[component.name]
        west = east = None
        for other in macros:
            if other is component:
                continue
            other_box = boxes[other.name]
            if other_box[1] >= box[3] or other_box[3] <= box[1]:
                continue
            if other_box[2] <= box[0]:
                gap = box[0] - other_box[2]
                west = gap if west is None else min(west, gap)
            elif other_box[0] >= box[2]:
                gap = other_box[0] - box[2]
                east = gap if east is None else min(east, gap)
        sides = {side: gap for side, gap in (('west', west), ('east', east))
                 if gap is not None and gap >= CHANNEL_MIN * units}
        if not sides:
            wrong.append(f'{component.name} has no channel beside it')
            continue
        channel = min(sides, key=sides.get)
        in_r0 = pin_side_in_r0(lef.macros[component.master])
        if in_r0 is None or component.orient not in MIRROR:
            wrong.append(f'{component.name} pin edge unknown in {component.orient}')
            continue
        facing = MIRROR[component.orient].get(in_r0, in_r0)
        if facing != channel:
            wrong.append(f'{component.name} {MACRO_ORIENTS.get(component.orient, component.orient)} '
                         f'faces {facing}, channel {um(sides[channel], units):.2f} um to the {channel}')
        else:
            counted[channel] += 1
    text = (f'{counted["east"]} face a channel to the east (MY), {counted["west"]} to the west (R0); '
            f'a channel is a gap of {CHANNEL_MIN} um or more to the next macro')
    if wrong:
        text += f'; {len(wrong)} wrong ({examples(wrong, 3)})'
    report('macro-channel', not wrong and len(macros) > 0, text)


def check_macro_keepout(ctx):
    lef = ctx['lef']
    units = ctx['units']
    macros = macro_components(ctx)
    unplaced = [c.name for c in macros if c.x is None]
    inside = [c.name for c in macros if c.x is not None
              and lefdef.overlaps(component_box(c, lef, units), ctx['keepout'])]
    report('macro-keepout', not inside and not unplaced and len(macros) > 0,
           f'{len(inside)} of {len(macros)} macros overlap the keep-out'
           + (f' ({examples(inside)})' if inside else '')
           + (f', {len(unplaced)} not placed' if unplaced else ''))


def macro_grid_fault(component, macro, lef, tracks, units, grid):
    if component.x % grid or component.y % grid:
        return 'off the manufacturing grid', 0
    checked = 0
    for pin in macro.pins.values():
        if pin.use in ('POWER', 'GROUND'):
            continue
        for layer, rect in pin.shapes:
            scaled = tuple(round(v * units) for v in rect)
            placed = lefdef.place_in_cell(scaled, round(macro.width * units), round(macro.height * units),
                                          component.orient, component.x, component.y)
            direction = lef.layers[layer].direction
            if direction == 'HORIZONTAL':
                axis, doubled = 'Y', placed[1] + placed[3]
            else:
                axis, doubled = 'X', placed[0] + placed[2]
            if (layer, axis) not in tracks:
                return f'has pins on {layer}, which has no {axis} tracks in the DEF', checked
            checked += 1
            if doubled % 2 or not any(t.holds(doubled // 2) for t in tracks[(layer, axis)]):
                return f'pin {pin.name} off the {layer} tracks', checked
    return None, checked


def check_macro_grid(ctx):
    lef = ctx['lef']
    units = ctx['units']
    grid = round((lef.grid or 0.001) * units)
    macros = [c for c in macro_components(ctx) if c.x is not None]
    tracks = defaultdict(list)
    for track in ctx['design'].tracks:
        for layer in track.layers:
            tracks[(layer, track.axis)].append(track)
    wrong = []
    pins_checked = 0
    for component in macros:
        fault, checked = macro_grid_fault(component, lef.macros[component.master], lef, tracks, units, grid)
        pins_checked += checked
        if fault:
            wrong.append(f'{component.name} {fault}')
    report('macro-grid', not wrong and pins_checked > 0,
           f'{len(macros)} macros on the {um(grid, units) * 1000:.0f} nm grid, {pins_checked} signal pins '
           f'on the routing tracks of their layer'
           + (f'; {len(wrong)} wrong ({examples(wrong)})' if wrong else ''))


# Routing layers

def top_pin_layer(ctx, supply):
    lef = ctx['lef']
    top = None
    for pin in ctx['design'].pins.values():
        if is_supply(pin) != supply:
            continue
        for port in pin.ports:
            for layer, _ in port.shapes:
                if top is None or lef.layers[layer].index > lef.layers[top].index:
                    top = layer
    return top


def check_layers(ctx, name, kind, limit, supply):
    lef = ctx['lef']
    wires = ctx['wires']
    if limit not in lef.layers:
        report(name, False, f'the limit layer {limit} is not in the LEF')
        return
    wire_top = wires.top.get(kind)
    pin_top = top_pin_layer(ctx, supply)
    over = [f'{what} reach {layer}' for what, layer in (('wires', wire_top), ('pins', pin_top))
            if layer is not None and lef.layers[layer].index > lef.layers[limit].index]
    text = f'highest wire {wire_top or "none"}, highest pin {pin_top or "none"}, limit {limit}'
    passed = not over
    if wire_top is None:
        text += '; the DEF holds no such wiring'
        if supply or ctx['args'].routed:
            passed = False
    if over:
        text += '; ' + ', '.join(over)
    report(name, passed, text)


def check_layers_signal(ctx):
    check_layers(ctx, 'layers-signal', 'signal', ctx['top_signal'], False)


def check_layers_supply(ctx):
    check_layers(ctx, 'layers-supply', 'special', ctx['top_supply'], True)


# Scan chains

FLOP = re.compile(r'^(DFF|SDF)')
SCAN_FLOP = re.compile(r'^SDF')
LATCH = re.compile(r'^(DHL|DLL)')
REPEATER = re.compile(r'^(BUF|INV|CKINV|HB)')
INVERTER = re.compile(r'^(INV|CKINV)')


class Netlist:
    def __init__(self, ctx):
        self.lef = ctx['lef']
        self.design = ctx['design']
        self.pins_of = defaultdict(dict)
        repeaters = {name for name, c in self.design.components.items() if REPEATER.match(c.master)}
        for net, pins in self.design.nets.items():
            for component, pin in pins:
                if component in repeaters:
                    self.pins_of[component][pin] = net
        self.flop_out = {}
        for net, pins in self.design.nets.items():
            for component, pin in pins:
                if pin == 'QN' and component in self.design.components \
                        and SCAN_FLOP.match(self.design.components[component].master):
                    self.flop_out[component] = net

    def repeater_output(self, component):
        macro = self.lef.macros[self.design.components[component].master]
        outputs = [p for p, pin in macro.pins.items() if pin.direction == 'OUTPUT']
        if len(outputs) != 1:
            return None
        return self.pins_of[component].get(outputs[0])

    def inverts(self, component):
        return bool(INVERTER.match(self.design.components[component].master))

    def sinks(self, net, pin_name):
        """Scan flop pins named pin_name and output ports reached from net through repeaters,
        with the number of inversions on the way."""
        found = []
        seen = {net}
        stack = [(net, 0)]
        while stack:
            current, inversions = stack.pop()
            for component, pin in self.design.nets.get(current, ()):
                if component == 'PIN':
                    port = self.design.pins.get(pin)
                    if port is not None and port.direction == 'OUTPUT' and pin.startswith('scan_out'):
                        found.append(('port', pin, inversions))
                    continue
                if component not in self.design.components:
                    continue
                master = self.design.components[component].master
                if SCAN_FLOP.match(master) and pin == pin_name:
                    found.append(('flop', component, inversions))
                elif REPEATER.match(master):
                    macro = self.lef.macros[master]
                    if macro.pins.get(pin) is None or macro.pins[pin].direction != 'INPUT':
                        continue
                    output = self.repeater_output(component)
                    if output is not None and output not in seen:
                        seen.add(output)
                        stack.append((output, inversions + (1 if self.inverts(component) else 0)))
        return found


def trace_chains(ctx):
    if 'chains' in ctx:
        return ctx['chains']
    design = ctx['design']
    netlist = Netlist(ctx)
    chains = {}
    problems = []
    for chain in range(ctx['args'].chains):
        start = f'scan_in[{chain}]'
        if start not in design.pins or design.pins[start].net is None:
            problems.append(f'{start} has no net')
            continue
        net = design.pins[start].net
        flops = []
        on_chain = set()
        while True:
            sinks = netlist.sinks(net, 'SI')
            if len(sinks) != 1:
                problems.append(f'chain {chain} after {len(flops)} flops reaches {len(sinks)} scan inputs '
                                f'({examples(s[1] for s in sinks) or "none"})')
                break
            kind, name, _ = sinks[0]
            if kind == 'port':
                if name == f'scan_out[{chain}]':
                    chains[chain] = flops
                else:
                    problems.append(f'chain {chain} ends at {name}')
                break
            if name in on_chain:
                problems.append(f'chain {chain} loops at {name}')
                break
            flops.append(name)
            on_chain.add(name)
            if name not in netlist.flop_out:
                problems.append(f'chain {chain} stops at {name}, whose QN is not connected')
                break
            net = netlist.flop_out[name]
    ctx['chains'] = (chains, problems, netlist)
    return ctx['chains']


def check_scan_chains(ctx):
    chains, problems, _ = trace_chains(ctx)
    expected = ctx['args'].chains
    report('scan-chains', not problems and len(chains) == expected,
           f'{len(chains)} of {expected} chains run from scan_in[k] to scan_out[k]'
           + (f'; {len(problems)} faults ({examples(problems, 3)})' if problems else ''))


def check_scan_balance(ctx):
    chains, _, _ = trace_chains(ctx)
    lengths = [len(flops) for flops in chains.values()]
    if not lengths:
        report('scan-balance', False, 'no complete chain')
        return
    spread = max(lengths) - min(lengths)
    report('scan-balance', spread <= CHAIN_SPREAD and len(lengths) == ctx['args'].chains,
           f'{min(lengths)} to {max(lengths)} flops per chain, spread {spread}, limit {CHAIN_SPREAD}')


def check_scan_coverage(ctx):
    chains, _, _ = trace_chains(ctx)
    design = ctx['design']

    # Leave out the spare flops, whose scan pins are tied off until a metal-only change uses them
    flops = {name for name, c in design.components.items() if FLOP.match(c.master) and not is_spare(name)}
    spare_flops = sum(1 for name, c in design.components.items() if FLOP.match(c.master) and is_spare(name))
    latches = [name for name, c in design.components.items() if LATCH.match(c.master)]
    counts = Counter(name for flops_on_chain in chains.values() for name in flops_on_chain)
    missing = sorted(flops - set(counts))
    twice = [name for name, n in counts.items() if n > 1]
    text = f'{len(flops) - len(missing)} of {len(flops)} flops on a chain'
    if spare_flops:
        text += f', {spare_flops} spare flops left out'
    if missing:
        text += f'; missing {examples(missing)}'
    if twice:
        text += f'; on two chains {examples(twice)}'
    if latches:
        text += f'; {len(latches)} latches ({examples(latches)})'
    report('scan-coverage', not missing and not twice and not latches and len(flops) > 0, text)


def check_scan_enable(ctx):
    design = ctx['design']
    _, _, netlist = trace_chains(ctx)
    scan_flops = {name for name, c in design.components.items() if SCAN_FLOP.match(c.master) and not is_spare(name)}
    port = design.pins.get('scan_en')
    if port is None or port.net is None:
        report('scan-enable', False, 'scan_en has no net')
        return
    reached = netlist.sinks(port.net, 'SE')
    straight = {name for kind, name, inversions in reached if kind == 'flop' and inversions % 2 == 0}
    inverted = {name for kind, name, inversions in reached if kind == 'flop' and inversions % 2 == 1}
    missing = sorted(scan_flops - straight)
    text = f'scan_en reaches the SE pin of {len(straight)} of {len(scan_flops)} scan flops through buffers'
    if inverted:
        text += f'; {len(inverted)} inverted'
    if missing:
        text += f'; not reached {examples(missing)}'
    report('scan-enable', not missing and not inverted and len(scan_flops) > 0, text)


# Spare cells

SPARE_NAME = re.compile(r'spare_c(\d\d)_(tiehi|tielo|\w+_\d+)')
TIES = {'tiehi': ('TIEHI', 'one'), 'tielo': ('TIELO', 'zero')}


def is_spare(name):
    return lefdef.unescape(name).startswith('spare_')


def is_tie(master):
    return master.startswith(('TIEHI', 'TIELO'))


def signal_pins(macro, direction):
    return [name for name, pin in macro.pins.items()
            if pin.direction == direction and pin.use not in ('POWER', 'GROUND')]


def component_centre(component, lef, units):
    box = component_box(component, lef, units)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


class Spares:
    """Spare clusters by number, the nets on their pins and the distance of the other cells to them."""

    def __init__(self, ctx):
        design = ctx['design']
        lef = ctx['lef']
        units = ctx['units']

        # Group the spares by cluster number
        self.clusters = defaultdict(list)
        self.kind_of = {}
        self.malformed = []
        for name, component in design.components.items():
            if not is_spare(name):
                continue
            match = SPARE_NAME.fullmatch(lefdef.unescape(name))
            if match is None:
                self.malformed.append(name)
                continue
            self.clusters[match.group(1)].append(component)
            self.kind_of[name] = match.group(2) if match.group(2) in TIES else 'cell'
        self.clusters = dict(sorted(self.clusters.items()))
        self.cells = [c for cells in self.clusters.values() for c in cells]
        self.cluster_of = {c.name: number for number, cells in self.clusters.items() for c in cells}
        self.area = sum(lef.macros[c.master].width * lef.macros[c.master].height for c in self.cells)

        # Map the spare pins to their nets
        self.net_of = {}
        for net, pins in design.nets.items():
            for component, pin in pins:
                if component in self.cluster_of:
                    self.net_of[(component, pin)] = net

        # Find the centres from the placed cells
        self.centres = {}
        for number, cells in self.clusters.items():
            points = [component_centre(c, lef, units) for c in cells if c.x is not None]
            if points:
                self.centres[number] = (sum(p[0] for p in points) / len(points),
                                        sum(p[1] for p in points) / len(points))

        # Measure every other placed standard cell to its nearest centre
        self.measured = 0
        self.worst = None
        self.far = []
        centres = list(self.centres.items())
        for component in design.components.values():
            if component.x is None or is_spare(component.name) or not centres:
                continue
            macro = lef.macros[component.master]
            if not macro.cls.startswith('CORE') or component.master.startswith(SPARE_UNMEASURED):
                continue
            x, y = component_centre(component, lef, units)
            distance, number = min((abs(x - cx) + abs(y - cy), n) for n, (cx, cy) in centres)
            self.measured += 1
            if self.worst is None or distance > self.worst[0]:
                self.worst = (distance, component.name, number)
            if distance > SPARE_DISTANCE * units:
                self.far.append((distance, component.name))

        sizes = sorted({len(cells) for cells in self.clusters.values()})
        if not sizes:
            print('floorplan: spares: the DEF holds no spare cells')
            return
        size_text = str(sizes[0]) if len(sizes) == 1 else f'{sizes[0]} to {sizes[-1]}'
        worst_text = (f'worst distance {um(self.worst[0], units):.2f} um ({lefdef.unescape(self.worst[1])})'
                      if self.worst else 'no distance measured')
        print(f'floorplan: spares: {len(self.clusters)} clusters of {size_text} cells, {len(self.cells)} spare cells '
              f'of {self.area:.2f} um2 in all, {worst_text}')


def spare_cells(ctx):
    if 'spares' not in ctx:
        ctx['spares'] = Spares(ctx)
    return ctx['spares']


def no_spares(name, spares):
    if spares.cells:
        return False
    report(name, False, 'the DEF holds no spare cells')
    return True


def short(master):
    return master.removesuffix('_ASAP7_75t_L')


def drivers_of(ctx, net):
    design = ctx['design']
    lef = ctx['lef']
    found = []
    for component, pin in design.nets.get(net, ()):
        if component == 'PIN':
            port = design.pins.get(pin)
            if port is not None and port.direction == 'INPUT':
                found.append(('PIN', pin))
        elif component in design.components:
            macro_pin = lef.macros[design.components[component].master].pins.get(pin)
            if macro_pin is not None and macro_pin.direction == 'OUTPUT':
                found.append((component, pin))
    return found


def check_spare_clusters(ctx):
    spares = spare_cells(ctx)
    expected = ctx['args'].spare_clusters
    numbers = [int(n) for n in spares.clusters]
    missing = [f'c{n:02d}' for n in range(expected) if n not in numbers]
    beyond = [f'c{n:02d}' for n in numbers if n >= expected]
    text = f'{len(numbers)} clusters'
    if numbers:
        text += f' (c{numbers[0]:02d} to c{numbers[-1]:02d})'
    text += f', expected {expected} numbered from c00'
    if expected == 0:
        text += '; the expected count is not set'
    if not numbers:
        text += '; the DEF holds no spare cells'
    if missing:
        text += f'; missing {examples(missing)}'
    if beyond:
        text += f'; beyond the count {examples(beyond)}'
    if spares.malformed:
        text += f'; {len(spares.malformed)} not named spare_cNN_<cell>_<k> ({examples(spares.malformed)})'
    report('spare-clusters', bool(numbers) and not missing and not beyond and not spares.malformed, text)


def check_spare_mix(ctx):
    spares = spare_cells(ctx)
    if no_spares('spare-mix', spares):
        return
    wrong = []
    for number, cells in spares.clusters.items():
        masters = Counter(c.master for c in cells)
        kinds = sorted(set(SPARE_MIX) | set(masters))
        faults = [f'{masters[m]} {short(m)} for {SPARE_MIX.get(m, 0)}' for m in kinds
                  if masters[m] != SPARE_MIX.get(m, 0)]
        faults += [f'no {label}' for label, prefixes in SPARE_MINIMUM
                   if not any(m.startswith(prefixes) for m in masters)]
        for c in cells:
            kind = spares.kind_of[c.name]
            if kind in TIES and not c.master.startswith(TIES[kind][0]):
                faults.append(f'{kind} is a {short(c.master)}')
            elif kind not in TIES and is_tie(c.master):
                faults.append(f'tie cell {lefdef.unescape(c.name)} not named _tiehi or _tielo')
        if faults:
            wrong.append(f'c{number} ' + ', '.join(faults))
    text = (f'{len(spares.clusters) - len(wrong)} of {len(spares.clusters)} clusters hold the planned '
            f'{sum(SPARE_MIX.values())} cells of {len(SPARE_MIX)} kinds and the {len(SPARE_MINIMUM)} minimum kinds')
    if wrong:
        text += f'; {len(wrong)} wrong ({examples(wrong, 3)})'
    report('spare-mix', not wrong, text)


def check_spare_distance(ctx):
    spares = spare_cells(ctx)
    units = ctx['units']
    if no_spares('spare-distance', spares):
        return
    if not spares.centres:
        report('spare-distance', False, 'no spare cluster is placed')
        return
    if not spares.worst:
        report('spare-distance', False, 'the DEF holds no placed standard cells besides the spares')
        return
    distance, name, number = spares.worst
    text = (f'worst {um(distance, units):.2f} um from {lefdef.unescape(name)} to the centre of c{number}, '
            f'over {spares.measured} standard cells, limit {SPARE_DISTANCE} um')
    if spares.far:
        farthest = [f'{n} {um(d, units):.1f} um' for d, n in sorted(spares.far, reverse=True)]
        text += f'; {len(spares.far)} beyond, farthest {examples(farthest)}'
    report('spare-distance', not spares.far, text)


def check_spare_inputs(ctx):
    spares = spare_cells(ctx)
    lef = ctx['lef']
    if no_spares('spare-inputs', spares):
        return
    checked = 0
    wrong = []
    for number, cells in spares.clusters.items():
        ties = {c.name for c in cells if is_tie(c.master)}
        for c in cells:
            if is_tie(c.master):
                continue
            for pin in signal_pins(lef.macros[c.master], 'INPUT'):
                checked += 1
                net = spares.net_of.get((c.name, pin))
                if net is None:
                    wrong.append(f'{c.name} {pin} floating')
                    continue
                drivers = drivers_of(ctx, net)
                if len(drivers) != 1 or drivers[0][0] not in ties:
                    driven = ' and '.join(f'{d[0]} {d[1]}' for d in drivers) or 'nothing'
                    wrong.append(f'{c.name} {pin} on {net} driven by {driven}')
    report('spare-inputs', not wrong and checked > 0,
           f'{checked - len(wrong)} of {checked} spare inputs driven by a tie cell of their own cluster'
           + (f'; {len(wrong)} wrong ({examples(wrong, 3)})' if wrong else ''))


def check_spare_outputs(ctx):
    spares = spare_cells(ctx)
    design = ctx['design']
    lef = ctx['lef']
    if no_spares('spare-outputs', spares):
        return
    wrong = []
    outputs = tie_nets = 0
    on_nets = 0
    bad_ties = set()
    for number, cells in spares.clusters.items():
        for c in cells:
            for pin in signal_pins(lef.macros[c.master], 'OUTPUT'):
                net = spares.net_of.get((c.name, pin))
                if not is_tie(c.master):
                    outputs += 1
                    if net is not None:
                        on_nets += 1
                        wrong.append(f'{c.name} {pin} on {net}')
                    continue
                if net is None:
                    continue
                tie_nets += 1
                expected = f'spare_c{number}_{TIES["tiehi" if c.master.startswith("TIEHI") else "tielo"][1]}'
                if lefdef.unescape(net) != expected:
                    bad_ties.add(net)
                    wrong.append(f'{c.name} drives {net}, not {expected}')
                for component, other in design.nets[net]:
                    if (component, other) == (c.name, pin):
                        continue
                    load = design.components.get(component)
                    if (spares.cluster_of.get(component) != number or is_tie(load.master)
                            or other not in signal_pins(lef.macros[load.master], 'INPUT')):
                        bad_ties.add(net)
                        wrong.append(f'{net} reaches {component} {other}')
    text = (f'{outputs - on_nets} of {outputs} logic spare outputs open, {tie_nets - len(bad_ties)} of {tie_nets} '
            f'tie nets load only spare inputs of their own cluster')
    if wrong:
        text += f'; {len(wrong)} wrong ({examples(wrong, 3)})'
    report('spare-outputs', not wrong and outputs > 0, text)


def check_spare_blocked(ctx):
    spares = spare_cells(ctx)
    lef = ctx['lef']
    units = ctx['units']
    if no_spares('spare-blocked', spares):
        return
    halo = SPARE_SRAM_HALO * units
    areas = [('the access patch', ctx['access']), ('the keep-out', ctx['keepout'])]
    for c in macro_components(ctx):
        if c.x is not None:
            box = component_box(c, lef, units)
            areas.append((f'the halo of {c.name}', (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    inside = []
    unplaced = []
    for c in spares.cells:
        if c.x is None:
            unplaced.append(c.name)
            continue
        box = component_box(c, lef, units)
        hit = next((label for label, area in areas if lefdef.overlaps(box, area)), None)
        if hit:
            inside.append(f'{c.name} in {hit}')
    text = (f'{len(inside)} of {len(spares.cells)} spare cells overlap an SRAM with its {SPARE_SRAM_HALO} um halo, '
            f'the keep-out or its access patch')
    if inside:
        text += f' ({examples(inside, 3)})'
    if unplaced:
        text += f'; {len(unplaced)} not placed ({examples(unplaced)})'
    report('spare-blocked', not inside and not unplaced, text)


def check_spare_fixed(ctx):
    spares = spare_cells(ctx)
    if no_spares('spare-fixed', spares):
        return
    loose = [f'{c.name} {c.status}' for c in spares.cells if c.status != 'FIXED']
    report('spare-fixed', not loose, f'{len(spares.cells) - len(loose)} of {len(spares.cells)} spare cells FIXED'
           + (f'; {len(loose)} not ({examples(loose)})' if loose else ''))


CHECK_FUNCTIONS = {
    'aspect': check_aspect,
    'utilization': check_utilization,
    'keepout-blockage': check_keepout_blockage,
    'keepout-routing-blockage': check_keepout_routing_blockage,
    'keepout-cells': check_keepout_cells,
    'keepout-rows': check_keepout_rows,
    'access-blockage': check_access_blockage,
    'access-wires': check_access_wires,
    'keepout-wires': check_keepout_wires,
    'pin-edges': check_pin_edges,
    'pin-order': check_pin_order,
    'macro-count': check_macro_count,
    'macro-orientation': check_macro_orientation,
    'macro-channel': check_macro_channel,
    'macro-keepout': check_macro_keepout,
    'macro-grid': check_macro_grid,
    'layers-signal': check_layers_signal,
    'layers-supply': check_layers_supply,
    'scan-chains': check_scan_chains,
    'scan-balance': check_scan_balance,
    'scan-coverage': check_scan_coverage,
    'scan-enable': check_scan_enable,
    'spare-clusters': check_spare_clusters,
    'spare-mix': check_spare_mix,
    'spare-distance': check_spare_distance,
    'spare-inputs': check_spare_inputs,
    'spare-outputs': check_spare_outputs,
    'spare-blocked': check_spare_blocked,
    'spare-fixed': check_spare_fixed,
}

if __name__ == '__main__':
    sys.exit(main())
