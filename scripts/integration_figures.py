#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
import tomllib
from bisect import bisect_right
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

CORNERS = ('SS', 'TT', 'FF')
SHIFT_CORNERS = ('SS', 'FF')
MODES = ('func', 'shift')
EDGES = ('west', 'east', 'south')
INTERFACES = {
    'west': 'register read and write-back',
    'east': 'save and restore streams',
    'south': 'command, register port, scan and reset',
}


class FigureError(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise FigureError(f'missing file {path}')
    return path.read_text()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise FigureError(f'{where}: cannot read the number {text!r}') from None


# LIBERTY
# A small reader of groups, simple and complex attributes; comments are kept apart.
LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*(?P<comment>.*?)\*/|(?P<string>"[^"]*")|(?P<word>[^\s(){}:;,"]+)|(?P<punct>[(){}:;,])',
                           re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.arguments[:1] == [name])]


def read_liberty(path):
    text = read(path)
    comments = []
    items = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            raise FigureError(f'{path} line {line}: cannot read {text[position:position + 20]!r}')
        position = match.end()
        if match.group('comment') is not None:
            comments.append(' '.join(match.group('comment').split()))
        elif match.group('string') is not None:
            items.append(match.group('string')[1:-1])
        elif match.group('word') is not None:
            items.append(match.group('word'))
        elif match.group('punct') is not None:
            items.append(match.group('punct'))
    stack = [Group('file', [])]
    index = 0
    try:
        while index < len(items):
            name = items[index]
            if name == '}':
                stack.pop()
                index += 1
                continue
            following = items[index + 1]
            if following == ':':
                stack[-1].attributes[name] = items[index + 2]
                index += 3
                if index < len(items) and items[index] == ';':
                    index += 1
            elif following == '(':
                close = items.index(')', index)
                arguments = [item for item in items[index + 2:close] if item != ',']
                index = close + 1
                if items[index] == '{':
                    group = Group(name, arguments)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index += 1
                else:
                    stack[-1].complex[name].append(arguments)
                    if items[index] == ';':
                        index += 1
            else:
                raise FigureError(f'{path}: unexpected {name!r} {following!r}')
    except (IndexError, ValueError):
        raise FigureError(f'{path}: the file ends inside a group') from None
    if len(stack) != 1:
        raise FigureError(f'{path}: {len(stack) - 1} groups are not closed')
    libraries = stack[0].find('library')
    if len(libraries) != 1:
        raise FigureError(f'{path}: expected one library group')
    return libraries[0], comments


def liberty_cell(library, path, name='cse'):
    cells = library.find('cell', name)
    if len(cells) != 1:
        raise FigureError(f'{path}: no cell {name}')
    return cells[0]


def liberty_pins(cell):
    pins = {}
    for pin in cell.find('pin'):
        pins[pin.arguments[0]] = pin
    for bus in cell.find('bus'):
        for pin in bus.find('pin'):
            pins[pin.arguments[0]] = pin
    return pins


