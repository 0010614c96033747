import os, re, sys

text = open(sys.argv[1] + '/cse.lef').read()
text, count = re.subn(r'\n  PIN scan_en\n.*?\n  END scan_en\n', '\n', text, flags=re.S)
assert count == 1, 'pin scan_en not found'
target = sys.argv[2] + '/cse.lef'
os.remove(target)
open(target, 'w').write(text)
