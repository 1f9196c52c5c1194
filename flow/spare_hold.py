#!/usr/bin/env python3
# ======================================================================
# spare_hold.py    held nets as special wiring, tie routes out
# ======================================================================
"""hold: copies a routed DEF with every regular net except the named ones
turned into special wiring, so that the router sees its shapes as fixed
and routes the named nets alone.
take: writes the routes of the named nets in a routed copy as a Tcl
script that draws them into the spare stage's database.
beside: lists the groups whose tie wires run beside or across a net of a
path that lost slack, as boxes that the next round keeps clear.
boxes: writes a box around the wires of each named net.
access: writes a box around each group with a pin that the router could
not reach.
markers: writes a box around each group whose tie net has a router
marker, and around each marker that names no tie net."""

import argparse
import json
import os
import re
import sys


def layer_widths(tech_lef):
    widths, layer = {}, None
    for line in open(tech_lef):
        words = line.replace(';', ' ').split()
        if len(words) >= 2 and words[0] == 'LAYER':
            layer = words[1]
        elif len(words) >= 2 and words[0] == 'WIDTH' and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif len(words) >= 2 and words[0] == 'END' and words[1] == layer:
            layer = None
    return widths


def rule_widths(text):
    """Widths of the non-default rules in a DEF, by rule and layer."""
    rules = {}
    section = re.search(r'^NONDEFAULTRULES.*?^END NONDEFAULTRULES', text, re.S | re.M)
    if section:
        for rule, body in re.findall(r'-\s+(\S+)(.*?);', section.group(0), re.S):
            for layer, width in re.findall(r'\+ LAYER (\S+) WIDTH (\d+)', body):
                rules.setdefault(rule, {})[layer] = int(width)
    return rules


def split_statements(body):
    statements, current = [], []
    for line in body.splitlines(keepends=True):
        current.append(line)
        if line.rstrip().endswith(';'):
            statements.append(''.join(current))
            current = []
    return statements


def paths(routing):
    """Each path of a net's routing as (layer, tokens)."""
    result = []
    for part in re.split(r'\+ (?:ROUTED|FIXED|COVER)\s|\bNEW\s', routing)[1:]:
        tokens = re.findall(r'\([^)]*\)|[^\s()]+', part)
        if tokens:
            result.append((tokens[0], tokens[1:]))
    return result


