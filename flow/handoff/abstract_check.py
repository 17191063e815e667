#!/usr/bin/env python3
# =============================================================================
# abstract_check.py    Block abstract held to the routed layout
# =============================================================================
import argparse
import re
import sys

ORIENTATIONS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')


class Unparsed(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s";#]+')
LEF_SKIPPED_BLOCKS = ('VIARULE', 'SITE', 'NONDEFAULTRULE')
LEF_STATEMENTS = ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'MANUFACTURINGGRID', 'CLEARANCEMEASURE',
                  'USEMINSPACING', 'NAMESCASESENSITIVE', 'NOWIREEXTENSIONATPIN', 'FIXEDMASK')


class Lef:
    def __init__(self):
        self.dbu = None
        self.layers = {}
        self.vias = {}
        self.macros = {}


class LefReader:
    def __init__(self, path, lef, strict=False):
        self.path = path
        self.lef = lef
        self.strict = strict
        text = open(path).read()
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith('#')]
        self.position = 0

    def fail(self, message):
        raise Unparsed(f'{self.path}: {message} (token {self.position})')

    def next(self):
        if self.position >= len(self.tokens):
            self.fail('unexpected end of file')
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ';':
                return words
            words.append(token)

    def skip_block(self, name):
        while True:
            if self.next() == 'END' and self.peek() == name:
                self.next()
                return

    def number(self, text):
        try:
            return float(text)
        except ValueError:
            self.fail(f'number expected, not {text}')

    def read(self):
        while self.position < len(self.tokens):
            word = self.next()
            if word in LEF_STATEMENTS:
                self.statement()
            elif word == 'UNITS':
                while not (self.peek() == 'END' and self.peek(1) == 'UNITS'):
                    words = self.statement()
                    if words[:2] == ['DATABASE', 'MICRONS']:
                        self.lef.dbu = int(words[2])
                self.position += 2
            elif word == 'PROPERTYDEFINITIONS':
                self.skip_block('PROPERTYDEFINITIONS')
            elif word == 'SPACING':
                self.skip_block('SPACING')
            elif word == 'BEGINEXT':
                while self.next() != 'ENDEXT':
                    pass
            elif word in LEF_SKIPPED_BLOCKS:
                self.skip_block(self.next())
            elif word == 'LAYER':
                self.read_layer(self.next())
            elif word == 'VIA':
                self.read_via(self.next())
            elif word == 'MACRO':
                self.read_macro(self.next())
            elif word == 'END' and self.peek() == 'LIBRARY':
                self.next()
            else:
                self.fail(f'unparsed statement {word}')

    def read_layer(self, name):
        layer = {'type': None, 'width': None}
        while not (self.peek() == 'END' and self.peek(1) == name):
            words = self.statement()
            if words[:1] == ['TYPE']:
                layer['type'] = words[1]
            elif words[:1] == ['WIDTH'] and len(words) == 2:
                layer['width'] = self.number(words[1])
        self.position += 2
        self.lef.layers[name] = layer

    def read_geometry(self, shapes):
        """Reads LAYER, RECT, POLYGON and PATH statements up to a bare END."""
        layer = None
        width = 0.0
        while True:
            if self.peek() == 'END':
                self.next()
                return
            words = self.statement()
            if not words:
                continue
            keyword = words[0]
            if keyword == 'LAYER':
                layer = words[1]
                width = 0.0
            elif keyword == 'WIDTH':
                width = self.number(words[1])
            elif keyword in ('RECT', 'POLYGON', 'PATH'):
                values = words[1:]
                if values[:1] == ['MASK']:
                    values = values[2:]
                if values[:1] == ['ITERATE']:
                    self.fail(f'{keyword} ITERATE not handled')
                points = [self.number(value) for value in values]
                if layer is None:
                    self.fail(f'{keyword} before any LAYER')
                if keyword == 'RECT' and len(points) == 4:
                    x1, y1, x2, y2 = points
                    shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                elif self.strict:
                    self.fail(f'{keyword} of layer {layer} not handled in the abstract')
                elif len(points) % 2 or not points:
                    self.fail(f'{keyword} with an odd count of coordinates')
                else:
                    xs, ys = points[0::2], points[1::2]
                    grow = width / 2 if keyword == 'PATH' else 0.0
                    shapes.append((layer, (min(xs) - grow, min(ys) - grow, max(xs) + grow, max(ys) + grow)))
            elif keyword == 'CLASS' or keyword in ('DESIGNRULEWIDTH', 'SPACING'):
                continue
            else:
                self.fail(f'{keyword} not handled in geometry')

    def read_via(self, name):
        if self.peek() in ('DEFAULT', 'Default', 'GENERATE', 'GENERATED'):
            self.next()
        shapes = []
        layer = None
        while not (self.peek() == 'END' and self.peek(1) == name):
            words = self.statement()
            if not words:
                continue
            if words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT':
                values = words[1:]
                if values[:1] == ['MASK']:
                    values = values[2:]
                x1, y1, x2, y2 = [self.number(value) for value in values]
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif words[0] in ('RESISTANCE', 'DEFAULT', 'PROPERTY'):
                continue
            else:
                self.fail(f'via {name}: {words[0]} not handled')
        self.position += 2
        if self.lef.dbu is None:
            self.fail(f'via {name} before DATABASE MICRONS')
        dbu = self.lef.dbu
        self.lef.vias[name] = [(layer, tuple(value * dbu for value in rect)) for layer, rect in shapes]

    def read_macro(self, name):
        macro = {'class': None, 'foreign': None, 'origin': (0.0, 0.0), 'size': None,
                 'pins': {}, 'obstructions': []}
        while not (self.peek() == 'END' and self.peek(1) == name):
            word = self.peek()
            if word == 'PIN':
                self.next()
                self.read_pin(macro, self.next())
            elif word == 'OBS':
                self.next()
                self.read_geometry(macro['obstructions'])
            elif word == 'DENSITY':
                self.fail(f'macro {name}: DENSITY not handled')
            else:
                words = self.statement()
                if not words:
                    continue
                if words[0] == 'CLASS':
                    macro['class'] = ' '.join(words[1:])
                elif words[0] == 'FOREIGN':
                    macro['foreign'] = words[1]
                elif words[0] == 'ORIGIN':
                    macro['origin'] = (self.number(words[1]), self.number(words[2]))
                elif words[0] == 'SIZE':
                    if len(words) != 4 or words[2] != 'BY':
                        self.fail(f'macro {name}: SIZE unparsed')
                    macro['size'] = (self.number(words[1]), self.number(words[3]))
        self.position += 2
        self.lef.macros[name] = macro

    def read_pin(self, macro, name):
        pin = {'direction': 'INPUT', 'use': 'SIGNAL', 'shapes': []}
        while not (self.peek() == 'END' and self.peek(1) == name):
            if self.peek() == 'PORT':
                self.next()
                self.read_geometry(pin['shapes'])
                continue
            if self.peek() == 'END':
                self.fail(f'pin {name} ends with END {self.peek(1)}')
            words = self.statement()
            if words and words[0] == 'DIRECTION':
                pin['direction'] = ' '.join(words[1:])
            elif words and words[0] == 'USE':
                pin['use'] = words[1]
        self.position += 2
        macro['pins'][name] = pin


