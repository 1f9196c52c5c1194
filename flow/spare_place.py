#!/usr/bin/env python3
# ======================================================================
# spare_place.py    free sites and tie routes of the spare groups
# ======================================================================
"""Finds each planned group a row and window near its grid point where
the fillers leave room, the registers it serves stay within the plan's
reach, and either one M2 track is free over the whole group or every tie
pin has a way in for the router. Writes the cell places and tie routes
for the spare stage."""

import argparse
import bisect
import hashlib
import json
import os
import pickle
import re
import sys

CACHE_FORMAT = 2
ROUTED_LAYERS = ('M2',)
REGISTER_MASTER = re.compile(r'^(SDF|DFF|DHL|DLL)')
CLOCK_CELL = re.compile(r'clock_(tap|branch|centre|root|trunk)')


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
def read_def(path, tech_vias, layers=ROUTED_LAYERS):
    """Rows, components, the tracks of each routed layer, every shape of
    the routing on those layers, and the M1 shapes of the regular nets."""
    units = 1000
    rows, components = [], []
    tracks = dict((layer, []) for layer in layers)
    shapes = dict((layer, []) for layer in layers)
    m1_shapes = []
    vias = dict((layer, {name: [tuple(round(v * units) for v in rect) for rect in rects.get(layer, [])]
                         for name, rects in tech_vias.items()}) for layer in layers + ('M1',))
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
            elif stripped.startswith('TRACKS '):
                words = stripped.split()
                if words[-2] in tracks:
                    tracks[words[-2]].append((words[1], int(words[2]), int(words[4]), int(words[6])))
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
            for layer in vias:
                vias[layer][name] = generated_via(text, layer)
        else:
            net = text.split()[1]
            special = section == 'SPECIALNETS'
            for layer in layers:
                shapes[layer].extend(rect + (net,) for rect in route_shapes(text, vias[layer], layer, special))
            if not special:
                m1_shapes.extend(rect + (net,) for rect in route_shapes(text, vias['M1'], 'M1', special))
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
    """Rectangles of one net's wiring on one layer: wire segments, vias
    and patches."""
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
                if x1 == x2:
                    shapes.append((x1 - half, min(y1, y2) - extension, x1 + half, max(y1, y2) + extension))
                else:
                    shapes.append((min(x1, x2) - extension, min(y1, y2) - half,
                                   max(x1, x2) + extension, max(y1, y2) + half))
            if len(points) == 1 and not special:
                x, y = points[0]
                shapes.append((x - half, y - half, x + half, y + half))
    return shapes


def start_contents(def_file, tech_vias, out):
    """The start DEF is read once a build; later rounds take its contents
    from a cache beside the output, kept by the digest of the DEF."""
    digest = hashlib.md5(open(def_file, 'rb').read()).hexdigest()
    key = '%s %d' % (digest, CACHE_FORMAT)
    cache = os.path.join(os.path.dirname(os.path.abspath(out)), 'start_def.pickle')
    if os.path.exists(cache):
        with open(cache, 'rb') as channel:
            stored = pickle.load(channel)
        if stored[0] == key:
            return stored[1]
    contents = read_def(def_file, tech_vias)
    with open(cache, 'wb') as channel:
        pickle.dump((key, contents), channel)
    return contents


