#!/usr/bin/env python3
# ======================================================================
# spare_place.py    free sites and tie routes of the spare groups
# ======================================================================
"""Finds each planned group a row and window near its grid point where
the fillers leave room and one M2 track is free over the whole group,
and writes the cell places and tie routes for the spare stage."""

import argparse
import bisect
import hashlib
import json
import os
import pickle
import re
import sys


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------
def read_lef(paths):
    """Cell sizes, the M1 shapes of each pin, the M2 shapes of each cell
    by pin (None for obstructions), and the tech vias."""
    sizes, pins, vias, directions = {}, {}, {}, {}
    global cell_m2
    cell_m2 = {}
    for path in paths:
        macro = pin = via = layer = None
        obstruction = False
        for line in open(path):
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                pins[macro] = {}
                cell_m2[macro] = []
            elif words[0] == 'OBS' and macro:
                obstruction = True
            elif words[0] == 'VIA' and len(words) >= 2 and macro is None:
                via = words[1]
                vias[via] = {}
            elif words[0] == 'SIZE' and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN' and macro:
                pin = words[1]
                pins[macro][pin] = []
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT':
                rect = tuple(float(value) for value in words[1:5])
                if via is not None:
                    vias[via].setdefault(layer, []).append(rect)
                elif macro and pin and layer == 'M1':
                    pins[macro][pin].append(rect)
                elif macro and (pin or obstruction) and layer == 'M2':
                    cell_m2[macro].append((pin, rect))
            elif words[0] == 'END' and len(words) == 1:
                obstruction = False
            elif words[0] == 'END' and len(words) >= 2:
                if words[1] == macro:
                    macro = None
                elif words[1] == pin:
                    pin = None
                elif words[1] == via:
                    via = None
    return sizes, pins, vias, directions


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------
def read_def(path, tech_vias, layer_name='M2'):
    """Rows, components, M2 tracks, every M2 shape of the routing, and
    the M1 shapes of the regular nets."""
    units = 1000
    rows, components, tracks = [], [], []
    shapes = []
    m1_shapes = []
    vias = {name: [tuple(round(v * units) for v in rect) for rect in layers.get(layer_name, [])]
            for name, layers in tech_vias.items()}
    m1_vias = {name: [tuple(round(v * units) for v in rect) for rect in layers.get('M1', [])]
               for name, layers in tech_vias.items()}
    section = None
    statement = []
    comp = re.compile(r'-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith('UNITS DISTANCE MICRONS'):
                units = int(stripped.split()[3])
            elif stripped.startswith('ROW '):
                words = stripped.split()
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11]), words[5]))
            elif stripped.startswith('TRACKS Y') and stripped.endswith('LAYER %s ;' % layer_name):
                words = stripped.split()
                tracks.append((int(words[2]), int(words[4]), int(words[6])))
            elif stripped.startswith('VIAS '):
                section = 'VIAS'
            elif stripped.startswith('COMPONENTS '):
                section = 'COMPONENTS'
            elif stripped.startswith('SPECIALNETS '):
                section = 'SPECIALNETS'
            elif stripped.startswith('NETS '):
                section = 'NETS'
            continue
        if stripped.startswith('END ' + section):
            section = None
            continue
        statement.append(stripped)
        if not stripped.endswith(';'):
            continue
        text = ' '.join(statement)
        statement = []
        if section == 'COMPONENTS':
            match = comp.search(text)
            if match:
                components.append((match.group(1), match.group(2), match.group(3),
                                   int(match.group(4)), int(match.group(5)), match.group(6)))
        elif section == 'VIAS':
            name = text.split()[1]
            vias[name] = generated_via(text, layer_name)
            m1_vias[name] = generated_via(text, 'M1')
        else:
            net = text.split()[1]
            special = section == 'SPECIALNETS'
            shapes.extend(rect + (net,) for rect in route_shapes(text, vias, layer_name, special))
            if not special:
                m1_shapes.extend(rect + (net,) for rect in route_shapes(text, m1_vias, 'M1', special))
    return units, rows, components, tracks, shapes, m1_shapes


