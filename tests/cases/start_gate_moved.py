#!/usr/bin/env python3
"""Moves one A0 gate that a patch list reads by one site in its start DEF, in place."""
import re
import sys

digest_path, def_path = sys.argv[1:3]
with open(digest_path) as digest:
    names = [line.split()[1] for line in digest if line.startswith("inst ") and not line.split()[1].startswith("spare_")]
if not names:
    sys.exit("plant: FAIL the digest names no A0 gate")
name = names[0]

with open(def_path) as source:
    text = source.read()
component = re.compile(r"^(\s*- " + re.escape(name) + r" \S+ \+ PLACED \( )(-?\d+)( -?\d+ \))", re.M)
found = component.search(text)
if not found:
    sys.exit(f"plant: FAIL no placed component {name} in {def_path}")
x = int(found.group(2))
text = text[:found.start()] + found.group(1) + str(x + 54) + found.group(3) + text[found.end():]
with open(def_path, "w") as target:
    target.write(text)
print(f"plant: {name} moved from x {x} to {x + 54} in {def_path}")
