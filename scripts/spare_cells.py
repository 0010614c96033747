#!/usr/bin/env python3
"""Spare cells in a placed or routed DEF.

  spare_cells.py check DEF [--plan PLACE] [--used MAPPING] [--lef LEF ...]
      The spares that flow/spare_cells.tcl planned (its spare_cells.place, by default the one beside the
      DEF or in ../detail_place) are all in the DEF, on their planned place and orientation, FIXED, of
      combinational masters, every input on a tie net of a spare tie cell that drives nothing else, every
      output unconnected. The spares that a metal-only ECO's mapping uses have
      instead each pin on the net that the mapping gives and no other. Prints one FAIL line a fault and
      exits 1, or SPARE CHECK PASSED.
  spare_cells.py table DEF [--used MAPPING] [--lef LEF ...]
      The reStructuredText list-table of the clusters (place and contents) for the integration notes, with
      the spares that an ECO used.

The LEF files give the pins' directions and the cells' sizes; by default the cell LEFs of flow/settings.tcl.
"""
import argparse
import collections
import os
import re
import subprocess
import sys

GATE = re.compile(r'^spare_(c\d+)_(\d+)$')
TIE = re.compile(r'^spare_tie_(c\d+)_(\d+)$')
TIE_NET = re.compile(r'^spare_tie_net_(c\d+)_(\d+)$')
TIE_MASTER = re.compile(r'^TIE(LO|HI)x\d+_')
SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ICG|ASYNC)|LATCH')
SUFFIX = re.compile(r'_ASAP7_75t_\w+$')
# OpenDB's orientations, as the plan gives them, in DEF's words
DEF_ORIENT = {'R0': 'N', 'R90': 'W', 'R180': 'S', 'R270': 'E', 'MY': 'FN', 'MX': 'FS', 'MYR90': 'FW', 'MXR90': 'FE'}
SHOWN = 40


def settings_lefs():
    """The cell LEFs that flow/settings.tcl names."""
    out = subprocess.run(['tclsh'], input='source flow/settings.tcl; puts $cell_lefs', capture_output=True,
                         text=True, check=True).stdout
    return out.split()


def read_lefs(paths):
    """Per master: size in microns and the direction of each signal pin."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                masters[name] = {'size': (0.0, 0.0), 'pins': {}}
            elif name is None:
                continue
            elif words[0] == 'SIZE':
                masters[name]['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
                masters[name]['pins'][pin] = {'direction': None, 'use': 'SIGNAL'}
            elif words[0] == 'DIRECTION' and pin:
                masters[name]['pins'][pin]['direction'] = words[1]
            elif words[0] == 'USE' and pin:
                masters[name]['pins'][pin]['use'] = words[1]
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def section(text, keyword):
    match = re.search(r'^%s \d+ ;(.*?)^END %s' % (keyword, keyword), text, re.S | re.M)
    return match.group(1) if match else ''


def read_def(path):
    """Units, the spare components and the connections of all nets."""
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    components = {}
    for statement in section(text, 'COMPONENTS').split(';'):
        match = re.match(r'\s*-\s+(\S+)\s+(\S+)(.*)', statement, re.S)
        if not match or not match.group(1).startswith('spare_'):
            continue
        name, master, rest = match.groups()
        place = re.search(r'\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', rest)
        components[name] = {
            'name': name,
            'master': master,
            'status': place.group(1) if place else 'UNPLACED',
            'x': int(place.group(2)) if place else None,
            'y': int(place.group(3)) if place else None,
            'orient': place.group(4) if place else None,
        }
    nets = {}
    pins = {}
    for statement in section(text, 'NETS').split(';'):
        match = re.match(r'\s*-\s+(\S+)(.*)', statement, re.S)
        if not match:
            continue
        net, rest = match.groups()
        rest = re.split(r'\+\s+ROUTED|\+\s+FIXED|\+\s+NOSHIELD', rest)[0]
        members = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', rest)
        nets[net] = members
        for inst, pin in members:
            pins.setdefault((inst, pin), []).append(net)
    return units, components, nets, pins


def read_plan(path):
    plan = {}
    for line in open(path):
        if line.startswith('#') or not line.strip():
            continue
        name, master, x, y, orient = line.split()[:5]
        plan[name] = (master, float(x), float(y), DEF_ORIENT.get(orient, orient))
    return plan


def default_plan(def_path):
    folder = os.path.dirname(os.path.abspath(def_path))
    for candidate in (os.path.join(folder, 'spare_cells.place'),
                      os.path.join(folder, '..', 'detail_place', 'spare_cells.place')):
        if os.path.exists(candidate):
            return candidate
    return None


def read_used(path):
    """Per used spare: its master and the net of each pin, from an ECO's mapping table."""
    used = {}
    if not path:
        return used
    for line in open(path):
        words = line.split('#')[0].split()
        if not words:
            continue
        if len(words) != 5:
            sys.exit('%s: cannot read "%s"' % (path, line.strip()))
        cell, master, pin, net, kind = words
        if kind in ('tap', 'new'):
            used.setdefault(cell, {'master': master, 'pins': {}})['pins'][pin] = net
    return used


