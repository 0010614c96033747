import os, re, sys

text = open(sys.argv[1] + '/cse_shift_SS.lib').read()
start = text.index('    pin("scan_en") {')
end = text.index('\n    pin(', start + 1)
pin, count = re.subn(r'\n      timing\(\) \{\n.*?\n      \}(?=\n)', '', text[start:end], flags=re.S)
assert count == 2, f'scan_en has {count} timing groups, not 2'
text = text[:start] + pin + text[end:]
target = sys.argv[2] + '/cse_shift_SS.lib'
os.remove(target)
open(target, 'w').write(text)
