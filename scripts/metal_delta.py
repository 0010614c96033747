#!/usr/bin/env python3
"""Maps a metal-only delta onto free spare cells of the routed start layout, and applies it to a netlist.

map:   delta netlist + port file + start DEF -> mapping table (cell, master, pin, net, kind)
apply: mapping table + netlist -> netlist with the spares added and the moved pins on their new nets
"""
import argparse
import math
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)?\s*\)')
OUTPUTS = {'Y', 'QN', 'Q', 'CON', 'SN', 'H', 'L', 'GCLK'}
NET_PREFIX = 'eco_error_pending_'


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def undef(name):
    """A DEF name as the netlist writes it."""
    return name.replace('\\', '')


def verilog_name(name):
    return name if re.fullmatch(r'[A-Za-z_]\w*', name) else '\\' + name + ' '


def instances(text):
    body = text[text.index(');') + 2:]
    for master, name, pins in INSTANCE.findall(body):
        if master in ('input', 'output', 'wire', 'assign', 'module'):
            continue
        yield master, plain(name), {pin: plain(net) if net else None for pin, net in PIN.findall(pins)}


def read_ports(path):
    ports = {}
    for number, line in enumerate(open(path), 1):
        words = line.split('#')[0].split()
        if not words:
            continue
        if len(words) == 4 and words[1] in ('tap', 'move'):
            ports[words[0]] = (words[1], words[2], words[3])
        elif len(words) == 3 and words[1] == 'net':
            ports[words[0]] = ('net', words[2], None)
        else:
            sys.exit(f'{path}:{number}: cannot read "{line.strip()}"')
    return ports


# START DEF
def read_def(path):
    """Places and masters of the components, and each net's pins."""
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    start = text.index('\nCOMPONENTS')
    components = text[start:text.index('END COMPONENTS', start)]
    places = {}
    for match in re.finditer(r'^\s*- (\S+) (\S+)(.*?);', components, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r'\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', rest)
        if place:
            places[undef(name)] = (master, int(place.group(1)) / units, int(place.group(2)) / units)
    start = text.index('\nNETS')
    nets_text = text[start:text.index('END NETS', start)]
    nets = {}
    for match in re.finditer(r'^\s*- (\S+)((?:\s*\( [^)]*\))*)', nets_text, re.M):
        pins = re.findall(r'\( (\S+) (\S+) \)', match.group(2))
        nets[undef(match.group(1))] = [(undef(inst), pin) for inst, pin in pins]
    return places, nets


def map_delta(args):
    ports = read_ports(args.ports)
    delta = list(instances(open(args.delta).read()))
    places, nets = read_def(args.start)
    pin_net = {}
    inst_nets = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
            inst_nets.setdefault(pin[0], []).append(net)

    # Ports on start nets
    port_net = {}
    anchors = []
    for port, (kind, inst, pin) in ports.items():
        if kind == 'net':
            if inst not in nets:
                sys.exit(f'port {port}: no net {inst} in the start DEF')
            port_net[port] = inst
            driver = [p for p in nets[inst] if p[1] in OUTPUTS]
            anchors += [places[p[0]][1:] for p in driver if p[0] in places]
            continue
        if inst not in places:
            sys.exit(f'port {port}: no instance {inst} in the start DEF')
        anchors.append(places[inst][1:])
        if kind == 'tap':
            if (inst, pin) not in pin_net:
                sys.exit(f'port {port}: {inst}/{pin} is on no net')
            port_net[port] = pin_net[(inst, pin)]
    anchor_x = sum(x for x, y in anchors) / len(anchors)
    anchor_y = sum(y for x, y in anchors) / len(anchors)

    # Free spares: inputs on spare tie nets and the output on no net
    free = {}
    for name, (master, x, y) in places.items():
        if not re.fullmatch(r'spare_c\d+_\d+', name):
            continue
        if any(not net.startswith('spare_tie_net_') for net in inst_nets.get(name, [])):
            continue
        cluster = name.split('_')[1]
        free.setdefault(cluster, []).append((name, master, x, y))

    needed = {}
    for master, name, pins in delta:
        needed[master] = needed.get(master, 0) + 1

    def distance(x, y):
        return abs(x - anchor_x) + abs(y - anchor_y)

    # The nearest cluster that holds every master the delta needs
    candidates = []
    for cluster, spares in free.items():
        counts = {}
        for name, master, x, y in spares:
            counts[master] = counts.get(master, 0) + 1
        if all(counts.get(master, 0) >= count for master, count in needed.items()):
            centre_x = sum(s[2] for s in spares) / len(spares)
            centre_y = sum(s[3] for s in spares) / len(spares)
            candidates.append((distance(centre_x, centre_y), cluster))
    if not candidates:
        sys.exit('no cluster holds the free spares that the delta needs')
    candidates.sort()
    cluster = candidates[0][1]
    spares = sorted(free[cluster], key=lambda s: (distance(s[2], s[3]), s[0]))

    # Gates in the delta's order, each the nearest free spare of its master
    rows = []
    new_nets = {}
    used = set()
    for master, gate, pins in delta:
        spare = next((s for s in spares if s[1] == master and s[0] not in used), None)
        if spare is None:
            sys.exit(f'cluster {cluster} has no free {master} left')
        used.add(spare[0])
        for pin, net in pins.items():
            port = re.sub(r'\\', '', net)
            if port in port_net:
                rows.append((spare[0], master, pin, port_net[port], 'tap'))
            elif port in ports and ports[port][0] == 'move':
                new_nets.setdefault(port, NET_PREFIX + str(len(new_nets) + 1))
                rows.append((spare[0], master, pin, new_nets[port], 'new'))
            else:
                new_nets.setdefault(net, NET_PREFIX + str(len(new_nets) + 1))
                rows.append((spare[0], master, pin, new_nets[net], 'new'))
    for port, (kind, inst, pin) in ports.items():
        if kind == 'move':
            if port not in new_nets:
                sys.exit(f'port {port}: the delta does not drive it')
            rows.append((inst, '-', pin, new_nets[port], 'move'))

    with open(args.out, 'w') as out:
        out.write(f'# generated by scripts/metal_delta.py map from {args.delta}, {args.ports} and {args.start}\n')
        out.write(f'# cluster {cluster}, anchor {anchor_x:.2f} {anchor_y:.2f} um (mean of the tapped and moved pins)\n')
        out.write('# cell master pin net kind\n')
        for row in rows:
            out.write(' '.join(row) + '\n')
    print(f'metal delta: {len(used)} spares of cluster {cluster}, {len(new_nets)} new nets, '
          f'{len(set(r[3] for r in rows if r[4] == "tap"))} tapped nets')


