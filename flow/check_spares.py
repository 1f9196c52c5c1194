#!/usr/bin/env python3
# ======================================================================
# check_spares.py    spare groups and held nets of the spare database
# ======================================================================
"""nets: every net of the start DEF but the tie nets is in the final DEF
with the same pins and wires, and the final DEF has no other new net.
groups: every planned group is present, complete and tied; every
register lies within reach of a group; each control unit has its groups
near; no group stands in a halo, a removed row or on a trunk or tap
site; no site is empty."""

import argparse
import json
import os
import re
import sys


def net_statements(path):
    text = open(path).read()
    match = re.search(r'^NETS \d+ ;\n(.*?)^END NETS\n', text, re.S | re.M)
    if not match:
        sys.exit('check_spares: no NETS section in ' + path)
    nets = {}
    current = []
    for line in match.group(1).splitlines():
        current.append(line.strip())
        if line.rstrip().endswith(';'):
            statement = ' '.join(current)
            current = []
            nets[statement.split()[1]] = statement
    return nets


def check_nets(args):
    tie = re.compile(args.tie)
    start = net_statements(args.start)
    final = net_statements(args.final)
    changed = [name for name in start if not tie.match(name) and final.get(name) != start[name]]
    added = [name for name in final if name not in start and not tie.match(name)]
    ties = [name for name in final if tie.match(name)]
    unrouted = [name for name in ties if '+ ROUTED' not in final[name]]
    print('check_spares: nets %d in the start, %d in the final DEF, %d tie nets (%d unrouted)' % (
        len(start), len(final), len(ties), len(unrouted)))
    print('check_spares: nets changed other than tie nets %d, new nets other than tie nets %d' % (
        len(changed), len(added)))
    for name in (changed + added)[:10]:
        print('check_spares:   %s' % name)
    return 1 if changed or added or unrouted or not ties else 0