# ----------------------------------------------------------------------
# Shapes by track
# ----------------------------------------------------------------------
class Lanes:
    """The shapes of one horizontal routing layer by track, each as its
    span along the track. A shape belongs to every track whose wire it
    would come within half a pitch of."""

    def __init__(self, levels, shapes, reach=27):
        self.levels = levels
        self.reach = reach
        self.spans = {}
        count = len(levels)
        for x1, y1, x2, y2, net in shapes:
            index = bisect.bisect_left(levels, y1 - reach + 1)
            while index < count and levels[index] - reach < y2:
                self.spans.setdefault(levels[index], []).append((x1, x2, net))
                index += 1
        self.lows = {}
        self.longest = {}
        for level, spans in self.spans.items():
            spans.sort()
            self.lows[level] = [span[0] for span in spans]
            self.longest[level] = max(span[1] - span[0] for span in spans)

    def add(self, rect, net):
        x1, y1, x2, y2 = rect
        index = bisect.bisect_left(self.levels, y1 - self.reach + 1)
        while index < len(self.levels) and self.levels[index] - self.reach < y2:
            level = self.levels[index]
            lows = self.lows.setdefault(level, [])
            position = bisect.bisect_right(lows, x1)
            lows.insert(position, x1)
            self.spans.setdefault(level, []).insert(position, (x1, x2, net))
            self.longest[level] = max(self.longest.get(level, 0), x2 - x1)
            index += 1

    def near(self, level, low, high, margin):
        lows = self.lows.get(level)
        if not lows:
            return
        spans = self.spans[level]
        index = bisect.bisect_left(lows, low - margin - self.longest[level])
        while index < len(spans) and spans[index][0] <= high + margin:
            if spans[index][1] >= low - margin:
                yield spans[index]
            index += 1

    def nets(self, level, low, high, margin=45):
        """Nets with a shape on the track within margin of the span."""
        return set(span[2] for span in self.near(level, low, high, margin))

    def ends_beside(self, level, low, high, step, margin=45):
        """A wire on a neighbouring track that ends beside the span: its
        line end would meet the end-of-line and corner rules."""
        for track in (level - step, level + step):
            for start, end, _ in self.near(track, low, high, margin):
                if low - margin < start < high + margin or low - margin < end < high + margin:
                    return True
        return False


def track_levels(tracks, direction):
    return sorted(set(start + step * i for axis, start, count, step in tracks
                      if axis == direction for i in range(count)))


