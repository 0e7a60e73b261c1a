# Deliberate test bug: the table memories lose their clock advance
# Every memory clock pin of the latency table takes the latest flop's arrival
# plus 10 ps at both corners, as if the memories hung off the end of the tree.

import csv
import sys

LATE_PS = 10.0

path = sys.argv[1]
with open(path, newline="") as table:
    reader = csv.DictReader(table)
    fields = reader.fieldnames
    rows = list(reader)
flops = [row for row in rows if row["kind"] == "flop"]
memories = [row for row in rows if row["kind"] == "memory"]
if not flops or not memories:
    sys.exit(f"fault: {path} lists {len(flops)} flops and {len(memories)} memories, nothing to plant")

# Move the memories behind the latest flop
for corner in ("slow", "fast"):
    latest = max(float(row[f"{corner}_max_ps"]) for row in flops)
    for row in memories:
        row[f"{corner}_min_ps"] = row[f"{corner}_max_ps"] = f"{latest + LATE_PS:.2f}"
    print(f"fault: {len(memories)} memory clock pins at {latest + LATE_PS:.2f} ps at the {corner} corner")

with open(path, "w", newline="") as table:
    writer = csv.DictWriter(table, fieldnames=fields, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