def read_lef(paths):
    lef = Lef()
    for path in paths:
        LefReader(path, lef).read()
    if lef.dbu is None:
        raise Unparsed('no LEF gives DATABASE MICRONS')
    return lef


def abstract_rects(lef, path, top):
    """The abstract's macro with its shapes in database units, exactly."""
    abstract = Lef()
    abstract.layers = lef.layers
    reader = LefReader(path, abstract, strict=True)
    reader.read()
    if top not in abstract.macros:
        raise Unparsed(f'{path}: no MACRO {top}')
    if abstract.dbu is None:
        abstract.dbu = lef.dbu

    def units(value):
        scaled = value * abstract.dbu
        if abs(scaled - round(scaled)) > 1e-6:
            raise Unparsed(f'{path}: {value} is off the database grid')
        return round(scaled)

    macro = abstract.macros[top]
    for pin in macro['pins'].values():
        pin['shapes'] = [(layer, tuple(units(value) for value in rect)) for layer, rect in pin['shapes']]
    macro['obstructions'] = [(layer, tuple(units(value) for value in rect))
                             for layer, rect in macro['obstructions']]
    if macro['size'] is not None:
        macro['size'] = tuple(units(value) for value in macro['size'])
    macro['origin'] = tuple(units(value) for value in macro['origin'])
    return macro, abstract.dbu


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
def orient_point(x, y, orientation):
    return {
        'N': (x, y), 'S': (-x, -y), 'W': (-y, x), 'E': (y, -x),
        'FN': (-x, y), 'FS': (x, -y), 'FW': (-y, -x), 'FE': (y, x),
    }[orientation]