def special_wiring(routing, widths, rule):
    out = []
    patches = []
    for layer, tokens in paths(routing):
        width = rule.get(layer, widths.get(layer, 18))
        pieces, rects = [], []
        last = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token.startswith('('):
                values = token.strip('()').split()
                x = last[0] if values[0] == '*' else int(values[0])
                y = last[1] if values[1] == '*' else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                last = (x, y)
                pieces.append('( %d %d %d )' % (x, y, extension))
            elif token == 'RECT':
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index].strip('()').split())
                index += 1
                rects.append('+ RECT %s ( %d %d ) ( %d %d )' % (
                    layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            elif token in ('MASK', 'STYLE', 'TAPERRULE'):
                index += 1
            elif token == 'TAPER':
                width = widths.get(layer, 18)
            elif token in ('+', ';'):
                continue
            elif token == 'VIRTUAL':
                sys.exit('spare_hold: virtual points are not handled')
            else:
                pieces.append(token)
        points = sum(1 for piece in pieces if piece.startswith('('))
        if points > 1 or points == 1 and len(pieces) > 1:
            out.append(('%s %d ' % (layer, width)) + ' '.join(pieces))
        patches.extend(rects)
    return out + patches


def keep_names(args):
    return set(line.strip() for line in open(args.keep) if line.strip())


def hold(args):
    text = open(args.input).read()
    widths = layer_widths(args.tech_lef)
    rules = rule_widths(text)
    keep = keep_names(args)
    nets_match = re.search(r'^NETS (\d+) ;\n(.*?)^END NETS\n', text, re.S | re.M)
    special_match = re.search(r'^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n', text, re.S | re.M)
    if not nets_match or not special_match:
        sys.exit('spare_hold: no NETS or SPECIALNETS in ' + args.input)
    kept, held = [], []
    for statement in split_statements(nets_match.group(2)):
        name = statement.split()[1]
        if name in keep:
            kept.append(statement)
            continue
        head = re.split(r'\+ (?:ROUTED|FIXED|COVER)\s', statement, maxsplit=1)[0]
        routing = statement[len(head):]
        rule_name = re.search(r'\+ NONDEFAULTRULE (\S+)', head)
        rule = rules.get(rule_name.group(1), {}) if rule_name else {}
        head = re.sub(r'\+ NONDEFAULTRULE \S+', '', head).rstrip().rstrip(';').rstrip()
        wiring = special_wiring(routing, widths, rule)
        lines = [head]
        first = True
        for piece in wiring:
            if piece.startswith('+ RECT'):
                lines.append('  ' + piece)
            elif first:
                lines.append('  + ROUTED ' + piece)
                first = False
            else:
                lines.append('    NEW ' + piece)
        held.append('\n'.join(lines) + ' ;\n')
    nets = 'NETS %d ;\n%sEND NETS\n' % (len(kept), ''.join(kept))
    special = 'SPECIALNETS %d ;\n%s%sEND SPECIALNETS\n' % (
        int(special_match.group(1)) + len(held), special_match.group(2), ''.join(held))
    text = text[:special_match.start()] + special + text[special_match.end():]
    nets_match = re.search(r'^NETS (\d+) ;\n(.*?)^END NETS\n', text, re.S | re.M)
    text = text[:nets_match.start()] + nets + text[nets_match.end():]
    open(args.output, 'w').write(text)
    print('spare_hold: %d nets held as special wiring, %d left to route' % (len(held), len(kept)))


def take(args):
    text = open(args.input).read()
    keep = keep_names(args)
    nets_match = re.search(r'^NETS (\d+) ;\n(.*?)^END NETS\n', text, re.S | re.M)
    if not nets_match:
        sys.exit('spare_hold: no NETS in ' + args.input)
    lines = ['# Tie routes from the router, written by flow/spare_hold.py',
             'set spare_encoder [odb::dbWireEncoder]',
             'set spare_tech [[ord::get_db] getTech]']
    count = 0
    for statement in split_statements(nets_match.group(2)):
        name = statement.split()[1]
        if name not in keep:
            continue
        routes = paths(statement)
        if not routes:
            sys.exit('spare_hold: %s has no route' % name)
        count += 1
        lines.append('set spare_net [[ord::get_db_block] findNet {%s}]' % name)
        lines.append('if {[$spare_net getWire] ne "NULL"} { odb::dbWire_destroy [$spare_net getWire] }')
        lines.append('$spare_encoder begin [odb::dbWire_create $spare_net]')
        for layer, tokens in routes:
            lines.append('$spare_encoder newPath [$spare_tech findLayer %s] ROUTED' % layer)
            last = None
            index = 0
            while index < len(tokens):
                token = tokens[index]
                index += 1
                if token.startswith('('):
                    values = token.strip('()').split()
                    x = last[0] if values[0] == '*' else int(values[0])
                    y = last[1] if values[1] == '*' else int(values[1])
                    last = (x, y)
                    if len(values) > 2:
                        lines.append('$spare_encoder addPoint %d %d %s' % (x, y, values[2]))
                    else:
                        lines.append('$spare_encoder addPoint %d %d' % (x, y))
                elif token == 'RECT':
                    dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index].strip('()').split())
                    index += 1
                    lines.append('$spare_encoder addRect %d %d %d %d' % (dx1, dy1, dx2, dy2))
                elif token in ('MASK', 'STYLE', 'TAPERRULE'):
                    index += 1
                elif token in (';', '+', 'TAPER'):
                    continue
                else:
                    lines.append('$spare_encoder addTechVia [$spare_tech findVia %s]' % token)
        lines.append('$spare_encoder end')
    open(args.output, 'w').write('\n'.join(lines) + '\n')
    print('spare_hold: routes of %d nets written' % count)


