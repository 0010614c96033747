"""Hangs the first spare cell's output on the first net of the design, as a fix would, unplanned."""
import re, sys

text = open(sys.argv[1]).read()
nets = re.search(r'\nNETS \d+ ;\n', text)
net = re.compile(r'(\n\s*- (?!spare_)\S+)( \( )')
match = net.search(text, nets.end() - 1)
assert match, 'no design net'
text = text[:match.end(1)] + ' ( spare_c00_00 Y )' + text[match.end(1):]
open(sys.argv[2], 'w').write(text)
print('spare_c00_00/Y on %s' % match.group(1).split()[-1])
