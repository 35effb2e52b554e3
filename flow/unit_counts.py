# ============================================================================
# unit_counts.py  --  cells of each top-level instance in a flat netlist
# ============================================================================
import re
import sys
from collections import Counter

netlist, output = sys.argv[1], sys.argv[2]
skip = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\?\S+)\s*\($")

counts = Counter()
with open(netlist) as text:
    for line in text:
        found = instance.match(line)
        if not found or found.group(1) in skip:
            continue
        name = found.group(2).lstrip("\\")
        counts[name.split(".")[0] if "." in name else "top level"] += 1

with open(output, "w") as table:
    table.write("instance,cells\n")
    for name, cells in sorted(counts.items(), key=lambda item: -item[1]):
        table.write("%s,%d\n" % (name, cells))
    table.write("total,%d\n" % sum(counts.values()))
print("unit_counts: %d cells in %d instances" % (sum(counts.values()), len(counts)))
