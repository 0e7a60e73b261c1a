# Deliberate test bug: the scan_en tree is missing from the routed layout
# Every scan enable of the DEF is moved onto the net of the scan_en pin, as
# if the layout had been built without buffering that net.

import re
import sys
from pathlib import Path

ENABLE = re.compile(r"\s*\(\s*\S+\s+SE\s*\)")

path = Path(sys.argv[1])
text = path.read_text()
section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
if not section:
    sys.exit(f"fault: no NETS section in {path}")

# Take the enables off every other net
entries = section.group(1).split(";\n")
enables = []
root = None
for index, entry in enumerate(entries):
    head, plus, rest = entry.partition("+")
    if re.search(r"\(\s*PIN\s+scan_en\s*\)", head):
        root = index
        continue
    found = ENABLE.findall(head)
    if found:
        enables += [term.strip() for term in found]
        entries[index] = ENABLE.sub("", head) + plus + rest
if root is None or not enables:
    sys.exit(f"fault: {path} has no scan_en pin net or no scan enables off it")

# Hang them all on the pin's net
head, plus, rest = entries[root].partition("+")
entries[root] = head.rstrip() + " " + " ".join(enables) + "\n      " + plus + rest
path.write_text(text[:section.start(1)] + ";\n".join(entries) + text[section.end(1):])
print(f"fault: {len(enables)} scan enables moved onto the scan_en pin's net in {path}")
