#!/usr/bin/env python3
# SPEF with some nets left out

import sys

if len(sys.argv) != 4:
    sys.exit("usage: spef_drop_nets.py SPEF COUNT OUTPUT")
source, count, output = sys.argv[1], int(sys.argv[2]), sys.argv[3]

# Drop whole D_NET sections from the middle of the file
text = open(source).read()
head, *sections = text.split("\n*D_NET ")
if len(sections) < 2 * count:
    sys.exit(f"{source} holds only {len(sections)} nets")
start = len(sections) // 2
dropped = [section.split()[0] for section in sections[start:start + count]]
kept = sections[:start] + sections[start + count:]
open(output, "w").write("\n*D_NET ".join([head] + kept))
print(f"drop_nets: left out {count} of {len(sections)} nets, {dropped[0]} to {dropped[-1]}, in {output}")
