#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_sim_netlist import NetlistError, read_kit, read_netlist, write_cell_library

CONTROL = ['rr_ready', 'wb_valid', 'sv_valid', 'sv_first', 'sv_last', 'rs_ready', 'cmd_ready', 'cmd_done',
           'csr_ack', 'wb_index', 'sv_addr']
DATA = ['csr_rdata', 'wb_data', 'sv_data', 'scan_out']
RESULT = re.compile(r'^X-SIM output (\w+) (control|data) samples (\d+) unknown (\d+) first_unknown (-?\d+) '
                    r'not_low_in_reset (\d+) end (\S+) (PASS|FAIL|INFO)$')


def fail(label, message):
    print(f'X-SIM {label} FAIL {message}')
    sys.exit(1)


# Entries of a file list are taken from the working folder first, then from the list's own folder.
def list_entries(path):
    entries = []
    for line in Path(path).read_text().splitlines():
        entry = re.sub(r'(//|#).*', '', line).strip()
        if not entry:
            continue
        if entry.startswith(('-', '+')):
            raise NetlistError(f'{path}: options are not taken in a file list ({entry})')
        candidate = Path(entry)
        if not candidate.exists():
            candidate = Path(path).parent / entry
        if not candidate.is_file():
            raise NetlistError(f'{path}: missing file {entry}')
        entries.append(candidate.resolve())
    if not entries:
        raise NetlistError(f'{path}: no files')
    return entries


def prepare(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ('cells.v', 'files.f', 'sim.log', 'sim.status'):
        (work / stale).unlink(missing_ok=True)
    label = arguments.label
    for path in [arguments.testbench] + arguments.package + arguments.macro:
        if not Path(path).is_file():
            fail(label, f'missing file {path}')
    try:
        kit = read_kit(arguments.cells)
        macros = {re.search(r'^\s*module\s+(\w+)', Path(path).read_text(), re.M).group(1)
                  for path in arguments.macro}
        if arguments.netlist:
            if not Path(arguments.netlist).is_file():
                fail(label, f'missing file {arguments.netlist}')
            netlist = read_netlist(arguments.netlist, arguments.top)
            cells = {cell for cell, instance, pins in netlist.instances if cell not in macros}
            design = [Path(arguments.netlist).resolve()]
        else:
            design = list_entries(arguments.rtl_list)
            # kit cells that the RTL instantiates, such as the clock gate
            cells = set()
            for path in design:
                cells |= set(re.findall(r'^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s', path.read_text(), re.M))
        write_cell_library(kit, cells, work / 'cells.v')
    except (NetlistError, OSError) as error:
        fail(label, str(error))
    files = [work / 'cells.v'] + arguments.package + arguments.macro + design + [arguments.testbench]
    (work / 'files.f').write_text(''.join(f'{Path(path).resolve()}\n' for path in files))
    print(f'X-SIM {label} {len(design)} design files, {len(cells)} kit cells')


def check(arguments):
    work = Path(arguments.work)
    label = arguments.label
    status_file = work / 'sim.status'
    log_file = work / 'sim.log'
    for path in (status_file, log_file):
        if not path.is_file():
            fail(label, f'missing file {path}')
    status = status_file.read_text().strip()

    results, unread, finished = {}, [], False
    for line in log_file.read_text(errors='replace').splitlines():
        match = RESULT.match(line.strip())
        if match:
            results[match.group(1)] = match.groups()
        elif line.strip() == 'X-SIM END':
            finished = True
        elif line.strip():
            unread.append(line.strip())

    failed = []
    if status == '124':
        failed.append('the simulation timed out')
    elif status != '0':
        failed.append(f'the simulation exited with {status}')
    if not finished:
        failed.append('the testbench did not reach its end')
    failed += [f'unread line: {line}' for line in unread[:20]]
    if len(unread) > 20:
        failed.append(f'{len(unread) - 20} more unread lines')

    for name in CONTROL + DATA:
        if name not in results:
            failed.append(f'{name} has no result')
            continue
        _, kind, samples, unknown, first_unknown, not_low, end, verdict = results[name]
        if (kind == 'control') != (name in CONTROL):
            failed.append(f'{name} is classed {kind} by the testbench')
            continue
        if name in CONTROL:
            ok = verdict == 'PASS' and int(unknown) == 0 and int(not_low) == 0 and int(samples) > 0
            verdict = 'PASS' if ok else 'FAIL'
            if int(unknown):
                failed.append(f'{name} is unknown after edge {first_unknown}')
            if int(not_low):
                failed.append(f'{name} is not low in reset')
            if verdict == 'FAIL' and not int(unknown) and not int(not_low):
                failed.append(f'{name} failed in the testbench')
        else:
            verdict = 'info'
        print(f'X-SIM {label} {name:10s} {kind:7s} unknown in {unknown:>2s} of {samples} samples'
              + (f' (first after edge {first_unknown})' if int(unknown) else '')
              + (f', {not_low} samples not low in reset' if int(not_low) else '')
              + f', end value {end} {verdict}')

    for reason in failed:
        print(f'X-SIM {label} FAIL {reason}')
    if failed:
        sys.exit(1)
    print(f'X-SIM {label} PASSED {len(CONTROL)} control outputs known from the third edge of reset, '
          'ready outputs low from cycle L2 and the other handshakes from L3, through cycle E2')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    step = commands.add_parser('prepare')
    design = step.add_mutually_exclusive_group(required=True)
    design.add_argument('--rtl-list')
    design.add_argument('--netlist')
    step.add_argument('--top', default='cse')
    step.add_argument('--cells', required=True)
    step.add_argument('--package', action='append', default=[])
    step.add_argument('--macro', action='append', default=[])
    step.add_argument('--testbench', required=True)
    step.add_argument('--label', required=True)
    step.add_argument('work')
    step = commands.add_parser('check')
    step.add_argument('--label', required=True)
    step.add_argument('work')
    arguments = parser.parse_args()
    if arguments.command == 'prepare':
        prepare(arguments)
    else:
        check(arguments)


if __name__ == '__main__':
    main()