def check(args):
    masters = read_lefs(args.lef or settings_lefs())
    units, components, nets, pins = read_def(args.def_file)
    used = read_used(args.used)
    failures = []

    def fail(kind, text):
        failures.append('FAIL %s: %s' % (kind, text))

    gates = {n: c for n, c in components.items() if GATE.match(n)}
    ties = {n: c for n, c in components.items() if TIE.match(n)}
    for name in components:
        if name not in gates and name not in ties:
            fail('name', '%s has the spare prefix but no spare cell or tie name' % name)
    if not gates:
        fail('count', 'no spare cells in %s' % args.def_file)

    # Plan: every planned instance in place, nothing unplanned
    plan_path = args.plan or default_plan(args.def_file)
    if plan_path is None:
        fail('plan', 'no spare_cells.place beside %s or in ../detail_place; give --plan' % args.def_file)
        plan = {}
    else:
        plan = read_plan(plan_path)
        planned_gates = sum(1 for n in plan if GATE.match(n))
        if planned_gates != len(gates):
            fail('count', '%d spare cells in the DEF, %d planned' % (len(gates), planned_gates))
        if len(plan) - planned_gates != len(ties):
            fail('count', '%d tie cells in the DEF, %d planned' % (len(ties), len(plan) - planned_gates))
        for name, (master, x, y, orient) in sorted(plan.items()):
            cell = components.get(name)
            if cell is None:
                fail('count', '%s (%s) planned but missing' % (name, master))
                continue
            if cell['master'] != master:
                fail('master', '%s is %s, planned %s' % (name, cell['master'], master))
            if cell['x'] is None or abs(cell['x'] - round(x * units)) > 1 or abs(cell['y'] - round(y * units)) > 1 \
                    or cell['orient'] != orient:
                fail('place', '%s at %s %s %s, planned at %.3f %.3f %s' % (
                    name, cell['x'] if cell['x'] is None else cell['x'] / units,
                    cell['y'] if cell['y'] is None else cell['y'] / units, cell['orient'], x, y, orient))
        for name in sorted(set(components) - set(plan)):
            fail('count', '%s is in the DEF but not planned' % name)

    # Placement status and masters
    for name, cell in sorted(components.items()):
        if cell['status'] != 'FIXED':
            fail('fixed', '%s is %s, not FIXED' % (name, cell['status']))
        if cell['master'] not in masters:
            fail('master', '%s: no LEF for %s' % (name, cell['master']))
    for name, cell in sorted(gates.items()):
        if SEQUENTIAL.search(cell['master']) or TIE_MASTER.match(cell['master']):
            fail('master', '%s is %s, not a combinational gate' % (name, cell['master']))
    for name, cell in sorted(ties.items()):
        if not TIE_MASTER.match(cell['master']):
            fail('master', '%s is %s, not a tie cell' % (name, cell['master']))

    # Ties: each drives one net of spare inputs only
    tie_nets = {}
    for name, cell in sorted(ties.items()):
        outputs = [p for p, d in masters.get(cell['master'], {}).get('pins', {}).items()
                   if d['direction'] == 'OUTPUT' and d['use'] == 'SIGNAL']
        for pin in outputs:
            connected = pins.get((name, pin), [])
            if len(connected) != 1:
                fail('tie', '%s/%s is on %d nets' % (name, pin, len(connected)))
                continue
            net = connected[0]
            tie_nets[net] = name
            loads = [(i, p) for i, p in nets[net] if (i, p) != (name, pin)]
            if not loads:
                fail('tie', '%s drives nothing' % name)
            for inst, load in loads:
                if not GATE.match(inst):
                    fail('tie', '%s (net %s) also drives %s/%s, which is no spare cell' % (name, net, inst, load))

    # Used spares: each pin on the mapping's net
    for name, mapping in sorted(used.items()):
        cell = gates.get(name)
        if cell is None:
            fail('used', '%s is used by the ECO but is no spare cell in the DEF' % name)
            continue
        if cell['master'] != mapping['master']:
            fail('used', '%s is %s, the ECO maps a %s onto it' % (name, cell['master'], mapping['master']))
        for pin, info in sorted(masters.get(cell['master'], {}).get('pins', {}).items()):
            if info['use'] != 'SIGNAL':
                continue
            connected = [net.replace('\\', '') for net in pins.get((name, pin), [])]
            wanted = mapping['pins'].get(pin)
            if wanted is None:
                fail('used', '%s/%s has no net in the ECO mapping' % (name, pin))
            elif connected != [wanted]:
                fail('used', '%s/%s is on %s, the ECO maps it to %s' % (
                    name, pin, ' '.join(connected) or 'no net', wanted))

    # Gates: inputs tied, outputs open
    inputs_tied = 0
    outputs_open = 0
    for name, cell in sorted(gates.items()):
        if name in used:
            continue
        for pin, info in sorted(masters.get(cell['master'], {}).get('pins', {}).items()):
            if info['use'] != 'SIGNAL':
                continue
            connected = pins.get((name, pin), [])
            if info['direction'] == 'INPUT':
                if not connected:
                    fail('tied', '%s/%s (%s) is unconnected' % (name, pin, cell['master']))
                elif connected[0] not in tie_nets or len(connected) != 1:
                    fail('tied', '%s/%s is on %s, no tie net of a spare tie cell' % (name, pin, ' '.join(connected)))
                else:
                    inputs_tied += 1
            elif info['direction'] == 'OUTPUT':
                if connected:
                    fail('open', '%s/%s drives %s; spare outputs stay unconnected' % (name, pin, ' '.join(connected)))
                else:
                    outputs_open += 1
            else:
                fail('master', '%s/%s is %s' % (name, pin, info['direction']))

    for line in failures[:SHOWN]:
        print(line)
    if len(failures) > SHOWN:
        print('... and %d more faults' % (len(failures) - SHOWN))
    clusters = {GATE.match(n).group(1) for n in gates}
    summary = '%d clusters, %d cells, %d ties, %d inputs tied, %d outputs open' % (
        len(clusters), len(gates), len(ties), inputs_tied, outputs_open)
    if used:
        summary += ', %d used by the ECO as mapped' % len(used)
    if failures:
        print('SPARE CHECK FAILED: %d faults; %s' % (len(failures), summary))
        return 1
    print('SPARE CHECK PASSED: %s, all FIXED%s' % (summary, ', as planned in %s' % plan_path if plan_path else ''))
    return 0