def generated_via(text, layer_name):
    rects = []
    for layer, x1, y1, x2, y2 in re.findall(r'\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text):
        if layer == layer_name:
            rects.append((int(x1), int(y1), int(x2), int(y2)))
    match = re.search(r'\+ CUTSIZE (\d+) (\d+).*?\+ LAYERS (\S+) (\S+) (\S+).*?\+ CUTSPACING (\d+) (\d+)'
                      r'.*?\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)', text)
    if match:
        cut_x, cut_y = int(match.group(1)), int(match.group(2))
        bottom, top = match.group(3), match.group(5)
        space_x, space_y = int(match.group(6)), int(match.group(7))
        enclosure = [int(match.group(i)) for i in range(8, 12)]
        rowcol = re.search(r'\+ ROWCOL (\d+) (\d+)', text)
        rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        width = cols * cut_x + (cols - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        for layer, ex, ey in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
            if layer == layer_name:
                rects.append((-width // 2 - ex, -height // 2 - ey, width // 2 + ex, height // 2 + ey))
    return rects


def route_shapes(text, vias, layer_name, special):
    """M2 rectangles of one net's wiring: wire segments, vias and patches."""
    shapes = []
    for part in re.split(r'\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b', text)[1:]:
        tokens = re.findall(r'\([^)]*\)|[^\s()]+', part)
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        width = 18
        if special and index < len(tokens) and tokens[index].isdigit():
            width = int(tokens[index])
            index += 1
        points = []
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token.startswith('('):
                values = token.strip('()').split()
                if not values:
                    continue
                x = points[-1][0] if values[0] == '*' else int(values[0])
                y = points[-1][1] if values[1] == '*' else int(values[1])
                points.append((x, y))
            elif token == 'RECT':
                values = [int(v) for v in tokens[index].strip('()').split()]
                index += 1
                if layer == layer_name and points:
                    x, y = points[-1]
                    shapes.append((x + values[0], y + values[1], x + values[2], y + values[3]))
            elif token in ('MASK', 'STYLE', 'TAPERRULE', 'SHAPE'):
                index += 1
            elif token in ('TAPER', 'VIRTUAL', ';', '+'):
                continue
            elif token in vias and points:
                x, y = points[-1]
                for rect in vias[token]:
                    shapes.append((x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
        if layer == layer_name:
            half = width // 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                extension = 0 if special else half
                shapes.append((min(x1, x2) - extension, min(y1, y2) - half,
                               max(x1, x2) + extension, max(y1, y2) + half))
            if len(points) == 1 and not special:
                x, y = points[0]
                shapes.append((x - half, y - half, x + half, y + half))
    return shapes


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------
def pin_rects(pins, sizes, master, pin, orient, x, y, units):
    """A pin's M1 rectangles in DEF units for the N and FS orientations."""
    height = sizes[master][1]
    rects = []
    for x1, y1, x2, y2 in pins[master][pin]:
        if orient == 'FS':
            y1, y2 = height - y2, height - y1
        rects.append((x + round(x1 * units), y + round(y1 * units), x + round(x2 * units), y + round(y2 * units)))
    return rects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--search', type=float, default=6.0, help='um above and below the grid point')
    parser.add_argument('--tries', type=int, default=40, help='rows tried a group')
    parser.add_argument('--span', type=float, default=16.0, help='widest group in um')
    parser.add_argument('--track-slack', type=float, default=1.5, help='um given up for a free track')
    parser.add_argument('--avoid', help='file of boxes to keep the groups out of, x1 y1 x2 y2 in DEF units')
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    sizes, pins, tech_vias, directions = read_lef(args.lef)

    # The start DEF is read once a build; later rounds take its contents
    # from a cache beside the output, kept by the digest of the DEF
    digest = hashlib.md5(open(args.def_file, 'rb').read()).hexdigest()
    cache = os.path.join(os.path.dirname(os.path.abspath(args.out)), 'start_def.pickle')
    contents = None
    if os.path.exists(cache):
        with open(cache, 'rb') as channel:
            stored = pickle.load(channel)
        if stored[0] == digest:
            contents = stored[1]
    if contents is None:
        contents = read_def(args.def_file, tech_vias)
        with open(cache, 'wb') as channel:
            pickle.dump((digest, contents), channel)
    units, rows, components, tracks, shapes, m1_shapes = contents
    site = rows[0][3]
    row_height = round(sizes[plan['cells'][0][1]][1] * units)

    # Occupied sites of each row, fillers left out
    row_at = {}
    row_start = {}
    for x, y, count, step, orient in rows:
        row_at.setdefault(y, []).append((x, x + count * step, orient))
        row_start[y] = min(row_start.get(y, x), x)
    busy = {y: [] for y in row_at}
    keep_out = []
    fillers = 0
    for name, master, status, x, y, orient in components:
        if master.startswith('FILLER'):
            fillers += 1
            continue
        if master not in sizes:
            continue
        width, height = sizes[master]
        x2 = x + round(width * units)
        for level in range(y, y + round(height * units), row_height):
            if level in busy:
                busy[level].append((x, x2))
        if re.match(r'clock_(tap|branch|centre|root|trunk)', name):
            keep_out.append((x - 1000, y - row_height, x2 + 1000, y + 2 * row_height))
    for level in busy:
        busy[level].sort()

    # Boxes where an earlier round's tie route broke a rule
    avoided = 0
    if args.avoid:
        for line in open(args.avoid):
            if line.strip():
                keep_out.append(tuple(int(value) for value in line.split()))
                avoided += 1

    # M2 shapes by track
    track_levels = sorted(set(start + step * i for start, count, step in tracks for i in range(count)))
    blocked = {}
    for x1, y1, x2, y2, net in shapes:
        first = bisect.bisect_left(track_levels, y1 - 27 + 1)
        for level in track_levels[first:]:
            if level - 27 >= y2:
                break
            blocked.setdefault(level, []).append((x1, x2, net))
    for level in blocked:
        blocked[level].sort()

    def track_nets(level, x1, x2, margin=45):
        nets = set()
        for low, high, net in blocked.get(level, []):
            if low > x2 + margin:
                break
            if high >= x1 - margin:
                nets.add(net)
        return nets

    def ends_beside(level, x1, x2, margin=45):
        """A wire on a neighbouring track that ends beside the span: its
        line end would meet the end-of-line and corner rules."""
        for track in (level - 36, level + 36):
            for low, high, net in blocked.get(track, []):
                if low > x2 + margin:
                    break
                if x1 - margin < low < x2 + margin or x1 - margin < high < x2 + margin:
                    return True
        return False

    # Tracks next to a tie wire see it as a quiet neighbour, whose
    # coupling slows their own nets, so a track with free neighbours wins.
    track_step = 36

    # Keep-out boxes by the rows they cover
    keep_by_row = {}
    for box in keep_out:
        for level in row_at:
            if box[1] < level + row_height and level < box[3]:
                keep_by_row.setdefault(level, []).append(box)

    def free_windows(level):
        windows = []
        for start, end, orient in row_at[level]:
            cursor = start
            for low, high in busy[level]:
                if high <= cursor or low >= end:
                    continue
                if low > cursor:
                    windows.append((cursor, low, orient))
                cursor = max(cursor, high)
            if cursor < end:
                windows.append((cursor, end, orient))
        return windows

    cells = plan['cells']
    widths = [round(sizes[master][0] * units) for _, master in cells]
    results = []
    failed = []
    cell_width = dict((kind, width) for (kind, _), width in zip(cells, widths))

    def pack(gx, gy, reach, span_limit, row_count):
        """One packing a run of row_count rows: cells into the free
        windows nearest the grid point, the tie cell first and then the
        widest."""
        found = []
        levels = sorted(row_at)
        for first in range(len(levels) - row_count + 1):
            run = levels[first:first + row_count]
            if run[-1] - run[0] != (row_count - 1) * row_height:
                continue
            dy = abs((run[0] + run[-1] + row_height) // 2 - gy)
            if dy > reach:
                continue
            windows = []
            for level in run:
                for start, end, orient in free_windows(level):
                    pieces = [(max(start, gx - reach), min(end, gx + reach))]
                    for k in keep_by_row.get(level, []):
                        pieces = [part for low, high in pieces
                                  for part in ((low, min(high, k[0])), (max(low, k[2]), high))
                                  if part[1] > part[0]] if any(k[0] < high and low < k[2] for low, high in pieces) \
                            else pieces
                    for low, high in pieces:
                        low = ((low - row_start[level] + site - 1) // site) * site + row_start[level]
                        if high - low >= min(widths):
                            windows.append([abs((low + high) // 2 - gx), low, high, orient, level])
            windows.sort()
            # Each cell takes the nearest position, site by site, where it
            # touches no wire of another net
            places = []
            for (kind, master), width in sorted(zip(cells, widths), key=lambda c: (c[0][0] != 'tielo', -c[1])):
                spot = None
                for window in sorted(windows, key=lambda w: min(abs(w[1] - gx), abs(w[2] - gx))):
                    start, end, orient, level = window[1], window[2], window[3], window[4]
                    if end - start < width:
                        continue
                    if start + width // 2 >= gx:
                        positions = range(start, end - width + 1, site)
                    else:
                        positions = range(start + ((end - width - start) // site) * site, start - 1, -site)
                    for count, x in enumerate(positions):
                        if count > 60:
                            break
                        if cell_clear(kind, master, x, level, orient):
                            spot = (window, x)
                            break
                    if spot:
                        break
                if not spot:
                    places = None
                    break
                window, x = spot
                places.append((kind, master, x, window[4], window[3]))
                windows.remove(window)
                if x - window[1] >= min(widths):
                    windows.append([0, window[1], x, window[3], window[4]])
                if window[2] - (x + width) >= min(widths):
                    windows.append([0, x + width, window[2], window[3], window[4]])
            if not places:
                continue
            low = min(p[2] for p in places)
            high = max(p[2] + cell_width[p[0]] for p in places)
            if high - low > span_limit:
                continue
            dx = abs((low + high) // 2 - gx)
            found.append((dx + dy + (high - low) // 4, run[0], places, high - low))
        return found

    # Regular M1 wiring by row, to keep the spares off it
    m1_by_row = {}
    for x1, y1, x2, y2, net in m1_shapes:
        level = (y1 + y2) // 2 // row_height * row_height
        for near in (level - row_height, level, level + row_height):
            m1_by_row.setdefault(near, []).append((x1, y1, x2, y2))

    def oriented(rect, orient, x, y):
        x1, y1, x2, y2 = rect
        if orient == 'FS':
            y1, y2 = 0.27 - y2, 0.27 - y1
        return (x + round(x1 * units), y + round(y1 * units), x + round(x2 * units), y + round(y2 * units))

    def cell_clear(kind, master, x, y, orient):
        """The cell touches no wire of another net: M2 of the flops and
        XOR gates, and M1 anywhere in the cell."""
        box = (x + 1, y + 1, x + cell_width[kind] - 1, y + row_height - 1)
        for m1 in m1_by_row.get(y, []):
            if m1[0] < box[2] and box[0] < m1[2] and m1[1] < box[3] and box[1] < m1[3]:
                return False
        for pin, rect in cell_m2[master]:
            x1, y1, x2, y2 = oriented(rect, orient, x, y)
            for level in track_levels[bisect.bisect_left(track_levels, y1 - 27 + 1):]:
                if level - 27 >= y2:
                    break
                if track_nets(level, x1, x2) or ends_beside(level, x1, x2):
                    return False
        return True

    def clear(places):
        return all(cell_clear(kind, master, x, y, orient) for kind, master, x, y, orient in places)

    def straight(places):
        """A tie wire on one M2 track of the row, with a via on every
        input pin and on the tie cell's output, clear of other nets and of
        the group's own shapes that are not tie pins."""
        level = places[0][3]
        best = None
        for track in track_levels:
            if not (level + 30 <= track <= level + row_height - 30):
                continue
            vias = []
            own = []
            for kind, master, x, y, orient in places:
                wanted = 'OUTPUT' if master.startswith('TIELO') else 'INPUT'
                for pin, rect in cell_m2[master]:
                    if pin is None or directions.get((master, pin)) != wanted:
                        own.append(oriented(rect, orient, x, y))
                for pin in sorted(pins[master]):
                    if directions.get((master, pin)) != wanted:
                        continue
                    spots = [r for r in pin_rects(pins, sizes, master, pin, orient, x, y, units)
                             if r[1] <= track - 11 and r[3] >= track + 11 and r[2] - r[0] >= 18]
                    if not spots:
                        vias = None
                        break
                    vias.append((kind, pin, (spots[0][0] + spots[0][2]) // 2, track))
                if vias is None:
                    break
            if not vias:
                continue
            low = min(v[2] for v in vias) - 14
            high = max(v[2] for v in vias) + 14
            if track_nets(track, low, high) or ends_beside(track, low, high):
                continue
            if any(r[1] < track + 27 and track - 27 < r[3] and r[0] < high + 45 and low - 45 < r[2] for r in own):
                continue
            neighbours = track_nets(track - track_step, low, high, 0) | track_nets(track + track_step, low, high, 0)
            option = (len(neighbours), track, vias, sorted(neighbours))
            if best is None or option[:2] < best[:2]:
                best = option
        return best

    routed_groups = 0
    for group in plan['groups']:
        gx = round(group['x'] * units)
        gy = round(group['y'] * units)
        chosen = None
        # Each search box is tried with one straight tie wire in one row
        # first, then with the router's tie route over up to four rows;
        # a wider box only where both find no room.
        for reach in (args.search, 1.6 * args.search, 2.4 * args.search):
            single = pack(gx, gy, round(reach * units), round(args.span * units), 1)
            for distance, level, places, span in sorted(single, key=lambda c: c[0])[:args.tries]:
                if not clear(places):
                    continue
                wire = straight(places)
                if wire:
                    chosen = (places, wire)
                    break
            if chosen:
                break
            for row_count, span_limit in ((1, args.span), (2, 0.6 * args.span), (3, 0.6 * args.span),
                                          (4, 0.6 * args.span)):
                candidates = single if row_count == 1 else \
                    pack(gx, gy, round(reach * units), round(span_limit * units), row_count)
                for distance, level, places, span in sorted(candidates, key=lambda c: c[0])[:args.tries]:
                    if clear(places):
                        chosen = (places, None)
                        break
                if chosen:
                    break
            if chosen:
                break
        if not chosen:
            failed.append(group['name'])
            continue
        places, wire = chosen
        track, vias, neighbours = (wire[1], wire[2], wire[3]) if wire else (None, [], [])
        routed_groups += wire is None
        for kind, master, x, y, orient in places:
            busy[y].append((x, x + cell_width[kind]))
            busy[y].sort()
        left = min(p[2] for p in places)
        group_width = max(p[2] + cell_width[p[0]] for p in places) - left
        rows_used = sorted(set(p[3] for p in places))
        centre = [(left + group_width / 2) / units, (rows_used[0] + rows_used[-1] + row_height) / 2 / units]
        results.append({'group': group['name'], 'strip': group['strip'], 'left': left,
                        'rows': len(rows_used), 'span_um': group_width / units, 'track': track,
                        'distance_um': abs(centre[0] - gx / units) + abs(centre[1] - gy / units),
                        'neighbours': neighbours, 'centre': centre,
                        'cells': [[group['name'] + '_' + kind, master, x, y, o] for kind, master, x, y, o in places],
                        'vias': [[group['name'] + '_' + kind, pin, x, y] for kind, pin, x, y in vias]})

    # Registers against the placed groups
    far = 0.0
    for name, master, status, x, y, orient in components:
        if not re.match(r'^(SDF|DFF|DHL|DLL)', master):
            continue
        rx = x / units + sizes[master][0] / 2
        ry = y / units + row_height / units / 2
        near = min(abs(rx - r['centre'][0]) + abs(ry - r['centre'][1]) for r in results)
        far = max(far, near)
    print('spare_place: every register within %.2f um of a group centre' % far)

    json.dump({'generated_by': 'flow/spare_place.py', 'groups': results, 'failed': failed},
              open(args.out, 'w'), indent=1)
    # The same places one line each, for the stage script
    with open(args.out.rsplit('.', 1)[0] + '.txt', 'w') as out:
        for result in results:
            out.write('group %s\n' % result['group'])
            for name, master, x, y, orient in result['cells']:
                out.write('cell %s %s %d %d %s\n' % (name, master, x, y, orient))
            if result['track'] is not None:
                vias = result['vias']
                out.write('wire %d %d %d\n' % (min(v[2] for v in vias), max(v[2] for v in vias), result['track']))
                for name, pin, x, y in vias:
                    out.write('via %s %s %d %d\n' % (name, pin, x, y))
    with open(args.out.rsplit('.', 1)[0] + '_routed.txt', 'w') as out:
        for result in results:
            if result['track'] is None:
                out.write('%s_tie\n' % result['group'])
    shift = max((r['distance_um'] for r in results), default=0)
    print('spare_place: %d fillers left out, %d M2 shapes read, %d keep-out boxes, %d of them from the timing and earlier rounds' % (
        fillers, len(shapes), len(keep_out), avoided))
    print('spare_place: %d of %d groups placed, farthest %.2f um from its grid point' % (
        len(results), len(plan['groups']), shift))
    print('spare_place: %d groups with a straight tie wire on M2, %d of them beside a routed neighbour, %d left to the router' % (
        sum(1 for r in results if r['track'] is not None), sum(1 for r in results if r['neighbours']), routed_groups))
    for name in failed:
        print('spare_place: no free sites for %s' % name)
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