def read_components(path):
    comps = {}
    pattern = re.compile(r'^\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
    inside = False
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = pattern.match(line)
            if match:
                comps[match.group(1).replace('\\', '')] = (match.group(2), int(match.group(4)), int(match.group(5)))
    return comps


def check_groups(args):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import spare_place
    plan = json.load(open(args.plan))
    sizes, _, _, directions = spare_place.read_lef(args.lef)
    comps = read_components(args.def_file)
    nets = net_statements(args.def_file)
    units = 1000
    rows = []
    for line in open(args.def_file):
        if line.startswith('ROW '):
            words = line.split()
            rows.append((int(words[3]), int(words[4]), int(words[3]) + int(words[7]) * int(words[11])))
        elif line.startswith('COMPONENTS'):
            break
    row_height = round(sizes[plan['cells'][0][1]][1] * units)
    failures = []

    def judge(name, ok, detail):
        print('%-4s %-22s %s' % ('PASS' if ok else 'FAIL', name, detail))
        if not ok:
            failures.append(name)

    # Pins of each net, and the net of each pin
    pin_net = {}
    for name, statement in nets.items():
        for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', statement.split('+')[0]):
            pin_net[(inst.replace('\\', ''), pin)] = name

    # Groups present, complete and tied
    missing, wrong, untied, loose = [], [], [], []
    broken = set()
    centres = {}
    for group in plan['groups']:
        name = group['name']
        tie_net = name + '_tie'
        boxes = []
        for kind, master in plan['cells']:
            inst = name + '_' + kind
            if inst not in comps:
                missing.append(inst)
                broken.add(name)
                continue
            if comps[inst][0] != master:
                wrong.append(inst)
                broken.add(name)
            x, y = comps[inst][1], comps[inst][2]
            boxes.append((x, y, x + round(sizes[master][0] * units), y + row_height))
            for (cell, pin), direction in directions.items():
                if cell != master or direction not in ('INPUT', 'OUTPUT'):
                    continue
                net = pin_net.get((inst, pin))
                if master.startswith('TIELO') or direction == 'INPUT':
                    if net != tie_net:
                        untied.append('%s/%s' % (inst, pin))
                elif net is not None:
                    loose.append('%s/%s' % (inst, pin))
        statement = nets.get(tie_net, '')
        members = set(inst.replace('\\', '') for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', statement.split('+')[0]))
        if statement and not members <= set(name + '_' + kind for kind, _ in plan['cells']):
            untied.append(tie_net + ' reaches another cell')
        if boxes:
            centres[name] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2 / units,
                             (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2 / units, boxes)
    cell_count = len(plan['groups']) * len(plan['cells'])
    judge('groups_present', not missing and not wrong,
          '%d of %d planned groups whole, %d cells missing, %d of the wrong master %s' % (
              len(plan['groups']) - len(broken), len(plan['groups']),
              len(missing), len(wrong), ' '.join((missing + wrong)[:3])))
    judge('groups_tied', not untied and not loose,
          '%d cells, %d inputs off their tie net, %d outputs connected %s' % (
              cell_count, len(untied), len(loose), ' '.join((untied + loose)[:3])))

    # Registers against the groups
    far, worst = 0.0, ''
    unit_points = dict((unit['prefix'], []) for unit in plan['units'])
    register = re.compile(r'^(SDF|DFF|DHL|DLL)')
    spare = re.compile(r'^spare_')
    for inst, (master, x, y) in comps.items():
        if not register.match(master) or spare.match(inst):
            continue
        rx = x / units + sizes[master][0] / 2
        ry = y / units + row_height / units / 2
        for prefix in unit_points:
            if inst.startswith(prefix):
                unit_points[prefix].append((rx, ry))
        near = min((abs(rx - c[0]) + abs(ry - c[1]) for c in centres.values()), default=1e9)
        if near > far:
            far, worst = near, inst
    judge('register_reach', far <= plan['register_radius_um'],
          'every register within %.2f um of a group centre (%s), limit %.0f um' % (far, worst, plan['register_radius_um']))
    for unit in plan['units']:
        points = unit_points[unit['prefix']]
        cx = sum(p[0] for p in points) / max(len(points), 1)
        cy = sum(p[1] for p in points) / max(len(points), 1)
        count = sum(1 for c in centres.values() if abs(c[0] - cx) + abs(c[1] - cy) <= plan['unit_radius_um'])
        judge('unit_' + unit['unit'], count >= plan['unit_groups'],
              '%d groups within %.0f um of the register centroid (%.1f, %.1f), at least %d' % (
                  count, plan['unit_radius_um'], cx, cy, plan['unit_groups']))

    # Places: on rows, out of halos and off trunk and tap sites
    halo = round(args.halo * units)
    macros = [(x, y, x + round(sizes[m][0] * units), y + round(sizes[m][1] * units))
              for inst, (m, x, y) in comps.items() if m.startswith('fakeram')]
    trunk = [(x - 1000, y - row_height, x + round(sizes[m][0] * units) + 1000, y + 2 * row_height)
             for inst, (m, x, y) in comps.items() if re.match(r'clock_(tap|branch|centre|root|trunk)', inst)]
    misplaced = []
    for name, (cx, cy, boxes) in centres.items():
        for x1, y1, x2, y2 in boxes:
            on_row = any(ry == y1 and rx1 <= x1 and x2 <= rx2 for rx1, ry, rx2 in rows)
            in_halo = any(x1 < m[2] + halo and m[0] - halo < x2 and y1 < m[3] and m[1] < y2 for m in macros)
            on_trunk = any(x1 < k[2] and k[0] < x2 and y1 < k[3] and k[1] < y2 for k in trunk)
            if not on_row or in_halo or on_trunk:
                misplaced.append(name)
                break
    judge('group_places', not misplaced, '%d groups off a row, in a halo or on a trunk or tap site %s' % (
        len(misplaced), ' '.join(misplaced[:3])))

    # Empty sites
    covered = {}
    for inst, (master, x, y) in comps.items():
        if master.startswith('fakeram') or master not in sizes:
            continue
        height = round(sizes[master][1] * units)
        for level in range(y, y + height, row_height):
            covered.setdefault(level, []).append((x, x + round(sizes[master][0] * units)))
    site = round(plan['group_width_um'] / plan['group_sites'] * units)
    empty = 0
    first_empty = ''
    for x1, y, x2 in rows:
        cursor = x1
        for low, high in sorted(covered.get(y, [])):
            if high <= cursor or low >= x2:
                continue
            if low > cursor:
                empty += (low - cursor) // site
                first_empty = first_empty or '(%.3f, %.3f)' % (cursor / units, y / units)
            cursor = max(cursor, high)
        if cursor < x2:
            empty += (x2 - cursor) // site
            first_empty = first_empty or '(%.3f, %.3f)' % (cursor / units, y / units)
    judge('empty_sites', empty == 0, '%d empty sites %s' % (empty, first_empty))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest='mode', required=True)
    nets = sub.add_parser('nets')
    nets.add_argument('start')
    nets.add_argument('final')
    nets.add_argument('--tie', required=True)
    groups = sub.add_parser('groups')
    groups.add_argument('def_file')
    groups.add_argument('--plan', required=True)
    groups.add_argument('--lef', nargs='+', required=True)
    groups.add_argument('--halo', type=float, default=4.32)
    args = parser.parse_args()
    if args.mode == 'groups':
        status = check_groups(args)
    elif args.mode == 'nets':
        status = check_nets(args)
    print('check_spares: %s %s' % (args.mode, 'FAIL' if status else 'PASS'))
    sys.exit(status)


if __name__ == '__main__':
    main()
