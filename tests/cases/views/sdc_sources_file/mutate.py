import os, sys

text = open(sys.argv[1] + '/cse_func.sdc').read()
target = sys.argv[2] + '/cse_func.sdc'
os.remove(target)
open(target, 'w').write(text + 'source constraints/cse_common.sdc\n')
