import sys

text = open(sys.argv[1]).read()
pin = text.index('pin("scan_en") {')
setup = text.index('timing_type : setup_rising;', pin)
assert 'pin(' not in text[pin + 1:setup], 'scan_en has no setup group to remove'
start = text.rindex('timing() {', pin, setup)
depth = 0
for end in range(start, len(text)):
    depth += {'{': 1, '}': -1}.get(text[end], 0)
    if depth == 0 and text[end] == '}':
        break
line = text.rindex('\n', 0, start)
open(sys.argv[2], 'w').write(text[:line] + text[end + 1:])