def read_mapping(path):
    rows = []
    for line in open(path):
        words = line.split('#')[0].split()
        if words:
            if len(words) != 5:
                sys.exit(f'{path}: cannot read "{line.strip()}"')
            rows.append(words)
    return rows


def apply_delta(args):
    rows = read_mapping(args.mapping)
    text = open(args.netlist).read()
    names = {name: (master, pins) for master, name, pins in instances(text)}

    # Taps must name nets of this netlist with the same pins as the start layout
    tapped = {row[3] for row in rows if row[4] == 'tap'}
    declared = set(plain(n) for n in re.findall(r'^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;', text, re.M))
    for net in sorted(tapped):
        if net not in declared:
            sys.exit(f'netlist: the tapped net {net} is not declared')

    # Moved pins
    for cell, master, pin, net, kind in rows:
        if kind != 'move':
            continue
        if cell not in names:
            sys.exit(f'netlist: no instance {cell}')
        pattern = re.compile(r'(^\s*\w+\s+' + re.escape(verilog_name(cell)) + r'\s*\(.*?\.' + pin + r'\s*\()([^)]*)(\))',
                             re.S | re.M)
        text, count = pattern.subn(lambda m: m.group(1) + net + m.group(3), text, count=1)
        if count != 1:
            sys.exit(f'netlist: cannot move {cell}/{pin}')

    # New nets and the spares that the delta uses
    new_nets = sorted({row[3] for row in rows if row[4] == 'new'})
    cells = {}
    for cell, master, pin, net, kind in rows:
        if kind in ('tap', 'new'):
            cells.setdefault((cell, master), []).append((pin, net))
    declarations = list(re.finditer(r'^\s*wire\s+[^;]*;\n', text, re.M))
    if not declarations:
        sys.exit('netlist: no wire declarations')
    place = declarations[-1].end()
    text = text[:place] + ''.join(f'  wire {net};\n' for net in new_nets) + text[place:]
    added = ''
    for (cell, master), pins in cells.items():
        if cell in names:
            sys.exit(f'netlist: {cell} is already an instance')
        connections = ',\n'.join(f'    .{pin}({verilog_name(net)})' for pin, net in pins)
        added += f'  {master} {cell} (\n{connections}\n  );\n'
    end = text.rindex('endmodule')
    text = text[:end] + added + text[end:]
    open(args.out, 'w').write(text)
    print(f'metal delta applied: {len(cells)} cells, {len(new_nets)} new nets')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    mapper = commands.add_parser('map')
    mapper.add_argument('delta')
    mapper.add_argument('ports')
    mapper.add_argument('start')
    mapper.add_argument('out')
    applier = commands.add_parser('apply')
    applier.add_argument('mapping')
    applier.add_argument('netlist')
    applier.add_argument('out')
    args = parser.parse_args()
    {'map': map_delta, 'apply': apply_delta}[args.command](args)


if __name__ == '__main__':
    main()
