#!/usr/bin/env python3
"""Finds where the wires of the nets that the ECO routed again come closer to a clock-tree net's
wires than its non-default rule allows.

    python3 flow/clock_spacing.py --def build/final/rime_acq.def --eco-nets build/final/eco_route.txt \
        --tech-lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef --cell-lef CELLS.lef ...
"""
import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict

ORIENTS = {
    'N': (1, 0, 0, 1), 'S': (-1, 0, 0, -1), 'W': (0, -1, 1, 0), 'E': (0, 1, -1, 0),
    'FN': (-1, 0, 0, 1), 'FS': (1, 0, 0, -1), 'FW': (0, -1, -1, 0), 'FE': (0, 1, 1, 0),
}


class ParseError(Exception):
    pass


def transform(rect, orient, width, height):
    """A rectangle of a cell or via turned by orient, with its outline's corner at the origin."""
    a, b, c, d = ORIENTS[orient]
    xs = [a * x + b * y for x, y in ((0, 0), (width, 0), (0, height), (width, height))]
    ys = [c * x + d * y for x, y in ((0, 0), (width, 0), (0, height), (width, height))]
    x1, y1, x2, y2 = rect
    px = [a * x + b * y - min(xs) for x, y in ((x1, y1), (x2, y2))]
    py = [c * x + d * y - min(ys) for x, y in ((x1, y1), (x2, y2))]
    return min(px), min(py), max(px), max(py)


# LEF

