#!/usr/bin/env python3
"""Trial table of a faster grade: the endpoints of a layout that fall below
a bar when the core period shrinks, by unit and class.

Reads two JSON path reports of scripts/period_table.tcl on one layout, one
at the released period and one at the new period, pairs the endpoints, and
prints an RST table: each group's count, worst slack at both periods and
total negative slack at the new one, and for the group's worst path what
the cause is read from: cells on the path, repair buffers, cell and wire
delay, and the distance from start to end. A check that loses the whole
period change is a full-cycle path, one that loses half of it starts or
ends on the other clock edge.

Usage: period_table.py --old R13_12.5.json --new R13_10.0.json
           --old-period 12.5 --new-period 10.0 [--label TEXT] [--paths N]
           [--also LABEL=TRIAL.json:BAR ..]
"""
import argparse
import json
import re
import sys
from collections import defaultdict

REPAIR = re.compile(r'^(rebuffer|load_slew|wire\d|split|max_cap|max_length|buffer|hold|input\d|output\d)')


def unit_of(name):
    """The unit of an instance or port, by the first part of its name."""
    if name.startswith('spare_'):
        return 'spares'
    if re.match(r'g_bank(\[\d\]|_\d)', name):
        return 'banks'
    m = re.match(r'(g_lane(\[\d\]|_\d))|(u_[a-z0-9]+)', name)
    if not m:
        return None
    if m.group(1):
        return 'lanes'
    return m.group(3)


def endpoint_unit(chk):
    end = chk['endpoint']
    start = chk['startpoint']
    if '/' not in end:                      # output port
        return unit_of(start) or 'ports'
    return unit_of(end) or unit_of(start) or 'top'


def klass(chk):
    end = chk['endpoint']
    start = chk['startpoint']
    if chk['type'] == 'path_delay':
        return 'max-delay bound'
    if chk['type'] == 'output_delay':
        return 'output port'
    if chk['path_group'] == 'asynchronous':
        return 'reset recovery'
    if chk.get('path_group') == 'gated clock' or end.endswith('/GATE'):
        return 'clock-gate enable'
    if '/' not in start:
        return 'input port'
    if '/dout' in start:
        return 'macro read'
    if '/addr' in end or '/din' in end or '/wmask' in end or '/csb' in end or '/web' in end:
        return 'macro input'
    return 'register'


def cause(chk):
    pts = chk['source_path']
    cells = buffers = 0
    wire = cell = 0.0
    prev = None
    for p in pts:
        if prev is not None:
            d = (p['arrival'] - prev['arrival']) * 1e9
            if p.get('instance') == prev.get('instance'):
                cell += d
                cells += 1
                if REPAIR.match(p.get('instance') or ''):
                    buffers += 1
            else:
                wire += d
        prev = p
    first, last = pts[0], pts[-1]
    dist = (abs(first['x'] - last['x']) + abs(first['y'] - last['y'])) * 1e6
    return cells, buffers, cell, wire, dist


def load(path):
    return {c['endpoint']: c for c in json.load(open(path))['checks']}


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--old', required=True)
    ap.add_argument('--new', required=True)
    ap.add_argument('--old-period', type=float, required=True)
    ap.add_argument('--new-period', type=float, required=True)
    ap.add_argument('--label', default='')
    ap.add_argument('--paths', type=int, default=0, help='also list the N worst endpoints')
    ap.add_argument('--brief', action='store_true',
                    help='groups and the other layouts only, each with its worst slack, failing endpoints '
                         'and their total')
    ap.add_argument('--also', action='append', default=[], metavar='LABEL=JSON:BAR',
                    help='another layout at the new period: the worst slack of each group there '
                         '(BAR: the report\'s -slack_max, shown for endpoints not in it)')
    a = ap.parse_args()
    old, new = load(a.old), load(a.new)
    others = []
    for spec in a.also:
        label, rest = spec.split('=', 1)
        path, bar = rest.rsplit(':', 1)
        others.append((label, load(path), float(bar)))
    change = a.old_period - a.new_period
    groups = defaultdict(list)
    unpaired = 0
    for end, c in new.items():
        s_new = c['slack'] * 1e9
        if s_new >= 0:
            continue
        o = old.get(end)
        if o is None:
            unpaired += 1
            s_old = None
        else:
            s_old = o['slack'] * 1e9
        groups[(endpoint_unit(c), klass(c))].append((s_new, s_old, end, c))
    rows = []
    for (unit, k), items in groups.items():
        items.sort(key=lambda t: t[0])
        worst = items[0]
        lost = None if worst[1] is None else worst[1] - worst[0]
        cells, buffers, cell, wire, dist = cause(worst[3])
        seen = []
        for label, paths, bar in others:
            slacks = [paths[t[2]]['slack'] * 1e9 for t in items if t[2] in paths]
            failing = [x for x in slacks if x < 0]
            if not slacks:
                seen.append(f'> {bar:+.1f}')
            elif a.brief:
                seen.append(f'{min(slacks):+.3f} ({len(failing)}, {sum(failing):.2f})')
            else:
                seen.append(f'{min(slacks):+.3f} ({len(failing)})')
        rows.append((worst[0], unit, k, len(items), worst[1], sum(t[0] for t in items), lost,
                     cells, buffers, cell, wire, dist, worst[2], worst[3]['startpoint'], seen))
    rows.sort()
    total = sum(r[3] for r in rows)
    print(f'{a.label}: {total} endpoints below 0 at {a.new_period} ns in {len(rows)} groups '
          f'({unpaired} not below 3 ns at {a.old_period} ns)')
    print()
    print('.. list-table::')
    print('   :header-rows: 1')
    print()
    if a.brief:
        hdr = ['unit', 'class', 'endpoints']
        hdr += [f'{label} (failing, total)' for label, _, _ in others]
    else:
        hdr = ['unit', 'class', 'endpoints', f'worst at {a.old_period} ns', f'worst at {a.new_period} ns',
               f'total at {a.new_period} ns', 'cells (repair buffers)', 'span (um)']
        hdr += [f'{label} (failing)' for label, _, _ in others]
        hdr += ['worst endpoint']
    print('   * - ' + '\n     - '.join(hdr))
    for r in rows:
        s_new, unit, k, n, s_old, tns, lost, cells, buffers, cell, wire, dist, end, start, seen = r
        if a.brief:
            vals = [unit, k, str(n), *seen]
        else:
            vals = [unit, k, str(n), '-' if s_old is None else f'{s_old:+.3f}', f'{s_new:+.3f}', f'{tns:.2f}',
                    f'{cells} ({buffers})', f'{dist:.0f}', *seen, f'``{end}``']
        print('   * - ' + '\n     - '.join(vals))
    losses = sorted({round(r[6], 2) for r in rows if r[6] is not None})
    if not a.brief:
        print()
        print(f'Slack lost by the worst endpoint of each group: {", ".join(f"{x:.2f}" for x in losses)} ns.')
    if a.paths:
        print()
        allv = sorted((t for items in groups.values() for t in items), key=lambda t: t[0])
        for s_new, s_old, end, c in allv[:a.paths]:
            print(f'{s_new:+.3f} {end} <- {c["startpoint"]} [{klass(c)}] {cause(c)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