# ----------------------------------------------------------------------
# Free sites and wiring
# ----------------------------------------------------------------------
class Floor:
    """Rows, free sites and wiring of the start, with the groups placed
    so far."""

    def __init__(self, contents, lef, plan):
        self.sizes, self.pins, _, self.directions = lef
        self.units, rows, self.components, tracks, shapes, m1_shapes = contents
        self.site = rows[0][3]
        self.row_height = round(self.sizes[plan['cells'][0][1]][1] * self.units)
        self.cells = plan['cells']
        self.widths = dict((kind, round(self.sizes[master][0] * self.units)) for kind, master in self.cells)
        self.narrowest = min(self.widths.values())
        self.shape_counts = dict((layer, len(shapes[layer])) for layer in shapes)

        # Occupied sites of each row, fillers left out
        self.row_at = {}
        self.row_start = {}
        for x, y, count, step, orient in rows:
            self.row_at.setdefault(y, []).append((x, x + count * step, orient))
            self.row_start[y] = min(self.row_start.get(y, x), x)
        self.levels = sorted(self.row_at)
        self.busy = {y: [] for y in self.row_at}
        self.keep_out = []
        self.fillers = 0
        for name, master, status, x, y, orient in self.components:
            if master.startswith('FILLER'):
                self.fillers += 1
                continue
            if master not in self.sizes:
                continue
            width, height = self.sizes[master]
            x2 = x + round(width * self.units)
            for level in range(y, y + round(height * self.units), self.row_height):
                if level in self.busy:
                    self.busy[level].append((x, x2))
            if CLOCK_CELL.match(name):
                self.keep_out.append((x - 1000, y - self.row_height, x2 + 1000, y + 2 * self.row_height))
        for level in self.busy:
            self.busy[level].sort()

        # M2 shapes by track
        self.m2_levels = track_levels(tracks['M2'], 'Y')
        self.track_step = 36
        self.m2 = Lanes(self.m2_levels, shapes['M2'])

        # Regular M1 wiring by row, to keep the spares off it
        self.m1_by_row = {}
        for x1, y1, x2, y2, net in m1_shapes:
            level = (y1 + y2) // 2 // self.row_height * self.row_height
            for near in (level - self.row_height, level, level + self.row_height):
                self.m1_by_row.setdefault(near, []).append((x1, y1, x2, y2))
        self.m1_lows = {}
        self.m1_longest = {}
        for level, rects in self.m1_by_row.items():
            rects.sort()
            self.m1_lows[level] = [rect[0] for rect in rects]
            self.m1_longest[level] = max(rect[2] - rect[0] for rect in rects)
        self.clear_cache = {}
        self.window_cache = {}

    def avoid(self, boxes, wire_boxes):
        """Boxes that no spare cell may touch, and boxes that a group's
        span, where its tie wire runs, may not cross either."""
        self.keep_out.extend(boxes)
        self.cell_boxes = self.by_row(self.keep_out)
        self.wire_boxes = self.by_row(wire_boxes)

    def by_row(self, boxes):
        rows = {}
        for box in boxes:
            first = bisect.bisect_left(self.levels, box[1] - self.row_height + 1)
            for level in self.levels[first:]:
                if level >= box[3]:
                    break
                rows.setdefault(level, []).append(box)
        index = {}
        for level, row_boxes in rows.items():
            row_boxes.sort()
            index[level] = (row_boxes, [box[0] for box in row_boxes], max(box[2] - box[0] for box in row_boxes))
        return index

    @staticmethod
    def boxes_over(rows, level, low, high):
        """The boxes of a row that overlap a stretch of it."""
        if level not in rows:
            return []
        row_boxes, lows, widest = rows[level]
        index = bisect.bisect_left(lows, low - widest)
        found = []
        while index < len(row_boxes) and row_boxes[index][0] < high:
            if row_boxes[index][2] > low:
                found.append(row_boxes[index])
            index += 1
        return found

    def touches_box(self, places):
        return any(self.boxes_over(self.cell_boxes, y, x, x + self.widths[kind])
                   for kind, master, x, y, orient in places)

    def spans_wire_box(self, places):
        low = min(p[2] for p in places)
        high = max(p[2] + self.widths[p[0]] for p in places)
        return any(self.boxes_over(self.wire_boxes, y, low, high) for y in set(p[3] for p in places))

    def free_windows(self, level):
        if level not in self.window_cache:
            self.window_cache[level] = self.row_windows(level)
        return self.window_cache[level]

    def row_windows(self, level):
        windows = []
        for start, end, orient in self.row_at[level]:
            cursor = start
            for low, high in self.busy[level]:
                if high <= cursor or low >= end:
                    continue
                if low > cursor:
                    windows.append((cursor, low, orient))
                cursor = max(cursor, high)
            if cursor < end:
                windows.append((cursor, end, orient))
        return windows

    # ------------------------------------------------------------------
    # Cells
    # ------------------------------------------------------------------
    def oriented(self, rect, orient, x, y):
        units = self.units
        x1, y1, x2, y2 = rect
        if orient == 'FS':
            y1, y2 = self.row_height / units - y2, self.row_height / units - y1
        return (x + round(x1 * units), y + round(y1 * units), x + round(x2 * units), y + round(y2 * units))

    def pin_rects(self, master, pin, orient, x, y):
        return [self.oriented(rect, orient, x, y) for rect in self.pins[master][pin]]

    def tie_pins(self, master):
        wanted = 'OUTPUT' if master.startswith('TIELO') else 'INPUT'
        return [pin for pin in sorted(self.pins[master]) if self.directions.get((master, pin)) == wanted]

    def own_shapes(self, master, orient, x, y):
        """The cell's M2 shapes that are not tie pins."""
        tied = self.tie_pins(master)
        return [self.oriented(rect, orient, x, y) for pin, rect in cell_m2[master] if pin not in tied]

    def cell_clear(self, kind, master, x, y, orient):
        """The cell touches no wire of another net: M2 of the flops and
        XOR gates, and M1 anywhere in the cell."""
        key = (master, x, y, orient)
        if key not in self.clear_cache:
            self.clear_cache[key] = self.cell_free(kind, master, x, y, orient)
        return self.clear_cache[key]

    def cell_free(self, kind, master, x, y, orient):
        box = (x + 1, y + 1, x + self.widths[kind] - 1, y + self.row_height - 1)
        rects = self.m1_by_row.get(y, [])
        if rects:
            index = bisect.bisect_left(self.m1_lows[y], box[0] - self.m1_longest[y])
            while index < len(rects) and rects[index][0] < box[2]:
                m1 = rects[index]
                if box[0] < m1[2] and m1[1] < box[3] and box[1] < m1[3]:
                    return False
                index += 1
        for pin, rect in cell_m2[master]:
            x1, y1, x2, y2 = self.oriented(rect, orient, x, y)
            for level in self.m2_levels[bisect.bisect_left(self.m2_levels, y1 - 27 + 1):]:
                if level - 27 >= y2:
                    break
                if self.m2.nets(level, x1, x2) or self.m2.ends_beside(level, x1, x2, self.track_step):
                    return False
        return True

    def clear(self, places):
        return all(self.cell_clear(kind, master, x, y, orient) for kind, master, x, y, orient in places)

    # ------------------------------------------------------------------
    # Tie wires
    # ------------------------------------------------------------------
    def straight(self, places):
        """A tie wire on one M2 track of the row, with a via on every
        input pin and on the tie cell's output, clear of other nets and of
        the group's own shapes that are not tie pins."""
        level = places[0][3]
        best = None
        for track in self.m2_levels:
            if not (level + 30 <= track <= level + self.row_height - 30):
                continue
            vias = []
            own = []
            for kind, master, x, y, orient in places:
                own.extend(self.own_shapes(master, orient, x, y))
                for pin in self.tie_pins(master):
                    spots = [r for r in self.pin_rects(master, pin, orient, x, y)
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
            if self.m2.nets(track, low, high) or self.m2.ends_beside(track, low, high, self.track_step):
                continue
            if any(r[1] < track + 27 and track - 27 < r[3] and r[0] < high + 45 and low - 45 < r[2] for r in own):
                continue
            # Tracks next to a tie wire see it as a quiet neighbour, whose
            # coupling slows their own nets, so a track with free neighbours
            # wins
            neighbours = self.m2.nets(track - self.track_step, low, high, 0) | \
                self.m2.nets(track + self.track_step, low, high, 0)
            option = (len(neighbours), track, vias, sorted(neighbours))
            if best is None or option[:2] < best[:2]:
                best = option
        return best

    # ------------------------------------------------------------------
    # Pin access for the router
    # ------------------------------------------------------------------
    # The router holds every other net, so a tie pin with no free spot
    # for a V1 stops the route (DRT-0073) or walls the pin in. A spot is
    # an M2 track over one of the pin's M1 shapes with room for the V1's
    # enclosure, and no other shape on that track within the M2
    # end-to-end spacing of the via's pad. A pin with M2 shapes of its
    # own is reached on them, and they are already clear of other nets.
    end_to_end = 31

    def pin_access(self, master, pin, orient, x, y, own):
        if any(own_pin == pin for own_pin, rect in cell_m2[master]):
            return True
        for rect in self.pin_rects(master, pin, orient, x, y):
            if rect[2] - rect[0] < 18:
                continue
            centre = (rect[0] + rect[2]) // 2
            low, high = centre - 14, centre + 14
            for track in self.m2_levels[bisect.bisect_left(self.m2_levels, rect[1] + 11):]:
                if track + 11 > rect[3]:
                    break
                if self.m2.nets(track, low, high, self.end_to_end):
                    continue
                if any(r[1] < track + 27 and track - 27 < r[3] and r[0] < high + self.end_to_end and
                       low - self.end_to_end < r[2] for r in own):
                    continue
                return True
        return False

    def accessible(self, places):
        for kind, master, x, y, orient in places:
            own = self.own_shapes(master, orient, x, y)
            for pin in self.tie_pins(master):
                if not self.pin_access(master, pin, orient, x, y, own):
                    return False
        return True

    def reserve(self, name, places, wire):
        """Sites and M2 shapes of a placed group, which later groups keep
        clear of."""
        self.clear_cache = {}
        for kind, master, x, y, orient in places:
            self.window_cache.pop(y, None)
            self.busy[y].append((x, x + self.widths[kind]))
            self.busy[y].sort()
            for pin, rect in cell_m2[master]:
                self.m2.add(self.oriented(rect, orient, x, y), name)
        if wire:
            track, vias = wire[1], wire[2]
            self.m2.add((min(v[2] for v in vias) - 14, track - 9, max(v[2] for v in vias) + 14, track + 9),
                        name + '_tie')

    def centre(self, places):
        left = min(p[2] for p in places)
        right = max(p[2] + self.widths[p[0]] for p in places)
        bottom = min(p[3] for p in places)
        top = max(p[3] for p in places) + self.row_height
        return (left + right) / 2 / self.units, (bottom + top) / 2 / self.units

    # ------------------------------------------------------------------
    # Packing
    # ------------------------------------------------------------------
    def pack(self, gx, gy, reach, span_limit, row_count):
        """One packing a run of row_count rows: cells into the free
        windows nearest the grid point, the tie cell first and then the
        widest."""
        found = []
        site = self.site
        for first in range(len(self.levels) - row_count + 1):
            run = self.levels[first:first + row_count]
            if run[-1] - run[0] != (row_count - 1) * self.row_height:
                continue
            dy = abs((run[0] + run[-1] + self.row_height) // 2 - gy)
            if dy > reach:
                continue
            windows = []
            for level in run:
                for start, end, orient in self.free_windows(level):
                    pieces = [(max(start, gx - reach), min(end, gx + reach))]
                    if pieces[0][1] <= pieces[0][0]:
                        continue
                    for k in self.boxes_over(self.cell_boxes, level, pieces[0][0], pieces[0][1]):
                        if any(k[0] < high and low < k[2] for low, high in pieces):
                            pieces = [part for low, high in pieces
                                      for part in ((low, min(high, k[0])), (max(low, k[2]), high))
                                      if part[1] > part[0]]
                    for low, high in pieces:
                        low = ((low - self.row_start[level] + site - 1) // site) * site + self.row_start[level]
                        if high - low >= self.narrowest:
                            windows.append([abs((low + high) // 2 - gx), low, high, orient, level])
            windows.sort()
            # Each cell takes the nearest position, site by site, where it
            # touches no wire of another net
            places = []
            for kind, master in sorted(self.cells, key=lambda c: (c[0] != 'tielo', -self.widths[c[0]])):
                width = self.widths[kind]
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
                        if self.cell_clear(kind, master, x, level, orient):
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
                if x - window[1] >= self.narrowest:
                    windows.append([0, window[1], x, window[3], window[4]])
                if window[2] - (x + width) >= self.narrowest:
                    windows.append([0, x + width, window[2], window[3], window[4]])
            if not places:
                continue
            low = min(p[2] for p in places)
            high = max(p[2] + self.widths[p[0]] for p in places)
            if high - low > span_limit:
                continue
            dx = abs((low + high) // 2 - gx)
            found.append((dx + dy + (high - low) // 4, run[0], places, high - low))
        return found


# ----------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------
class Reach:
    """Every register is served by its nearest planned group, which must
    stay within the register radius of it once placed. A register that a
    group placed before already covers binds no later one. Registers that
    a group cannot cover pass to the nearest group of its strip still to
    be placed, which covers as many of them as its own allow. A group that
    the plan counts near a control unit stays within the unit radius of
    its centroid."""

    def __init__(self, plan, registers):
        self.radius = plan['register_radius_um']
        self.points = dict((group['name'], (group['x'], group['y'])) for group in plan['groups'])
        self.strips = dict((group['name'], group['strip']) for group in plan['groups'])
        self.registers = registers
        self.covered = [False] * len(registers)
        self.served = dict((name, []) for name in self.points)
        self.handed = dict((name, []) for name in self.points)
        for index, (rx, ry) in enumerate(registers):
            name = min(self.points, key=lambda g: abs(rx - self.points[g][0]) + abs(ry - self.points[g][1]))
            self.served[name].append(index)
        self.unplaced = set(self.points)
        self.unit_limits = {}
        unit_reach = plan['unit_radius_um'] - plan['place_margin_um']
        for unit in plan['units']:
            for name, (x, y) in self.points.items():
                if abs(x - unit['x']) + abs(y - unit['y']) <= unit_reach:
                    self.unit_limits.setdefault(name, []).append(
                        (unit['x'], unit['y'], plan['unit_radius_um'] - 0.05))

    def open_registers(self, name):
        """The group's own registers and those passed to it that no placed
        group covers, the own ones as the extremes of x + y and x - y."""
        own = [self.registers[i] for i in self.served[name] if not self.covered[i]]
        handed = [self.registers[i] for i in self.handed[name] if not self.covered[i]]
        bounds = None
        if own:
            u = [x + y for x, y in own]
            v = [x - y for x, y in own]
            bounds = (min(u), max(u), min(v), max(v))
        return bounds, handed

    def judge(self, name, open_set, centre):
        """How a centre serves the group: whether it covers every open
        register, whether it covers its own and keeps the unit radius,
        how many passed registers it misses, and how far its farthest
        own register lies."""
        bounds, handed = open_set
        cx, cy = centre
        far = 0.0
        if bounds is not None:
            u, v = cx + cy, cx - cy
            far = max(bounds[1] - u, u - bounds[0], bounds[3] - v, v - bounds[2])
        own = far <= self.radius and all(abs(cx - ux) + abs(cy - uy) <= limit
                                         for ux, uy, limit in self.unit_limits.get(name, []))
        missed = sum(1 for rx, ry in handed if abs(rx - cx) + abs(ry - cy) > self.radius)
        return own and not missed, own, missed, far

    def cover(self, name, centre):
        cx, cy = centre
        self.unplaced.discard(name)
        for index, (rx, ry) in enumerate(self.registers):
            if not self.covered[index] and abs(rx - cx) + abs(ry - cy) <= self.radius:
                self.covered[index] = True

    def hand_over(self, name):
        left = [i for i in self.served[name] + self.handed[name] if not self.covered[i]]
        targets = [g for g in self.unplaced if self.strips[g] == self.strips[name]]
        for index in left:
            rx, ry = self.registers[index]
            if targets:
                target = min(targets, key=lambda g: abs(rx - self.points[g][0]) + abs(ry - self.points[g][1]))
                self.handed[target].append(index)
        return len(left) if targets else 0

    def uncovered(self):
        return [self.registers[i] for i, done in enumerate(self.covered) if not done]


# ----------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------
def place_group(floor, reach, group, args, narrow):
    """The nearest places for a group that cover its registers: one row
    with a straight tie wire first, then the router's tie route over up
    to four rows (14 in a strip narrower than a group), in a wider box
    only where both find no room. Where no place covers them all, the
    place that covers its own registers and misses the fewest passed to
    it, or else the one whose farthest own register lies nearest."""
    units = floor.units
    gx = round(group['x'] * units)
    gy = round(group['y'] * units)
    name = group['name']
    open_set = reach.open_registers(name)
    fallback = []
    runs = [(1, args.span), (2, 0.6 * args.span), (3, 0.6 * args.span), (4, 0.6 * args.span)]
    if narrow:
        runs += [(count, 0.6 * args.span) for count in range(5, 15)]
    for box in (args.search, 1.6 * args.search, 2.4 * args.search, 3.6 * args.search):
        single = floor.pack(gx, gy, round(box * units), round(args.span * units), 1)
        for distance, level, places, span in sorted(single, key=lambda c: c[0])[:args.tries]:
            if floor.spans_wire_box(places) or not floor.clear(places):
                continue
            fits, own, missed, far = reach.judge(name, open_set, floor.centre(places))
            if not fits:
                fallback.append((not own, missed, far, distance, places, 'straight'))
                continue
            wire = floor.straight(places)
            if wire:
                return places, wire
        for row_count, span_limit in runs:
            candidates = single if row_count == 1 else \
                floor.pack(gx, gy, round(box * units), round(span_limit * units), row_count)
            for distance, level, places, span in sorted(candidates, key=lambda c: c[0])[:args.tries]:
                if floor.spans_wire_box(places) or not floor.clear(places):
                    continue
                fits, own, missed, far = reach.judge(name, open_set, floor.centre(places))
                if not fits:
                    fallback.append((not own, missed, far, distance, places, 'routed'))
                    continue
                if floor.accessible(places):
                    return places, None
    for option in sorted(fallback, key=lambda option: (option[0], 0 if option[0] else option[1], option[2], option[3])):
        places, kind = option[4], option[5]
        if kind == 'straight':
            wire = floor.straight(places)
            if wire:
                return places, wire
        elif floor.accessible(places):
            return places, None
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--search', type=float, default=6.0, help='um above and below the grid point')
    parser.add_argument('--tries', type=int, default=40, help='rows tried a group')
    parser.add_argument('--span', type=float, default=16.0, help='widest group in um')
    parser.add_argument('--avoid', help='file of boxes to keep the cells out of, x1 y1 x2 y2 in DEF units')
    parser.add_argument('--avoid-wires', help='file of boxes that no tie wire may cross')
    parser.add_argument('--previous', help='places of the last round, kept for every group clear of the boxes')
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    lef = read_lef(args.lef)
    floor = Floor(start_contents(args.def_file, lef[2], args.out), lef, plan)
    units = floor.units
    row_height = floor.row_height

    # Boxes of the critical paths and of earlier rounds
    def read_boxes(path):
        if not path or not os.path.exists(path):
            return []
        return [tuple(int(value) for value in line.split()) for line in open(path) if line.strip()]

    boxes = read_boxes(args.avoid)
    wire_boxes = read_boxes(args.avoid_wires)
    floor.avoid(boxes, wire_boxes)

    registers = []
    for name, master, status, x, y, orient in floor.components:
        if REGISTER_MASTER.match(master) and not name.startswith('spare_') and master in floor.sizes:
            registers.append((x / units + floor.sizes[master][0] / 2, y / units + row_height / units / 2))
    reach = Reach(plan, registers)
    narrow = set(strip['name'] for strip in plan['strips'] if strip['width'] < plan['group_width_um'])

    results = {}

    def record(group, places, wire):
        track, vias, neighbours = (wire[1], wire[2], wire[3]) if wire else (None, [], [])
        left = min(p[2] for p in places)
        group_width = max(p[2] + floor.widths[p[0]] for p in places) - left
        rows_used = sorted(set(p[3] for p in places))
        centre = list(floor.centre(places))
        results[group['name']] = {
            'group': group['name'], 'strip': group['strip'], 'left': left,
            'rows': len(rows_used), 'span_um': group_width / units, 'track': track,
            'distance_um': abs(centre[0] - group['x']) + abs(centre[1] - group['y']),
            'neighbours': neighbours, 'centre': centre,
            'cells': [[group['name'] + '_' + kind, master, x, y, o] for kind, master, x, y, o in places],
            'vias': [[group['name'] + '_' + kind, pin, x, y] for kind, pin, x, y in vias]}

    # Groups of the last round that no box touches keep their places, so
    # that a round moves only the groups that the router or the timing
    # named
    kept = []
    if args.previous and os.path.exists(args.previous):
        groups = dict((group['name'], group) for group in plan['groups'])
        for old in json.load(open(args.previous))['groups']:
            name = old['group']
            places = [(cell[len(name) + 1:], master, x, y, orient) for cell, master, x, y, orient in old['cells']]
            if name not in groups or floor.touches_box(places) or floor.spans_wire_box(places):
                continue
            wire = None
            if old['track'] is not None:
                vias = [(cell[len(name) + 1:], pin, x, y) for cell, pin, x, y in old['vias']]
                wire = (len(old['neighbours']), old['track'], vias, old['neighbours'])
            floor.reserve(name, places, wire)
            reach.cover(name, floor.centre(places))
            record(groups[name], places, wire)
            kept.append(name)
    for name in kept:
        reach.hand_over(name)

    # Every other group in plan order
    failed = []
    handed = 0
    for group in plan['groups']:
        if group['name'] in results:
            continue
        chosen = place_group(floor, reach, group, args, group['strip'] in narrow)
        if not chosen:
            failed.append(group['name'])
            reach.unplaced.discard(group['name'])
            handed += reach.hand_over(group['name'])
            continue
        places, wire = chosen
        floor.reserve(group['name'], places, wire)
        reach.cover(group['name'], floor.centre(places))
        handed += reach.hand_over(group['name'])
        record(group, places, wire)

    # Registers against the placed groups
    placed = [results[group['name']] for group in plan['groups'] if group['name'] in results]
    far = 0.0
    for rx, ry in registers:
        near = min(abs(rx - r['centre'][0]) + abs(ry - r['centre'][1]) for r in placed)
        far = max(far, near)
    print('spare_place: every register within %.2f um of a group centre, limit %.0f um, '
          '%d registers passed to a later group' % (far, reach.radius, handed))

    json.dump({'generated_by': 'flow/spare_place.py', 'groups': placed, 'failed': failed},
              open(args.out, 'w'), indent=1)
    # The same places one line each, for the stage script
    with open(args.out.rsplit('.', 1)[0] + '.txt', 'w') as out:
        for result in placed:
            out.write('group %s\n' % result['group'])
            for name, master, x, y, orient in result['cells']:
                out.write('cell %s %s %d %d %s\n' % (name, master, x, y, orient))
            if result['track'] is not None:
                vias = result['vias']
                out.write('wire %d %d %d\n' % (min(v[2] for v in vias), max(v[2] for v in vias), result['track']))
                for name, pin, x, y in vias:
                    out.write('via %s %s %d %d\n' % (name, pin, x, y))
    with open(args.out.rsplit('.', 1)[0] + '_routed.txt', 'w') as out:
        for result in placed:
            if result['track'] is None:
                out.write('%s_tie\n' % result['group'])
    shift = max((r['distance_um'] for r in placed), default=0)
    print('spare_place: %d fillers left out, %d M2 shapes read, %d keep-out boxes, '
          '%d of them from the timing and earlier rounds, %d boxes around wires that lost slack' % (
              floor.fillers, floor.shape_counts['M2'], len(floor.keep_out), len(boxes), len(wire_boxes)))
    print('spare_place: %d of %d groups placed, %d kept from the last round, farthest %.2f um from its grid point' % (
        len(placed), len(plan['groups']), len(kept), shift))
    print('spare_place: %d groups with a straight tie wire on M2, %d of them beside a routed neighbour, '
          '%d left to the router with a way into every tie pin' % (
              sum(1 for r in placed if r['track'] is not None), sum(1 for r in placed if r['neighbours']),
              sum(1 for r in placed if r['track'] is None)))
    for name in failed:
        print('spare_place: no free sites for %s' % name)
    for rx, ry in reach.uncovered()[:10]:
        print('spare_place: register at (%.2f, %.2f) out of reach' % (rx, ry))
    sys.exit(1 if failed or far > reach.radius else 0)


if __name__ == '__main__':
    main()
