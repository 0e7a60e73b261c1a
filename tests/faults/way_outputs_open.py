# Deliberate test bug: a partition copy's outputs are left open in the top netlist
# Arguments: top netlist, partition netlist, copy. Every output port that the
# partition's netlist declares loses its net in the copy's instance, as when
# the top is built against stale port names.

import re
import sys
from pathlib import Path

top_path, way_path, copy = sys.argv[1:4]
way = Path(way_path).read_text()
outputs = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", way, re.M))
if not outputs:
    sys.exit(f"fault: no output ports in {way_path}")

text = Path(top_path).read_text()
start = re.search(rf"^\s*emt_way\s+{re.escape(copy)}\s*\(", text, re.M)
if not start:
    sys.exit(f"fault: no instance {copy} in {top_path}")

# Empty each output connection, following brackets to its close
pieces = []
position = start.end()
cut = 0
port = re.compile(r"\.(\w+)\(")
while (match := port.search(text, position)) and match.start() < text.index(";", position):
    depth = 1
    index = match.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        index += 1
    pieces.append(text[position:match.end()])
    if match.group(1) in outputs:
        pieces.append(")")
        cut += 1
    else:
        pieces.append(text[match.end():index])
    position = index
if cut == 0:
    sys.exit(f"fault: no output of {copy} is connected in {top_path}")
Path(top_path).write_text(text[:start.end()] + "".join(pieces) + text[position:])
print(f"fault: {cut} output ports of {copy} left open in {top_path}")