def table_1d(library, group, path):
    template = group.arguments[0] if group.arguments else ''
    values = [number(value, path) for row in group.complex['values'] for entry in row for value in entry.split(',')]
    if template == 'scalar':
        return [0.0], values
    templates = library.find('lu_table_template', template)
    if not templates or 'index_1' not in templates[0].complex:
        raise FigureError(f'{path}: no template {template}')
    index = [number(value, path) for value in templates[0].complex['index_1'][0][0].split(',')]
    if 'index_2' in templates[0].complex or len(index) != len(values):
        raise FigureError(f'{path}: table {template} is not one-dimensional')
    return index, values


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    spot = min(max(bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[spot], index[spot + 1]
    return values[spot] + (values[spot + 1] - values[spot]) * (point - low) / (high - low)


def clock_tree_delays(library, cell, path, slew):
    pins = liberty_pins(cell)
    if 'core_clk' not in pins:
        raise FigureError(f'{path}: no core_clk pin')
    delays = {}
    for timing in pins['core_clk'].find('timing'):
        kind = timing.attributes.get('timing_type')
        if kind in ('min_clock_tree_path', 'max_clock_tree_path'):
            rises = timing.find('cell_rise')
            if not rises:
                raise FigureError(f'{path}: {kind} has no cell_rise table')
            delays[kind] = interpolate(*table_1d(library, rises[0], path), slew)
        if kind == 'minimum_period':
            delays[kind] = table_1d(library, timing.find('rise_constraint')[0], path)[1][0]
    for kind in ('min_clock_tree_path', 'max_clock_tree_path', 'minimum_period'):
        if kind not in delays:
            raise FigureError(f'{path}: core_clk has no {kind} arc')
    return delays


# SCAN ENABLE
def constraint_table(library, group, path):
    name = group.arguments[0] if group.arguments else ''
    values = [number(value, path) for row in group.complex['values'] for entry in row for value in entry.split(',')]
    if name == 'scalar':
        return {}, values
    templates = library.find('lu_table_template', name)
    if not templates:
        raise FigureError(f'{path}: no template {name}')
    indices, points = {}, 1
    for axis in ('1', '2', '3'):
        variable = templates[0].attributes.get(f'variable_{axis}')
        if variable is None:
            break
        entries = group.complex.get(f'index_{axis}') or templates[0].complex.get(f'index_{axis}')
        if not entries:
            raise FigureError(f'{path}: template {name} has no index_{axis}')
        indices[variable] = [number(value, path) for value in entries[0][0].split(',')]
        points *= len(indices[variable])
    if len(values) != points:
        raise FigureError(f'{path}: table {name} has {len(values)} values for {points} points')
    return indices, values


# Least and greatest setup and hold over every table of the pin, and the slews that the tables cover
def scan_enable_checks(path, pin_name='scan_en'):
    library, _ = read_liberty(path)
    if library.attributes.get('time_unit') != '1ps':
        raise FigureError(f'{path}: time unit {library.attributes.get("time_unit")}, not 1ps')
    pins = liberty_pins(liberty_cell(library, path))
    if pin_name not in pins:
        raise FigureError(f'{path}: no pin {pin_name}')
    figures = {'slews': {}}
    slews = defaultdict(list)
    for kind in ('setup', 'hold'):
        groups = [timing for timing in pins[pin_name].find('timing')
                  if timing.attributes.get('timing_type') == f'{kind}_rising']
        if not groups:
            raise FigureError(f'{path}: pin {pin_name} has no {kind}_rising timing group')
        values = []
        for timing in groups:
            where = f'{path}: the {kind}_rising group of {pin_name}'
            if timing.attributes.get('related_pin') != 'core_clk':
                raise FigureError(f'{where} is not related to core_clk')
            for edge in ('rise_constraint', 'fall_constraint'):
                tables = timing.find(edge)
                if not tables:
                    raise FigureError(f'{where} has no {edge} table')
                indices, table_values = constraint_table(library, tables[0], f'{where}, {edge}')
                values += table_values
                for variable, index in indices.items():
                    slews[variable] += index
        figures[kind] = (min(values), max(values))
    for variable, pin in (('related_pin_transition', 'core_clk'), ('constrained_pin_transition', pin_name)):
        if not slews[variable]:
            raise FigureError(f'{path}: the tables of {pin_name} are not indexed by the slew at {pin}')
        figures['slews'][pin] = (min(slews[variable]), max(slews[variable]))
    return figures


# Func period of each sign-off grade, in ps
def grade_periods(paths):
    periods = {}
    for path in paths:
        try:
            limits = tomllib.loads(read(path))
        except tomllib.TOMLDecodeError as error:
            raise FigureError(f'{path}: {error}') from None
        clocks = [clock for clock in limits.get('timing', {}).get('clock', []) if 'func' in clock.get('modes', [])]
        if len(clocks) != 1 or 'period_ns' not in clocks[0]:
            raise FigureError(f'{path}: no single func clock with a period')
        periods[Path(path).name.split('.')[0]] = clocks[0]['period_ns'] * 1000
    if not periods:
        raise FigureError('no sign-off grade given')
    return periods


# CONSTRAINTS
def read_sdc(path):
    sdc = {'inputs': {}, 'outputs': {}, 'loads': {}, 'drivers': {}, 'reference': set(), 'case': {}}
    for number_line, line in enumerate(read(path).splitlines(), 1):
        where = f'{path} line {number_line}'
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        port = re.search(r'\[get_ports \{([^}]*)\}\]\s*$', line)
        if words[0] == 'create_clock':
            period = re.search(r'-period (\S+)', line)
            if not period:
                raise FigureError(f'{where}: no period')
            sdc['period'] = number(period.group(1), where)
        elif words[0] == 'set_clock_uncertainty':
            side = re.search(r'-(setup|hold) (\S+)', line)
            if not side:
                raise FigureError(f'{where}: cannot read the uncertainty')
            sdc[f'uncertainty_{side.group(1)}'] = number(side.group(2), where)
        elif words[0] in ('set_input_delay', 'set_output_delay'):
            value = re.match(r'set_\w+_delay (\S+) .*-(max|min)', line)
            if not value or not port:
                raise FigureError(f'{where}: cannot read the delay')
            table = sdc['inputs' if words[0] == 'set_input_delay' else 'outputs']
            table.setdefault(port.group(1), {})[value.group(2)] = number(value.group(1), where)
            reference = re.search(r'-reference_pin \[get_pins \{([^}]*)\}\]', line)
            if reference:
                sdc['reference'].add(reference.group(1))
        elif words[0] == 'set_load':
            value = re.search(r'-pin_load (\S+)', line)
            if not value or not port:
                raise FigureError(f'{where}: cannot read the load')
            sdc['loads'][port.group(1)] = number(value.group(1), where)
        elif words[0] == 'set_driving_cell':
            cell = re.search(r'-lib_cell (\S+) -pin \{?(\w+)\}?', line)
            if not cell or not port:
                raise FigureError(f'{where}: cannot read the driving cell')
            sdc['drivers'][port.group(1)] = (cell.group(1), cell.group(2))
        elif words[0] == 'set_case_analysis':
            if not port:
                raise FigureError(f'{where}: cannot read the case analysis')
            sdc['case'][port.group(1)] = words[1]
    for key in ('period', 'uncertainty_setup', 'uncertainty_hold'):
        if key not in sdc:
            raise FigureError(f'{path}: no {key.replace("_", " ")}')
    if not sdc['inputs'] or not sdc['outputs']:
        raise FigureError(f'{path}: no port delays')
    return sdc


# ABSTRACT
def read_lef(path):
    text = read(path)
    macro = re.search(r'^MACRO (\S+)(.*?)^END \1', text, re.S | re.M)
    if not macro:
        raise FigureError(f'{path}: no MACRO')
    body = macro.group(2)
    size = re.search(r'SIZE (\S+) BY (\S+) ;', body)
    if not size:
        raise FigureError(f'{path}: no SIZE')
    lef = {'name': macro.group(1), 'size': (number(size.group(1), path), number(size.group(2), path)),
           'pins': {}, 'obstructions': {}}
    for pin in re.finditer(r'^  PIN (\S+)\n(.*?)^  END \1$', body, re.S | re.M):
        direction = re.search(r'DIRECTION (\w+)', pin.group(2))
        use = re.search(r'USE (\w+)', pin.group(2))
        shapes = []
        for port in re.finditer(r'PORT(.*?)END', pin.group(2), re.S):
            layer = None
            for line in port.group(1).splitlines():
                words = line.split()
                if words[:1] == ['LAYER']:
                    layer = words[1]
                elif words[:1] == ['RECT']:
                    if layer is None or len(words) < 6:
                        raise FigureError(f'{path}: pin {pin.group(1)} has a RECT without a layer')
                    shapes.append((layer, tuple(number(value, path) for value in words[1:5])))
        if not direction or not use or not shapes:
            raise FigureError(f'{path}: pin {pin.group(1)} lacks a direction, use or shape')
        lef['pins'][pin.group(1)] = {'direction': direction.group(1), 'use': use.group(1), 'shapes': shapes}
    obstruction = re.search(r'^  OBS\n(.*?)^  END$', body, re.S | re.M)
    if not obstruction:
        raise FigureError(f'{path}: no OBS section')
    layer = None
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if words[:1] == ['LAYER']:
            layer = words[1]
            lef['obstructions'][layer] = []
        elif words[:1] == ['RECT']:
            if layer is None:
                raise FigureError(f'{path}: obstruction RECT without a layer')
            lef['obstructions'][layer].append(tuple(number(value, path) for value in words[1:5]))
    if 'OVERLAP' not in lef['obstructions']:
        raise FigureError(f'{path}: no OVERLAP outline')
    return lef


def pin_edge(box, size):
    x0, y0, x1, y1 = box
    if x0 == 0:
        return 'west'
    if x1 == size[0]:
        return 'east'
    if y0 == 0:
        return 'south'
    if y1 == size[1]:
        return 'north'
    return None


def port_bits(name):
    return name.split('[')[0]


# TIMING REPORTS
# The report prints what the check adds to the required time, so a setup time stands there with its sign
# reversed and a hold time with its own. Both are taken from the move of the required time away from the
# clock pin, and the printed figure must agree with that move.
MODEL_CHECK = re.compile(r'^\s+(-?[\d.]+) [v^] u_cse/core_clk \(cse\)\n'
                         r'\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library (setup|hold) time\n', re.M)


def library_check(body, delay, where):
    check = MODEL_CHECK.search(body)
    kind = 'setup' if delay == 'max' else 'hold'
    if not check or check.group(4) != kind:
        raise FigureError(f'{where}: no library {kind} time after the clock pin')
    clock, printed, required = (number(text, where) for text in check.group(1, 2, 3))
    if abs(required - clock - printed) > 0.002:
        raise FigureError(f'{where}: library {kind} time {printed:+.3f} does not move the required time '
                          f'from {clock:.3f} to {required:.3f}')
    return clock - required if kind == 'setup' else required - clock


def read_model_report(path, ports):
    text = read(path)
    if not text.rstrip().endswith('== end'):
        raise FigureError(f'{path}: the report is cut off')
    slew = re.search(r'^clock_pin_slew (\S+)$', text, re.M)
    if not slew:
        raise FigureError(f'{path}: no clock pin slew')
    figures = {'clock_slew': number(slew.group(1), path), 'ports': {}}
    for section in re.finditer(r'^== port (\S+) (max|min)\n(.*?)(?=^== )', text, re.S | re.M):
        name, delay, body = section.groups()
        where = f'{path} port {name} {delay}'
        if name not in ports:
            raise FigureError(f'{where}: not a port of the abstract')
        if 'No paths found' in body or '(Path is unconstrained)' in body:
            value = None
        elif ports[name] == 'INPUT':
            value = library_check(body, delay, where)
        else:
            arc = re.search(r'^\s*(-?[\d.]+)\s+-?[\d.]+\s+[v^]\s+u_cse/' + re.escape(name) + r' \(', body, re.M)
            if not arc:
                raise FigureError(f'{where}: no arc through the model\'s pin')
            value = number(arc.group(1), where)
        figures['ports'].setdefault(name, {})[delay] = value
    missing = sorted(set(name for name in ports if name != 'core_clk') - set(figures['ports']))
    if missing:
        raise FigureError(f'{path}: no report for {len(missing)} ports, for example {missing[0]}')
    return figures


def read_clock_report(path):
    text = read(path)
    if not text.rstrip().endswith('end'):
        raise FigureError(f'{path}: the report is cut off')
    mean = re.search(r'^mean_clock_arrival (\S+)$', text, re.M)
    if not mean:
        raise FigureError(f'{path}: no mean clock arrival')
    figures = {'mean': number(mean.group(1), path), 'registers': {}}
    for kind in ('register', 'port'):
        line = re.search(rf'^{kind} pins (\d+) min (\S+) mean (\S+) max (\S+) min_pin (\S+) max_pin (\S+)$', text, re.M)
        if not line:
            raise FigureError(f'{path}: no {kind} clock line')
        figures[kind] = {'count': int(line.group(1)), 'min': number(line.group(2), path),
                         'mean': number(line.group(3), path), 'max': number(line.group(4), path),
                         'min_pin': line.group(5), 'max_pin': line.group(6)}
    for line in re.finditer(r'^port_register (\S+) (\S+) (\S+)$', text, re.M):
        figures['registers'][line.group(1)] = (number(line.group(2), path), line.group(3))
    if len(figures['registers']) != figures['port']['count']:
        raise FigureError(f'{path}: {len(figures["registers"])} port register lines for {figures["port"]["count"]} registers')
    return figures


# READ-BACK
# The views' own timing read-back: the hand-off netlist, parasitics and constraints of both modes per corner
def read_back_slacks(path, corner):
    text = read(path)
    if not re.search(rf'^READ-BACK timing {corner} PASSED$', text, re.M):
        raise FigureError(f'{path}: the timing read-back at {corner} did not pass')
    slacks = {}
    for mode in MODES:
        for side in ('setup', 'hold'):
            found = re.findall(rf'^read-back timing {corner}: {mode}_{corner}: worst {side} slack (\S+) ps$', text, re.M)
            if len(found) != 1:
                raise FigureError(f'{path}: no single line of the worst {side} slack of {mode}_{corner}')
            slacks[mode, side] = number(found[0], path)
    return slacks


# SIGN-OFF
def read_ir_log(path):
    text = read(path)
    figures = {}
    for key, pattern in (('net', r'Net\s+:\s+(\S+)'), ('supply', r'Supply voltage\s+:\s+(\S+) V'),
                         ('power', r'Total power\s+:\s+(\S+) W'), ('drop', r'Worstcase IR drop:\s+(\S+) V'),
                         ('percent', r'Percentage drop\s+:\s+(\S+) %')):
        match = re.search(pattern, text)
        if not match:
            raise FigureError(f'{path}: no line for the {key}')
        figures[key] = match.group(1) if key == 'net' else number(match.group(1), path)
    return figures


# SCAN CHAINS
def scan_chains(netlist_path, cells, macros):
    from scan_sim import macro_directions, trace
    from scan_sim_netlist import NetlistError, read_kit, read_netlist
    read(netlist_path)
    try:
        netlist = read_netlist(netlist_path, 'cse')
        chains, problems, total = trace(netlist, read_kit(cells), macro_directions(macros))
    except (NetlistError, OSError) as error:
        raise FigureError(f'{netlist_path}: {error}') from None
    if problems:
        raise FigureError(f'{netlist_path}: ' + '; '.join(problems[:3]))
    return chains, total


# WRAPPER
# The model as one instance under a top whose ports carry its pins' names, with the views' drivers and
# loads, and ideal port delays at zero.
def wrapper(arguments):
    lef = read_lef(arguments.lef)
    sdc = read_sdc(arguments.sdc)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    buses = defaultdict(list)
    for name, pin in lef['pins'].items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        bit = re.fullmatch(r'(\w+)\[(\d+)\]', name)
        if bit:
            buses[bit.group(1)].append(int(bit.group(2)))
        else:
            buses[name] = None
        pin['base'] = bit.group(1) if bit else name
    declarations, connections = [], []
    for base, bits in sorted(buses.items()):
        direction = next(pin['direction'] for pin in lef['pins'].values() if pin.get('base') == base)
        width = f'[{max(bits)}:{min(bits)}] ' if bits else ''
        declarations.append(f'    {"input" if direction == "INPUT" else "output"} {width}{base};')
        connections.append(f'.{base}({base})')
    lines = ['module cse_wrapper (' + ', '.join(sorted(buses)) + ');'] + declarations
    lines += ['    cse u_cse (' + ', '.join(connections) + ');', 'endmodule', '']
    (work / 'wrapper.v').write_text('\n'.join(lines))

    lines = [f'create_clock -name core_clk -period {sdc["period"]} [get_ports core_clk]',
             'set_propagated_clock [get_clocks core_clk]']
    for port, (cell, pin) in sorted(sdc['drivers'].items()):
        lines.append(f'set_driving_cell -lib_cell {cell} -pin {pin} [get_ports {{{port}}}]')
    for port, load in sorted(sdc['loads'].items()):
        lines.append(f'set_load -pin_load {load} [get_ports {{{port}}}]')
    for port in sorted(sdc['inputs']):
        lines.append(f'set_input_delay 0 -clock core_clk [get_ports {{{port}}}]')
    for port in sorted(sdc['outputs']):
        lines.append(f'set_output_delay 0 -clock core_clk [get_ports {{{port}}}]')
    (work / 'wrapper.sdc').write_text('\n'.join(lines) + '\n')
    print(f'wrapper: {sum(len(bits) if bits else 1 for bits in buses.values())} pins, '
          f'{len(sdc["drivers"])} driven, {len(sdc["loads"])} loaded')


# FIGURES
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    out = ['  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    out.append('  '.join('-' * width for width in widths))
    out += ['  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return out


def rst_table(header, rows):
    out = ['.. list-table::', '   :header-rows: 1', '']
    for row in [header] + rows:
        out.append(f'   * - {row[0]}')
        out += [f'     - {cell}' for cell in row[1:]]
    return out


def ps(value):
    return f'{value:.1f}'


def shift_figures(scan_enable, read_back, periods, sources):
    enable_header = ['model', 'setup (ps)', 'hold (ps)', 'core_clk slew (ps)', 'scan_en slew (ps)']
    enable_rows = []
    for corner in SHIFT_CORNERS:
        checks = scan_enable[corner]
        enable_rows.append([Path(sources[f'shift_{corner}']).name]
                           + [f'{ps(checks[kind][0])} to {ps(checks[kind][1])}' for kind in ('setup', 'hold')]
                           + [f'{ps(checks["slews"][pin][0])} to {ps(checks["slews"][pin][1])}'
                              for pin in ('core_clk', 'scan_en')])

    # Cycles ahead of the sampling edge
    # A change that must arrive more than the setup time ahead of the edge needs one whole cycle more than
    # the cycles that the setup time spans, even when it spans a whole number of them.
    longest = scan_enable['SS']['setup'][1]
    grades = sorted(periods.items(), key=lambda item: item[1])
    ahead = {name: int(longest // period) + 1 for name, period in grades}
    spans = ' and '.join(f'{longest / period:.2f} func cycles at {period:g} ps' for name, period in grades)
    if len(set(ahead.values())) == 1:
        launch = f'at least {ahead[grades[0][0]]} cycles ahead of the core_clk edge that samples it at each grade\'s period'
    else:
        launch = ('at least ' + ' and '.join(f'{ahead[name]} cycles ahead at {period:g} ps' for name, period in grades)
                  + ' of the core_clk edge that samples it')
    left = ' and '.join(f'{ps(ahead[name] * period - longest)} ps at {period:g} ps' for name, period in grades)
    cycle_lines = [f'The greatest setup time at SS, {ps(longest)} ps, spans {spans}.',
                   f'A change of scan_en must therefore be launched {launch}, which leaves {left} for the '
                   'core\'s path to the pin.']

    # Read-back slacks
    slack_header = ['corner'] + [f'{mode} {side} (ps)' for mode in MODES for side in ('setup', 'hold')]
    slack_rows = [[corner] + [ps(read_back[corner][mode, side]) for mode in MODES for side in ('setup', 'hold')]
                  for corner in CORNERS]
    least = {side: min(CORNERS, key=lambda corner: read_back[corner]['shift', side]) for side in ('setup', 'hold')}
    least_line = (f'The least shift slack is {ps(read_back[least["setup"]]["shift", "setup"])} ps for setup at '
                  f'{least["setup"]} and {ps(read_back[least["hold"]]["shift", "hold"])} ps for hold at {least["hold"]}.')

    lines = ['6. Scan enable in the shift models and read-back of the hand-off constraints', '',
             'setup and hold: every table of the setup_rising and hold_rising groups of pin scan_en in '
             + ', '.join(sources[f'shift_{corner}'] for corner in SHIFT_CORNERS),
             'grades: ' + ', '.join(f'{name} at {period:g} ps' for name, period in grades), '']
    lines += table(enable_header, enable_rows)
    lines += [''] + cycle_lines + ['']
    lines += ['worst slacks of the timing read-back of the views: '
              + ', '.join(sources[f'read_back_{corner}'] for corner in CORNERS), '']
    lines += table(slack_header, slack_rows)
    lines += ['', least_line, '']
    blocks = {'scan_enable': rst_table(['model', 'setup (ps)', 'hold (ps)', '``core_clk`` slew (ps)',
                                        '``scan_en`` slew (ps)'], [[f'``{row[0]}``'] + row[1:] for row in enable_rows]),
              'read_back': rst_table(slack_header, slack_rows) + ['', least_line]}
    blocks['scan_enable'] += ['', ' '.join(cycle_lines).replace('scan_en', '``scan_en``').replace('core_clk', '``core_clk``')]
    return lines, blocks


def figures(arguments):
    build = Path(arguments.build)
    signoff = Path(arguments.signoff)
    views = build / 'views'
    work = Path(arguments.work)
    sources = {}

    def source(key, path):
        sources[key] = str(path)
        return path

    lef = read_lef(source('lef', views / 'cse.lef'))
    sdc = read_sdc(source('sdc', views / 'cse_func.sdc'))
    period, setup_uncertainty, hold_uncertainty = sdc['period'], sdc['uncertainty_setup'], sdc['uncertainty_hold']
    readme = read(source('readme', views / 'README.txt'))

    # Shift models and the read-back of the hand-off constraints
    periods = grade_periods(arguments.grade)
    scan_enable = {corner: scan_enable_checks(source(f'shift_{corner}', views / f'cse_shift_{corner}.lib'))
                   for corner in SHIFT_CORNERS}
    read_back = {corner: read_back_slacks(source(f'read_back_{corner}', views / 'work' / 'read_back' / f'timing_{corner}.log'),
                                          corner) for corner in CORNERS}

    # Edges of the signal pins
    directions, edges, layers = {}, defaultdict(list), {}
    for name, pin in lef['pins'].items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        sides = {pin_edge(box, lef['size']) for layer, box in pin['shapes']}
        if len(sides) != 1 or None in sides or 'north' in sides:
            raise FigureError(f'{sources["lef"]}: pin {name} is on no single west, east or south edge')
        side = sides.pop()
        edges[side].append(name)
        directions[name] = pin['direction']
        layers[name] = pin['shapes']
    for side in EDGES:
        if not edges[side]:
            raise FigureError(f'{sources["lef"]}: no pins on the {side} edge')

    # Budgets by edge, which must be one number per edge and direction
    budgets = {}
    for side in EDGES:
        for kind, table_name in (('input', 'inputs'), ('output', 'outputs')):
            ports = [name for name in edges[side] if directions[name] == kind.upper() and name != 'core_clk']
            found = {tuple(sorted(sdc[table_name][name].items())) for name in ports if name in sdc[table_name]}
            unconstrained = [name for name in ports if name not in sdc[table_name]]
            if unconstrained:
                raise FigureError(f'{sources["sdc"]}: no {kind} delay on {unconstrained[0]}')
            if len(found) != 1:
                raise FigureError(f'{sources["sdc"]}: the {side} {kind}s have {len(found)} different budgets')
            budget = dict(found.pop())
            if set(budget) != {'max', 'min'}:
                raise FigureError(f'{sources["sdc"]}: the {side} {kind}s lack a -max or -min delay')
            budgets[side, kind] = budget

    # Timing model per corner, in the wrapper
    models, liberty, comments = {}, {}, {}
    for corner in CORNERS:
        path = source(f'lib_{corner}', views / f'cse_{corner}.lib')
        library, comments[corner] = read_liberty(path)
        liberty[corner] = (library, liberty_cell(library, path))
        models[corner] = read_model_report(source(f'model_{corner}', work / f'model_{corner}.rpt'), directions)
    clocks = {corner: read_clock_report(source(f'clocks_{corner}', work / f'clocks_{corner}.rpt')) for corner in CORNERS}

    lines = [f'Integration figures of {lef["name"]}', '',
             f'build: {build}', f'sign-off run: {signoff}', '']
    report_path = source('signoff', signoff / 'report.json')
    try:
        report = json.loads(read(report_path))
    except json.JSONDecodeError as error:
        raise FigureError(f'{report_path}: {error}') from None
    for key in ('verdict', 'inputs', 'checks'):
        if key not in report:
            raise FigureError(f'{report_path}: no {key}')
    # An ECO's run also reads its start layout's DEF, so the build's own path is taken first.
    def_inputs = [path for path in report['inputs'] if path.endswith('/final/cse.def')]
    own_def = [path for path in def_inputs if Path(path) == build / 'final' / 'cse.def']
    def_inputs = own_def or def_inputs
    if len(def_inputs) != 1:
        raise FigureError(f'{report_path}: no final DEF among the inputs')
    final_def = source('def', build / 'final' / 'cse.def')
    read_bytes = final_def.read_bytes() if final_def.is_file() else None
    if read_bytes is None:
        raise FigureError(f'missing file {final_def}')
    same_layout = hashlib.sha256(read_bytes).hexdigest() == report['inputs'][def_inputs[0]]
    del read_bytes
    lines.append(f'sign-off run verdict {report["verdict"]}, on '
                 + ('this build\'s final DEF' if same_layout else 'another layout than this build\'s final DEF'))
    lines.append('')
    rst = {'source': [f'Computed from ``{build}`` and the sign-off run in ``{signoff}`` '
                      f'(verdict {report["verdict"]}' + ('' if same_layout else
                      ', on another layout than the build\'s final DEF') + ').', '']}

    # 1. PORT TIMING
    slow = models['SS']['ports']
    fast = models['FF']['ports']
    mean = {corner: clocks[corner]['mean'] for corner in CORNERS}
    rows, hold_rows = [], []
    for side in EDGES:
        inputs = [name for name in edges[side] if directions[name] == 'INPUT' and name != 'core_clk']
        outputs = [name for name in edges[side] if directions[name] == 'OUTPUT']
        timed = [name for name in inputs if slow[name]['max'] is not None]
        untimed = sorted(set(inputs) - set(timed))
        if not timed or not outputs:
            raise FigureError(f'{sources["model_SS"]}: no timed {side} inputs or outputs')
        setup_port = max(timed, key=lambda name: slow[name]['max'])
        setup = slow[setup_port]['max']
        output_port = max(outputs, key=lambda name: slow[name]['max'])
        clock_to_output = slow[output_port]['max']
        input_budget = budgets[side, 'input']['max']
        output_budget = budgets[side, 'output']['max']
        input_allowed = period - setup_uncertainty - input_budget
        output_allowed = period - setup_uncertainty - output_budget
        input_taken = setup + mean['SS']
        output_taken = clock_to_output - mean['SS']
        rows.append([side, INTERFACES[side], 'input', len(timed), setup_port, ps(setup), ps(input_budget),
                     f'{period:g} - {setup_uncertainty:g} - {input_budget:g} = {ps(input_allowed)}',
                     ps(input_taken), ps(input_allowed - input_taken)])
        rows.append([side, INTERFACES[side], 'output', len(outputs), output_port, ps(clock_to_output), ps(output_budget),
                     f'{period:g} - {setup_uncertainty:g} - {output_budget:g} = {ps(output_allowed)}',
                     ps(output_taken), ps(output_allowed - output_taken)])
        if untimed:
            rows[-2][3] = f'{len(timed)} ({", ".join(untimed)} untimed)'

        hold_port = max(timed, key=lambda name: fast[name]['min'])
        hold = fast[hold_port]['min']
        short_port = min(outputs, key=lambda name: fast[name]['min'])
        short = fast[short_port]['min']
        input_minimum = budgets[side, 'input']['min']
        output_minimum = budgets[side, 'output']['min']
        # Hold seen from the mean arrival: an input's hold must stay below the external minimum less the
        # uncertainty, and an output's earliest change must come after the uncertainty less its minimum.
        hold_taken = hold - mean['FF']
        hold_limit = input_minimum - hold_uncertainty
        short_taken = short - mean['FF']
        short_limit = hold_uncertainty - output_minimum
        hold_rows.append([side, 'input', hold_port, ps(hold), ps(input_minimum),
                          f'at most {input_minimum:g} - {hold_uncertainty:g} = {ps(hold_limit)}', ps(hold_taken),
                          ps(hold_limit - hold_taken)])
        hold_rows.append([side, 'output', short_port, ps(short), ps(output_minimum),
                          f'at least {hold_uncertainty:g} - {output_minimum:g} = {ps(short_limit)}',
                          ps(short_taken), ps(short_taken - short_limit)])

    rows_text = [[row[0], row[2], row[3], row[4], row[5], row[6], row[7], row[8], row[9]] for row in rows]
    lines += table(['edge', 'ports', 'count', 'worst port', 'model (ps)', 'budget (ps)', 'may take (ps)',
                    'takes (ps)', 'headroom (ps)'], rows_text)
    lines += ['', 'Hold at FF', '']
    hold_header = ['edge', 'ports', 'worst port', 'model (ps)', 'external minimum (ps)', 'limit (ps)',
                   'block (ps)', 'headroom (ps)']
    lines += table(hold_header, hold_rows)
    lines.append('')
    rst['ports'] = rst_table(['edge', 'ports', 'worst port', 'model (ps)', 'budget (ps)', 'may take (ps)',
                              'takes (ps)', 'headroom (ps)'],
                             [[row[0], row[2], f'``{row[4]}``', row[5], row[6], row[7], row[8], row[9]] for row in rows])
    rst['ports'] += ['', f'Model: ``{Path(sources["lib_SS"]).name}``. Mean clock arrival at SS: {ps(mean["SS"])} ps.']
    rst['hold'] = rst_table(hold_header, [[row[0], row[1], f'``{row[2]}``'] + row[3:] for row in hold_rows])
    rst['hold'] += ['', f'Model: ``{Path(sources["lib_FF"]).name}``. Mean clock arrival at FF: {ps(mean["FF"])} ps.']

    # 2. CLOCK
    clock_rows = []
    for corner in CORNERS:
        library, cell = liberty[corner]
        delays = clock_tree_delays(library, cell, sources[f'lib_{corner}'], models[corner]['clock_slew'])
        registers = clocks[corner]['register']
        port = clocks[corner]['port']
        clock_rows.append([corner, ps(models[corner]['clock_slew']), ps(delays['min_clock_tree_path']),
                           ps(delays['max_clock_tree_path']), ps(registers['mean']), ps(mean[corner]),
                           port['count'], ps(port['min']), ps(port['max']), ps(port['max'] - port['min']),
                           ps(delays['minimum_period'])])
    clock_header = ['corner', 'pin slew (ps)', 'model min (ps)', 'model max (ps)', 'register mean (ps)',
                    'reference mean (ps)', 'port registers', 'earliest (ps)', 'latest (ps)', 'spread (ps)',
                    'model min period (ps)']
    lines += ['2. Clock insertion delay at core_clk and spread at the port registers', '',
              'model min and max: the min_clock_tree_path and max_clock_tree_path arcs of '
              + ', '.join(sources[f'lib_{corner}'] for corner in CORNERS) + ' at the pin slew of section 1',
              'register and port register arrivals, midway between early and late: '
              + ', '.join(sources[f'clocks_{corner}'] for corner in CORNERS)
              + ', a session of the final layout per corner', '']
    lines += table(clock_header, clock_rows)
    spread_rows = []
    for corner in CORNERS:
        by_edge = defaultdict(list)
        for pin, (arrival, port) in clocks[corner]['registers'].items():
            side = next((side for side in EDGES if port in edges[side]), None)
            if side is None:
                raise FigureError(f'{sources[f"clocks_{corner}"]}: port {port} of {pin} is on no edge')
            by_edge[side].append(arrival)
        spread_rows.append([corner] + [f'{ps(min(by_edge[side]))} to {ps(max(by_edge[side]))} ({len(by_edge[side])})'
                                       if by_edge[side] else 'none' for side in EDGES])
    lines += ['', 'Port register arrival by edge, earliest to latest (registers)', '']
    lines += table(['corner'] + list(EDGES), spread_rows)
    lines.append('')
    rst['clock'] = rst_table(clock_header[:1] + clock_header[2:], [row[:1] + row[2:] for row in clock_rows])
    rst['clock'] += ['', 'By edge, earliest to latest arrival at the port registers (count):', '']
    rst['clock'] += rst_table(['corner'] + list(EDGES), spread_rows)

    # 3. SUPPLY
    strap_rows = []
    for net in ('VDD', 'VSS'):
        if net not in lef['pins']:
            raise FigureError(f'{sources["lef"]}: no {net} pin')
        straps = sorted(box for layer, box in lef['pins'][net]['shapes'] if layer == 'M9')
        if not straps:
            raise FigureError(f'{sources["lef"]}: {net} has no M9 shape')
        starts = [box[0] for box in straps]
        steps = Counter(round(b - a, 3) for a, b in zip(starts, starts[1:]))
        pitch = steps.most_common(1)[0][0]
        mesh = [box for box in straps if any(abs(abs(box[0] - other[0]) - pitch) < 1e-6 for other in straps)]
        ring = [box for box in straps if box not in mesh]
        widths = sorted({round(box[2] - box[0], 3) for box in mesh})
        strap_rows.append([net, 'mesh', len(mesh), ', '.join(f'{box[0]:g}' for box in mesh), '/'.join(f'{w:g}' for w in widths),
                           f'{pitch:g}', ', '.join(f'{box[1]:g} to {box[3]:g}' for box in sorted({(0, b[1], 0, b[3]) for b in mesh}))])
        if ring:
            strap_rows.append([net, 'ring', len(ring), ', '.join(f'{box[0]:g}' for box in ring),
                               '/'.join(f'{w:g}' for w in sorted({round(b[2] - b[0], 3) for b in ring})), '',
                               ', '.join(f'{box[1]:g} to {box[3]:g}' for box in ring)])
    strap_header = ['net', 'kind', 'straps', 'x of left edge (um)', 'width (um)', 'pitch (um)', 'y span (um)']
    lines += ['3. Supply connection on M9', '', f'straps: {sources["lef"]}, pins VDD and VSS, layer M9 (vertical)', '']
    lines += table(strap_header, strap_rows)
    ir_rows = []
    limit = None
    for net in ('VDD', 'VSS'):
        log = read_ir_log(source(f'ir_{net}', signoff / 'ir' / f'{net}.log'))
        items = [item for item in report['checks'].get('ir', {}).get('items', []) if item.get('name') == f'drop/{net}']
        if len(items) != 1:
            raise FigureError(f'{report_path}: no ir item drop/{net}')
        where = re.search(r'at most (\S+)\), \S+ mV at (\S+) \(([^)]*)\)', items[0]['text'])
        if not where:
            raise FigureError(f'{report_path}: cannot read the ir item drop/{net}')
        limit = where.group(1)
        ir_rows.append([net, f'{log["drop"] * 1000:.2f}', f'{log["percent"]:.2f}', f'{limit} %',
                        f'{float(limit) - log["percent"]:.2f}', f'{log["supply"]:g}', f'{log["power"] * 1000:.1f}',
                        f'{where.group(2)} ({where.group(3)})'])
    ir_header = ['rail', 'worst drop (mV)', 'drop (%)', 'limit', 'left to the core grid (%)', 'supply (V)',
                 'power (mW)', 'worst at']
    lines += ['', f'static drop: {sources["ir_VDD"]}, {sources["ir_VSS"]} and the ir check in {report_path}',
              'fed at the M9 straps above; the power includes the specification\'s macro power', '']
    lines += table(ir_header, ir_rows)
    lines += ['', f'The {limit}% limit covers the core grid and the block together; the core owner shares it out.', '']
    rst['supply'] = rst_table(strap_header, strap_rows) + [''] + rst_table(ir_header, ir_rows)

    # 4. PINS, KEEP-OUT AND SCAN
    pin_rows = []
    for side in EDGES:
        by_layer = defaultdict(list)
        for name in edges[side]:
            for layer, box in layers[name]:
                by_layer[layer].append((box, name))
        for layer in sorted(by_layer):
            shapes = sorted(by_layer[layer], key=lambda item: (item[0][1], item[0][0]) if side != 'south'
                            else (item[0][0], item[0][1]))
            axis = 1 if side != 'south' else 0
            gaps = [b[0][axis] - a[0][axis + 2] for a, b in zip(shapes, shapes[1:])]
            pitches = [b[0][axis] - a[0][axis] for a, b in zip(shapes, shapes[1:])]
            width = sorted({round(box[axis + 2] - box[axis], 4) for box, name in shapes})
            pin_rows.append([side, layer, len(shapes), '/'.join(f'{w:g}' for w in width),
                             f'{min(pitches):.3f}' if pitches else '', f'{min(gaps):.3f}' if gaps else '',
                             f'{shapes[0][0][axis]:g} to {shapes[-1][0][axis + 2]:g}'])
    pin_header = ['edge', 'layer', 'pins', 'width (um)', 'least pitch (um)', 'least spacing (um)', 'span (um)']
    lines += ['4. Pins, keep-out and scan', '', f'pins: {sources["lef"]}', '']
    lines += table(pin_header, pin_rows)
    outline = lef['obstructions']['OVERLAP']
    full = [layer for layer, boxes in lef['obstructions'].items()
            if layer != 'OVERLAP' and boxes == [(0.0, 0.0) + lef['size']]]
    cut = [layer for layer, boxes in lef['obstructions'].items() if layer != 'OVERLAP' and boxes == outline]
    other = [layer for layer in lef['obstructions'] if layer not in full + cut + ['OVERLAP']]
    if other:
        raise FigureError(f'{sources["lef"]}: obstructions on {", ".join(other)} follow neither the outline nor the die')
    keepout_x = lef['size'][0] - max(box[2] for box in outline if box[3] == lef['size'][1])
    keepout_y = lef['size'][1] - max(box[3] for box in outline if box[2] == lef['size'][0])
    keepout_lines = [f'die {lef["size"][0]:g} x {lef["size"][1]:g} um; OVERLAP outline '
                     + ', '.join('(' + ' '.join(f'{v:g}' for v in box) + ')' for box in outline),
                     f'keep-out {keepout_x:g} x {keepout_y:g} um at the northeast corner',
                     'obstructions cut like the outline on ' + ' '.join(cut),
                     'obstructions over the whole die on ' + (' '.join(full) if full else 'no layer')]
    lines += [''] + keepout_lines + ['']
    chains, total = scan_chains(source('netlist', build / 'final' / 'cse.v'), arguments.cells, arguments.macro)
    lengths = [len(chain['flops']) for chain in chains]
    scan_rows = [[chain['index'], len(chain['flops']), 'odd' if chain['inversions'] % 2 else 'even'] for chain in chains]
    lines += [f'scan chains: traced from scan_out to scan_in in {sources["netlist"]}; '
              f'{len(chains)} chains, {total} flops, {min(lengths)} to {max(lengths)} a chain', '']
    lines += table(['chain', 'flops', 'inversions'], scan_rows)
    lines.append('')
    rst['pins'] = rst_table(pin_header, pin_rows)
    rst['keepout'] = [f'- {line[0].upper()}{line[1:]}.' for line in keepout_lines]
    rst['scan'] = [f'{len(chains)} chains hold {total} flops, {min(lengths)} to {max(lengths)} a chain. '
                   'The parity of the inversions along each chain:', '']
    rst['scan'] += rst_table(['chain', 'flops', 'inversions'], scan_rows)

    # 5. STATEMENTS IN THE VIEWS
    notes = []
    for corner in CORNERS:
        comment = liberty[corner][0].attributes.get('comment', '')
        if not comment:
            raise FigureError(f'{sources[f"lib_{corner}"]}: no comment attribute')
        notes.append(f'{Path(sources[f"lib_{corner}"]).name} comment: {comment}')
        notes += [f'{Path(sources[f"lib_{corner}"]).name} note: {text}' for text in comments[corner]
                  if not text.startswith('generated-by')]
    # The views' table: corner, func mean and reference offset, shift mean and reference offset
    rows = re.findall(r'^(SS|TT|FF)\s+(-?[\d.]+) ps\s+([-+][\d.]+) ps\s+(-?[\d.]+) ps\s+([-+][\d.]+) ps\s*$', readme, re.M)
    if sorted(row[0] for row in rows) != sorted(CORNERS):
        raise FigureError(f'{sources["readme"]}: no mean clock arrival line for each corner')
    notes.append('README.txt: mean clock arrival of func '
                 + ', '.join(f'{corner} {func} ps (reference {offset} ps)' for corner, func, offset, _, _ in rows))
    for corner, value, _, _, _ in rows:
        gap = number(value, sources['readme']) - mean[corner]
        if abs(gap) > 1.0:
            notes.append(f'README.txt\'s mean arrival at {corner} is {gap:+.1f} ps from the one-corner session\'s '
                         f'{ps(mean[corner])} ps')
    notes.append('reference pin of the budgets: ' + ', '.join(sorted(sdc['reference'])))
    notes.append('case analysis: ' + ', '.join(f'{port} = {value}' for port, value in sorted(sdc['case'].items())))
    lines += ['5. Stated in the views', ''] + notes + ['']

    # 6. SCAN ENABLE AND READ-BACK
    shift_lines, shift_blocks = shift_figures(scan_enable, read_back, periods, sources)
    lines += shift_lines
    rst.update(shift_blocks)

    lines += ['sources:'] + [f'  {key}: {path}' for key, path in sorted(sources.items())]
    rst['views'] = [f'- {note}' for note in notes[:-2]]
    rst['views'] += ['- reference pin of the budgets: ' + ', '.join(f'``{pin}``' for pin in sorted(sdc['reference'])),
                     '- case analysis: ' + ', '.join(f'``{port}`` = {value}' for port, value in sorted(sdc['case'].items()))]

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text('\n'.join(lines) + '\n')
    if arguments.doc:
        rewrite_doc(Path(arguments.doc), rst)
    print('\n'.join(lines))


# DOCUMENT
# Each block between its markers is replaced; a marker pair that the text lacks is an error, so a renamed
# section cannot leave old figures behind.
def rewrite_doc(path, blocks):
    text = read(path)
    source = blocks.pop('source')
    for name, body in blocks.items():
        pattern = re.compile(rf'(^\.\. figures: {name} begin\n)(.*?)(^\.\. figures: {name} end\n)', re.S | re.M)
        if len(pattern.findall(text)) != 1:
            raise FigureError(f'{path}: no single marker pair for {name}')
        content = '\n' + '\n'.join(source + body) + '\n\n'
        text = pattern.sub(lambda match: match.group(1) + content + match.group(3), text)
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    step = commands.add_parser('wrapper')
    step.add_argument('--lef', required=True)
    step.add_argument('--sdc', required=True)
    step.add_argument('work')
    step = commands.add_parser('figures')
    step.add_argument('--build', required=True)
    step.add_argument('--signoff', required=True)
    step.add_argument('--work', required=True)
    step.add_argument('--cells', required=True)
    step.add_argument('--macro', action='append', default=[])
    step.add_argument('--grade', action='append', default=[])
    step.add_argument('--doc')
    step.add_argument('out')
    arguments = parser.parse_args()
    try:
        (wrapper if arguments.command == 'wrapper' else figures)(arguments)
    except FigureError as error:
        print(f'INTEGRATION FIGURES FAIL {error}')
        sys.exit(1)


if __name__ == '__main__':
    main()
