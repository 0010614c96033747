import re, sys

def reverse(match):
    indent, sign, value, rest = match.groups()
    return f'{indent}{"" if sign else "-"}{value}{rest}'

text = open(sys.argv[1]).read()
broken, count = re.subn(r'^(\s*)(-?)([\d.]+)(\s+-?[\d.]+\s+library setup time)$', reverse, text, flags=re.M)
assert count, 'no library setup time to reverse'
open(sys.argv[2], 'w').write(broken)
