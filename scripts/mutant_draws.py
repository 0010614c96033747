#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

# NEW STATEMENTS OF RELEASE 1.2
# Lines in the patched files. Yosys gives the branch values of the capture register to the line of their
# condition, and the statements marked False have no cell of their own, so no mutant can be drawn there.
STATEMENTS = [
    ('cse_error_info.sv', 36, 36, 'bad_entry', True),
    ('cse_error_info.sv', 40, 40, 'flagged, header mismatch term', True),
    ('cse_error_info.sv', 41, 41, 'flagged, reserved class and payload length term', True),
    ('cse_error_info.sv', 42, 42, 'flagged, bad command term', True),
    ('cse_error_info.sv', 47, 47, 'owned', True),
    ('cse_error_info.sv', 48, 48, 'owner', True),
    ('cse_error_info.sv', 49, 49, 'owner_flags, bad command', True),
    ('cse_error_info.sv', 50, 50, 'owner_flags, payload length', True),
    ('cse_error_info.sv', 51, 51, 'owner_flags, reserved class', True),
    ('cse_error_info.sv', 52, 52, 'owner_flags, header mismatch', True),
    ('cse_error_info.sv', 53, 53, 'owner_flags, stray beat', True),
    ('cse_error_info.sv', 56, 56, 'capture registers', True),
    ('cse_error_info.sv', 57, 62, 'reset branch', True),
    ('cse_error_info.sv', 63, 65, 'capture condition, valid and flags', True),
    ('cse_error_info.sv', 66, 66, 'captured warp', True),
    ('cse_error_info.sv', 67, 67, 'captured restore', True),
    ('cse_error_info.sv', 68, 68, 'captured no_command', True),
    ('cse_error_info.sv', 69, 74, 'clear branch', True),
    ('cse_error_info.sv', 78, 78, 'value', False),
    ('cse_regs.sv', 156, 156, 'clear of ERROR_INFO on a write', True),
    ('cse_regs.sv', 224, 224, 'ERROR_INFO read', True),
    ('cse_sequencer.sv', 150, 150, 'queue_head', False),
    ('cse_sequencer.sv', 151, 151, 'queue_valid', True),
    ('cse_sequencer.sv', 152, 152, 'queue_restore', False),
    ('cse_sequencer.sv', 153, 153, 'queue_warp', False),
    ('cse.sv', 201, 204, 'queue connections to the registers', False),
    ('cse.sv', 263, 266, 'queue connections from the sequencer', False),
]

# every line of the new module counts, not only the statements above
NEW_FILES = {'cse_error_info.sv'}

PLACE = re.compile(r'([A-Za-z0-9_]+\.sv):(\d+): ')


def place(change):
    found = PLACE.search(change)
    return (found.group(1), int(found.group(2))) if found else (None, None)


def is_new(name, line):
    if name in NEW_FILES:
        return True
    return any(name == file and first <= line <= last for file, first, last, _, _ in STATEMENTS)


def statement(name, line):
    for index, (file, first, last, _, _) in enumerate(STATEMENTS):
        if name == file and first <= line <= last:
            return index
    return None


def short(change):
    return re.sub(r'^(\.\./)*[^ ]*/rtl/', '', change)


def read_draw(folder):
    if not os.path.exists(os.path.join(folder, 'report.json')):
        sys.exit(f'{folder}: no report')
    report = json.load(open(os.path.join(folder, 'report.json')))
    items = {item['name']: item for item in report['checks']['mutants']['items']}
    if 'all' not in items or 'control' not in items:
        sys.exit(f'{folder}: the draw did not finish')
    keep = [name[5:] for name in items if name.startswith('keep/')]
    rows = list(csv.DictReader(open(os.path.join(folder, 'mutants', 'mutants.csv'))))
    seed = re.search(r'seed(\d+)$', os.path.basename(folder.rstrip('/')))
    return {
        'folder': os.path.basename(folder.rstrip('/')),
        'seed': seed.group(1) if seed else 'default',
        'draw': 'keep: ' + ' '.join(keep) if keep else 'plain',
        'all': items['all']['text'].split('; see ')[0],
        'control': items['control']['text'].split('; see ')[0],
        'mutants': rows,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folders', nargs='+', help='draw folders, each optionally as FOLDER=BENCH')
    parser.add_argument('--bench', default='final bench')
    parser.add_argument('--table', help='draws table to write')
    parser.add_argument('--statements', help='new statements with their hits to write')
    parser.add_argument('--survivors', help='survivors on unchanged lines to write')
    args = parser.parse_args()

    draws = []
    for entry in args.folders:
        folder, _, bench = entry.partition('=')
        draw = read_draw(folder)
        draw['bench'] = bench or args.bench
        draws.append(draw)

    # DRAWS TABLE
    if args.table:
        with open(args.table, 'w', newline='') as handle:
            handle.write('# Generated from the sign-off command\'s mutants/mutants.csv of each draw by '
                         'scripts/mutant_draws.py\n')
            writer = csv.writer(handle, lineterminator='\n')
            writer.writerow(['run folder', 'seed', 'draw', 'bench', 'all', 'control', 'new-line mutant',
                             'verdict', 'run', 'change'])
            for draw in draws:
                head = [draw['folder'], draw['seed'], draw['draw'], draw['bench'], draw['all'], draw['control']]
                new = [row for row in draw['mutants'] if is_new(*place(row['change']))]
                for row in new:
                    writer.writerow(head + [row['number'], row['verdict'], row['run'], short(row['change'])])
                if not new:
                    writer.writerow(head + ['none', '', '', ''])

    # STATEMENT HITS
    if args.statements:
        hits = [[] for _ in STATEMENTS]
        for draw in draws:
            for row in draw['mutants']:
                index = statement(*place(row['change']))
                if index is not None:
                    hits[index].append(f"{draw['folder']} #{row['number']} {row['verdict']}")
        with open(args.statements, 'w', newline='') as handle:
            writer = csv.writer(handle, lineterminator='\n')
            writer.writerow(['file', 'lines', 'statement', 'hit', 'mutants'])
            for (file, first, last, label, cells), found in zip(STATEMENTS, hits):
                lines = str(first) if first == last else f'{first}-{last}'
                hit = 'yes' if found else 'no' if cells else 'no cell'
                writer.writerow([file, lines, label, hit, '; '.join(found)])

    # SURVIVORS ON UNCHANGED LINES
    if args.survivors:
        with open(args.survivors, 'w', newline='') as handle:
            writer = csv.writer(handle, lineterminator='\n')
            writer.writerow(['run folder', 'seed', 'mutant', 'place', 'change'])
            for draw in draws:
                for row in draw['mutants']:
                    name, line = place(row['change'])
                    if row['verdict'] == 'survived' and not is_new(name, line):
                        where = f'{name}:{line}' if name else 'no line'
                        writer.writerow([draw['folder'], draw['seed'], row['number'], where,
                                         short(row['change'])])


if __name__ == '__main__':
    main()
