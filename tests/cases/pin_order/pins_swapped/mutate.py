import re, sys

text = open(sys.argv[1]).read()
pattern = r'(- rr_data\[{}\] \+ NET .*?\+ (?:FIXED|PLACED) )(\( -?\d+ -?\d+ \))'
first = re.search(pattern.format(0), text, re.S)
second = re.search(pattern.format(1), text, re.S)
assert first and second, 'rr_data[0] or rr_data[1] not found'
spans = sorted([(first.span(2), second[2]), (second.span(2), first[2])])
for (start, end), place in reversed(spans):
    text = text[:start] + place + text[end:]
open(sys.argv[2], 'w').write(text)
