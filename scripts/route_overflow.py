#!/usr/bin/env python3
import re
import sys

# The global router's congestion report lists one entry for each gcell edge over its adjusted
# capacity. Detailed routing starts only from a report without entries.
# The router writes the report only when an edge is over. The flow removes a stale one before it routes
# and passes --written-if-over, so only then does a missing report mean no overflow.
report = sys.argv[-1]
written_if_over = '--written-if-over' in sys.argv[1:-1]
try:
    lines = open(report).read().splitlines()
except FileNotFoundError as error:
    if not written_if_over:
        sys.exit(f'route_overflow: FAIL, no report: {error}')
    lines = []
except OSError as error:
    sys.exit(f'route_overflow: FAIL, no report: {error}')

edges = 0
tracks = 0
for number, line in enumerate(lines, 1):
    text = line.strip()
    if not text or text.startswith(('violation type:', 'srcs:', 'bbox =')):
        continue
    match = re.fullmatch(r'comment: capacity:(\d+) usage:(\d+) congestion:(\d+)', text)
    if not match:
        sys.exit(f'route_overflow: FAIL, line {number} not read: {text[:80]}')
    edges += 1
    tracks += int(match.group(3))

entries = sum(1 for line in lines if line.strip().startswith('violation type:'))
if entries != edges:
    sys.exit(f'route_overflow: FAIL, {entries} entries but {edges} capacity lines in {report}')
verdict = 'PASS' if tracks == 0 else 'FAIL'
print(f'route_overflow: {verdict}, {tracks} tracks over the adjusted capacity in {edges} report entries ({report})')
sys.exit(0 if tracks == 0 else 1)
