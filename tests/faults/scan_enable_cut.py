# Deliberate test bug: one scan flop is cut from the scan_en tree
# The first scan flop of the netlist whose output drives a net gets its scan
# enable tied low, so it captures its data input while the chain shifts.
# Flops with open outputs, such as spare cells, are passed by.

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
for flop in re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\(.*?\);", text, re.M | re.S):
    if re.search(r"\.QN?\(\s*[^)\s]", flop.group(0)):
        break
else:
    sys.exit(f"fault: no scan flop with a connected output in {path}")
instance, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(0), count=1)
if count != 1:
    sys.exit(f"fault: {flop.group(1)} has no scan enable in {path}")
path.write_text(text[:flop.start()] + instance + text[flop.end():])
print(f"fault: scan enable of {flop.group(1)} tied low in {path}")
