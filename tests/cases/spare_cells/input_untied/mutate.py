"""Takes the first spare cell's input off its tie net, so that the input floats."""
import re, sys

text = open(sys.argv[1]).read()
net = re.compile(r'(\n\s*- spare_tie_net_\S+ \( spare_tie_\S+ \w+ \)) \( (spare_c\d+_\d+) (\w+) \)')
match = net.search(text)
assert match, 'no spare tie net with a load'
text = text[:match.start()] + match.group(1) + text[match.end():]
open(sys.argv[2], 'w').write(text)
print('%s/%s' % (match.group(2), match.group(3)))