def orient_rect(rect, orientation):
    x1, y1 = orient_point(rect[0], rect[1], orientation)
    x2, y2 = orient_point(rect[2], rect[3], orientation)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def place_in_box(rect, width, height, orientation, x, y):
    """A cell shape placed as DEF places the cell: its turned box at (x, y)."""
    turned = orient_rect(rect, orientation)
    box = orient_rect((0, 0, width, height), orientation)
    return (turned[0] - box[0] + x, turned[1] - box[1] + y,
            turned[2] - box[0] + x, turned[3] - box[1] + y)


def subtract(piece, hole):
    x1, y1, x2, y2 = piece
    h1, h2 = max(x1, hole[0]), min(x2, hole[2])
    v1, v2 = max(y1, hole[1]), min(y2, hole[3])
    if h1 >= h2 or v1 >= v2:
        return [piece]
    left = [(x1, y1, h1, y2)] if h1 > x1 else []
    right = [(h2, y1, x2, y2)] if x2 > h2 else []
    below = [(h1, y1, h2, v1)] if v1 > y1 else []
    above = [(h1, v2, h2, y2)] if y2 > v2 else []
    return left + right + below + above


class Coverage:
    """Counts the layout's shapes on each routing layer and those that lie
    outside the abstract's obstructions and pins of that layer. The
    obstructions leave each signal pin open to the block edge, so a pin's own
    shape, and the end of the wire that reaches it from inside, are covered
    by the pin and not by an obstruction."""

    def __init__(self, obstructions, pins, routing_layers):
        self.obstructions = obstructions
        self.covers = {layer: obstructions.get(layer, []) + pins.get(layer, [])
                       for layer in set(obstructions) | set(pins)}
        self.routing = routing_layers
        self.routing_set = set(routing_layers)
        self.shapes = {}
        self.outside = {}
        self.examples = {}
        self.extent = {}
        self.last = {}

    def add(self, layer, rect):
        if layer not in self.routing_set:
            return
        self.shapes[layer] = self.shapes.get(layer, 0) + 1
        extent = self.extent.get(layer)
        if extent is None:
            self.extent[layer] = rect
        else:
            self.extent[layer] = (min(extent[0], rect[0]), min(extent[1], rect[1]),
                                  max(extent[2], rect[2]), max(extent[3], rect[3]))
        holes = self.covers.get(layer, [])
        last = self.last.get(layer)
        if last is not None and self.inside(rect, holes[last]):
            return
        for index, hole in enumerate(holes):
            if self.inside(rect, hole):
                self.last[layer] = index
                return
        pieces = [rect]
        for hole in holes:
            pieces = [part for piece in pieces for part in subtract(piece, hole)]
            if not pieces:
                return
        self.outside[layer] = self.outside.get(layer, 0) + 1
        self.examples.setdefault(layer, rect)

    @staticmethod
    def inside(rect, hole):
        return hole[0] <= rect[0] and hole[1] <= rect[1] and rect[2] <= hole[2] and rect[3] <= hole[3]


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
DEF_SKIPPED_SECTIONS = ('PROPERTYDEFINITIONS', 'REGIONS', 'GROUPS', 'BLOCKAGES', 'SCANCHAINS', 'FILLS',
                        'STYLES', 'SLOTS', 'PINPROPERTIES', 'EMPTY')
DEF_HEADER = ('VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'TECHNOLOGY', 'ROW', 'TRACKS',
              'GCELLGRID', 'HISTORY')
NET_OPTIONS = ('USE', 'SOURCE', 'WEIGHT', 'ORIGINAL', 'PATTERN', 'ESTCAP', 'FIXEDBUMP', 'FREQUENCY',
               'PROPERTY', 'XTALK', 'NONDEFAULTRULE', 'SYNTHESIZED', 'VOLTAGE')