def layer_shapes(text, tech_lef, names, layers=('M1', 'M2', 'M3', 'M4')):
    """Shapes of the named nets of a DEF on the lower layers, as (layer,
    rectangle, net)."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import spare_place
    _, _, tech_vias, _ = spare_place.read_lef([tech_lef])
    vias = dict((layer, {name: [tuple(round(v * 1000) for v in rect) for rect in rects.get(layer, [])]
                         for name, rects in tech_vias.items()}) for layer in layers)
    section = re.search(r'^VIAS \d+ ;\n(.*?)^END VIAS', text, re.S | re.M)
    if section:
        for statement in section.group(1).split(';'):
            if statement.strip().startswith('-'):
                for layer in layers:
                    vias[layer][statement.split()[1]] = spare_place.generated_via(statement, layer)
    nets_match = re.search(r'^NETS \d+ ;\n(.*?)^END NETS\n', text, re.S | re.M)
    shapes = []
    for statement in split_statements(nets_match.group(1)):
        name = statement.split()[1]
        if not names(name):
            continue
        for layer in layers:
            for rect in spare_place.route_shapes(statement, vias[layer], layer, False):
                shapes.append((layer, rect, name))
    return shapes


def group_boxes(path, margin=2000):
    """A box around each group of a places file, the given margin beyond
    its cells, by group name."""
    boxes = {}
    for group in json.load(open(path))['groups']:
        xs = [cell[2] for cell in group['cells']]
        ys = [cell[3] for cell in group['cells']]
        boxes[group['group']] = (min(xs) - margin, min(ys) - margin, max(xs) + 1350 + margin, max(ys) + 270 + margin)
    return boxes


def cell_groups(path):
    return dict((cell[0], group['group']) for group in json.load(open(path))['groups'] for cell in group['cells'])


def beside(args):
    """Groups whose tie wires run within 0.1 um of a wire of a net on a
    path that lost slack on the same layer, or cross it on the layer
    above or below, or failing that within 0.3 or 0.6 um. Each group is written as a box to keep the next
    round's cells out of, and the wires of those nets near it as boxes
    that its tie wire may not cross."""
    lost = set(line.strip() for line in open(args.lost) if line.strip())
    tie = re.compile(r'^spare_.*_tie$')
    text = open(args.input).read()
    tie_shapes = layer_shapes(text, args.tech_lef, lambda name: tie.match(name))
    lost_shapes = layer_shapes(text, args.tech_lef, lambda name: name in lost)

    # A loss that no tie wire within 0.1 um explains is looked for
    # further out, since the extraction couples wires a few tracks apart
    coupled = {}
    for side in (100, 300, 600):
        for layer, (x1, y1, x2, y2), name in tie_shapes:
            for other_layer, (u1, v1, u2, v2), other in lost_shapes:
                step = abs(int(layer[1]) - int(other_layer[1]))
                reach = side if step == 0 else side - 100 if step == 1 else None
                if reach is not None and u1 < x2 + reach and x1 - reach < u2 and v1 < y2 + reach and y1 - reach < v2:
                    coupled.setdefault(name, set()).add(other)
        if coupled or not lost:
            break
    if lost and not coupled:
        sys.exit('spare_hold: %d nets on paths that lost slack, and no tie wire within 0.6 um of them' % len(lost))
    groups = group_boxes(args.places)
    count = 0
    wires = []
    with open(args.output, 'w') as out:
        for name, box in groups.items():
            if name + '_tie' not in coupled:
                continue
            out.write('%d %d %d %d\n' % box)
            count += 1
            print('spare_hold: %s runs beside %s' % (name, ' '.join(sorted(coupled[name + '_tie']))))
            near = (box[0] - 3000, box[1] - 3000, box[2] + 3000, box[3] + 3000)
            for layer, (x1, y1, x2, y2), other in lost_shapes:
                if other in coupled[name + '_tie'] and x1 < near[2] and near[0] < x2 and y1 < near[3] and near[1] < y2:
                    wires.append((x1 - 500, y1 - 500, x2 + 500, y2 + 500))
    with open(args.wires, 'w') as out:
        out.write(''.join('%d %d %d %d\n' % box for box in sorted(set(wires))))
    print('spare_hold: %d nets on paths that lost slack, %d groups beside them, %d of their wires kept clear' % (
        len(lost), count, len(set(wires))))


def boxes(args):
    """A box around each wire of the named nets on M1 to M4, 0.5 um
    beyond it, to keep the groups away from the most critical paths."""
    names = set(line.strip() for line in open(args.lost) if line.strip())
    text = open(args.input).read()
    count = 0
    with open(args.output, 'w') as out:
        for layer, (x1, y1, x2, y2), name in layer_shapes(text, args.tech_lef, lambda name: name in names):
            out.write('%d %d %d %d\n' % (x1 - 500, y1 - 500, x2 + 500, y2 + 500))
            count += 1
    print('spare_hold: %d boxes around the wires of %d critical nets' % (count, len(names)))


def shut_in(log):
    """Cells whose pins the router found no way into, or walled in, as
    its log names them."""
    text = open(log).read()
    names = set(re.findall(r'No access point for (\S+)/\S+', text))
    for line in re.findall(r'DRT-9911\].*?: (.*)$', text, re.M):
        names.update(pin.split('/')[0] for pin in re.split(r'[\s,]+', line) if '/' in pin)
    return names


def access(args):
    """Boxes around the groups of the cells with a pin that the router
    found no way into, for the next round to move clear of."""
    names = shut_in(args.input)
    groups = group_boxes(args.places)
    owners = cell_groups(args.places)
    moved = sorted(set(owners[name] for name in names if name in owners))
    with open(args.output, 'w') as out:
        for name in moved:
            out.write('%d %d %d %d\n' % groups[name])
    print('spare_hold: %d cells with a pin out of the router\'s reach, in %d groups: %s' % (
        len(names), len(moved), ' '.join(moved)))


def markers(args):
    """Boxes around the groups whose tie nets the router's markers name,
    or whose pins its log calls walled in, and 2 um around each marker
    that names no tie net."""
    groups = group_boxes(args.places)
    owners = cell_groups(args.places)
    moved = set(owners[name] for name in shut_in(args.log) if name in owners)
    loose = []
    text = open(args.input).read()
    for sources, x1, y1, x2, y2 in re.findall(
            r'srcs:(.*?)\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)', text):
        named = [net[:-len('_tie')] for net in re.findall(r'net:(spare_\S+_tie)', sources)]
        moved.update(name for name in named if name in groups)
        if not named:
            loose.append((round(float(x1) * 1000) - 2000, round(float(y1) * 1000) - 2000,
                          round(float(x2) * 1000) + 2000, round(float(y2) * 1000) + 2000))
    with open(args.output, 'w') as out:
        for name in sorted(moved):
            out.write('%d %d %d %d\n' % groups[name])
        for box in loose:
            out.write('%d %d %d %d\n' % box)
    print('spare_hold: %d router markers, %d groups to move: %s' % (
        len(re.findall(r'^violation type', text, re.M)), len(moved), ' '.join(sorted(moved))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('action', choices=['hold', 'take', 'beside', 'boxes', 'access', 'markers'])
    parser.add_argument('input')
    parser.add_argument('output')
    parser.add_argument('--keep', help='file of the nets that the router may route, one a line')
    parser.add_argument('--lost', help='file of the nets on paths that lost slack')
    parser.add_argument('--places', help='groups of flow/spare_place.py')
    parser.add_argument('--tech-lef')
    parser.add_argument('--wires', help='boxes around the wires that lost slack, for beside')
    parser.add_argument('--log', help='log of the router, for markers')
    args = parser.parse_args()
    if args.action == 'hold':
        hold(args)
    elif args.action == 'take':
        take(args)
    elif args.action == 'beside':
        beside(args)
    elif args.action == 'access':
        access(args)
    elif args.action == 'markers':
        markers(args)
    else:
        boxes(args)


if __name__ == '__main__':
    main()
