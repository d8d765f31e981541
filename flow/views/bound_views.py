#!/usr/bin/env python3
"""Merge a partition's timing models written at an ideal input edge and at the top's guaranteed edge."""
import argparse
import re
import sys

CONSTRAINT = re.compile(r"(setup|hold|recovery|removal)_")
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)")
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
CLOCK = re.compile(r"^\s*clock\s*:\s*true")

parser = argparse.ArgumentParser()
parser.add_argument("--slew", type=float, required=True, help="max_transition of the constrained inputs, in the library's time unit")
parser.add_argument("edge", help="model written with ideal input edges")
parser.add_argument("slewed", help="model written at the guaranteed input edge")
parser.add_argument("output")
args = parser.parse_args()

with open(args.edge) as file:
    edge = file.read().splitlines()
with open(args.slewed) as file:
    slewed = file.read().splitlines()
if len(edge) != len(slewed):
    sys.exit(f"bound_views: {args.edge} has {len(edge)} lines, {args.slewed} {len(slewed)}")
if not any('time_unit                      : "1ps"' in line for line in edge):
    sys.exit("bound_views: the models are not in ps")

# CONSTRAINTS
# Setup and hold take the larger value of the two models, so the view bounds
# every edge between ideal and the guaranteed one. Delays from the clock must
# not depend on the data inputs' edge. A top's delay arcs from a data input
# (scan_en to scan_out) take the larger value too.
clocks, pin = set(), None
for line in edge:
    match = PIN.match(line)
    if match:
        pin = match.group(1)
    if pin and CLOCK.match(line):
        clocks.add(pin)
merged, constrained = [], set()
pin, timing_type, related, bounded, data_arcs = None, None, None, 0, 0
for number, (left, right) in enumerate(zip(edge, slewed), 1):
    match = PIN.match(left)
    if match:
        pin, timing_type, related = match.group(1), None, None
    match = TYPE.match(left)
    if match:
        timing_type = match.group(1)
    match = RELATED.match(left)
    if match:
        related = match.group(1)
    left_values, right_values = VALUES.match(left), VALUES.match(right)
    if bool(left_values) != bool(right_values) or (not left_values and left != right):
        sys.exit(f"bound_views: the models differ in structure at line {number}")
    if not left_values:
        merged.append(left)
        continue
    low = [float(value) for value in left_values.group(2).split(",")]
    high = [float(value) for value in right_values.group(2).split(",")]
    if timing_type and CONSTRAINT.match(timing_type):
        constrained.add(pin)
        values = [max(a, b) for a, b in zip(low, high)]
        bounded += 1
    elif related is not None and related not in clocks:
        values = [max(a, b) for a, b in zip(low, high)]
        data_arcs += 1
    else:
        if any(abs(a - b) > 0.5 for a, b in zip(low, high)):
            sys.exit(f"bound_views: {timing_type} arc of {pin} depends on the input edge (line {number})")
        values = high
    text = ", ".join(f"{value:.5f}" for value in values)
    merged.append(f"{left_values.group(1)}{text}{left_values.group(3)}")

# SLEW LIMITS
output = []
for line in merged:
    output.append(line)
    match = PIN.match(line)
    if match and match.group(1) in constrained:
        indent = re.match(r"^(\s*)", line).group(1)
        output.append(f"{indent}  max_transition : {args.slew:g};")
if not constrained:
    sys.exit("bound_views: no constrained input pin found")
with open(args.output, "w") as file:
    file.write("\n".join(output) + "\n")
print(f"bound_views: {bounded} constraint arcs and {data_arcs} data delay tables bounded, "
      f"max_transition {args.slew:g} on {len(constrained)} input pins")
