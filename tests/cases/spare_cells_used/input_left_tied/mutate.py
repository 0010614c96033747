#!/usr/bin/env python3
"""The first used spare input of the mapping left on a tie net of its cluster, as if the ECO had missed it."""
import re
import sys

source, mapping, target = sys.argv[1:4]
text = open(source).read()
rows = [line.split() for line in open(mapping) if line.strip() and not line.startswith('#')]
cell, master, pin, net, kind = next(row for row in rows if row[4] == 'tap' and row[2] != 'Y')
cluster = re.match(r'spare_(c\d+)_\d+$', cell).group(1)
member = '( %s %s )' % (cell, pin)
start = text.index('\nNETS ')
taken = re.compile(r'(\n    - %s .*?)%s' % (re.escape(net), re.escape(' ' + member)), re.S)
text, count = taken.subn(r'\1', text, count=1)
tie = re.compile(r'(\n    - spare_tie_net_%s_0 )' % cluster)
text, added = tie.subn(r'\1%s ' % member, text, count=1)
if count != 1 or added != 1:
    sys.exit('cannot move %s/%s from %s to the tie net of %s' % (cell, pin, net, cluster))
open(target, 'w').write(text)
print('%s/%s moved from %s to spare_tie_net_%s_0' % (cell, pin, net, cluster))
