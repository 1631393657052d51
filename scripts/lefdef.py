# LEF and DEF reader for the layout checks

import gzip
import re


class FormatError(Exception):
    pass


# DEF orientations as a map of a point about the origin (N is R0, FN is MY, FS is MX)
_ORIENT = {
    'N': lambda x, y: (x, y),
    'S': lambda x, y: (-x, -y),
    'W': lambda x, y: (-y, x),
    'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y),
    'FS': lambda x, y: (x, -y),
    'FE': lambda x, y: (-y, -x),
    'FW': lambda x, y: (y, x),
}
ROTATED = {'E', 'W', 'FE', 'FW'}


def orient_rect(rect, orient):
    x1, y1 = _ORIENT[orient](rect[0], rect[1])
    x2, y2 = _ORIENT[orient](rect[2], rect[3])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def place_in_cell(rect, width, height, orient, x, y):
    """Map a rectangle of a master, of size width x height, into a component placed
    at (x, y) with orient; DEF places the lower left of the turned outline there."""
    box = orient_rect((0, 0, width, height), orient)
    r = orient_rect(rect, orient)
    dx = x - box[0]
    dy = y - box[1]
    return (r[0] + dx, r[1] + dy, r[2] + dx, r[3] + dy)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def open_text(path):
    if str(path).endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


# LEF

class Layer:
    def __init__(self, name, index):
        self.name = name
        self.index = index
        self.type = None
        self.direction = None
        self.width = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = 'SIGNAL'
        self.shapes = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = None
        self.width = None
        self.height = None
        self.origin = (0.0, 0.0)
        self.pins = {}


class Lef:
    def __init__(self):
        self.dbu = None
        self.grid = None
        self.layers = {}
        self.order = []
        self.vias = {}
        self.sites = {}
        self.macros = {}

    def routing_layers(self):
        return [name for name in self.order if self.layers[name].type == 'ROUTING']

    def layers_between(self, bottom, top):
        first = self.layers[bottom].index
        last = self.layers[top].index
        return {name for name in self.order if first <= self.layers[name].index <= last}


_LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+')


class _LefTokens:
    def __init__(self, path):
        with open_text(path) as handle:
            self.text = handle.read()
        self.path = path
        self.items = [(m.group(), m.start()) for m in _LEF_TOKEN.finditer(self.text)
                      if not m.group().startswith('#')]
        self.pos = 0

    def error(self, message):
        at = self.items[min(self.pos, len(self.items) - 1)][1] if self.items else 0
        line = self.text.count('\n', 0, at) + 1
        raise FormatError(f'{self.path}:{line}: {message}')

    def peek(self, ahead=0):
        if self.pos + ahead < len(self.items):
            return self.items[self.pos + ahead][0]
        return None

    def next(self):
        if self.pos >= len(self.items):
            self.error('unexpected end of file')
        token = self.items[self.pos][0]
        self.pos += 1
        return token

    def statement(self):
        tokens = []
        while True:
            token = self.next()
            if token == ';':
                return tokens
            tokens.append(token)

    def at_end_of(self, name):
        return self.peek() == 'END' and self.peek(1) == name

    def skip_to_end_of(self, name):
        while not self.at_end_of(name):
            self.next()
        self.pos += 2


def _numbers(tokens, path, what):
    try:
        return [float(token) for token in tokens]
    except ValueError:
        raise FormatError(f'{path}: {what} has a value that is not a number: {" ".join(tokens)}')


def _generated_via_shapes(params, scale):
    """Shapes of a via given by cut size, spacing, enclosure and rows and columns."""
    cut_w, cut_h = params['CUTSIZE']
    bottom, cut, top = params['LAYERS']
    space_x, space_y = params['CUTSPACING']
    bottom_x, bottom_y, top_x, top_y = params['ENCLOSURE']
    rows, cols = params.get('ROWCOL', (1, 1))
    origin_x, origin_y = params.get('ORIGIN', (0, 0))
    off = params.get('OFFSET', (0, 0, 0, 0))
    half_w = (cols * cut_w + (cols - 1) * space_x) / 2
    half_h = (rows * cut_h + (rows - 1) * space_y) / 2
    shapes = [
        (cut, (-half_w, -half_h, half_w, half_h)),
        (bottom, (-half_w - bottom_x + off[0], -half_h - bottom_y + off[1],
                  half_w + bottom_x + off[0], half_h + bottom_y + off[1])),
        (top, (-half_w - top_x + off[2], -half_h - top_y + off[3],
               half_w + top_x + off[2], half_h + top_y + off[3])),
    ]
    return [(layer, tuple(scale * (v + (origin_x if i % 2 == 0 else origin_y)) for i, v in enumerate(r)))
            for layer, r in shapes]


