# Deliberate test bug: one latency of the partition's table is 10 ps high
# The first memory clock pin's late arrival at the slow corner is raised, as
# a table taken from a stale layout would give it.

import csv
import sys

OFFSET_PS = 10.0

path = sys.argv[1]
with open(path, newline="") as table:
    reader = csv.DictReader(table)
    fields = reader.fieldnames
    rows = list(reader)
row = next((row for row in rows if row["kind"] == "memory"), None)
if row is None:
    sys.exit(f"fault: {path} has no memory clock pin")

# Raise one value
old = float(row["slow_max_ps"])
row["slow_max_ps"] = f"{old + OFFSET_PS:.2f}"
print(f"fault: {row['pin']} slow_max_ps {old:.2f} -> {row['slow_max_ps']} in {path}")

with open(path, "w", newline="") as table:
    writer = csv.DictWriter(table, fieldnames=fields, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
