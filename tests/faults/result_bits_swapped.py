# Deliberate test bug: two result data bits are crossed in the top netlist
# The data inputs of the merge's res_data[3] and res_data[4] registers are
# swapped, as a wrong connection in a netlist edit would leave them.

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
flops = []
for bit in (3, 4):
    flop = re.search(rf"^\s*\w+\s+\\u_merge\.res_data\[{bit}\]\$\S*\s*\((.*?)\);", text, re.M | re.S)
    data = flop and re.search(r"\.D\(([^)]*)\)", flop.group(1))
    if not data:
        sys.exit(f"fault: no register of res_data[{bit}] with a data input in {path}")
    flops.append((flop.start(1) + data.start(1), flop.start(1) + data.end(1), data.group(1)))

# Swap the two nets
(first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(flops)
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
path.write_text(text)
print(f"fault: data inputs of res_data[3] and res_data[4] swapped in {path} ({first_net}, {second_net})")
