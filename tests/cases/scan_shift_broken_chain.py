#!/usr/bin/env python3
# Scan chain broken in the middle

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: scan_shift_broken_chain.py NETLIST REPORT CHAIN OUTPUT")
netlist, report, chain, output = sys.argv[1:]

# Pick the middle flip-flop of the chain from the report
names = [line.split()[2].replace("\\", "") for line in open(report) if line.split()[:1] == [chain]]
if not names:
    sys.exit(f"chain {chain} is not in {report}")
victim = names[len(names) // 2]

# Tie its scan input low, which cuts the chain in two
# The final stage may have renamed it to NAME_reg after the report was written.
text = open(netlist).read()
for name in (victim, f"{victim}_reg"):
    pattern = re.compile(r"(\n\s*\w+\s+\\?" + re.escape(name) + r"\s+\([^;]*?\.SI\()[^)]*(\))")
    text, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(2), text)
    if count:
        break
if count != 1:
    sys.exit(f"found {count} scan inputs of {victim} in {netlist}")
open(output, "w").write(text)
print(f"broken_chain: scan input of {victim} (position {len(names) // 2} of chain {chain}) tied low in {output}")
