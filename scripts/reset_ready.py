#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_sim_netlist import NetlistError, read_kit, write_cell_library
from x_sim import list_entries

GRANULES = (32, 64)
PORTS = ('cmd_ready', 'rr_ready', 'rs_ready')
RESULT = re.compile(r'^RESET-READY granule (\d+) (\w+) trials (\d+) high_in_L1 (\d+) high_in_L2_to_E2 (\d+)'
                    r'(?: .*)? (PASS|FAIL)$')
SUMMARY = re.compile(r'^RESET-READY granule (\d+) cycles (\d+) failures (\d+)$')
END = 'RESET-READY END'

# The unit file of each ready output
READY_UNITS = {'cmd_ready': 'cse_sequencer.sv', 'rr_ready': 'cse_intake.sv', 'rs_ready': 'cse_formatter.sv'}


def fail(message):
    print(f'RESET-READY FAIL {message}')
    sys.exit(1)


def prepare(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ('cells.v', 'simulation.f', 'sim.log', 'sim.status'):
        (work / stale).unlink(missing_ok=True)
    for path in [arguments.rtl_list, arguments.testbench] + arguments.package + arguments.macro:
        if not Path(path).is_file():
            fail(f'missing file {path}')
    try:
        design = list_entries(arguments.rtl_list)
        # kit cells that the RTL instantiates, such as the clock gate
        cells = set()
        for path in design:
            cells |= set(re.findall(r'^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s', path.read_text(), re.M))
        write_cell_library(read_kit(arguments.cells), cells, work / 'cells.v')
    except (NetlistError, OSError) as error:
        fail(str(error))
    files = [work / 'cells.v'] + arguments.package + arguments.macro + design + [arguments.testbench]
    (work / 'simulation.f').write_text(''.join(f'{Path(path).resolve()}\n' for path in files))
    print(f'RESET-READY {len(design)} design files from {arguments.rtl_list}, {len(cells)} kit cells')


def check(arguments):
    work = Path(arguments.work)
    status_file = work / 'sim.status'
    log_file = work / 'sim.log'
    for path in (status_file, log_file):
        if not path.is_file():
            fail(f'missing file {path}')
    status = status_file.read_text().strip()

    results, summaries, finished, failed, faults = {}, {}, False, [], []
    for line in log_file.read_text(errors='replace').splitlines():
        line = line.strip()
        match = RESULT.match(line)
        summary = SUMMARY.match(line)
        if match:
            results[(int(match.group(1)), match.group(2))] = line
        elif summary:
            summaries[int(summary.group(1))] = summary.groups()
        elif line == END:
            finished = True
        elif ' FAIL ' in f' {line} ':
            faults.append(line)
        elif re.search(r'\b(error|fatal|assert)', line, re.I):
            failed.append(f'simulation message: {line}')

    # one line for each kind of fault, with the first trial that showed it
    kinds = {}
    for line in faults:
        kind, _, trial = line.partition(' (')
        first, count = kinds.get(kind, (trial.rstrip(')'), 0))
        kinds[kind] = (first, count + 1)
    for kind, (first, count) in kinds.items():
        print(f'{kind}, {count} times, first in {first}' if count > 1 else f'{kind} ({first})')

    if status == '124':
        failed.append('the simulation timed out')
    elif status != '0':
        failed.append(f'the simulation exited with {status}')
    if not finished:
        failed.append('the testbench did not reach its end')
    for granule in GRANULES:
        for port in PORTS:
            line = results.get((granule, port))
            if line is None:
                failed.append(f'granule {granule} {port} has no result')
                continue
            print(line)
            if not line.endswith(' PASS'):
                failed.append(f'granule {granule} {port} did not pass')
        if granule in summaries:
            _, cycles, failures = summaries[granule]
            print(f'RESET-READY granule {granule} simulated {cycles} cycles, {failures} failures')

    for reason in failed:
        print(f'RESET-READY FAIL {reason}')
    if failed:
        sys.exit(1)
    print(f'RESET-READY PASSED {len(PORTS)} ready outputs low from L2 through E2 at granules '
          + ' and '.join(str(granule) for granule in GRANULES))


# A copy of one unit whose ready output leaves out the boundary reset, listed in place of the original
def mutate(source, target, port):
    module_file = READY_UNITS[port]
    target = Path(target)
    entries = [re.sub(r'(//|#).*', '', line).strip() for line in Path(source).read_text().splitlines()]
    entries = [entry for entry in entries if entry]
    paths = [Path(entry) if Path(entry).is_file() else Path(source).parent / entry for entry in entries]
    matches = [path for path in paths if path.name == module_file]
    if len(matches) != 1:
        sys.exit(f'expected {module_file} once in {source}')
    pattern = r"if \(!reset_n \|\| !boundary_reset_n\) begin(\s*)" + port + r" <= 1'b0;"
    text, count = re.subn(pattern, r"if (!reset_n) begin\g<1>" + port + " <= 1'b0;", matches[0].read_text())
    if count != 1:
        sys.exit(f'expected one boundary reset of {port} in {matches[0]}, found {count}')
    copy = target.parent / module_file
    copy.write_text(text)
    target.write_text(''.join(f'{(copy if path == matches[0] else path).resolve()}\n' for path in paths))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    step = commands.add_parser('prepare')
    step.add_argument('--rtl-list', required=True)
    step.add_argument('--cells', required=True)
    step.add_argument('--package', action='append', default=[])
    step.add_argument('--macro', action='append', default=[])
    step.add_argument('--testbench', required=True)
    step.add_argument('work')
    step = commands.add_parser('check')
    step.add_argument('work')
    arguments = parser.parse_args()
    if arguments.command == 'prepare':
        prepare(arguments)
    else:
        check(arguments)


if __name__ == '__main__':
    main()
