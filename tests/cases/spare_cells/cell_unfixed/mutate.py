"""Lets one spare cell go free (PLACED), as a legalizer could then move it."""
import re, sys

text = open(sys.argv[1]).read()
component = re.compile(r'(\n\s*- (spare_c\d+_\d+) \S+ \+ )FIXED')
match = component.search(text)
assert match, 'no fixed spare cell'
text = text[:match.start()] + match.group(1) + 'PLACED' + text[match.end():]
open(sys.argv[2], 'w').write(text)
print(match.group(2))
