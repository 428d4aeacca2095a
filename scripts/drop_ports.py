#!/usr/bin/env python3
import re
import sys

netlist, prefix = sys.argv[1], sys.argv[2]
text = open(netlist).read()
header_end = text.index(");")
header = re.sub(r",\s*" + prefix + r"\b|\b" + prefix + r"\s*,", "", text[:header_end])
body = re.sub(r"^(\s*)output(\s+\[[^]]*\])?\s+" + prefix + r"\s*;", r"\1wire\2 " + prefix + ";",
              text[header_end:], count=1, flags=re.M)
sys.stdout.write(header + body)