_VIA_PARAMS = {'CUTSIZE': 2, 'LAYERS': 3, 'CUTSPACING': 2, 'ENCLOSURE': 4, 'ROWCOL': 2, 'ORIGIN': 2, 'OFFSET': 4}


def _read_geometry(tokens, shapes):
    """Read a PORT or OBS body up to its END into (layer, rect) pairs, in microns."""
    layer = None
    while tokens.peek() != 'END':
        statement = tokens.statement()
        if not statement:
            continue
        key = statement[0]
        if key == 'LAYER':
            layer = statement[1]
        elif key == 'RECT':
            values = statement[1:]
            if values and values[0] == 'MASK':
                values = values[2:]
            x1, y1, x2, y2 = _numbers(values[:4], tokens.path, 'RECT')
            if layer is None:
                tokens.error('RECT before any LAYER')
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif key == 'POLYGON':
            values = statement[1:]
            if values and values[0] == 'MASK':
                values = values[2:]
            points = _numbers(values, tokens.path, 'POLYGON')
            xs = points[0::2]
            ys = points[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif key in ('VIA', 'PATH', 'WIDTH', 'CLASS'):
            pass
        else:
            tokens.error(f'unexpected {key} in a pin or obstruction')
    tokens.next()


def _read_macro(tokens, lef, name):
    macro = Macro(name)
    while not tokens.at_end_of(name):
        key = tokens.peek()
        if key is None:
            tokens.error(f'macro {name} has no END')
        if key == 'PIN':
            tokens.next()
            pin = Pin(tokens.next())
            while not tokens.at_end_of(pin.name):
                if tokens.peek() == 'PORT':
                    tokens.next()
                    _read_geometry(tokens, pin.shapes)
                    continue
                statement = tokens.statement()
                if statement and statement[0] == 'DIRECTION':
                    pin.direction = statement[1]
                elif statement and statement[0] == 'USE':
                    pin.use = statement[1]
            tokens.pos += 2
            macro.pins[pin.name] = pin
        elif key == 'OBS':
            tokens.next()
            _read_geometry(tokens, [])
        elif key == 'DENSITY':
            while tokens.next() != 'END':
                pass
        else:
            statement = tokens.statement()
            if statement[0] == 'CLASS':
                macro.cls = ' '.join(statement[1:])
            elif statement[0] == 'SIZE':
                if len(statement) != 4 or statement[2] != 'BY':
                    tokens.error(f'macro {name} has a SIZE that cannot be read')
                macro.width, macro.height = _numbers([statement[1], statement[3]], tokens.path, 'SIZE')
            elif statement[0] == 'ORIGIN':
                macro.origin = tuple(_numbers(statement[1:3], tokens.path, 'ORIGIN'))
    tokens.pos += 2
    if macro.width is None or macro.cls is None:
        tokens.error(f'macro {name} lacks SIZE or CLASS')
    ox, oy = macro.origin
    for pin in macro.pins.values():
        pin.shapes = [(layer, (r[0] + ox, r[1] + oy, r[2] + ox, r[3] + oy)) for layer, r in pin.shapes]
    lef.macros[name] = macro


def read_lef(paths, lef=None):
    lef = lef or Lef()
    for path in paths:
        tokens = _LefTokens(path)
        while tokens.peek() is not None:
            key = tokens.next()
            if key == 'END':
                if tokens.next() == 'LIBRARY':
                    break
                tokens.error('END of nothing')
            elif key in ('UNITS', 'PROPERTYDEFINITIONS', 'SPACING'):
                while not tokens.at_end_of(key):
                    statement = tokens.statement()
                    if key == 'UNITS' and statement[:2] == ['DATABASE', 'MICRONS']:
                        lef.dbu = int(statement[2])
                tokens.pos += 2
            elif key == 'BEGINEXT':
                while tokens.next() != 'ENDEXT':
                    pass
            elif key == 'LAYER':
                name = tokens.next()
                layer = lef.layers.get(name)
                if layer is None:
                    layer = Layer(name, len(lef.order))
                    lef.layers[name] = layer
                    lef.order.append(name)
                while not tokens.at_end_of(name):
                    statement = tokens.statement()
                    if statement[:1] == ['TYPE']:
                        layer.type = statement[1]
                    elif statement[:1] == ['DIRECTION']:
                        layer.direction = statement[1]
                    elif statement[:1] == ['WIDTH'] and layer.width is None:
                        layer.width = float(statement[1])
                tokens.pos += 2
            elif key == 'VIA':
                name = tokens.next()
                while (tokens.peek() or '').upper() in ('DEFAULT', 'GENERATED', 'TOPOFSTACKONLY'):
                    tokens.next()
                shapes = []
                params = {}
                layer = None
                while not tokens.at_end_of(name):
                    statement = tokens.statement()
                    if not statement:
                        continue
                    if statement[0] == 'LAYER':
                        layer = statement[1]
                    elif statement[0] in ('RECT', 'POLYGON'):
                        values = statement[1:]
                        if values[0] == 'MASK':
                            values = values[2:]
                        numbers = _numbers(values, tokens.path, statement[0])
                        xs = numbers[0::2]
                        ys = numbers[1::2]
                        shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                    elif statement[0] == 'LAYERS':
                        params['LAYERS'] = statement[1:4]
                    elif statement[0] in _VIA_PARAMS:
                        params[statement[0]] = _numbers(statement[1:1 + _VIA_PARAMS[statement[0]]],
                                                        tokens.path, statement[0])
                tokens.pos += 2
                if params:
                    shapes = _generated_via_shapes(params, 1.0)
                lef.vias[name] = shapes
            elif key in ('VIARULE', 'NONDEFAULTRULE'):
                tokens.skip_to_end_of(tokens.next())
            elif key == 'SITE':
                name = tokens.next()
                while not tokens.at_end_of(name):
                    statement = tokens.statement()
                    if statement[:1] == ['SIZE']:
                        lef.sites[name] = tuple(_numbers([statement[1], statement[3]], tokens.path, 'SIZE'))
                tokens.pos += 2
            elif key == 'MACRO':
                _read_macro(tokens, lef, tokens.next())
            else:
                statement = [key] + tokens.statement()
                if key == 'MANUFACTURINGGRID':
                    lef.grid = float(statement[1])
    return lef


# DEF

class Component:
    __slots__ = ('name', 'master', 'status', 'x', 'y', 'orient')

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = 'UNPLACED'
        self.x = None
        self.y = None
        self.orient = None


class Port:
    def __init__(self):
        self.shapes = []
        self.status = None
        self.x = None
        self.y = None
        self.orient = None

    def absolute_shapes(self):
        return [(layer, orient_rect(rect, self.orient)) for layer, rect in self.shapes]


class DefPin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = 'SIGNAL'
        self.special = False
        self.ports = []

    def placed_shapes(self):
        """Absolute (layer, rect) of every placed port, in DEF units."""
        shapes = []
        for port in self.ports:
            if port.status is None:
                continue
            for layer, r in port.shapes:
                r = orient_rect(r, port.orient)
                shapes.append((layer, (r[0] + port.x, r[1] + port.y, r[2] + port.x, r[3] + port.y)))
        return shapes


class Blockage:
    def __init__(self, kind, layer):
        self.kind = kind
        self.layer = layer
        self.options = []
        self.rects = []


class Row:
    def __init__(self, tokens):
        self.name = tokens[1]
        self.site = tokens[2]
        self.x = int(tokens[3])
        self.y = int(tokens[4])
        self.orient = tokens[5]
        self.nx = 1
        self.ny = 1
        self.sx = 0
        self.sy = 0
        if len(tokens) > 6 and tokens[6] == 'DO':
            self.nx = int(tokens[7])
            self.ny = int(tokens[9])
            if len(tokens) > 10 and tokens[10] == 'STEP':
                self.sx = int(tokens[11])
                self.sy = int(tokens[12])


class Track:
    def __init__(self, tokens):
        self.axis = tokens[1]
        self.start = int(tokens[2])
        self.count = int(tokens[4])
        self.step = int(tokens[6])
        index = tokens.index('LAYER')
        self.layers = tokens[index + 1:]

    def holds(self, value):
        offset = value - self.start
        return offset % self.step == 0 and 0 <= offset // self.step < self.count


class Def:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die_points = []
        self.rows = []
        self.tracks = []
        self.vias = {}
        self.rule_widths = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.sections = set()

    def die(self):
        xs = [p[0] for p in self.die_points]
        ys = [p[1] for p in self.die_points]
        return (min(xs), min(ys), max(xs), max(ys))

    def die_is_rectangle(self):
        if len(self.die_points) == 2:
            return True
        if len(self.die_points) != 4:
            return False
        x1, y1, x2, y2 = self.die()
        return {tuple(p) for p in self.die_points} == {(x1, y1), (x1, y2), (x2, y1), (x2, y2)}


_SECTIONS_WITH_ITEMS = {'VIAS', 'NONDEFAULTRULES', 'REGIONS', 'COMPONENTS', 'PINS', 'PINPROPERTIES',
                        'BLOCKAGES', 'SLOTS', 'FILLS', 'SPECIALNETS', 'NETS', 'SCANCHAINS', 'GROUPS',
                        'STYLES', 'COMPONENTMASKSHIFT'}
_TOP_STATEMENTS = {'VERSION', 'NAMESCASESENSITIVE', 'DIVIDERCHAR', 'BUSBITCHARS', 'TECHNOLOGY',
                   'HISTORY', 'GCELLGRID'}


class _DefReader:
    def __init__(self, path, lef, shapes, connectivity, skip):
        self.result = Def(path)
        self.lef = lef
        self.shapes = shapes
        self.connectivity = connectivity
        self.skip = set(skip)
        self.line = 0
        self.statement_line = 0
        self.section = None
        self.declared = 0
        self.count = 0

    def error(self, message):
        raise FormatError(f'{self.result.path}:{self.statement_line}: {message}')

    def run(self):
        buffer = []
        skipping = None
        with open_text(self.result.path) as handle:
            for text in handle:
                self.line += 1
                if skipping is not None:
                    stripped = text.split()
                    if stripped[:2] == ['END', skipping]:
                        self.result.sections.add(skipping)
                        skipping = None
                    continue
                if '"' in text:
                    tokens = re.findall(r'"[^"]*"|;|[^\s;"]+', text)
                else:
                    tokens = text.replace(';', ' ; ').split()
                if not tokens:
                    continue
                if not buffer:
                    self.statement_line = self.line
                    if tokens[0].startswith('#'):
                        continue
                    if tokens[0] == 'END':
                        self.end_section(tokens)
                        continue
                    if tokens == ['PROPERTYDEFINITIONS']:
                        skipping = 'PROPERTYDEFINITIONS'
                        continue
                    if tokens[0] in self.skip and self.section is None and tokens[0] in _SECTIONS_WITH_ITEMS:
                        skipping = tokens[0]
                        continue
                start = 0
                for index, token in enumerate(tokens):
                    if token == ';':
                        buffer.extend(tokens[start:index])
                        self.dispatch(buffer)
                        buffer = []
                        start = index + 1
                        self.statement_line = self.line
                buffer.extend(tokens[start:])
        if skipping is not None:
            raise FormatError(f'{self.result.path}: section {skipping} has no END')
        if buffer:
            self.statement_line = self.line
            self.error('the file ends inside a statement')
        if 'DESIGN' not in self.result.sections:
            raise FormatError(f'{self.result.path}: no END DESIGN, the file is cut short')
        return self.result

    def end_section(self, tokens):
        if len(tokens) != 2:
            self.error(f'cannot read "{" ".join(tokens)}"')
        name = tokens[1]
        if name == 'DESIGN':
            if self.section is not None:
                self.error(f'END DESIGN inside section {self.section}')
            self.result.sections.add('DESIGN')
            return
        if name != self.section:
            self.error(f'END {name} while in section {self.section}')
        if self.section in _SECTIONS_WITH_ITEMS and self.count != self.declared:
            self.error(f'section {name} declares {self.declared} items and holds {self.count}')
        self.result.sections.add(name)
        self.section = None

    def dispatch(self, tokens):
        if not tokens:
            return
        if self.section is None:
            self.top_statement(tokens)
            return
        if tokens[0] != '-':
            self.error(f'section {self.section} holds a line that does not start with "-"')
        self.count += 1
        handler = getattr(self, 'item_' + self.section.lower(), None)
        if handler is not None:
            handler(tokens)

    def top_statement(self, tokens):
        key = tokens[0]
        result = self.result
        if key in _SECTIONS_WITH_ITEMS:
            if len(tokens) != 2:
                self.error(f'section {key} has no item count')
            self.section = key
            self.declared = int(tokens[1])
            self.count = 0
        elif key == 'DESIGN':
            result.design = tokens[1]
        elif key == 'UNITS':
            if tokens[:3] != ['UNITS', 'DISTANCE', 'MICRONS']:
                self.error('cannot read UNITS')
            result.units = int(tokens[3])
        elif key == 'DIEAREA':
            result.die_points = self.points(tokens, 1)
            if len(result.die_points) < 2:
                self.error('DIEAREA has fewer than two points')
        elif key == 'ROW':
            try:
                result.rows.append(Row(tokens))
            except (ValueError, IndexError):
                self.error('cannot read ROW')
        elif key == 'TRACKS':
            try:
                result.tracks.append(Track(tokens))
            except (ValueError, IndexError):
                self.error('cannot read TRACKS')
        elif key in _TOP_STATEMENTS:
            pass
        else:
            self.error(f'unknown statement {key}')

    def points(self, tokens, i):
        points = []
        while i < len(tokens):
            if tokens[i] != '(' or tokens[i + 3] != ')':
                self.error('cannot read a point list')
            points.append((int(tokens[i + 1]), int(tokens[i + 2])))
            i += 4
        return points

    def point(self, tokens, i):
        if i + 3 >= len(tokens) or tokens[i] != '(' or tokens[i + 3] != ')':
            self.error(f'expected a point at "{" ".join(tokens[i:i + 4])}"')
        try:
            return int(tokens[i + 1]), int(tokens[i + 2])
        except ValueError:
            self.error(f'a point that is not numeric at "{" ".join(tokens[i:i + 4])}"')

    def rect(self, tokens, i):
        x1, y1 = self.point(tokens, i)
        x2, y2 = self.point(tokens, i + 4)
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    def options(self, tokens, i):
        """Split '+ KEY values' options from position i on."""
        options = []
        while i < len(tokens):
            if tokens[i] != '+':
                self.error(f'expected "+" at "{" ".join(tokens[i:i + 4])}"')
            j = i + 1
            while j < len(tokens) and tokens[j] != '+':
                j += 1
            options.append(tokens[i + 1:j])
            i = j
        return options

    # Vias and rules

    def item_vias(self, tokens):
        name = tokens[1]
        params = {}
        shapes = []
        for option in self.options(tokens, 2):
            key = option[0]
            if key == 'VIARULE':
                continue
            if key == 'LAYERS':
                params['LAYERS'] = option[1:4]
            elif key in _VIA_PARAMS:
                params[key] = [int(v) for v in option[1:1 + _VIA_PARAMS[key]]]
            elif key == 'RECT':
                layer = option[1]
                k = 2
                if option[k] == 'MASK':
                    k += 2
                shapes.append((layer, self.rect(option, k)))
            elif key == 'POLYGON':
                layer = option[1]
                k = 2
                if option[k] == 'MASK':
                    k += 2
                points = self.points(option, k)
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif key == 'PATTERN':
                continue
            else:
                self.error(f'via {name} has an unknown option {key}')
        if params:
            if not {'CUTSIZE', 'LAYERS', 'CUTSPACING', 'ENCLOSURE'} <= params.keys():
                self.error(f'via {name} lacks one of CUTSIZE, LAYERS, CUTSPACING, ENCLOSURE')
            shapes = _generated_via_shapes(params, 1)
        self.result.vias[name] = shapes

    def item_nondefaultrules(self, tokens):
        widths = {}
        for option in self.options(tokens, 2):
            if option[0] == 'LAYER' and 'WIDTH' in option:
                widths[option[1]] = int(option[option.index('WIDTH') + 1])
        self.result.rule_widths[tokens[1]] = widths

    def via_shapes(self, name):
        if name in self.result.vias:
            return self.result.vias[name]
        if self.lef is not None and name in self.lef.vias:
            scale = self.result.units
            return [(layer, tuple(v * scale for v in r)) for layer, r in self.lef.vias[name]]
        self.error(f'via {name} is defined neither in the DEF nor in the LEF')

    # Components and pins

    def item_components(self, tokens):
        component = Component(tokens[1], tokens[2])
        for option in self.options(tokens, 3):
            key = option[0]
            if key in ('PLACED', 'FIXED', 'COVER'):
                x, y = self.point(option, 1)
                if len(option) != 6 or option[5] not in _ORIENT:
                    self.error(f'component {component.name} has a placement that cannot be read')
                component.status = key
                component.x = x
                component.y = y
                component.orient = option[5]
            elif key in ('UNPLACED', 'SOURCE', 'WEIGHT', 'REGION', 'EEQMASTER', 'MASKSHIFT',
                         'HALO', 'ROUTEHALO', 'PROPERTY', 'GENERATE'):
                continue
            else:
                self.error(f'component {component.name} has an unknown option {key}')
        self.result.components[component.name] = component

    def item_pins(self, tokens):
        pin = DefPin(tokens[1])
        port = None
        for option in self.options(tokens, 2):
            key = option[0]
            if key == 'NET':
                pin.net = option[1]
            elif key == 'SPECIAL':
                pin.special = True
            elif key == 'DIRECTION':
                pin.direction = option[1]
            elif key == 'USE':
                pin.use = option[1]
            elif key == 'PORT':
                port = Port()
                pin.ports.append(port)
            elif key in ('LAYER', 'POLYGON', 'VIA', 'PLACED', 'FIXED', 'COVER'):
                if port is None:
                    port = Port()
                    pin.ports.append(port)
                if key in ('PLACED', 'FIXED', 'COVER'):
                    port.status = key
                    port.x, port.y = self.point(option, 1)
                    port.orient = option[5] if len(option) > 5 else None
                    if port.orient not in _ORIENT:
                        self.error(f'pin {pin.name} has a placement that cannot be read')
                    continue
                k = 2
                while k < len(option) and option[k] in ('MASK', 'SPACING', 'DESIGNRULEWIDTH'):
                    k += 2
                if key == 'LAYER':
                    port.shapes.append((option[1], self.rect(option, k)))
                elif key == 'POLYGON':
                    points = self.points(option, k)
                    xs = [p[0] for p in points]
                    ys = [p[1] for p in points]
                    port.shapes.append((option[1], (min(xs), min(ys), max(xs), max(ys))))
                else:
                    x, y = self.point(option, 2)
                    for layer, r in self.via_shapes(option[1]):
                        port.shapes.append((layer, (r[0] + x, r[1] + y, r[2] + x, r[3] + y)))
            elif key in ('NETEXPR', 'SUPPLYSENSITIVITY', 'GROUNDSENSITIVITY', 'PROPERTY') or key.startswith('ANTENNA'):
                continue
            else:
                self.error(f'pin {pin.name} has an unknown option {key}')
        self.result.pins[pin.name] = pin

    def item_blockages(self, tokens):
        kind = tokens[1]
        if kind == 'LAYER':
            blockage = Blockage('LAYER', tokens[2])
            i = 3
        elif kind == 'PLACEMENT':
            blockage = Blockage('PLACEMENT', None)
            i = 2
        else:
            self.error(f'unknown blockage kind {kind}')
        while i < len(tokens) and tokens[i] == '+':
            key = tokens[i + 1]
            if key in ('SLOTS', 'FILLS', 'PUSHDOWN', 'EXCEPTPGNET', 'SOFT'):
                blockage.options.append(key)
                i += 2
            elif key in ('COMPONENT', 'SPACING', 'DESIGNRULEWIDTH', 'MASK', 'PARTIAL'):
                blockage.options.append(f'{key} {tokens[i + 2]}')
                i += 3
            else:
                self.error(f'blockage with an unknown option {key}')
        while i < len(tokens):
            if tokens[i] == 'RECT':
                blockage.rects.append(self.rect(tokens, i + 1))
                i += 9
            elif tokens[i] == 'POLYGON':
                j = i + 1
                while j < len(tokens) and tokens[j] == '(':
                    j += 4
                points = self.points(tokens[:j], i + 1)
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                blockage.rects.append((min(xs), min(ys), max(xs), max(ys)))
                i = j
            else:
                self.error(f'cannot read the blockage at "{" ".join(tokens[i:i + 4])}"')
        if not blockage.rects:
            self.error('blockage with no shape')
        self.result.blockages.append(blockage)

    # Nets and wiring

    def connections(self, tokens, name):
        pins = []
        i = 2
        while i < len(tokens) and tokens[i] == '(':
            if i + 3 >= len(tokens):
                self.error(f'net {name} has a connection that cannot be read')
            pins.append((tokens[i + 1], tokens[i + 2]))
            i += 3
            if tokens[i] == '+' and tokens[i + 1] == 'SYNTHESIZED':
                i += 2
            if tokens[i] != ')':
                self.error(f'net {name} has a connection that cannot be read')
            i += 1
        return pins, i

    def emit_via(self, kind, net, name, x, y, orient):
        shapes = self.via_shapes(name)
        for layer, r in shapes:
            if orient not in (None, 'N'):
                r = orient_rect(r, orient)
            self.shapes(kind, net, layer, (r[0] + x, r[1] + y, r[2] + x, r[3] + y))
        return {layer for layer, _ in shapes}

    def other_layer(self, via_layers, layer, net):
        routing = [name for name in via_layers
                   if self.lef is None or self.lef.layers.get(name) is None
                   or self.lef.layers[name].type == 'ROUTING']
        others = [name for name in routing if name != layer]
        if layer not in routing or len(others) != 1:
            self.error(f'net {net} has a via that does not connect {layer}')
        return others[0]

    def wiring(self, tokens, i, kind, net, special):
        """Read routing points from position i up to the next option; returns the new position."""
        width_rule = self.result.rule_widths.get(self.net_rules_current, {})

        def width_of(layer):
            if layer in width_rule:
                return width_rule[layer]
            if self.lef is not None and layer in self.lef.layers and self.lef.layers[layer].width:
                return round(self.lef.layers[layer].width * self.result.units)
            self.error(f'net {net} is wired on {layer}, whose width is unknown')

        while True:
            layer = tokens[i]
            i += 1
            if special:
                width = int(tokens[i])
                i += 1
                while i < len(tokens) and tokens[i] == '+' and tokens[i + 1] in ('SHAPE', 'STYLE', 'MASK'):
                    i += 3
            else:
                width = width_of(layer)
                while i < len(tokens) and tokens[i] in ('TAPER', 'TAPERRULE', 'STYLE'):
                    i += 1 if tokens[i] == 'TAPER' else 2
            current = None
            extension = None
            while i < len(tokens) and tokens[i] not in ('NEW', '+'):
                token = tokens[i]
                if token == '(':
                    if tokens[i + 3] == ')':
                        values = tokens[i + 1:i + 3]
                        i += 4
                    elif tokens[i + 4] == ')':
                        values = tokens[i + 1:i + 4]
                        i += 5
                    else:
                        self.error(f'net {net} has a routing point that cannot be read')
                    try:
                        x = current[0] if values[0] == '*' else int(values[0])
                        y = current[1] if values[1] == '*' else int(values[1])
                        ext = int(values[2]) if len(values) == 3 else None
                    except (TypeError, ValueError):
                        self.error(f'net {net} has a routing point that cannot be read')
                    if ext is None:
                        ext = 0 if special else width // 2
                    if current is not None:
                        self.segment(kind, net, layer, current, (x, y), extension, ext, width)
                    current = (x, y)
                    extension = ext
                elif token == 'MASK':
                    i += 2
                elif token == 'VIRTUAL':
                    current = self.point(tokens, i + 1)
                    extension = 0
                    i += 5
                elif token == 'RECT':
                    if tokens[i + 1] != '(' or tokens[i + 6] != ')' or current is None:
                        self.error(f'net {net} has a RECT that cannot be read')
                    dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:i + 6])
                    self.shapes(kind, net, layer, (current[0] + dx1, current[1] + dy1,
                                                   current[0] + dx2, current[1] + dy2))
                    i += 7
                else:
                    if current is None:
                        self.error(f'net {net} has via {token} before any point')
                    i += 1
                    orient = None
                    if i < len(tokens) and tokens[i] in _ORIENT:
                        orient = tokens[i]
                        i += 1
                    if i < len(tokens) and tokens[i] == 'DO':
                        count_x, count_y = int(tokens[i + 1]), int(tokens[i + 3])
                        step_x, step_y = int(tokens[i + 5]), int(tokens[i + 6])
                        i += 7
                        for a in range(count_x):
                            for b in range(count_y):
                                layers = self.emit_via(kind, net, token, current[0] + a * step_x,
                                                       current[1] + b * step_y, orient)
                    else:
                        layers = self.emit_via(kind, net, token, current[0], current[1], orient)
                    if not special:
                        layer = self.other_layer(layers, layer, net)
                        width = width_of(layer)
                        extension = width // 2
            if i < len(tokens) and tokens[i] == 'NEW':
                i += 1
                continue
            return i

    def segment(self, kind, net, layer, a, b, ext_a, ext_b, width):
        half = width / 2
        if a[1] == b[1]:
            if a[0] <= b[0]:
                x1, x2 = a[0] - ext_a, b[0] + ext_b
            else:
                x1, x2 = b[0] - ext_b, a[0] + ext_a
            self.shapes(kind, net, layer, (x1, a[1] - half, x2, a[1] + half))
        elif a[0] == b[0]:
            if a[1] <= b[1]:
                y1, y2 = a[1] - ext_a, b[1] + ext_b
            else:
                y1, y2 = b[1] - ext_b, a[1] + ext_a
            self.shapes(kind, net, layer, (a[0] - half, y1, a[0] + half, y2))
        else:
            self.error(f'net {net} has a diagonal segment')

    def net_item(self, tokens, special):
        name = tokens[1]
        pins, i = self.connections(tokens, name)
        self.net_rules_current = None
        kind = 'special' if special else 'signal'
        while i < len(tokens):
            if tokens[i] != '+':
                self.error(f'net {name}: expected "+" at "{" ".join(tokens[i:i + 4])}"')
            key = tokens[i + 1]
            i += 2
            if key in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD', 'SHIELD'):
                if key == 'SHIELD':
                    i += 1
                if self.shapes is None:
                    while i < len(tokens):
                        if tokens[i] == '+' and tokens[i + 1] not in ('SHAPE', 'STYLE', 'MASK'):
                            break
                        i += 1
                else:
                    i = self.wiring(tokens, i, kind, name, special)
            elif special and key in ('RECT', 'POLYGON', 'VIA'):
                j = i
                while j < len(tokens) and tokens[j] != '+':
                    j += 1
                if tokens[j:j + 2] == ['+', 'MASK']:
                    j += 3
                    while j < len(tokens) and tokens[j] != '+':
                        j += 1
                if self.shapes is not None:
                    self.special_shape(key, tokens[i:j], kind, name)
                i = j
            elif key == 'NONDEFAULTRULE':
                self.net_rules_current = tokens[i]
                i += 1
            elif key in ('USE', 'SOURCE', 'ORIGINAL', 'PATTERN', 'ESTCAP', 'WEIGHT', 'VOLTAGE', 'XTALK',
                         'FREQUENCY', 'SHIELDNET', 'FIXEDBUMP', 'PROPERTY'):
                while i < len(tokens) and tokens[i] != '+':
                    i += 1
            else:
                self.error(f'net {name} has an option {key} that these checks do not read')
        if self.connectivity:
            self.result.nets[name] = pins

    def special_shape(self, key, values, kind, net):
        layer = values[0] if key != 'VIA' else None
        if key == 'RECT':
            k = 1
            if values[k] == 'MASK':
                k += 2
            self.shapes(kind, net, layer, self.rect(values, k))
        elif key == 'POLYGON':
            points = self.points(values, 1)
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            self.shapes(kind, net, layer, (min(xs), min(ys), max(xs), max(ys)))
        else:
            k = 1
            orient = None
            if values[k] in _ORIENT:
                orient = values[k]
                k += 1
            for x, y in self.points(values, k):
                self.emit_via(kind, net, values[0], x, y, orient)

    def item_nets(self, tokens):
        self.net_item(tokens, False)

    def item_specialnets(self, tokens):
        self.net_item(tokens, True)

    def item_fills(self, tokens):
        if self.shapes is None:
            return
        i = 2
        if tokens[1] == 'LAYER':
            layer = tokens[2]
            i = 3
            while i < len(tokens) and tokens[i] == '+':
                i += 3 if tokens[i + 1] == 'MASK' else 2
            while i < len(tokens):
                if tokens[i] == 'RECT':
                    self.shapes('fill', None, layer, self.rect(tokens, i + 1))
                    i += 9
                elif tokens[i] == 'POLYGON':
                    j = i + 1
                    while j < len(tokens) and tokens[j] == '(':
                        j += 4
                    points = self.points(tokens[:j], i + 1)
                    xs = [p[0] for p in points]
                    ys = [p[1] for p in points]
                    self.shapes('fill', None, layer, (min(xs), min(ys), max(xs), max(ys)))
                    i = j
                else:
                    self.error('cannot read a fill')
        elif tokens[1] == 'VIA':
            name = tokens[2]
            i = 3
            while i < len(tokens) and tokens[i] == '+':
                i += 3 if tokens[i + 1] == 'MASK' else 2
            for x, y in self.points(tokens, i):
                self.emit_via('fill', None, name, x, y, None)
        else:
            self.error(f'unknown fill {tokens[1]}')


def read_def(path, lef=None, shapes=None, connectivity=False, skip=()):
    """Read a DEF file. shapes(kind, net, layer, rect) is called for every wire, via and fill
    shape when given; kind is 'signal', 'special' or 'fill'. Sections named in skip are passed over."""
    reader = _DefReader(path, lef, shapes, connectivity, skip)
    reader.net_rules_current = None
    try:
        result = reader.run()
    except (IndexError, ValueError) as error:
        raise FormatError(f'{path}:{reader.statement_line}: cannot read the statement ({error})')
    if result.units is None or not result.die_points:
        raise FormatError(f'{path}: no UNITS or no DIEAREA')
    return result


def unescape(name):
    return name.replace('\\', '')
