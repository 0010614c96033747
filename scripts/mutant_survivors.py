#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys

PLACE = re.compile(r'(?:[^ ]*/)?([A-Za-z0-9_]+\.sv):(\d+): (.*)')


def rows_of(folder, seed, bench):
    with open(f'{folder}/report.json') as file:
        report = json.load(file)
    check = report['checks'].get('mutants')
    if check is None or check['status'] != 'pass':
        sys.exit(f'{folder}: no passing mutants check')
    bars = {item['name']: item['text'].split(';')[0] for item in check['items']}
    survivors = 0
    with open(f'{folder}/mutants/mutants.csv') as file:
        for row in csv.DictReader(file):
            if row['verdict'] != 'survived':
                continue
            survivors += 1
            found = PLACE.match(row['change'])
            place = f'{found.group(1)}:{found.group(2)}' if found else 'no line given'
            change = found.group(3) if found else row['change']
            yield [seed, bench, bars.get('all', ''), bars.get('control', ''), row['number'], row['draw'], place, change]
    if survivors == 0:
        yield [seed, bench, bars.get('all', ''), bars.get('control', ''), '', '', '', 'none survived']


def main():
    parser = argparse.ArgumentParser(description='Survivors of mutant draws, one row each')
    parser.add_argument('output')
    parser.add_argument('draws', nargs='+', help='FOLDER:SEED:BENCH')
    args = parser.parse_args()
    with open(args.output, 'w', newline='') as file:
        file.write('# Written by scripts/mutant_survivors.py from the report and mutants.csv of each draw.\n')
        writer = csv.writer(file)
        writer.writerow(['seed', 'bench', 'all', 'control', 'mutant', 'draw', 'place', 'change'])
        for draw in args.draws:
            folder, seed, bench = draw.rsplit(':', 2)
            for row in rows_of(folder, seed, bench):
                writer.writerow(row)


if __name__ == '__main__':
    main()
