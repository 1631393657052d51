#!/usr/bin/env python3
# Floorplan picture of a DEF

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef  # noqa: E402

LEFS = ('asap7_tech_1x_201209.lef', 'asap7sc7p5t_28_L_1x_220121a.lef',
        'asap7sc7p5t_28_SL_1x_220121a.lef', 'fakeregfile_32x46.lef')

# Cells in the density, leaving out fill, decap and tap cells
LOGIC = ('CORE', 'CORE TIEHIGH', 'CORE TIELOW')

# Routing obstructions up to this layer are shaded, above it filled
SHADED_TOP = 'M4'

# Density bins, in microns, and shades
BIN = 2.0
LEVELS = 4

# Pin ticks and the margin they stand in, in microns
TICK = 3.0
MARGIN = 4.0

# Colours
BACKGROUND = '#ffffff'
CELLS = (242, 200)
MACRO = ('#5b8fc7', '#1d3d63')
LOWER_OBSTRUCTION = '#f3c9c4'
PLACEMENT_BLOCKAGE = '#c0392b'
UPPER_OBSTRUCTION = ('#f39c12', '#a04000')
PIN = '#6c3483'
DIE = '#404040'

# Cells that a later layout added over a start layout: flops, hold buffers and the rest
ADDED = {'flop': '#e41a1c', 'hold': '#ff7f00', 'logic': '#1a9850'}
ADDED_SIZE = 1.2

# Spare cell clusters, and the 20 um (Manhattan) reach round each centre
SPARE = re.compile(r'^spare_c(\d+)_')
SPARE_FILL = '#0050ff'
SPARE_REACH = ('#7fb2ff', 20.0)
SPARE_SIZE = 3.0


class Picture:
    """ImageMagick drawing commands in pixels, from microns with y up."""

    def __init__(self, die, width):
        self.left = die[0] - MARGIN
        self.top = die[3] + MARGIN
        self.pixel = (die[2] - die[0] + 2 * MARGIN) / width
        self.width = width
        self.height = round((die[3] - die[1] + 2 * MARGIN) / self.pixel)
        self.commands = [f'viewbox 0 0 {width} {self.height}', f'fill "{BACKGROUND}"',
                         f'rectangle 0,0 {width},{self.height}']

    def point(self, x, y):
        return f'{(x - self.left) / self.pixel:.2f},{(self.top - y) / self.pixel:.2f}'

    def rect(self, box, fill, stroke='none', width=0.0):
        self.commands.append(f'fill "{fill}" stroke "{stroke}" stroke-width {width} '
                             f'rectangle {self.point(box[0], box[3])} {self.point(box[2], box[1])}')

    def line(self, start, end, stroke, width):
        self.commands.append(f'fill none stroke "{stroke}" stroke-width {width} '
                             f'line {self.point(*start)} {self.point(*end)}')

    def save(self, png):
        subprocess.run(['convert', 'mvg:-', '-depth', '8', png],
                       input='\n'.join(self.commands), text=True, check=True)


def cell_density(picture, design, lef, die, scale):
    """Shade bins of the core by the area of their standard cells, in runs along each row."""
    columns = int((die[2] - die[0]) / BIN) + 1
    rows = int((die[3] - die[1]) / BIN) + 1
    area = defaultdict(float)
    for component in design.components.values():
        master = lef.macros.get(component.master)
        if master is None or master.cls not in LOGIC or component.x is None:
            continue
        width, height = master.width, master.height
        if component.orient in lefdef.ROTATED:
            width, height = height, width
        x = component.x / scale + width / 2 - die[0]
        y = component.y / scale + height / 2 - die[1]
        area[int(y / BIN), int(x / BIN)] += width * height
    runs = 0
    for row in range(rows):
        levels = [min(LEVELS, round(LEVELS * area[row, column] / (BIN * BIN))) for column in range(columns)]
        start = 0
        for column in range(1, columns + 1):
            if column < columns and levels[column] == levels[start]:
                continue
            if levels[start]:
                grey = round(CELLS[0] - (CELLS[0] - CELLS[1]) * levels[start] / LEVELS)
                picture.rect((die[0] + start * BIN, die[1] + row * BIN,
                              min(die[2], die[0] + column * BIN), min(die[3], die[1] + (row + 1) * BIN)),
                             f'rgb({grey},{grey},{grey})')
                runs += 1
            start = column
    return runs


