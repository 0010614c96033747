#!/usr/bin/env python3
import math
import random
import re
import sys

# Usage: crowd_delta.py START_DEF GATES > delta.tcl
# Every gate is an AO333 whose eight inputs come from the flops at one spot and whose ninth comes from a flop
# 20 to 60 um away, so the first placement puts all gates within a few um of that spot.
def_file, gates = sys.argv[1], int(sys.argv[2])

flops = []
in_components = False
for line in open(def_file):
    if line.startswith('COMPONENTS'):
        in_components = True
    elif line.startswith('END COMPONENTS'):
        break
    elif in_components:
        match = re.match(r'\s*- (\S+) (SDFH\S+) \+ PLACED \( (\d+) (\d+) \)', line)
        if match:
            flops.append((match.group(1).replace('\\', ''), int(match.group(3)), int(match.group(4))))

xs = sorted(flop[1] for flop in flops)
ys = sorted(flop[2] for flop in flops)
middle = (xs[len(xs) // 2], ys[len(ys) // 2])

def distance(flop, point):
    return math.hypot(flop[1] - point[0], flop[2] - point[1]) / 1000

centre = sorted(flops, key=lambda flop: distance(flop, middle))[:8]
spot = (centre[0][1], centre[0][2])
far = [flop for flop in flops if 20 <= distance(flop, spot) <= 60]
random.Random(1).shuffle(far)
if len(far) < gates:
    sys.exit(f'only {len(far)} flops lie 20 to 60 um from the spot')
far = far[:gates]

print(f'# {gates} AO333 gates around {centre[0][0]} at ({spot[0] / 1000:.1f}, {spot[1] / 1000:.1f}) um,'
      ' made by tests/cases/eco_overflow/crowd_delta.py')
print('set delta_cells {')
for index in range(gates):
    pins = [f'{{{pin}}} {{eco_crowd_centre_{number}}}' for number, pin in
            enumerate(['A1', 'A2', 'A3', 'B1', 'B2', 'B3', 'C1', 'C2'])]
    pins.append(f'{{C3}} {{eco_crowd_far_{index:04d}}}')
    pins.append(f'{{Y}} {{eco_crowd_net_{index:04d}}}')
    print(f'    {{{{eco_crowd_gate_{index:04d}}} AO333x1_ASAP7_75t_R {{{" ".join(pins)}}}}}')
print('}')
print('set delta_taps {')
for number, flop in enumerate(centre):
    print(f'    {{{{eco_crowd_centre_{number}}} {{{flop[0]}}} QN}}')
for index, flop in enumerate(far):
    print(f'    {{{{eco_crowd_far_{index:04d}}} {{{flop[0]}}} QN}}')
print('}')
print('set delta_moves {}')
print('set delta_clock {{u_regs.port_request$_DFF_P_} CLK}')
print('set delta_scan {{u_regs.port_request$_DFF_P_}}')