def lef_tokens(path):
    text = open(path).read()
    return [token for token in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+', text) if token[0] != '#']


def statement(tokens, at):
    end = tokens.index(';', at)
    return tokens[at:end], end + 1


def skip_block(tokens, at, name):
    while at < len(tokens):
        if tokens[at] == 'END' and at + 1 < len(tokens) and tokens[at + 1] == name:
            return at + 2
        at += 1
    raise ParseError(f'no END {name}')


class Lef:
    def __init__(self):
        self.dbu = None
        self.routing = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        try:
            tokens = lef_tokens(path)
            at = 0
            while at < len(tokens):
                word = tokens[at]
                if word == 'END' and tokens[at + 1] == 'LIBRARY':
                    break
                if word == 'UNITS':
                    end = skip_block(tokens, at, 'UNITS')
                    body = tokens[at:end]
                    if 'MICRONS' in body:
                        self.dbu = int(float(body[body.index('MICRONS') + 1]))
                    at = end
                elif word == 'LAYER':
                    at = self.read_layer(tokens, at + 1)
                elif word == 'VIA':
                    at = self.read_via(tokens, at + 1)
                elif word == 'MACRO':
                    at = self.read_macro(tokens, at + 1)
                elif word in ('VIARULE', 'SITE', 'SPACING', 'PROPERTYDEFINITIONS', 'NONDEFAULTRULE'):
                    name = word if word in ('SPACING', 'PROPERTYDEFINITIONS') else tokens[at + 1]
                    at = skip_block(tokens, at + 1, name)
                else:
                    _, at = statement(tokens, at)
        except (ParseError, ValueError, IndexError) as error:
            raise ParseError(f'{path}: {error}') from None

    def read_layer(self, tokens, at):
        name = tokens[at]
        at += 1
        kind = None
        values = {}
        while not (tokens[at] == 'END' and tokens[at + 1] == name):
            words, at = statement(tokens, at)
            if words[0] == 'TYPE':
                kind = words[1]
            elif words[0] == 'WIDTH' and 'WIDTH' not in values:
                values[words[0]] = float(words[1])
            elif words[0] == 'PITCH':
                values['PITCH'] = min(float(word) for word in words[1:])
        if kind == 'ROUTING':
            for key in ('WIDTH', 'PITCH'):
                if key not in values:
                    raise ParseError(f'routing layer {name} has no {key}')
            self.routing[name] = values
        return at + 2

    def read_via(self, tokens, at):
        name = tokens[at]
        at += 1
        if tokens[at].upper() == 'DEFAULT':
            at += 1
        shapes = []
        layer = None
        while not (tokens[at] == 'END' and tokens[at + 1] == name):
            words, at = statement(tokens, at)
            if words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT':
                numbers = [float(word) for word in words[1:] if word != 'MASK'][-4:]
                shapes.append((layer, numbers))
            elif words[0] == 'POLYGON':
                raise ParseError(f'via {name} has a polygon')
        self.vias[name] = shapes
        return at + 2

    def read_macro(self, tokens, at):
        name = tokens[at]
        at += 1
        macro = {'size': None, 'origin': (0.0, 0.0), 'pins': {}}
        while not (tokens[at] == 'END' and tokens[at + 1] == name):
            if tokens[at] == 'PIN':
                pin = tokens[at + 1]
                at += 2
                shapes = []
                while not (tokens[at] == 'END' and tokens[at + 1] == pin):
                    if tokens[at] == 'PORT':
                        at += 1
                        layer = None
                        while tokens[at] != 'END':
                            words, at = statement(tokens, at)
                            if words[0] == 'LAYER':
                                layer = words[1]
                            elif words[0] in ('RECT', 'POLYGON'):
                                numbers = [float(word) for word in words[1:]
                                           if re.fullmatch(r'-?[\d.]+(e-?\d+)?', word)]
                                if words[1] == 'MASK':
                                    numbers = numbers[1:]
                                xs, ys = numbers[0::2], numbers[1::2]
                                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                        at += 1
                    else:
                        _, at = statement(tokens, at)
                macro['pins'][pin] = shapes
                at += 2
            elif tokens[at] == 'OBS':
                at += 1
                while tokens[at] != 'END':
                    _, at = statement(tokens, at)
                at += 1
            else:
                words, at = statement(tokens, at)
                if words[0] == 'SIZE':
                    macro['size'] = (float(words[1]), float(words[3]))
                elif words[0] == 'ORIGIN':
                    macro['origin'] = (float(words[1]), float(words[2]))
        self.macros[name] = macro
        return at + 2


# DEF

def def_statements(path, section):
    """The statements of one DEF section, each as a list of tokens."""
    inside = False
    found = False
    parts = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith(section + ' ') or line.strip() == section:
                    inside = True
                    found = True
                continue
            if line.startswith('END ' + section):
                break
            parts.append(line)
            if line.rstrip().endswith(';'):
                yield ' '.join(parts).split()
                parts = []
    if not found:
        return
    if parts:
        raise ParseError(f'{path}: unfinished statement in {section}')


def def_units(path):
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                return int(words[3])
            if words[:1] in (['COMPONENTS'], ['NETS']):
                break
    raise ParseError(f'{path}: no UNITS DISTANCE MICRONS')


def plus_fields(words):
    """A statement's '+ KEY ...' fields, in order."""
    fields = []
    for word in words:
        if word == ';':
            continue
        if word == '+':
            fields.append([])
        elif fields:
            fields[-1].append(word)
    return fields


def def_via(words):
    name = words[1]
    shapes = []
    fields = {}
    for field in plus_fields(words):
        key = field[0]
        if key == 'RECT':
            numbers = [int(word) for word in field[2:] if word.lstrip('-').isdigit()]
            if len(numbers) != 4:
                raise ParseError(f'via {name}: RECT {field}')
            shapes.append((field[1], (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                      max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
        elif key == 'POLYGON':
            raise ParseError(f'via {name} has a polygon')
        else:
            fields[key] = field[1:]
    if 'VIARULE' in fields:
        cut_width, cut_height = map(int, fields['CUTSIZE'])
        bottom, cut, top = fields['LAYERS']
        space_x, space_y = map(int, fields['CUTSPACING'])
        enclosure = list(map(int, fields['ENCLOSURE']))
        rows, columns = map(int, fields.get('ROWCOL', ['1', '1']))
        origin = list(map(int, fields.get('ORIGIN', ['0', '0'])))
        offset = list(map(int, fields.get('OFFSET', ['0', '0', '0', '0'])))
        array_x = columns * cut_width + (columns - 1) * space_x
        array_y = rows * cut_height + (rows - 1) * space_y
        for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]),
                                          (top, enclosure[2:4], offset[2:4])):
            cx, cy = origin[0] + ox, origin[1] + oy
            shapes.append((layer, (cx - array_x // 2 - ex, cy - array_y // 2 - ey,
                                   cx + array_x // 2 + ex, cy + array_y // 2 + ey)))
        shapes.append((cut, (origin[0] - array_x // 2, origin[1] - array_y // 2,
                             origin[0] + array_x // 2, origin[1] + array_y // 2)))
    if not shapes:
        raise ParseError(f'via {name}: no shapes')
    return shapes


def lef_via_shapes(lef, name, dbu):
    return [(layer, tuple(round(value * dbu) for value in numbers)) for layer, numbers in lef.vias[name]]


def net_name(word):
    return word.replace('\\', '')


class Wiring:
    """Rectangles of one net's routing, per layer, in DEF units."""

    def __init__(self, lef, vias, rules, dbu):
        self.lef = lef
        self.vias = vias
        self.rules = rules
        self.dbu = dbu

    def width(self, layer, rule, taper):
        if layer not in self.lef.routing:
            raise ParseError(f'wire on {layer}, which is no routing layer of the LEF')
        if rule and not taper and layer in self.rules[rule]:
            return self.rules[rule][layer]['width']
        return round(self.lef.routing[layer]['WIDTH'] * self.dbu)

    def via_layers(self, name):
        layers = [layer for layer, _ in self.vias[name] if layer in self.lef.routing]
        return sorted(set(layers), key=list(self.lef.routing).index)

    def shapes(self, words, rule, net):
        """Parses the words after ROUTED, FIXED or COVER; yields (layer, rect, kind)."""
        paths = [[]]
        for word in words:
            if word == 'NEW':
                paths.append([])
            else:
                paths[-1].append(word)
        for path in paths:
            yield from self.path_shapes(path, rule, net)

    def path_shapes(self, path, rule, net):
        if not path:
            raise ParseError(f'net {net}: empty routing path')
        layer = path[0]
        at = 1
        taper = False
        taper_rule = None
        while at < len(path) and path[at] in ('TAPER', 'TAPERRULE', 'STYLE'):
            if path[at] == 'TAPER':
                taper = True
                at += 1
            elif path[at] == 'TAPERRULE':
                taper_rule = path[at + 1]
                at += 2
            else:
                at += 2
        width_rule = taper_rule if taper_rule else rule
        last = None
        last_ext = None
        drawn = True
        while at < len(path):
            word = path[at]
            if word == 'MASK':
                at += 2
                continue
            if word in ('(', 'VIRTUAL'):
                virtual = word == 'VIRTUAL'
                if virtual:
                    at += 1
                close = path.index(')', at)
                values = path[at + 1:close]
                at = close + 1
                if len(values) not in (2, 3):
                    raise ParseError(f'net {net}: point {values}')
                x = last[0] if values[0] == '*' else int(values[0])
                y = last[1] if values[1] == '*' else int(values[1])
                width = self.width(layer, width_rule, taper)
                ext = int(values[2]) if len(values) == 3 else width // 2
                if last is not None and drawn and not virtual and (x, y) != last:
                    if x != last[0] and y != last[1]:
                        raise ParseError(f'net {net}: diagonal wire on {layer}')
                    half = width // 2
                    if x == last[0]:
                        low, high = (last, (x, y)) if y > last[1] else ((x, y), last)
                        low_ext, high_ext = (last_ext, ext) if y > last[1] else (ext, last_ext)
                        rect = (x - half, low[1] - low_ext, x + width - half, high[1] + high_ext)
                    else:
                        low, high = (last, (x, y)) if x > last[0] else ((x, y), last)
                        low_ext, high_ext = (last_ext, ext) if x > last[0] else (ext, last_ext)
                        rect = (low[0] - low_ext, y - half, high[0] + high_ext, y + width - half)
                    yield layer, rect, 'taper' if taper else 'wire'
                last = (x, y)
                last_ext = ext
                drawn = not virtual
            elif word == 'RECT':
                close = path.index(')', at)
                values = [int(value) for value in path[at + 2:close]]
                at = close + 1
                if len(values) != 4 or last is None:
                    raise ParseError(f'net {net}: patch {values}')
                yield layer, (last[0] + min(values[0], values[2]), last[1] + min(values[1], values[3]),
                              last[0] + max(values[0], values[2]), last[1] + max(values[1], values[3])), 'patch'
            else:
                name = word
                at += 1
                orient = 'N'
                if at < len(path) and path[at] in ORIENTS:
                    orient = path[at]
                    at += 1
                if name not in self.vias:
                    if name not in self.lef.vias:
                        raise ParseError(f'net {net}: unknown via {name}')
                    self.vias[name] = lef_via_shapes(self.lef, name, self.dbu)
                if last is None:
                    raise ParseError(f'net {net}: via {name} with no point')
                for via_layer, rect in self.vias[name]:
                    if orient != 'N':
                        x1, y1, x2, y2 = rect
                        a, b, c, d = ORIENTS[orient]
                        xs = (a * x1 + b * y1, a * x2 + b * y2)
                        ys = (c * x1 + d * y1, c * x2 + d * y2)
                        rect = (min(xs), min(ys), max(xs), max(ys))
                    yield via_layer, (last[0] + rect[0], last[1] + rect[1],
                                      last[0] + rect[2], last[1] + rect[3]), 'via'
                layers = self.via_layers(name)
                if layer not in layers or len(layers) != 2:
                    raise ParseError(f'net {net}: via {name} does not land on {layer}')
                layer = layers[1] if layer == layers[0] else layers[0]


def read_eco_nets(path):
    names = []
    retried = []
    announced = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip('\n')
            words = text.split()
            match = re.fullmatch(r'\d+ cells added, resized or moved; (\d+) nets routed again', text)
            if match:
                announced = int(match.group(1))
            elif re.fullmatch(r'  net \S+', text):
                names.append(net_name(words[1]))
            elif re.fullmatch(r'  net \S+ routed again', text):
                retried.append(net_name(words[1]))
            elif not words or text.startswith('#') or re.match(
                    r'(non-default rule taken off \d+ nets|rule \S+ lent to \d+ nets|attempt \d+: |  .*DRT-\d+)',
                    text):
                continue
            else:
                raise ParseError(f'{path}:{number}: unread line: {text}')
    if announced is None:
        raise ParseError(f'{path}: no line with the count of nets routed again')
    if len(names) != announced:
        raise ParseError(f'{path}: {announced} nets announced, {len(names)} listed')
    return set(names + retried)


def distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def gap_box(a, b):
    xs = sorted((a[0], a[2], b[0], b[2]))
    ys = sorted((a[1], a[3], b[1], b[3]))
    return xs[1], ys[1], xs[2], ys[2]


def overlaps(a, b, margin=0):
    return a[0] - margin <= b[2] and b[0] - margin <= a[2] and a[1] - margin <= b[3] and b[1] - margin <= a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n\n')[0])
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--eco-nets', required=True, help="the ECO's eco_route.txt")
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--cell-lef', nargs='+', required=True)
    parser.add_argument('--rules', default='CTS_NDR_*', help='names of the clock-tree rules')
    parser.add_argument('--pin-pitches', type=float, default=2.0,
                        help='pin neighbourhood, in routing pitches of the layer')
    args = parser.parse_args()

    try:
        lef = Lef()
        lef.read(args.tech_lef)
        if not lef.routing or lef.dbu is None:
            raise ParseError(f'{args.tech_lef}: no routing layers or units')
        for path in args.cell_lef:
            lef.read(path)
        eco_nets = read_eco_nets(args.eco_nets)
        places, summary = measure(args, lef, eco_nets)
    except (ParseError, OSError, ValueError, IndexError, KeyError) as error:
        print(f'clock_spacing: ERROR {error}')
        sys.exit(2)

    print(summary)
    counted = [place for place in places if not place['pin']]
    print(f'{"layer":6} {"places":>7} {"at pins":>8}')
    for layer in lef.routing:
        total = [place for place in places if place['layer'] == layer]
        if total:
            inside = len([place for place in total if place['pin']])
            print(f'{layer:6} {len(total) - inside:7d} {inside:8d}')
    print(f'{"all":6} {len(counted):7d} {len(places) - len(counted):8d}')
    if counted:
        print('layer  x (um)     y (um)     spacing  rule   to pin  ECO net / clock net (clock shape)')
        for place in sorted(counted, key=lambda place: (list(lef.routing).index(place['layer']),
                                                         place['x'], place['y'])):
            print(f'{place["layer"]:6} {place["x"]:9.3f} {place["y"]:9.3f}  {place["spacing"]:.3f}  '
                  f'{place["required"]:.3f}  {place["to_pin"]:6.3f}  '
                  f'{place["eco_net"]} / {place["clock_net"]} ({place["kind"]})')
        print(f'CLOCK SPACING FAIL: {len(counted)} place{"s" if len(counted) > 1 else ""} closer to a '
              f'clock-tree net than its rule, away from pins')
        sys.exit(1)
    print('CLOCK SPACING PASS: no place closer to a clock-tree net than its rule, away from pins')


def measure(args, lef, eco_nets):
    path = args.def_file
    dbu = def_units(path)
    if dbu != lef.dbu:
        raise ParseError(f'{path}: {dbu} units per micron, the LEF has {lef.dbu}')

    vias = {}
    for words in def_statements(path, 'VIAS'):
        vias[words[1]] = def_via(words)

    rules = {}
    for words in def_statements(path, 'NONDEFAULTRULES'):
        layers = {}
        for field in plus_fields(words):
            if field[0] == 'LAYER':
                values = dict(zip(field[2::2], field[3::2]))
                if 'WIDTH' not in values or 'SPACING' not in values:
                    raise ParseError(f'{path}: rule {words[1]} layer {field[1]}: {field}')
                layers[field[1]] = {'width': int(values['WIDTH']), 'spacing': int(values['SPACING'])}
        rules[words[1]] = layers
    clock_rules = {name for name in rules if fnmatch.fnmatch(name, args.rules)}
    if not clock_rules:
        raise ParseError(f'{path}: no non-default rule named {args.rules}')

    # nets of the ECO and nets with a clock-tree rule
    wiring = Wiring(lef, vias, rules, dbu)
    shapes = defaultdict(list)
    terms = {}
    clock_nets = {}
    found = set()
    unrouted = []
    statements = 0
    for words in def_statements(path, 'NETS'):
        statements += 1
        if words[0] != '-':
            raise ParseError(f'{path}: net statement {" ".join(words[:4])}')
        name = net_name(words[1])
        fields = plus_fields(words)
        rule = next((field[1] for field in fields if field[0] == 'NONDEFAULTRULE'), None)
        if rule is not None and rule not in rules:
            raise ParseError(f'{path}: net {name} has the unknown rule {rule}')
        is_eco = name in eco_nets
        is_clock = rule in clock_rules
        if not (is_eco or is_clock):
            continue
        head = words[2:words.index('+')] if '+' in words else words[2:-1]
        if len(head) % 4 or any(head[at] != '(' or head[at + 3] != ')' for at in range(0, len(head), 4)):
            raise ParseError(f'{path}: connections of net {name}: {" ".join(head[:12])}')
        terms[name] = [(net_name(head[at + 1]), head[at + 2]) for at in range(0, len(head), 4) if head[at + 1] != 'PIN']
        if is_clock:
            clock_nets[name] = rule
        if is_eco:
            found.add(name)
        routed = False
        for field in fields:
            if field[0] in ('ROUTED', 'FIXED', 'COVER'):
                routed = True
                for layer, rect, kind in wiring.shapes(field[1:], rule, name):
                    if layer in lef.routing:
                        shapes[layer].append((rect, name, kind))
        if is_eco and not routed:
            unrouted.append(name)
    if statements == 0:
        raise ParseError(f'{path}: no NETS section')
    if not any(name in clock_nets for layer in shapes.values() for _, name, _ in layer):
        raise ParseError(f'{path}: no net with a clock-tree rule has wires')
    if len(unrouted) == len(eco_nets):
        raise ParseError(f'{path}: no net of the ECO list has wires')
    missing = eco_nets - found
    if missing:
        raise ParseError(f'{path}: {len(missing)} nets of the ECO list are not in the DEF, '
                         f'{sorted(missing)[:5]}')

    # cell pin shapes of the same nets
    components = {}
    wanted = {inst for name in terms for inst, _ in terms[name]}
    for words in def_statements(path, 'COMPONENTS'):
        inst = net_name(words[1])
        if inst not in wanted:
            continue
        place = next((field for field in plus_fields(words) if field[0] in ('PLACED', 'FIXED', 'COVER')), None)
        if place is None:
            raise ParseError(f'{path}: component {inst} is not placed')
        components[inst] = (words[2], int(place[2]), int(place[3]), place[5])
    pins = defaultdict(list)
    for name in terms:
        for inst, pin in terms[name]:
            if inst not in components:
                raise ParseError(f'{path}: net {name} names the component {inst}, which is not placed')
            master, x, y, orient = components[inst]
            if master not in lef.macros:
                raise ParseError(f'no LEF macro {master} (component {inst})')
            macro = lef.macros[master]
            if pin not in macro['pins']:
                raise ParseError(f'macro {master} has no pin {pin}')
            width, height = macro['size']
            ox, oy = macro['origin']
            for _, rect in macro['pins'][pin]:
                moved = (rect[0] + ox, rect[1] + oy, rect[2] + ox, rect[3] + oy)
                turned = transform(moved, orient, width, height)
                pins[name].append((x + round(turned[0] * dbu), y + round(turned[1] * dbu),
                                   x + round(turned[2] * dbu), y + round(turned[3] * dbu)))

    # pairs closer than the rule
    # pin access: the gap lies, in plan view, within --pin-pitches routing pitches of a cell pin shape of either net
    places = []
    bin_size = 2000
    for layer, layer_shapes in shapes.items():
        index = defaultdict(list)
        for number, (rect, name, kind) in enumerate(layer_shapes):
            if name in clock_nets:
                for bx in range(rect[0] // bin_size, rect[2] // bin_size + 1):
                    for by in range(rect[1] // bin_size, rect[3] // bin_size + 1):
                        index[bx, by].append(number)
        reach = max((rules[rule][layer]['spacing'] for rule in clock_rules if layer in rules[rule]), default=0)
        if not reach:
            continue
        margin = round(args.pin_pitches * lef.routing[layer]['PITCH'] * dbu)
        pairs = defaultdict(list)
        for rect, name, kind in layer_shapes:
            if name not in eco_nets:
                continue
            near = set()
            for bx in range((rect[0] - reach) // bin_size, (rect[2] + reach) // bin_size + 1):
                for by in range((rect[1] - reach) // bin_size, (rect[3] + reach) // bin_size + 1):
                    near.update(index.get((bx, by), ()))
            for number in near:
                other, clock, clock_kind = layer_shapes[number]
                if clock == name:
                    continue
                if layer not in rules[clock_nets[clock]]:
                    continue
                required = rules[clock_nets[clock]][layer]['spacing']
                spacing = distance(rect, other)
                if spacing < required:
                    pairs[name, clock].append((gap_box(rect, other), spacing, required, clock_kind))
        for (name, clock), found_pairs in pairs.items():
            groups = []
            for pair in found_pairs:
                joined = [group for group in groups if any(overlaps(pair[0], other[0]) for other in group)]
                merged = [pair] + [item for group in joined for item in group]
                groups = [group for group in groups if group not in joined] + [merged]
            for group in groups:
                boxes = [item[0] for item in group]
                box = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                       max(b[2] for b in boxes), max(b[3] for b in boxes))
                closest = min(group, key=lambda item: item[1])
                at_pin = any(overlaps(box, pin, margin) for pin in pins[name] + pins[clock])
                to_pin = min((distance(box, pin) for pin in pins[name] + pins[clock]), default=math.inf)
                places.append({
                    'layer': layer, 'x': (box[0] + box[2]) / 2 / dbu, 'y': (box[1] + box[3]) / 2 / dbu,
                    'spacing': closest[1] / dbu, 'required': closest[2] / dbu, 'kind': closest[3],
                    'eco_net': name, 'clock_net': clock, 'pin': at_pin, 'to_pin': to_pin / dbu,
                })

    eco_routed = len(eco_nets) - len(unrouted)
    summary = (f'clock spacing: {path}\n'
               f'{len(eco_nets)} nets routed again by the ECO ({eco_routed} with wires), '
               f'{len(clock_nets)} nets with a clock-tree rule ({len(clock_rules)} rules), '
               f'{len(eco_nets & set(clock_nets))} in both')
    return places, summary


if __name__ == '__main__':
    main()
