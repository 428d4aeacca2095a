#!/usr/bin/env python3
"""Plants one scan fault in a routed netlist, in place: a chain cut at the scan input of its first scan flop, or a
spare flop stitched into the chain there."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["cut", "spare"])
parser.add_argument("netlist")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

# the first scan flop in the file and the net on its scan input
flop = re.search(r"\n\s*SDFH\w+\s+(\\\S+|\w+)\s*\((?:[^;]*?)\.SI\(([^()]+)\)", text)
if not flop:
    sys.exit("plant: FAIL no scan flop with a connected SI pin")
name, chain_net = flop.group(1), flop.group(2)
si_start, si_end = flop.span(2)

if arguments.fault == "cut":
    text = text[:si_start] + "1'b0" + text[si_end:]
    print(f"plant: scan input of {name} cut from {chain_net} and tied low")
else:
    spare = re.search(r"\n\s*DFFHQN\w+\s+(spare_\w+_flop0)\s*\(\.CLK\(([^()]+)\),\s*\.D\(([^()]+)\)\);", text)
    if not spare:
        sys.exit("plant: FAIL no spare flop with its clock and D tied")
    stitched = "plant_spare_q"
    replacement = f"\n DFFHQNx1_ASAP7_75t_L {spare.group(1)} (.CLK({spare.group(2)}),\n    .D({chain_net}),\n    .QN({stitched}));"
    # the later edit first, so that the earlier offsets hold
    edits = sorted([(spare.start(), spare.end(), replacement), (si_start, si_end, stitched)], reverse=True)
    for start, end, new in edits:
        text = text[:start] + new + text[end:]
    module = re.search(r"\bmodule\s+\w+\s*\([^;]*\);", text)
    text = text[:module.end()] + f"\n wire {stitched};" + text[module.end():]
    print(f"plant: spare flop {spare.group(1)} stitched between {chain_net} and the scan input of {name}")

with open(arguments.netlist, "w") as target:
    target.write(text)
