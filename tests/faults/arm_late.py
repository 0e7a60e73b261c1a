# Deliberate test bug: the clock arm of u_way3 arrives 40 ps late
# The flat summary lists the arrival at each copy's clock pin in the order of
# the copies' names, and the spread in front of them. Both are rewritten.

import sys
from pathlib import Path

LATE_PS = 40.0
COPY = 3

path = Path(sys.argv[1])
lines = path.read_text().splitlines()
for index, line in enumerate(lines):
    words = line.split()
    if len(words) == 3 and words[0] == "partition_pin_spread_ps":
        break
else:
    sys.exit(f"fault: {path} has no partition_pin_spread_ps line")

# Delay one copy and take the spread again
arrivals = [float(value) for value in words[2].split(",")]
if len(arrivals) != 4:
    sys.exit(f"fault: {path} gives {len(arrivals)} clock pin arrivals, not 4")
arrivals[COPY] += LATE_PS
spread = max(arrivals) - min(arrivals)
lines[index] = f"partition_pin_spread_ps {spread:.1f} " + ",".join(f"{value:.1f}" for value in arrivals)
path.write_text("\n".join(lines) + "\n")
print(f"fault: u_way{COPY} clock pin {LATE_PS:g} ps late in {path}, spread {words[1]} -> {spread:.1f} ps")
