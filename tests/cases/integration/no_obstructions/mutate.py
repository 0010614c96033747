import re, sys

text = open(sys.argv[1]).read()
broken, count = re.subn(r'^  OBS\n.*?^  END\n', '', text, flags=re.S | re.M)
assert count == 1, 'no OBS section to remove'
open(sys.argv[2], 'w').write(broken)
