#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_sim_netlist import NetlistError, read_kit, write_cell_library
from x_sim import list_entries

GRANULE = 32
REQUIREMENT = 2.0
FAULT_LINES = 20
CASES = {
    'save_then_save': 512,
    'save_then_restore': 512,
    'restore_then_restore_mixed': 512,
    'restore_then_restore_packed': 512,
    'restore_then_save': 512,
    'one_restore_packed_from_header': 256,
    'four_saves': 1024,
    'four_restores_packed': 1024,
    'four_restores_mixed': 1024,
    'alternating': 1024,
    'eight_saves_short': 128,
    'eight_restores_short': 128,
}
RESULT = re.compile(r'^THROUGHPUT granule (\d+) case (\S+) registers (\d+) cycles (\d+) per_register (\d+\.\d\d)$')
STATUS = re.compile(r'^THROUGHPUT STATUS (\S+)$')
END = 'THROUGHPUT END'
ROW = re.compile(r'^throughput(?:_(\S*))?$')


def fail(message):
    print(f'THROUGHPUT FAIL {message}')
    sys.exit(1)


def prepare(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ('cells.v', 'simulation.f'):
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
    print(f'THROUGHPUT {len(design)} design files from {arguments.rtl_list}, {len(cells)} kit cells')


# READERS
def read_log(path):
    log = {'results': {}, 'duplicates': [], 'status': None, 'finished': False, 'faults': []}
    for line in Path(path).read_text(errors='replace').splitlines():
        line = line.strip()
        result = RESULT.match(line)
        status = STATUS.match(line)
        if result:
            granule, case, registers, cycles, figure = result.groups()
            if case in log['results']:
                log['duplicates'].append(case)
            log['results'][case] = (int(granule), int(registers), int(cycles), figure)
        elif status:
            log['status'] = status.group(1)
        elif line == END:
            log['finished'] = True
        elif ' FAIL ' in f' {line} ' or re.search(r'\b(error|fatal|assert)', line, re.I):
            log['faults'].append(line)
    return log


# Rows keyed throughput_CASE: a project key, without a colon, in the pending list of the sign-off
def read_pending(path):
    rows = []
    for number, line in enumerate(Path(path).read_text(errors='replace').splitlines(), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith('#'):
            continue
        match = ROW.match(words[0])
        if match:
            rows.append((number, words[0], match.group(1) or ''))
    return rows


def verdicts(log):
    figures = {}
    for case, (_, _, _, figure) in log['results'].items():
        figures[case] = (float(figure), float(figure) <= REQUIREMENT)
    return figures


# CHECK
def check(arguments):
    for path in (arguments.log, arguments.pending):
        if not Path(path).is_file():
            fail(f'missing file {path}')
    log = read_log(arguments.log)
    rows = read_pending(arguments.pending)
    listed = {case for _, _, case in rows}
    figures = verdicts(log)
    failed = []

    for line in log['faults'][:FAULT_LINES]:
        print(line)
    if len(log['faults']) > FAULT_LINES:
        print(f'THROUGHPUT and {len(log["faults"]) - FAULT_LINES} more fault lines')
    if log['faults']:
        failed.append(f'the simulation log reports faults ({len(log["faults"])} lines)')
    if log['status'] is None:
        failed.append('the simulation log has no status line')
    elif log['status'] == '124':
        failed.append('the simulation timed out')
    elif log['status'] != '0':
        failed.append(f'the simulation exited with {log["status"]}')
    if not log['finished']:
        failed.append('the testbench did not reach its end')
    for case in log['duplicates']:
        failed.append(f'{case} has more than one result')

    misses = 0
    for case, registers in CASES.items():
        if case not in log['results']:
            failed.append(f'{case} has no result in the simulation log')
            continue
        granule, measured, cycles, figure = log['results'][case]
        if granule != GRANULE or measured != registers:
            failed.append(f'{case} was measured at granule {granule} over {measured} registers, '
                          f'where {registers} at granule {GRANULE} are expected')
        if abs(float(figure) - cycles / measured) > 0.005 + 1e-9:
            failed.append(f'{case} gives {figure} cycles a register for {cycles} cycles over {measured} registers')
        value, meets = figures[case]
        print(f'THROUGHPUT {case} {figure} requirement {REQUIREMENT:.2f} {"MEETS" if meets else "MISS"} '
              f'{"listed" if case in listed else "unlisted"}')
        if not meets:
            misses += 1
            if case not in listed:
                failed.append(f'{case} misses {REQUIREMENT:.2f} at {figure} and has no row in {arguments.pending}')
    for case in log['results']:
        if case not in CASES:
            failed.append(f'the simulation log has a result for {case}, which is no case of the bench')

    for number, key, case in rows:
        if case not in CASES:
            failed.append(f'row {key} at line {number} of {arguments.pending} names no case of the bench')
        elif case in figures and figures[case][1]:
            failed.append(f'row {key} at line {number} of {arguments.pending} lists {case}, which meets '
                          f'{REQUIREMENT:.2f} at {log["results"][case][3]}')

    for reason in failed:
        print(f'THROUGHPUT FAIL {reason}')
    if failed:
        sys.exit(1)
    print(f'THROUGHPUT PASS {len(CASES)} cases, {misses} listed misses')


# SELF-TEST
# Each case changes the log or the pending list of one good run, and the check must then fail with the
# case's own fault lines. The good pending list has a row for each case that misses in the log.
def run_check(log, pending):
    command = [sys.executable, str(Path(__file__).resolve()), 'check', '--log', str(log), '--pending', str(pending)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)
    faults = [line for line in result.stdout.splitlines() if ' FAIL ' in f' {line} ']
    return result.returncode, result.stdout, faults


def lines_of(path):
    return [line.strip() for line in path.read_text().splitlines() if line.strip()] if path.is_file() else []


def selftest(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    log_path = Path(arguments.log)
    if not log_path.is_file():
        print(f'FAIL missing log {log_path}')
        sys.exit(1)
    log_lines = log_path.read_text(errors='replace').splitlines()
    figures = verdicts(read_log(log_path))
    rows = [f'throughput_{case}  {figure:.2f} cycles a register over {REQUIREMENT:.2f}'
            for case, (figure, meets) in figures.items() if not meets]
    pending = work / 'pending'
    pending.write_text(''.join(f'{row}\n' for row in rows))

    # BASELINE
    code, output, baseline = run_check(log_path, pending)
    (work / 'baseline.log').write_text(output)
    if code != 0:
        print(f'FAIL baseline: exit {code} on {log_path} with rows for its {len(rows)} misses, '
              f'see {work / "baseline.log"}')
        sys.exit(1)
    print(f'baseline: exit 0 with rows for {len(rows)} misses')

    # CASES
    cases = sorted(path for path in Path(arguments.cases).iterdir() if (path / 'expect').is_file())
    if not cases:
        print(f'FAIL no cases in {arguments.cases}')
        sys.exit(1)
    status = 0
    for case in cases:
        folder = work / case.name
        folder.mkdir(parents=True, exist_ok=True)
        dropped = [re.compile(pattern) for pattern in lines_of(case / 'log.drop')]
        case_log = [line for line in log_lines if not any(pattern.search(line) for pattern in dropped)]
        case_log += lines_of(case / 'log.add')
        (folder / 'sim.log').write_text(''.join(f'{line}\n' for line in case_log))
        case_rows = lines_of(case / 'pending') if (case / 'pending').is_file() else rows
        case_rows = case_rows + lines_of(case / 'pending.add')
        (folder / 'pending').write_text(''.join(f'{row}\n' for row in case_rows))

        expected = lines_of(case / 'expect')
        code, output, faults = run_check(folder / 'sim.log', folder / 'pending')
        (folder / 'check.log').write_text(output)
        missing = [text for text in expected if not any(text in line for line in faults)]
        inherited = [text for text in expected if any(text in line for line in baseline)]
        if not expected or code != 1 or missing or inherited:
            reason = f'exit {code}' + ('' if expected else ', no expected faults')
            reason += ''.join(f', missing "{text}"' for text in missing)
            reason += ''.join(f', "{text}" already fails on the baseline' for text in inherited)
            print(f'FAIL {case.name}: {reason}; see {folder / "check.log"}')
            status = 1
            continue
        print(f'pass {case.name}: exit {code}')
        for line in dict.fromkeys(next(line for line in faults if text in line) for text in expected):
            print('    ' + line)
    if status == 0:
        print(f'THROUGHPUT SELFTEST PASS {len(cases)} cases')
    sys.exit(status)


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
    step.add_argument('--log', required=True)
    step.add_argument('--pending', required=True)
    step = commands.add_parser('selftest')
    step.add_argument('--log', required=True)
    step.add_argument('--cases', required=True)
    step.add_argument('work')
    arguments = parser.parse_args()
    {'prepare': prepare, 'check': check, 'selftest': selftest}[arguments.command](arguments)


if __name__ == '__main__':
    main()
