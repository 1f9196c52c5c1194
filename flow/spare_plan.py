#!/usr/bin/env python3
# ======================================================================
# spare_plan.py    grid of spare cell groups from the floorplan
# ======================================================================
"""Writes flow/spare_plan.json from the floorplan DEF (rows) and the
routed DEF of the layout (register places), and prints its figures."""

import argparse
import gzip
import json
import math
import re
import sys

# One group, in placing order: the tie cell first, then the rest
GROUP_CELLS = [
    ('tielo', 'TIELOx1'),
    ('flop_0', 'SDFHx1'),
    ('flop_1', 'SDFHx1'),
    ('xor2_0', 'XOR2x1'),
    ('ao22_0', 'AO22x1'),
    ('oai21_0', 'OAI21x1'),
    ('buf_0', 'BUFx4'),
    ('nand2_0', 'NAND2x1'),
    ('nand2_1', 'NAND2x1'),
    ('nor2_0', 'NOR2x1'),
    ('nor2_1', 'NOR2x1'),
    ('and2_0', 'AND2x2'),
    ('or2_0', 'OR2x2'),
    ('inv_0', 'INVx2'),
    ('inv_1', 'INVx2'),
]
VT_SUFFIX = '_ASAP7_75t_L'

STRIP_NAMES = ['west', 'enc', 'pool', 'dec', 'egr']
STRIP_TITLES = ['West', 'Encoder', 'Pool middle', 'Decoder', 'Egress']

REGISTER_RADIUS = 20.0
UNIT_RADIUS = 30.0
UNIT_GROUPS = 8
# The distance a group's centre may lie from its grid point, once its
# cells are placed in free sites
PLACE_MARGIN = 4.0
NARROW_MARGIN = 6.0
UNITS = [('tag_splitter', 'u_splitter.'), ('status_unit', 'u_status.'), ('egress_stage', 'u_egress.')]
REGISTER_MASTER = re.compile(r'^(SDF|DFF|DHL|DLL)')


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                name = words[1]
            elif name and len(words) >= 4 and words[0] == 'SIZE':
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_rows(path):
    units = None
    rows = []
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        elif line.startswith('ROW '):
            words = line.split()
            rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif line.startswith('COMPONENTS'):
            break
    return units, rows


def read_registers(path, units):
    registers = []
    inside = False
    pattern = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if not inside:
            continue
        match = pattern.match(line)
        if match and REGISTER_MASTER.match(match.group(2)):
            registers.append((match.group(1).replace('\\', ''), match.group(2),
                              int(match.group(3)) / units, int(match.group(4)) / units))
    return registers