def main():
    parser = argparse.ArgumentParser(description='Draw the macros, keep-out, routing obstructions, '
                                                 'signal pins and cell density of a placed or routed DEF.')
    parser.add_argument('def_file')
    parser.add_argument('png')
    parser.add_argument('--width', type=int, default=320, help='picture width in pixels')
    parser.add_argument('--lef', action='append', help='LEF files, by default the ASAP7 ones')
    parser.add_argument('--added', metavar='START_DEF',
                        help='mark the cells that the DEF has and this start layout has not')
    parser.add_argument('--spares', action='store_true',
                        help='mark each spare cell cluster and the reach round its centre')
    args = parser.parse_args()

    if not args.lef and 'FLOW_HOME' not in os.environ:
        parser.error('FLOW_HOME is not set and no --lef was given')
    lefs = args.lef or [str(Path(os.environ['FLOW_HOME']) / 'platforms/asap7/lef' / name) for name in LEFS]
    print(f'Reading {len(lefs)} LEF files')
    lef = lefdef.read_lef(lefs)
    print(f'Reading {args.def_file}')
    design = lefdef.read_def(args.def_file, lef, skip=('NETS', 'SPECIALNETS', 'FILLS', 'VIAS'))
    scale = design.units
    die = tuple(v / scale for v in design.die())
    picture = Picture(die, args.width)

    def microns(box):
        return tuple(v / scale for v in box)

    def coordinates(box):
        return ' '.join(f'{v:g}' for v in box)

    # Cell density
    runs = cell_density(picture, design, lef, die, scale)
    print(f'Cell density in {runs} runs of {BIN:g} um bins')

    # Macros
    macros = 0
    for component in design.components.values():
        master = lef.macros.get(component.master)
        if master is None or not master.cls.startswith('BLOCK') or component.x is None:
            continue
        size = (master.width * scale, master.height * scale)
        box = lefdef.place_in_cell((0, 0) + size, *size, component.orient, component.x, component.y)
        picture.rect(microns(box), MACRO[0], MACRO[1], 1)
        macros += 1
    print(f'{macros} macros')

    # Routing obstructions, by the layers over each shape
    obstructions = defaultdict(list)
    for blockage in design.blockages:
        if blockage.kind == 'LAYER':
            for box in blockage.rects:
                obstructions[microns(box)].append(blockage.layer)
    upper = []
    for box, layers in sorted(obstructions.items()):
        print(f'Routing obstruction on {",".join(layers)} at {coordinates(box)}')
        if max(lef.layers[name].index for name in layers) > lef.layers[SHADED_TOP].index:
            upper.append(box)
        else:
            picture.rect(box, LOWER_OBSTRUCTION)

    # Placement blockages
    for blockage in design.blockages:
        if blockage.kind == 'PLACEMENT':
            for box in blockage.rects:
                picture.rect(microns(box), 'none', PLACEMENT_BLOCKAGE, 2)
                print(f'Placement blockage at {coordinates(microns(box))}')

    # Upper obstructions over the outlines
    for box in upper:
        picture.rect(box, *UPPER_OBSTRUCTION, 1)

    # Cells added over the start layout, drawn larger than they are to be seen
    if args.added:
        print(f'Reading {args.added}')
        start = lefdef.read_def(args.added, lef, skip=('NETS', 'SPECIALNETS', 'FILLS', 'VIAS', 'PINS'))
        counts = defaultdict(int)
        for name, component in sorted(design.components.items()):
            master = lef.macros.get(component.master)
            if name in start.components or master is None or master.cls not in LOGIC or component.x is None:
                continue
            kind = 'flop' if component.master.startswith('SDF') else 'hold' if name.startswith('hold') else 'logic'
            x = component.x / scale + master.width / 2
            y = component.y / scale + master.height / 2
            half = ADDED_SIZE / 2
            picture.rect((x - half, y - half, x + half, y + half), ADDED[kind])
            counts[kind] += 1
        print('Added cells: ' + ', '.join(f'{count} {kind}' for kind, count in sorted(counts.items())))

    # Spare clusters at the mean of their cells' centres
    if args.spares:
        clusters = defaultdict(list)
        for name, component in design.components.items():
            match = SPARE.match(name)
            master = lef.macros.get(component.master)
            if match and master is not None and component.x is not None:
                clusters[match.group(1)].append((component.x / scale + master.width / 2,
                                                 component.y / scale + master.height / 2))
        if not clusters:
            raise SystemExit(f'floorplan_picture: no spare cells in {args.def_file}')
        reach_colour, reach = SPARE_REACH
        for cells in clusters.values():
            x = sum(c[0] for c in cells) / len(cells)
            y = sum(c[1] for c in cells) / len(cells)
            corners = [(x - reach, y), (x, y + reach), (x + reach, y), (x, y - reach)]
            for start, end in zip(corners, corners[1:] + corners[:1]):
                picture.line(start, end, reach_colour, 0.5)
        for cells in clusters.values():
            x = sum(c[0] for c in cells) / len(cells)
            y = sum(c[1] for c in cells) / len(cells)
            half = SPARE_SIZE / 2
            picture.rect((x - half, y - half, x + half, y + half), SPARE_FILL)
        print(f'{len(clusters)} spare clusters, {sum(len(c) for c in clusters.values())} spare cells')

    # Die outline
    picture.rect(die, 'none', DIE, 1)

    # Signal pins, ticks out of the nearest edge
    pins = 0
    for pin in design.pins.values():
        placed = pin.placed_shapes()
        if pin.special or pin.use != 'SIGNAL' or not placed:
            continue
        x = sum(r[0] + r[2] for _, r in placed) / (2 * len(placed) * scale)
        y = sum(r[1] + r[3] for _, r in placed) / (2 * len(placed) * scale)
        step = min(((x - die[0], (-TICK, 0)), (die[2] - x, (TICK, 0)),
                    (y - die[1], (0, -TICK)), (die[3] - y, (0, TICK))))[1]
        x = min(max(x, die[0]), die[2])
        y = min(max(y, die[1]), die[3])
        picture.line((x, y), (x + step[0], y + step[1]), PIN, 0.6)
        pins += 1
    print(f'{pins} signal pins')

    picture.save(args.png)
    print(f'Wrote {args.png}, {args.width} x {picture.height} pixels at {picture.pixel:.3f} um a pixel')


if __name__ == '__main__':
    main()
