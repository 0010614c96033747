import os, re, sys

text = open(sys.argv[1] + '/cse.lef').read()
text, count = re.subn(r'(\n    LAYER M2 ;\n)(     RECT [^\n]*\n)+', r'\1     RECT  0 0 157.248 186.57 ;\n', text)
assert count == 1, 'no M2 obstruction found'
target = sys.argv[2] + '/cse.lef'
os.remove(target)
open(target, 'w').write(text)
