# Deliberate test bug: the workload dump's timescale is a thousand times too fine
# The header says 1 fs where the simulator wrote 1 ps, so every net seems to
# toggle a thousand times as often.

import os
import re
import shutil
import sys

path = sys.argv[1]
temporary = path + ".fault"
with open(path, "rb") as source:
    header = source.read(1 << 16)
    changed, count = re.subn(rb"\$timescale\s+1\s*ps\s+\$end", b"$timescale 1 fs $end", header, count=1)
    if count != 1:
        sys.exit(f"fault: no 1 ps timescale in the header of {path}")

    # Copy the rest of the dump unchanged
    with open(temporary, "wb") as target:
        target.write(changed)
        shutil.copyfileobj(source, target, 1 << 24)
os.replace(temporary, path)
print(f"fault: timescale of {path} set to 1 fs")
