#!/usr/bin/env python3
"""Timing at the loads of every net that a metal-only ECO routed, before and after it.

Reads the tables of eco/metal_report.tcl from the start layout and the ECO'd one, and prints, per net
kind, the worst setup and hold at their loads in each scene and the largest loss against the start.
Exits 1 when a table is missing or unreadable, or a load of a start net is missing after the change.
"""
import argparse
import sys


def read(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith('#') or not line.strip():
            continue
        words = line.split()
        if len(words) != 5:
            sys.exit(f'{path}:{number}: cannot read "{line.strip()}"')
        net, pin, scene, setup, hold = words
        rows[(net, pin, scene)] = tuple(None if value == 'none' else float(value) for value in (setup, hold))
    if not rows:
        sys.exit(f'{path}: no rows')
    return rows


def kinds(path):
    found = {}
    for line in open(path):
        if line.startswith('#') or not line.strip():
            continue
        words = line.split()
        found[words[0]] = words[1]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start')
    parser.add_argument('eco')
    parser.add_argument('nets')
    args = parser.parse_args()
    before = read(args.start)
    after = read(args.eco)
    net_kinds = kinds(args.nets)

    worst = {}
    for (net, pin, scene), (setup, hold) in after.items():
        kind = net_kinds.get(net, 'other')
        old = before.get((net, pin, scene))
        entry = worst.setdefault((kind, scene), {'setup': None, 'hold': None, 'setup_loss': 0.0, 'hold_loss': 0.0,
                                                 'setup_pin': '', 'hold_pin': '', 'pins': 0})
        entry['pins'] += 1
        for side, value in (('setup', setup), ('hold', hold)):
            if value is not None and (entry[side] is None or value < entry[side]):
                entry[side] = value
                entry[side + '_pin'] = pin
        if old is not None:
            for index, side in enumerate(('setup', 'hold')):
                if old[index] is not None and (setup, hold)[index] is not None:
                    entry[side + '_loss'] = max(entry[side + '_loss'], old[index] - (setup, hold)[index])
    missing = [key for key in before if key not in after and net_kinds.get(key[0]) == 'tapped']
    print('kind scene loads worst_setup_ps worst_hold_ps setup_loss_ps hold_loss_ps worst_hold_pin')
    for (kind, scene), entry in sorted(worst.items()):
        def show(value):
            return 'none' if value is None else f'{value:.1f}'
        print(f"{kind} {scene} {entry['pins']} {show(entry['setup'])} {show(entry['hold'])} "
              f"{entry['setup_loss']:.1f} {entry['hold_loss']:.1f} {entry['hold_pin']}")
    if missing:
        print(f'FAIL {len(missing)} loads of tapped nets are missing after the change, such as {missing[0]}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