def read_leakage(paths, masters):
    """Leakage of each master with every input low, the mean over the
    states of its outputs, summed over both supplies."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        text = opener(path, 'rt').read()
        for match in re.finditer(r'\n  cell \(([A-Za-z0-9_]+)\) \{', text):
            cell = match.group(1)
            if cell not in masters:
                continue
            end = text.find('\n  cell (', match.end())
            body = text[match.end():end if end > 0 else len(text)]
            inputs = set(re.findall(r'pin \((\w+)\) \{\s*direction : input', body))
            states = {}
            for value, when in re.findall(r'leakage_power \(\) \{\s*value : ([0-9.eE+-]+);\s*when : "([^"]*)"', body):
                terms = re.findall(r'(!?)(\w+)', when)
                if all(negated == '!' for negated, pin in terms if pin in inputs):
                    states[when] = states.get(when, 0.0) + float(value)
            if states:
                leakage[cell] = sum(states.values()) / len(states)
    return leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--floorplan', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='*', default=[])
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    units, rows = read_rows(args.floorplan)
    if not rows:
        sys.exit('spare_plan: no rows in ' + args.floorplan)
    levels = sorted(set(y for _, y, _, _ in rows))
    row_height = (levels[1] - levels[0]) / units
    site = rows[0][3] / units

    # Strips: the row segments between the macro columns
    segments = sorted(set((x, count) for x, _, count, _ in rows))
    if len(segments) != len(STRIP_NAMES):
        sys.exit('spare_plan: %d row segments, %d strips expected' % (len(segments), len(STRIP_NAMES)))
    y_low = min(y for _, y, _, _ in rows) / units
    y_high = max(y for _, y, _, _ in rows) / units + row_height

    group_width = sum(sizes[master + VT_SUFFIX][0] for _, master in GROUP_CELLS)
    group_sites = round(group_width / site)

    # Grid of each strip
    strips = []
    groups = []
    height = y_high - y_low
    for index, (x, count) in enumerate(segments):
        x_low = x / units
        width = count * site
        # A strip narrower than a group takes each group over two rows or
        # more, which the free sites place less exactly
        margin = PLACE_MARGIN if width >= group_width else NARROW_MARGIN
        budget = REGISTER_RADIUS - margin
        best = None
        for columns in range(1, 5):
            half_pitch = budget - width / (2 * columns)
            if half_pitch <= 0:
                continue
            pitch_rows = math.floor(2 * half_pitch / row_height)
            grid_rows = math.ceil(height / (pitch_rows * row_height))
            if best is None or columns * grid_rows < best[0] * best[1]:
                best = (columns, grid_rows)
        columns, grid_rows = best
        pitch = height / grid_rows
        name = STRIP_NAMES[index]
        strips.append({'name': name, 'title': STRIP_TITLES[index], 'x_low': round(x_low, 3),
                       'x_high': round(x_low + width, 3), 'width': round(width, 3),
                       'columns': columns, 'rows': grid_rows, 'pitch_y': round(pitch, 3), 'margin': margin,
                       'reach': round(width / (2 * columns) + pitch / 2, 3)})
        for column in range(columns):
            for row in range(grid_rows):
                groups.append({'name': 'spare_%s_c%d_r%02d' % (name, column, row), 'strip': name,
                               'x': round(x_low + width * (2 * column + 1) / (2 * columns), 3),
                               'y': round(y_low + pitch * (row + 0.5), 3), 'reason': 'grid'})

    # Registers against the grid
    registers = read_registers(args.routed, units)
    if not registers:
        sys.exit('spare_plan: no registers in ' + args.routed)

    def nearest(x, y, points):
        return min(abs(x - g['x']) + abs(y - g['y']) for g in points)

    far = max(nearest(x + 0.5 * sizes.get(m, (0, 0))[0], y + 0.5 * row_height, groups)
              + next(s['margin'] for s in strips if s['x_low'] - 1 <= x <= s['x_high'] + 1)
              for _, m, x, y in registers)

    # Extra groups beside the control units
    unit_figures = []
    for unit, prefix in UNITS:
        own = [(x + 0.5 * sizes.get(m, (0, 0))[0], y + 0.5 * row_height)
               for n, m, x, y in registers if n.startswith(prefix)]
        if not own:
            sys.exit('spare_plan: no registers of ' + prefix)
        cx = sum(p[0] for p in own) / len(own)
        cy = sum(p[1] for p in own) / len(own)
        # A unit spread over two strips can have its centroid over a macro
        # column, so the nearest strip takes its groups
        strip = min(strips, key=lambda s: max(s['x_low'] - cx, 0.0, cx - s['x_high']))
        reach = UNIT_RADIUS - PLACE_MARGIN
        near = [g for g in groups if abs(g['x'] - cx) + abs(g['y'] - cy) <= reach]
        added = 0
        # Candidates on a lattice of 6 um around the centroid within reach,
        # nearest first, apart from the groups already there
        candidates = []
        for i in range(-5, 6):
            for j in range(-5, 6):
                x = cx + 6.0 * i
                y = cy + 6.0 * j
                distance = abs(x - cx) + abs(y - cy)
                if (strip['x_low'] + 1.0 <= x <= strip['x_high'] - 1.0 and y_low + 1.0 <= y <= y_high - 1.0
                        and distance <= reach):
                    candidates.append((distance, x, y))
        candidates.sort()
        for _, x, y in candidates:
            if len(near) >= UNIT_GROUPS:
                break
            if min(abs(x - g['x']) + abs(y - g['y']) for g in groups) < 5.0:
                continue
            added += 1
            group = {'name': 'spare_%s_a%d' % (strip['name'], sum(1 for g in groups if g['reason'] != 'grid' and g['strip'] == strip['name'])),
                     'strip': strip['name'], 'x': round(x, 3), 'y': round(y, 3), 'reason': unit}
            groups.append(group)
            near.append(group)
        if len(near) < UNIT_GROUPS:
            sys.exit('spare_plan: only %d groups near %s' % (len(near), unit))
        unit_figures.append({'unit': unit, 'prefix': prefix, 'registers': len(own),
                             'x': round(cx, 2), 'y': round(cy, 2), 'strip': strip['name'],
                             'grid_groups': len(near) - added, 'added': added})

    # Leakage at TT
    masters = set(master + VT_SUFFIX for _, master in GROUP_CELLS)
    leakage = read_leakage(args.liberty, masters) if args.liberty else {}
    group_leakage = None
    if args.liberty:
        missing = masters - set(leakage)
        if missing:
            sys.exit('spare_plan: no leakage for %s' % ' '.join(sorted(missing)))
        group_leakage = sum(leakage[master + VT_SUFFIX] for _, master in GROUP_CELLS)

    for strip in strips:
        strip['groups'] = sum(1 for g in groups if g['strip'] == strip['name'])
    cells = len(groups) * len(GROUP_CELLS)
    plan = {
        'generated_by': 'flow/spare_plan.py; do not edit',
        'cells': [[kind, master + VT_SUFFIX] for kind, master in GROUP_CELLS],
        'group_width_um': round(group_width, 3),
        'group_sites': group_sites,
        'group_area_um2': round(group_width * row_height, 3),
        'register_radius_um': REGISTER_RADIUS,
        'unit_radius_um': UNIT_RADIUS,
        'unit_groups': UNIT_GROUPS,
        'place_margin_um': PLACE_MARGIN,
        'narrow_margin_um': NARROW_MARGIN,
        'strips': strips,
        'units': unit_figures,
        'registers': len(registers),
        'register_reach_um': round(far, 2),
        'group_count': len(groups),
        'cell_count': cells,
        'flop_count': len(groups) * sum(1 for _, m in GROUP_CELLS if m.startswith('SDF')),
        'area_um2': round(len(groups) * group_width * row_height, 1),
        'leakage_group': group_leakage,
        'groups': groups,
    }
    with open(args.out, 'w') as out:
        json.dump(plan, out, indent=1)
        out.write('\n')

    print('spare_plan: group %d cells, %.3f um of row (%d sites), %.3f um2' % (
        len(GROUP_CELLS), group_width, group_sites, group_width * row_height))
    for strip in strips:
        print('spare_plan: strip %-4s width %6.2f um  columns %d  rows %2d  pitch %5.2f um  reach %5.2f um  groups %d' % (
            strip['name'], strip['width'], strip['columns'], strip['rows'], strip['pitch_y'], strip['reach'], strip['groups']))
    for unit in unit_figures:
        print('spare_plan: %-12s %4d registers, centroid (%.1f, %.1f) in %s, %d grid groups within %.0f um, %d added' % (
            unit['unit'], unit['registers'], unit['x'], unit['y'], unit['strip'], unit['grid_groups'],
            UNIT_RADIUS - PLACE_MARGIN, unit['added']))
    print('spare_plan: %d registers, farthest %.2f um from a grid point with its strip margin' % (len(registers), far))
    print('spare_plan: %d groups, %d cells (%d flops), %.1f um2' % (
        len(groups), cells, plan['flop_count'], plan['area_um2']))
    if group_leakage is not None:
        print('spare_plan: leakage at TT %.4g a group, %.4g in all (library units)' % (
            group_leakage, group_leakage * len(groups)))
    if far > REGISTER_RADIUS:
        sys.exit('spare_plan: a register lies %.2f um from the grid' % far)


if __name__ == '__main__':
    main()
