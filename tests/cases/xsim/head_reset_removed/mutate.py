import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
target = Path(target)
module_file = 'cse_sequencer.sv'

# A copy of the sequencer without the reset of the head pointer, listed in place of the original. In
# the first two cycles the unit reset is still unknown and the RTL takes the functional branch, so a
# register whose next value does not depend on itself would hide this; the head pointer toggles on
# itself and stays unknown.
entries = [re.sub(r'(//|#).*', '', line).strip() for line in Path(source).read_text().splitlines()]
entries = [entry for entry in entries if entry]
paths = [Path(entry) if Path(entry).is_file() else Path(source).parent / entry for entry in entries]
matches = [path for path in paths if path.name == module_file]
if len(matches) != 1:
    sys.exit(f'expected {module_file} once in {source}')
text, count = re.subn(r"^\s*head <= 1'b0;\n", '', matches[0].read_text(), flags=re.M)
if count != 1:
    sys.exit(f'expected one reset of head in {matches[0]}, found {count}')
copy = target.parent / module_file
copy.write_text(text)
target.write_text(''.join(f'{(copy if path == matches[0] else path).resolve()}\n' for path in paths))
