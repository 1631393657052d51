#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef  # noqa: E402

SLVT_LIMIT = 32.0
MACROS = {'fakeregfile_32x46'}
CELL = re.compile(r'^(\w+)_ASAP7_75t_(L|SL|R)$')
VT_NAMES = {'L': 'LVT', 'SL': 'SLVT', 'R': 'RVT'}

# Taps, fillers and decaps are not cells of the netlist, so they are left out of the share
PHYSICAL_ONLY = re.compile(r'^(TAPCELL|FILLER|DECAP)')

_TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*|\d[\w\'.]*|"[^"]*"|\S')
_KEYWORDS = {'input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1', 'assign',
             'parameter', 'localparam', 'defparam', 'genvar', 'integer', 'real', 'wand', 'wor'}


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    return re.sub(r'^\s*`[^\n]*', ' ', text, flags=re.M)


def count_netlist(path):
    """Masters instantiated in each module of a structural Verilog netlist."""
    with lefdef.open_text(path) as handle:
        text = strip_comments(handle.read())
    tokens = _TOKEN.findall(text)
    modules = {}
    current = None
    i = 0
    count = len(tokens)

    def skip_statement(i):
        depth = 0
        while i < count:
            if tokens[i] in '([{':
                depth += 1
            elif tokens[i] in ')]}':
                depth -= 1
            elif tokens[i] == ';' and depth == 0:
                return i + 1
            i += 1
        raise NetlistError(f'{path}: the file ends inside a statement')

    def skip_group(i):
        depth = 0
        while i < count:
            if tokens[i] == '(':
                depth += 1
            elif tokens[i] == ')':
                depth -= 1
                if depth == 0:
                    return i + 1
            i += 1
        raise NetlistError(f'{path}: unbalanced parentheses')

    while i < count:
        token = tokens[i]
        if token == 'module':
            if current is not None:
                raise NetlistError(f'{path}: module {tokens[i + 1]} starts inside module {current}')
            current = tokens[i + 1]
            modules[current] = Counter()
            i = skip_statement(i)
        elif token == 'endmodule':
            if current is None:
                raise NetlistError(f'{path}: endmodule without module')
            current = None
            i += 1
        elif current is None:
            raise NetlistError(f'{path}: "{token}" outside any module')
        elif token in _KEYWORDS:
            i = skip_statement(i)
        elif re.match(r'[A-Za-z_\\]', token):
            master = token
            i += 1
            if tokens[i] == '#':
                i = skip_group(i + 1)
            while True:
                if not re.match(r'[A-Za-z_\\]', tokens[i]):
                    raise NetlistError(f'{path}: cannot read the instance of {master} in {current}')
                i += 1
                if tokens[i] == '[':
                    while tokens[i] != ']':
                        i += 1
                    i += 1
                if tokens[i] != '(':
                    raise NetlistError(f'{path}: cannot read the instance of {master} in {current}')
                i = skip_group(i)
                modules[current][master] += 1
                if tokens[i] == ',':
                    i += 1
                    continue
                if tokens[i] != ';':
                    raise NetlistError(f'{path}: cannot read the instance of {master} in {current}')
                i += 1
                break
        else:
            raise NetlistError(f'{path}: cannot read "{" ".join(tokens[i:i + 5])}" in module {current}')
    if current is not None:
        raise NetlistError(f'{path}: module {current} has no endmodule')
    if not modules:
        raise NetlistError(f'{path}: no module')
    return modules


def flatten(modules, top):
    totals = Counter()
    for master, number in modules[top].items():
        if master in modules:
            for inner, inner_number in flatten(modules, master).items():
                totals[inner] += number * inner_number
        else:
            totals[master] += number
    return totals


def netlist_masters(path, top):
    modules = count_netlist(path)
    if top is None:
        used = {m for counts in modules.values() for m in counts}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f'{path}: {len(tops)} top modules ({", ".join(tops)}); give --top')
        top = tops[0]
    if top not in modules:
        raise NetlistError(f'{path}: no module {top}')
    print(f'vt-mix: top module {top}, {len(modules)} modules')
    return flatten(modules, top)


def def_masters(path):
    design = lefdef.read_def(path, skip=('NETS', 'SPECIALNETS', 'VIAS', 'PINS', 'BLOCKAGES', 'FILLS',
                                         'NONDEFAULTRULES', 'REGIONS', 'GROUPS', 'SCANCHAINS'))
    if 'COMPONENTS' not in design.sections:
        raise lefdef.FormatError(f'{path}: no COMPONENTS section')
    print(f'vt-mix: design {design.design}, {len(design.components)} components')
    return Counter(c.master for c in design.components.values())


def main():
    parser = argparse.ArgumentParser(description='Check the SLVT share of the standard cells in a netlist or DEF.')
    parser.add_argument('file', help='Verilog netlist or DEF, optionally gzipped')
    parser.add_argument('--top', help='top module of the netlist')
    args = parser.parse_args()

    name = args.file[:-3] if args.file.endswith('.gz') else args.file
    print(f'vt-mix: reading {args.file}')
    try:
        if name.endswith('.def'):
            masters = def_masters(args.file)
        elif name.endswith('.v'):
            masters = netlist_masters(args.file, args.top)
        else:
            print(f'FAIL read: {args.file} is neither .v nor .def')
            return 2
    except (OSError, IndexError, NetlistError, lefdef.FormatError) as error:
        print(f'FAIL read: {error}')
        return 2

    # Sort the masters by threshold
    by_vt = Counter()
    physical = 0
    macros = Counter()
    unknown = []
    for master, number in masters.items():
        match = CELL.match(master)
        if match and PHYSICAL_ONLY.match(master):
            physical += number
        elif match:
            by_vt[VT_NAMES[match.group(2)]] += number
        elif master in MACROS:
            macros[master] += number
        else:
            unknown.append(master)
    cells = sum(by_vt.values())
    print('vt-mix: ' + ', '.join(f'{by_vt[vt]} {vt}' for vt in ('LVT', 'SLVT', 'RVT'))
          + f' standard cells; {physical} taps and fillers and '
          + (', '.join(f'{n} {m}' for m, n in macros.items()) or 'no macros') + ' left out')
    if unknown:
        print(f'FAIL read: masters that are neither ASAP7 cells nor known macros: {", ".join(sorted(unknown)[:5])}')
        return 2
    if cells == 0:
        print('FAIL slvt-share: no standard cells found')
        return 1
    share = 100.0 * by_vt['SLVT'] / cells
    passed = share <= SLVT_LIMIT
    print(f'{"PASS" if passed else "FAIL"} slvt-share: {share:.1f}% ({by_vt["SLVT"]} of {cells} standard cells), '
          f'limit {SLVT_LIMIT:.0f}%')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
