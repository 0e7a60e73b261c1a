# Deliberate test bug: flat timing of the shift mode misses hold
# The summary's hold slack is set 5 ps short, as a shift path that the
# layout left unrepaired would read.

import sys
from pathlib import Path

SHORT_PS = -5.0

path = Path(sys.argv[1])
lines = path.read_text().splitlines()
for index, line in enumerate(lines):
    words = line.split()
    if len(words) == 2 and words[0] == "hold_slack_ps":
        break
else:
    sys.exit(f"fault: {path} has no hold_slack_ps line")
lines[index] = f"hold_slack_ps {SHORT_PS:.1f}"
path.write_text("\n".join(lines) + "\n")
print(f"fault: shift hold slack {words[1]} -> {SHORT_PS:.1f} ps in {path}")
