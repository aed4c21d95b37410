#!/usr/bin/env python3
# Liberty view with one arc moved

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a Liberty view and move every value of one arc of one pin.")
parser.add_argument("liberty")
parser.add_argument("pin")
parser.add_argument("timing_type", help="for example setup_rising, hold_rising or rising_edge")
parser.add_argument("shift_ps", type=float)
parser.add_argument("out")
arguments = parser.parse_args()

with open(arguments.liberty) as source:
    lines = source.read().split("\n")

# Find the pin's group and the arc inside it
pin_pattern = re.compile(r'^\s*pin\("%s"\)' % re.escape(arguments.pin))
in_pin = False
in_arc = False
depth = 0
moved = 0
for index, line in enumerate(lines):
    if not in_pin:
        if pin_pattern.match(line):
            in_pin = True
            depth = 0
        else:
            continue
    depth += line.count("{") - line.count("}")
    if "timing()" in line:
        in_arc = False
    if re.search(r"timing_type : %s;" % re.escape(arguments.timing_type), line):
        in_arc = True
    if in_arc and "values(" in line and not re.search(r"_transition", lines[index - 2] + lines[index - 1]):
        head, values, tail = re.match(r'^(\s*values\(")([^"]*)("\);.*)$', line).groups()
        shifted = ",".join("%.5f" % (float(value) + arguments.shift_ps) for value in values.split(","))
        lines[index] = head + shifted + tail
        moved += 1
    if depth <= 0 and in_pin and index > 0 and "}" in line:
        break

# Stop when nothing moved, because the fault would prove nothing
if not moved:
    sys.exit("liberty_shift_arc: %s has no %s arc in %s" % (arguments.pin, arguments.timing_type, arguments.liberty))
with open(arguments.out, "w") as target:
    target.write("\n".join(lines))
print("liberty_shift_arc: moved %d tables of %s %s by %+.1f ps into %s"
      % (moved, arguments.pin, arguments.timing_type, arguments.shift_ps, arguments.out))
