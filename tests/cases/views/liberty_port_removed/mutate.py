import os, sys

text = open(sys.argv[1] + '/cse_TT.lib').read()
start = text.index('    pin("rst_n") {')
end = text.index('\n    pin(', start + 1)
text = text[:start] + text[end + 1:]
target = sys.argv[2] + '/cse_TT.lib'
os.remove(target)
open(target, 'w').write(text)
