# Deliberate test bug: one partition's scan_en pin is left open in the top
# The pin of the copy named on the command line is taken off its net in the
# routed DEF, as if the layout had dropped that branch of the scan_en tree.

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
copy = sys.argv[2] if len(sys.argv) > 2 else "u_way2"
text = path.read_text()
section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
if not section:
    sys.exit(f"fault: no NETS section in {path}")

# Cut the pin from the connections of its net
terminal = re.compile(r"\s*\(\s*" + re.escape(copy) + r"\s+scan_en\s*\)")
entries = section.group(1).split(";\n")
for index, entry in enumerate(entries):
    head, plus, rest = entry.partition("+")
    if terminal.search(head):
        entries[index] = terminal.sub("", head, count=1) + plus + rest
        break
else:
    sys.exit(f"fault: {copy}/scan_en is on no net of {path}")
path.write_text(text[:section.start(1)] + ";\n".join(entries) + text[section.end(1):])
print(f"fault: {copy}/scan_en taken off its net in {path}")
