import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[4] / 'scripts'))
from reset_ready import mutate

# A copy of the formatter whose rs_ready falls with the unit reset only. From time 0 the unit reset is
# still unknown at edge L2, so rs_ready is unknown in cycle L2 and known again from L3.
mutate(sys.argv[1], sys.argv[2], 'rs_ready')
