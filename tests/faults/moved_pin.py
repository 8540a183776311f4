#!/usr/bin/env python3
# ============================================================================
# moved_pin.py : one south pin moved along its edge in a DEF
# ============================================================================

# Fault of the pin comparison. Run only in a throw-away copy of the project,
# because the DEF is written back in place.

import re
import sys

path = sys.argv[1]
PIN = "ct_data[5]"
STEP_UM = 2.0

text = open(path).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
start = text.index("\nPINS ")
entry = text.find("\n    - " + PIN + " + NET ", start)
if entry < 0:
    sys.exit(f"moved_pin: no pin {PIN} in {path}")
end = text.index(";", entry)

# Placement of the pin's shape, one step east
placed = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
match = placed.search(text, entry, end)
if not match:
    sys.exit(f"moved_pin: pin {PIN} has no placement")
x = int(match.group(2)) + round(STEP_UM * units)
moved = f"+ {match.group(1)} ( {x} {match.group(3)} )"
open(path, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"moved_pin: {PIN} moved {STEP_UM} um east, to x {x / units} um")