def table(args):
    masters = read_lefs(args.lef or settings_lefs())
    units, components, nets, pins = read_def(args.def_file)
    clusters = collections.defaultdict(lambda: {'cells': [], 'ties': 0})
    for name, cell in components.items():
        gate = GATE.match(name)
        tie = TIE.match(name)
        if gate:
            clusters[gate.group(1)]['cells'].append(cell)
        elif tie:
            clusters[tie.group(1)]['ties'] += 1
    if not clusters:
        print('no spare cells in %s' % args.def_file, file=sys.stderr)
        return 1
    order = []
    for cell in sorted(components.values(), key=lambda c: c['master']):
        short = SUFFIX.sub('', cell['master'])
        if short not in order and not TIE_MASTER.match(cell['master']):
            order.append(short)
    total = sum(len(c['cells']) for c in clusters.values())
    ties = sum(c['ties'] for c in clusters.values())
    used = read_used(args.used)
    print('.. list-table:: Spare cells: %d clusters, %d cells, %d tie cells (positions in um, lower left of the die)'
          % (len(clusters), total, ties))
    print('   :header-rows: 1')
    print('   :widths: %s' % ('8 14 20 6 6 26 20' if used else '8 16 22 6 6 42'))
    print()
    print('   * - Cluster')
    print('     - Centre x, y')
    print('     - Extent x, y')
    print('     - Cells')
    print('     - Ties')
    print('     - %s' % ('Free' if used else 'Contents'))
    if used:
        print('     - Used by the ECO')
    for name in sorted(clusters):
        cells = clusters[name]['cells']
        boxes = []
        for cell in cells:
            w, h = masters.get(cell['master'], {'size': (0.0, 0.0)})['size']
            x, y = cell['x'] / units, cell['y'] / units
            boxes.append((x, y, x + w, y + h))
        cx = sum((b[0] + b[2]) / 2 for b in boxes) / len(boxes)
        cy = sum((b[1] + b[3]) / 2 for b in boxes) / len(boxes)
        count = collections.Counter(SUFFIX.sub('', c['master']) for c in cells if c['name'] not in used)
        taken = sorted(c['name'] for c in cells if c['name'] in used)
        contents = ', '.join('%s x%d' % (m, count[m]) for m in sorted(count, key=lambda m: (-count[m], m)))
        print('   * - %s' % name)
        print('     - %.1f, %.1f' % (cx, cy))
        print('     - %.1f-%.1f, %.1f-%.1f' % (min(b[0] for b in boxes), max(b[2] for b in boxes),
                                                min(b[1] for b in boxes), max(b[3] for b in boxes)))
        print('     - %d' % len(cells))
        print('     - %d' % clusters[name]['ties'])
        print('     - %s' % contents)
        if used:
            print('     - %s' % (', '.join('%s (%s)' % (n, SUFFIX.sub('', used[n]['master'])) for n in taken) or 'none'))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('command', choices=['check', 'table'])
    parser.add_argument('def_file', metavar='DEF')
    parser.add_argument('--plan', help='spare_cells.place of the detailed placement stage')
    parser.add_argument('--used', help='mapping table of a metal-only ECO')
    parser.add_argument('--lef', nargs='+', help='cell LEFs; by default those of flow/settings.tcl')
    args = parser.parse_args()
    return check(args) if args.command == 'check' else table(args)


if __name__ == '__main__':
    sys.exit(main())
