#!/usr/bin/env python3
# ============================================================================
# scan_cone.py : the part of a netlist that scan shift exercises
# ============================================================================

import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}

# With the scan enable high a scan flop takes SCD and a clock gate passes its
# clock, so D and GATE lead nowhere that shift can see.
FLOP_INPUTS = {"SCD", "SCE", "CLK", "RESET_B", "SET_B"}
GATE_INPUTS = {"SCE", "CLK"}
CUT_PINS = {"D", "GATE"}

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

module_end = text.rindex("endmodule")
body_start = text.index(";", text.index("module ")) + 1
statements = text[body_start:module_end].split(";")

instance_pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", re.S)


def nets_of(expression):
    expression = expression.strip().strip("{}")
    return [name.strip() for name in expression.split(",") if name.strip()]


# Instances, their pins and the driver of each net
instances = []
driver = {}
assigns = {}
kept_text = []
for statement in statements:
    stripped = statement.strip()
    if not stripped:
        continue
    if stripped.startswith(("input", "output", "wire", "inout")):
        kept_text.append(statement)
        continue
    if stripped.startswith("assign"):
        left, right = stripped[len("assign"):].split("=", 1)
        assigns[left.strip()] = right.strip()
        kept_text.append(statement)
        continue
    match = instance_pattern.match(stripped)
    if not match:
        sys.exit(f"scan_cone: unparsed statement: {stripped[:120]}")
    master, name, pins_text = match.groups()
    pins = {pin: nets_of(expression) for pin, expression in pin_pattern.findall(pins_text)}
    index = len(instances)
    instances.append((master, name, pins, statement))
    for pin, nets in pins.items():
        if pin in OUTPUT_PINS:
            for net in nets:
                driver[net] = index

# Cone from the scan outputs and every scan flop's shift pins
kept = set()
# The scan outputs, whether an assign or a port buffer drives them
work = [right for left, right in assigns.items() if left.startswith("scan_out")]
work.extend(net for net in driver if net.startswith("scan_out"))
for index, (master, name, pins, _) in enumerate(instances):
    if "SCD" in pins:
        kept.add(index)
        for pin in FLOP_INPUTS & pins.keys():
            work.extend(pins[pin])

seen = set()
while work:
    net = work.pop()
    if net in seen:
        continue
    seen.add(net)
    if net in assigns:
        work.append(assigns[net])
    if net not in driver:
        continue
    index = driver[net]
    if index in kept and "SCD" not in instances[index][2]:
        continue
    kept.add(index)
    master, name, pins, _ = instances[index]
    if "SCD" in pins:
        followed = FLOP_INPUTS
    elif "GATE" in pins and "SCE" in pins:
        followed = GATE_INPUTS
    elif master.startswith("sky130_sram"):
        followed = set()
    else:
        followed = set(pins) - OUTPUT_PINS
    for pin in followed & pins.keys():
        work.extend(pins[pin])

# Cut copy
lines = [text[:body_start]]
lines.extend(statement + ";" for statement in kept_text)
for index in sorted(kept):
    master, name, pins, statement = instances[index]
    if "SCD" in pins or ("GATE" in pins and "SCE" in pins):
        statement = re.sub(r"\.(D|GATE)\s*\(((?:[^()]|\([^()]*\))*)\)", r".\1(1'b0)", statement)
    lines.append(statement + ";")
lines.append("\nendmodule\n")
open(target, "w").write("\n".join(lines))
print(f"scan_cone: {len(kept)} of {len(instances)} instances kept")
