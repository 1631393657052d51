#!/usr/bin/env python3
# Floorplan case with spare clusters, good or with one fault

import re
import sys

ROW_HEIGHT = 270
ROW_START = 1080

# Kind, master, count and tie net of the inputs, with the width and signal pins of each master
MIX = (('sdfh', 'SDFHx1', 3, 'zero'), ('nand2', 'NAND2x1', 1, 'one'), ('nor2', 'NOR2x1', 2, 'zero'),
       ('aoi21', 'AOI21x1', 2, 'one'), ('oai21', 'OAI21x1', 1, 'one'), ('ao21', 'AO21x1', 1, 'one'),
       ('or2', 'OR2x2', 1, 'zero'), ('inv', 'INVx2', 1, 'zero'), ('buf4', 'BUFx4', 1, 'zero'),
       ('buf2', 'BUFx2', 1, 'zero'))
WIDTH = {'SDFHx1': 1350, 'NAND2x1': 324, 'NOR2x1': 324, 'NOR3x1': 594, 'AOI21x1': 432, 'OAI21x1': 432,
         'AO21x1': 324, 'OR2x2': 324, 'INVx2': 216, 'BUFx4': 378, 'BUFx2': 270, 'TIEHIx1': 162, 'TIELOx1': 162}
INPUTS = {'SDFHx1': ('CLK', 'D', 'SE', 'SI'), 'NAND2x1': ('A', 'B'), 'NOR2x1': ('A', 'B'), 'NOR3x1': ('A', 'B', 'C'),
          'AOI21x1': ('A1', 'A2', 'B'), 'OAI21x1': ('A1', 'A2', 'B'), 'AO21x1': ('A1', 'A2', 'B'),
          'OR2x2': ('A', 'B'), 'INVx2': ('A',), 'BUFx4': ('A',), 'BUFx2': ('A',)}

# Free room for each cluster as west and east x and first row: west of the keep-out above the
# south SRAM halos, between the middle and north SRAM halos, and east of every SRAM halo
# beside the east cells of row 63. The east room runs past the end of the case's rows, since
# nothing nearer is free and no check reads the rows under a cell.
ROOMS = ((1080, 4800, 70), (30024, 46000, 137), (46494, 48000, 59))

FAULTS = ('none', 'no-cluster', 'no-nand2', 'swapped-or2', 'far-cell', 'floating-input', 'cross-tie',
          'output-on-net', 'in-halo', 'in-access', 'placed')


def row_place(row):
    return ROW_START + row * ROW_HEIGHT, 'N' if row % 2 == 0 else 'FS'


# Fill each room row by row, from the west
def clusters():
    cells = []
    nets = {}
    for number, (west, east, row) in enumerate(ROOMS):
        prefix = f'spare_c{number:02d}'
        members = [('tiehi', 'TIEHIx1', None), ('tielo', 'TIELOx1', None)]
        for kind, master, count, tie in MIX:
            members += [(f'{kind}_{k}', master, tie) for k in range(count)]
        nets[f'{prefix}_one'] = [(f'{prefix}_tiehi', 'H')]
        nets[f'{prefix}_zero'] = [(f'{prefix}_tielo', 'L')]
        x = west
        for suffix, master, tie in members:
            if x + WIDTH[master] > east:
                row += 1
                x = west
            y, orient = row_place(row)
            name = f'{prefix}_{suffix}'
            cells.append({'name': name, 'master': master, 'x': x, 'y': y, 'orient': orient, 'status': 'FIXED'})
            x += WIDTH[master]
            if tie:
                nets[f'{prefix}_{tie}'] += [(name, pin) for pin in INPUTS[master]]
    return cells, nets


def cell(cells, name):
    return next(c for c in cells if c['name'] == name)


def main():
    source, target = sys.argv[1], sys.argv[2]
    fault = sys.argv[3] if len(sys.argv) > 3 else 'none'
    if fault not in FAULTS:
        sys.exit(f'add_spares: unknown fault {fault}; known: {", ".join(FAULTS)}')
    text = open(source).read()
    cells, nets = clusters()

    # Spoil the case as asked
    if fault == 'no-cluster':
        cells = [c for c in cells if not c['name'].startswith('spare_c01_')]
        nets = {n: p for n, p in nets.items() if not n.startswith('spare_c01_')}
    elif fault == 'no-nand2':
        cells = [c for c in cells if not c['name'].startswith('spare_c01_nand2_')]
        nets = {n: [p for p in pins if not p[0].startswith('spare_c01_nand2_')] for n, pins in nets.items()}
    elif fault == 'swapped-or2':
        cell(cells, 'spare_c02_or2_0')['master'] = 'OR2x4'
    elif fault == 'far-cell':
        cells.append({'name': 'far_buffer', 'master': 'BUFx2', 'x': 23004, 'y': 58590, 'orient': 'FS',
                      'status': 'PLACED'})
    elif fault == 'floating-input':
        nets['spare_c00_zero'].remove(('spare_c00_nor2_0', 'B'))
    elif fault == 'cross-tie':
        nets['spare_c00_one'].remove(('spare_c00_nand2_0', 'A'))
        nets['spare_c02_one'].append(('spare_c00_nand2_0', 'A'))
    elif fault == 'output-on-net':
        text, changed = re.subn(r'^(    - in_valid\[0\] .*\( lfsr_q\\\[0\\\] D \))', r'\1 ( spare_c02_nor2_1 Y )',
                                text, flags=re.M)
        if changed != 1:
            sys.exit(f'add_spares: no net in_valid[0] in {source}')
    elif fault == 'in-halo':
        moved = cell(cells, 'spare_c01_inv_0')
        moved['y'], moved['orient'] = row_place(136)
    elif fault == 'in-access':
        moved = cell(cells, 'spare_c00_buf2_0')
        moved['x'] = 25920
        moved['y'], moved['orient'] = row_place(96)
    elif fault == 'placed':
        cell(cells, 'spare_c02_sdfh_0')['status'] = 'PLACED'

    # Add the cells and nets to the source
    lines = ''.join(f'    - {c["name"]} {c["master"]}_ASAP7_75t_L + {c["status"]} '
                    f'( {c["x"]} {c["y"]} ) {c["orient"]} ;\n' for c in cells)
    text = text.replace('END COMPONENTS\n', lines + 'END COMPONENTS\n')
    lines = ''.join(f'    - {net} ' + ' '.join(f'( {c} {p} )' for c, p in pins) + ' + USE SIGNAL ;\n'
                    for net, pins in nets.items())
    text = text.replace('END NETS\n', lines + 'END NETS\n')
    for section, added in (('COMPONENTS', len(cells)), ('NETS', len(nets))):
        text, changed = re.subn(rf'^{section} (\d+) ;', lambda m: f'{section} {int(m.group(1)) + added} ;', text,
                                flags=re.M)
        if changed != 1:
            sys.exit(f'add_spares: no {section} section in {source}')
    text = re.sub(r'\A#[^\n]*', f'# {source.split("/")[-1]} with 3 spare clusters, fault: {fault}', text)
    with open(target, 'w') as handle:
        handle.write(text)
    print(f'add_spares: {target}: {len(cells)} cells and {len(nets)} nets added, fault {fault}')


if __name__ == '__main__':
    main()