class Def:
    def __init__(self, path, lef, coverage):
        self.path = path
        self.lef = lef
        self.coverage = coverage
        self.dbu = None
        self.die = None
        self.pins = {}
        self.vias = {name: shapes for name, shapes in lef.vias.items()}
        self.rules = {}
        self.masters = {}
        self.counts = {}
        self.line = 0

    def fail(self, message):
        raise Unparsed(f'{self.path}:{self.line}: {message}')

    def statements(self):
        """Yields each statement as a list of tokens, without its semicolon.
        The END of a section stands alone on its line, without one."""
        words = []
        with open(self.path) as stream:
            for self.line, text in enumerate(stream, 1):
                if '#' in text:
                    text = text[:text.index('#')]
                line = text.split()
                if not words and len(line) == 2 and line[0] == 'END':
                    yield line
                    continue
                for token in line:
                    if token == ';':
                        yield words
                        words = []
                    else:
                        words.append(token)
        if words:
            self.fail('statement without a semicolon at the end of the file')

    def read(self):
        section = None
        expected = 0
        found = 0
        for words in self.statements():
            if not words:
                continue
            if section is None:
                keyword = words[0]
                if keyword in DEF_HEADER:
                    continue
                if keyword == 'UNITS':
                    self.dbu = int(words[3])
                elif keyword == 'DIEAREA':
                    points = self.points(words[1:])
                    if len(points) != 2:
                        self.fail('a DIEAREA that is not one rectangle')
                    (x1, y1), (x2, y2) = points
                    self.die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    if self.die[:2] != (0, 0):
                        self.fail('a die whose lower left is not at the origin')
                elif keyword in ('VIAS', 'COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS', 'NONDEFAULTRULES') \
                        or keyword in DEF_SKIPPED_SECTIONS:
                    section = keyword
                    expected = int(words[1]) if len(words) > 1 else 0
                    found = 0
                elif keyword == 'END' and words[1:] == ['DESIGN']:
                    break
                else:
                    self.fail(f'unparsed statement {keyword}')
                continue
            if words[0] == 'END':
                if words[1:] != [section] or len(words) != 2:
                    self.fail(f'{" ".join(words[:3])} inside section {section}')
                if section not in DEF_SKIPPED_SECTIONS and found != expected:
                    self.fail(f'section {section} announces {expected} entries and holds {found}')
                self.counts[section] = found
                section = None
                continue
            if section in DEF_SKIPPED_SECTIONS:
                continue
            if words[0] != '-':
                self.fail(f'an entry of {section} that does not start with "-"')
            found += 1
            if section == 'VIAS':
                self.read_via(words)
            elif section == 'NONDEFAULTRULES':
                self.read_rule(words)
            elif section == 'COMPONENTS':
                self.read_component(words)
            elif section == 'PINS':
                self.read_pin(words)
            elif section in ('SPECIALNETS', 'NETS'):
                self.read_net(words, special=section == 'SPECIALNETS')
        else:
            self.fail('no END DESIGN')
        if self.dbu is None or self.die is None:
            self.fail('no UNITS or no DIEAREA')
        for section in ('COMPONENTS', 'PINS', 'NETS'):
            if section not in self.counts:
                self.fail(f'no {section} section')

    def points(self, words):
        points = []
        index = 0
        while index < len(words):
            if words[index] != '(' or words[index + 3] != ')':
                self.fail(f'a point expected at {" ".join(words[index:index + 4])}')
            points.append((int(words[index + 1]), int(words[index + 2])))
            index += 4
        return points

    def options(self, words):
        """Splits an entry into its + options, each a list of tokens."""
        found = []
        for word in words:
            if word == '+':
                found.append([])
            elif found:
                found[-1].append(word)
        return found

    # -------------------------------------------------------------------------
    # Vias
    # -------------------------------------------------------------------------
    def read_via(self, words):
        name = words[1]
        shapes = []
        rule = {}
        for option in self.options(words[2:]):
            keyword = option[0]
            if keyword == 'RECT':
                layer = option[1]
                values = option[2:]
                if values[:1] == ['+']:
                    values = values[3:]
                (x1, y1), (x2, y2) = self.points(values)
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif keyword in ('VIARULE', 'CUTSIZE', 'LAYERS', 'CUTSPACING', 'ENCLOSURE', 'ROWCOL',
                             'ORIGIN', 'OFFSET', 'PATTERN'):
                rule[keyword] = option[1:]
            else:
                self.fail(f'via {name}: + {keyword} not handled')
        if rule:
            shapes += self.generated_via(name, rule)
        if not shapes:
            self.fail(f'via {name} has no shapes')
        self.vias[name] = shapes

    def generated_via(self, name, rule):
        for key in ('CUTSIZE', 'LAYERS', 'CUTSPACING', 'ENCLOSURE'):
            if key not in rule:
                self.fail(f'via {name} has a VIARULE without {key}')
        cut_x, cut_y = (int(value) for value in rule['CUTSIZE'])
        space_x, space_y = (int(value) for value in rule['CUTSPACING'])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in rule['ENCLOSURE'])
        rows, columns = (int(value) for value in rule.get('ROWCOL', ['1', '1']))
        origin_x, origin_y = (int(value) for value in rule.get('ORIGIN', ['0', '0']))
        offsets = [int(value) for value in rule.get('OFFSET', ['0', '0', '0', '0'])]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        bottom, cut, top = rule['LAYERS']
        shapes = []
        for layer, enclose_x, enclose_y, shift_x, shift_y in (
                (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                (top, top_x, top_y, offsets[2], offsets[3])):
            x = origin_x + shift_x
            y = origin_y + shift_y
            shapes.append((layer, (x - width / 2 - enclose_x, y - height / 2 - enclose_y,
                                   x + width / 2 + enclose_x, y + height / 2 + enclose_y)))
        shapes.append((cut, (origin_x - width / 2, origin_y - height / 2,
                             origin_x + width / 2, origin_y + height / 2)))
        return shapes

    def add_via(self, name, x, y, orientation='N'):
        if name not in self.vias:
            self.fail(f'via {name} is defined neither in the DEF nor in the LEF')
        for layer, rect in self.vias[name]:
            turned = orient_rect(rect, orientation)
            self.coverage.add(layer, (turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y))

    # -------------------------------------------------------------------------
    # Non-default rules
    # -------------------------------------------------------------------------
    def read_rule(self, words):
        name = words[1]
        widths = {}
        for option in self.options(words[2:]):
            if option[0] == 'LAYER':
                settings = dict(zip(option[2::2], option[3::2]))
                if 'WIDTH' not in settings:
                    self.fail(f'rule {name}: layer {option[1]} without WIDTH')
                width = int(settings['WIDTH'])
                widths[option[1]] = (width, int(settings.get('WIREEXT', width / 2)))
        self.rules[name] = widths

    # -------------------------------------------------------------------------
    # Components
    # -------------------------------------------------------------------------
    def master_boxes(self, name):
        """Per layer, the box of every shape of a master, from its lower left."""
        if name in self.masters:
            return self.masters[name]
        macro = self.lef.macros.get(name)
        if macro is None or macro['size'] is None:
            self.fail(f'master {name} is not in the LEF or has no SIZE')
        dbu = self.dbu
        origin_x, origin_y = macro['origin']
        boxes = {}
        shapes = list(macro['obstructions'])
        for pin in macro['pins'].values():
            shapes += pin['shapes']
        for layer, rect in shapes:
            rect = ((rect[0] + origin_x) * dbu, (rect[1] + origin_y) * dbu,
                    (rect[2] + origin_x) * dbu, (rect[3] + origin_y) * dbu)
            box = boxes.get(layer)
            boxes[layer] = rect if box is None else (min(box[0], rect[0]), min(box[1], rect[1]),
                                                     max(box[2], rect[2]), max(box[3], rect[3]))
        size = (macro['size'][0] * dbu, macro['size'][1] * dbu)
        self.masters[name] = (size, boxes)
        return self.masters[name]

    def read_component(self, words):
        name, master = words[1], words[2]
        placed = None
        for option in self.options(words[3:]):
            if option[0] in ('PLACED', 'FIXED', 'COVER'):
                (x, y), = self.points(option[1:5])
                orientation = option[5]
                if orientation not in ORIENTATIONS:
                    self.fail(f'component {name}: orientation {orientation}')
                placed = (x, y, orientation)
            elif option[0] == 'UNPLACED':
                self.fail(f'component {name} is unplaced')
        if placed is None:
            self.fail(f'component {name} has no placement')
        (width, height), boxes = self.master_boxes(master)
        x, y, orientation = placed
        for layer, box in boxes.items():
            self.coverage.add(layer, place_in_box(box, width, height, orientation, x, y))

    # -------------------------------------------------------------------------
    # Pins
    # -------------------------------------------------------------------------
    def read_pin(self, words):
        name = words[1]
        pin = {'direction': 'INPUT', 'use': 'SIGNAL', 'shapes': []}
        ports = [[]]
        places = [None]
        for option in self.options(words[2:]):
            keyword = option[0]
            if keyword == 'PORT':
                if ports[-1] or places[-1]:
                    ports.append([])
                    places.append(None)
            elif keyword == 'DIRECTION':
                pin['direction'] = ' '.join(option[1:])
            elif keyword == 'USE':
                pin['use'] = option[1]
            elif keyword == 'LAYER':
                values = option[2:]
                while values and values[0] in ('MASK', 'SPACING', 'DESIGNRULEWIDTH'):
                    values = values[2:]
                (x1, y1), (x2, y2) = self.points(values)
                ports[-1].append((option[1], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif keyword in ('PLACED', 'FIXED', 'COVER'):
                (x, y), = self.points(option[1:5])
                if option[5] not in ORIENTATIONS:
                    self.fail(f'pin {name}: orientation {option[5]}')
                places[-1] = (x, y, option[5])
            elif keyword in ('POLYGON', 'VIA'):
                self.fail(f'pin {name}: + {keyword} not handled')
            elif keyword in ('NET', 'SPECIAL', 'SUPPLYSENSITIVITY', 'GROUNDSENSITIVITY', 'NETEXPR') \
                    or keyword.startswith('ANTENNA'):
                continue
            else:
                self.fail(f'pin {name}: + {keyword} not handled')
        for shapes, place in zip(ports, places):
            if not shapes:
                self.fail(f'pin {name} has a port without shapes')
            if place is None:
                self.fail(f'pin {name} has a port that is not placed')
            x, y, orientation = place
            for layer, rect in shapes:
                turned = orient_rect(rect, orientation)
                placed = (turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y)
                pin['shapes'].append((layer, placed))
                self.coverage.add(layer, placed)
        self.pins[name] = pin

    # -------------------------------------------------------------------------
    # Wires
    # -------------------------------------------------------------------------
    def read_net(self, words, special):
        name = words[1]
        index = 2
        count = len(words)
        rule = None
        for option in self.options(words[2:]):
            if option[0] == 'NONDEFAULTRULE':
                if option[1] not in self.rules:
                    self.fail(f'net {name}: rule {option[1]} is not defined')
                rule = self.rules[option[1]]
        while index < count:
            if words[index] != '+':
                index += 1
                continue
            keyword = words[index + 1] if index + 1 < count else ''
            if keyword in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
                index = self.read_path(name, words, index + 2, special, rule)
            elif keyword == 'SHIELD' and special:
                index = self.read_path(name, words, index + 3, special, rule)
            elif keyword == 'RECT' and special:
                layer = words[index + 2]
                start = index + 3
                if words[start] == '+':
                    start += 3
                (x1, y1), (x2, y2) = self.points(words[start:start + 8])
                self.coverage.add(layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index = start + 8
            elif keyword in NET_OPTIONS:
                index += 2
            else:
                self.fail(f'net {name}: + {keyword} not handled')

    def read_path(self, net, words, index, special, rule):
        count = len(words)
        while index < count:
            layer = words[index]
            if layer not in self.lef.layers:
                self.fail(f'net {net}: {layer} is no layer of the LEF')
            index += 1
            if special:
                width = int(words[index])
                index += 1
                extension = 0
            elif rule is not None and layer in rule and words[index] != 'TAPER':
                width, extension = rule[layer]
            else:
                default = self.lef.layers[layer]['width']
                if default is None:
                    self.fail(f'net {net}: layer {layer} has no WIDTH')
                width = round(default * self.dbu)
                extension = width / 2
            while index < count:
                word = words[index]
                if word == '+' and index + 1 < count and words[index + 1] in ('SHAPE', 'STYLE', 'MASK'):
                    if words[index + 1] == 'STYLE':
                        self.fail(f'net {net}: wire styles are not handled')
                    index += 3
                elif word == 'TAPER':
                    index += 1
                elif word in ('TAPERRULE', 'STYLE'):
                    self.fail(f'net {net}: {word} not handled')
                else:
                    break
            last = None
            last_extension = extension
            while index < count:
                word = words[index]
                if word == 'NEW':
                    index += 1
                    break
                if word == '+':
                    return index
                if word == '(':
                    close = words.index(')', index)
                    values = words[index + 1:close]
                    if len(values) not in (2, 3):
                        self.fail(f'net {net}: point {" ".join(values)}')
                    x = last[0] if values[0] == '*' else int(values[0])
                    y = last[1] if values[1] == '*' else int(values[1])
                    if last is None and '*' in values[:2]:
                        self.fail(f'net {net}: a first point with "*"')
                    point_extension = int(values[2]) if len(values) == 3 else extension
                    if last is not None:
                        self.segment(net, layer, width, last, last_extension, (x, y), point_extension)
                    elif close + 1 == count or words[close + 1] in ('NEW', '+'):
                        self.segment(net, layer, width, (x, y), point_extension, (x, y), point_extension)
                    last = (x, y)
                    last_extension = point_extension
                    index = close + 1
                elif word == 'MASK':
                    index += 2
                elif word == 'VIRTUAL':
                    (x, y), = self.points(words[index + 1:index + 5])
                    last = (x, y)
                    index += 5
                elif word == 'RECT':
                    if last is None:
                        self.fail(f'net {net}: RECT before any point')
                    (dx1, dy1), (dx2, dy2) = [(int(words[index + 2]), int(words[index + 3])),
                                              (int(words[index + 4]), int(words[index + 5]))]
                    self.coverage.add(layer, (last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                                              last[0] + max(dx1, dx2), last[1] + max(dy1, dy2)))
                    index += 7
                else:
                    if last is None:
                        self.fail(f'net {net}: via {word} before any point')
                    orientation = 'N'
                    index += 1
                    if index < count and words[index] in ORIENTATIONS:
                        orientation = words[index]
                        index += 1
                    if index < count and words[index] == 'DO':
                        self.fail(f'net {net}: via arrays are not handled')
                    self.add_via(word, last[0], last[1], orientation)
        return index

    def segment(self, net, layer, width, start, start_extension, end, end_extension):
        half = width / 2
        (x1, y1), (x2, y2) = start, end
        if x1 != x2 and y1 != y2:
            self.fail(f'net {net}: a diagonal wire on {layer}')
        if (x2, y2) < (x1, y1):
            (x1, y1, start_extension), (x2, y2, end_extension) = (x2, y2, end_extension), (x1, y1, start_extension)
        if y1 == y2 and x1 != x2:
            rect = (x1 - start_extension, y1 - half, x2 + end_extension, y1 + half)
        elif x1 == x2 and y1 != y2:
            rect = (x1 - half, y1 - start_extension, x1 + half, y2 + end_extension)
        else:
            grow = max(start_extension, half)
            rect = (x1 - grow, y1 - grow, x1 + grow, y1 + grow)
        self.coverage.add(layer, rect)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail, problems=()):
        for line in list(problems)[:20]:
            print(f'  {line}')
        if len(problems) > 20:
            print(f'  and {len(problems) - 20} more')
        if ok:
            self.passed += 1
            print(f'PASS  {name:<26} {detail}')
        else:
            self.failed += 1
            print(f'FAIL  {name:<26} {detail}')


def microns(value, dbu):
    return f'{value / dbu:.3f}'.rstrip('0').rstrip('.')


def box_text(layer, rect, dbu):
    return f'{layer} ({" ".join(microns(value, dbu) for value in rect)})'


def check_die(verdicts, macro, top, layout, dbu):
    die = layout.die
    width, height = die[2] - die[0], die[3] - die[1]
    problems = []
    if macro['size'] is None:
        problems.append('the abstract has no SIZE')
    elif macro['size'] != (width, height):
        problems.append(f'SIZE {microns(macro["size"][0], dbu)} x {microns(macro["size"][1], dbu)} um,'
                        f' die {microns(width, dbu)} x {microns(height, dbu)} um')
    if macro['origin'] != (0, 0):
        problems.append(f'ORIGIN {macro["origin"]} is not handled')
    if (macro['class'] or '').split()[:1] != ['BLOCK']:
        problems.append(f'CLASS {macro["class"]}, not BLOCK')
    if macro['foreign'] not in (None, top):
        problems.append(f'FOREIGN {macro["foreign"]}, not {top}')
    verdicts.report('abstract:die', not problems,
                    f'{top}, CLASS {macro["class"]}, die {microns(width, dbu)} x {microns(height, dbu)} um'
                    + (', the size of the abstract' if not problems else ''), problems)


def check_pins(verdicts, macro, layout, dbu):
    problems = []
    shapes = 0
    for name in sorted(set(layout.pins) | set(macro['pins'])):
        if name not in macro['pins']:
            problems.append(f'{name}: in the layout, not in the abstract')
            continue
        if name not in layout.pins:
            problems.append(f'{name}: in the abstract, not in the layout')
            continue
        ours, theirs = layout.pins[name], macro['pins'][name]
        for key in ('direction', 'use'):
            if ours[key] != theirs[key]:
                problems.append(f'{name}: {key} {ours[key]} in the layout, {theirs[key]} in the abstract')
        expected = sorted(ours['shapes'])
        found = sorted(theirs['shapes'])
        shapes += len(expected)
        if expected != found:
            missing = [shape for shape in expected if shape not in found]
            extra = [shape for shape in found if shape not in expected]
            detail = f'{name}: shapes, layout {len(expected)}, abstract {len(found)}'
            if missing:
                detail += f'; layout {box_text(*missing[0], dbu)}'
            if extra:
                detail += f'; abstract {box_text(*extra[0], dbu)}'
            problems.append(detail)
    power = sum(1 for pin in layout.pins.values() if pin['use'] in ('POWER', 'GROUND'))
    total = len(layout.pins)
    if not total:
        problems.append('the layout has no pins')
    verdicts.report('abstract:pins', not problems,
                    f'{total} pins ({total - power} signal, {power} supply) with {shapes} shapes'
                    + (', each on the layer and at the place of the layout' if not problems
                       else f', differences in {len(problems)} pins'), problems)


def check_obstructions(verdicts, layout, coverage, dbu):
    used = [layer for layer in coverage.routing if coverage.shapes.get(layer)]
    problems = []
    for layer in used:
        if layer not in coverage.obstructions:
            problems.append(f'{layer}: {coverage.shapes[layer]} shapes in the layout, no obstruction')
        elif coverage.outside.get(layer):
            problems.append(f'{layer}: {coverage.outside[layer]} of {coverage.shapes[layer]} shapes outside'
                            f' the obstructions and pins, such as {box_text(layer, coverage.examples[layer], dbu)}')
    if not used:
        problems.append('the layout uses no routing layer')
    shapes = sum(coverage.shapes.values())
    reach = {layer: past_die(coverage.extent[layer], layout.die) for layer in used}
    reach = {layer: beyond for layer, beyond in reach.items() if beyond > 0}
    note = ''
    if reach:
        blocked = max((past_die(rect, layout.die) for rects in coverage.obstructions.values() for rect in rects),
                      default=0)
        note = (f'; the layout reaches {microns(max(reach.values()), dbu)} um past the die'
                f' ({", ".join(sorted(reach))}), the obstructions {microns(blocked, dbu)} um')
    verdicts.report('abstract:obstructions', not problems,
                    f'{len(used)} routing layers in use ({", ".join(used)}), {shapes} shapes'
                    + (', each inside the obstructions and pins of its layer' if not problems else '') + note,
                    problems)


def past_die(rect, die):
    return max(die[0] - rect[0], die[1] - rect[1], rect[2] - die[2], rect[3] - die[3])


def main():
    parser = argparse.ArgumentParser(description='Holds a block abstract to the routed layout.')
    parser.add_argument('--abstract', required=True, help='the block abstract (LEF)')
    parser.add_argument('--def', dest='layout', required=True, help='the routed layout (DEF)')
    parser.add_argument('--lef', action='append', required=True, help='technology, cell and macro LEF')
    parser.add_argument('--top', required=True)
    options = parser.parse_args()

    try:
        lef = read_lef(options.lef)
        routing = [name for name, layer in lef.layers.items() if layer['type'] == 'ROUTING']
        if not routing:
            raise Unparsed('the LEF defines no routing layer')
        macro, dbu = abstract_rects(lef, options.abstract, options.top)
        obstructions = {}
        for layer, rect in macro['obstructions']:
            if layer not in lef.layers:
                raise Unparsed(f'{options.abstract}: obstruction on {layer}, which the LEF does not define')
            obstructions.setdefault(layer, []).append(rect)
        pins = {}
        for pin in macro['pins'].values():
            for layer, rect in pin['shapes']:
                pins.setdefault(layer, []).append(rect)
        coverage = Coverage(obstructions, pins, routing)
        layout = Def(options.layout, lef, coverage)
        layout.read()
        if layout.dbu != dbu:
            raise Unparsed(f'the layout has {layout.dbu} units a micron and the abstract {dbu}')
    except (Unparsed, OSError, ValueError, IndexError, KeyError) as error:
        print(f'FAIL  {"abstract:read":<26} {error}')
        print('0 passed, 1 failed')
        return 1

    verdicts = Verdicts()
    check_die(verdicts, macro, options.top, layout, dbu)
    check_pins(verdicts, macro, layout, dbu)
    check_obstructions(verdicts, layout, coverage, dbu)
    print(f'{verdicts.passed} passed, {verdicts.failed} failed')
    return 1 if verdicts.failed else 0


if __name__ == '__main__':
    sys.exit(main())
