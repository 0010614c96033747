import os, sys

text = open(sys.argv[1] + '/cse_FF.lib').read()
target = sys.argv[2] + '/cse_FF.lib'
os.remove(target)
open(target, 'w').write(text[:len(text) // 2])
