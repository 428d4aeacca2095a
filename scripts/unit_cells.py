#!/usr/bin/env python3
import re
import sys
from collections import Counter

instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
skip = ("module", "input", "output", "wire", "assign", "endmodule", "inout", "reg")

cells = Counter()
flops = Counter()
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = instance.match(line)
        if not match or match.group(1) in skip:
            continue
        name = match.group(2).lstrip("\\")
        unit = name.split(".")[0] if "." in name else "(top)"
        cells[unit] += 1
        if match.group(1).startswith(("DFF", "SDF")):
            flops[unit] += 1

print(f"{'unit':<18}{'cells':>8}{'flops':>8}")
for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
    print(f"{unit:<18}{count:>8}{flops[unit]:>8}")
print(f"{'total':<18}{sum(cells.values()):>8}{sum(flops.values()):>8}")
