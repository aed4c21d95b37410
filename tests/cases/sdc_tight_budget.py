#!/usr/bin/env python3
# Group constraints with one budget tightened

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: sdc_tight_budget.py SDC PORTS_VARIABLE SHARE OUTPUT")
source, variable, share, output = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]

# Give the -max delay of one port set a new share of the period
pattern = re.compile(r"^(set_(?:input|output)_delay \{\*\}\$outside -max \[expr \{)[0-9.]+( \* \$clk_period\}\] \$%s)$"
                     % re.escape(variable), re.M)
text, count = pattern.subn(r"\g<1>%s\g<2>" % share, open(source).read())
if count != 1:
    sys.exit(f"sdc_tight_budget: {source} has {count} -max delays on ${variable}, not one")
open(output, "w").write(text)
print(f"sdc_tight_budget: ${variable} -max set to {share} of the period in {output}")
