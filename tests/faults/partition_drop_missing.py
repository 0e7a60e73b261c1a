# Deliberate flow bug: the partition's sign-off report lost its drop figure
# The top's drop check must then fail rather than add nothing for the
# partition.

import json
import sys

path = sys.argv[1]
with open(path) as handle:
    report = json.load(handle)
if "ir_drop_pct" not in report.get("figures", {}):
    sys.exit(f"fault: {path} gives no drop to take out")
del report["figures"]["ir_drop_pct"]
with open(path, "w") as handle:
    json.dump(report, handle, indent=1)
print(f"fault: drop figure taken out of {path}")
