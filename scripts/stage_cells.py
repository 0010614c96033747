#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg'}
KINDS = [
    ('clock buffer', re.compile(r'^(clkbuf|clkload)'), 'name'),
    ('hold buffer', re.compile(r'^hold\d'), 'name'),
    ('port buffer', re.compile(r'^(input\d+|output\d+|port_buffer_)'), 'name'),
    ('buffer or inverter', re.compile(r'^(BUF|INV|HB)'), 'master'),
    ('tie', re.compile(r'^TIE'), 'master'),
]


class NetlistError(Exception):
    pass


def read_netlist(path):
    cells = {}
    physical = 0
    modules = 0
    ends = 0
    try:
        lines = open(path)
    except OSError as error:
        raise NetlistError(f'{path}: {error.strerror}')
    with lines:
        for line in lines:
            if line.strip() == 'endmodule':
                ends += 1
            match = INSTANCE.match(line)
            if not match:
                continue
            master, name = match.groups()
            if master == 'module':
                modules += 1
                continue
            if master in KEYWORDS:
                continue
            if PHYSICAL.match(master):
                physical += 1
                continue
            if name in cells:
                raise NetlistError(f'{path}: instance {name} appears twice')
            cells[name] = master
    if modules != 1:
        raise NetlistError(f'{path}: {modules} modules, a flat netlist has one')
    if ends != 1:
        raise NetlistError(f'{path}: cut short, no endmodule')
    if not cells:
        raise NetlistError(f'{path}: no cells')
    return cells, physical


# Kind of an added cell, by the name that the repair gave it, else by its master
def kind(name, master):
    bare = name.lstrip('\\')
    for label, pattern, field in KINDS:
        if pattern.search(bare if field == 'name' else master):
            return label
    return 'logic'


parser = argparse.ArgumentParser()
parser.add_argument('--macro', action='append', default=[], help='macro master, counted apart')
parser.add_argument('stages', nargs='+', metavar='STAGE=NETLIST')
options = parser.parse_args()
macros = set(options.macro)

stages = []
for argument in options.stages:
    stage, separator, path = argument.partition('=')
    if not separator or not stage or not path:
        print(f'FAIL {argument}: expected STAGE=NETLIST')
        sys.exit(1)
    stages.append((stage, path))
if len(stages) < 2:
    print('FAIL at least two stages are needed')
    sys.exit(1)

netlists = []
for stage, path in stages:
    try:
        netlists.append(read_netlist(path))
    except NetlistError as error:
        print(f'FAIL {error}')
        sys.exit(1)

# TABLE
kinds = [entry[0] for entry in KINDS] + ['logic']
print('stage\tcells\tadded\tremoved\tchange\tphysical\t' + '\t'.join(kinds))
first_cells, first_physical = netlists[0]
print(f'{stages[0][0]}\t{len(first_cells)}\t\t\t\t{first_physical}')
for (stage, _), (before, _), (after, physical) in zip(stages[1:], netlists, netlists[1:]):
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    if any(after[name] in macros for name in added) or any(before[name] in macros for name in removed):
        print(f'FAIL {stage}: memories added or removed')
        sys.exit(1)
    by_kind = Counter(kind(name, after[name]) for name in added)
    for name in removed:
        by_kind[kind(name, before[name])] -= 1
    print(f'{stage}\t{len(after)}\t{len(added)}\t{len(removed)}\t{len(after) - len(before):+d}\t{physical}\t'
          + '\t'.join(f'{by_kind[name]:+d}' for name in kinds))

last_cells = netlists[-1][0]
memories = sum(1 for master in last_cells.values() if master in macros)
print(f'STAGE CELLS: {len(first_cells)} to {len(last_cells)} cells over {len(stages) - 1} stages, '
      f'{len(last_cells) - memories} standard cells and {memories} memories at the end, tap and filler cells not counted')
