#!/usr/bin/env python3
# ============================================================================
# eco_rewired_pin.py : one edit of the north revision joined to another net
# ============================================================================

# Fault of the comparison of the two revisions' logical edits. Run only in a
# throw-away copy of the project, because the list is written back in place.

import sys

resolved = sys.argv[1]
SPARE_PIN = ("spare_west_0_nand20", "B")
OTHER_NET = "_000830_"

lines = open(resolved).read().split("\n")
for index, line in enumerate(lines):
    fields = line.split("  ")
    if tuple(fields[:2]) == SPARE_PIN:
        fields[4] = OTHER_NET
        lines[index] = "  ".join(fields)
        break
else:
    sys.exit(f"eco_rewired_pin: no edit of {SPARE_PIN[0]}/{SPARE_PIN[1]} in {resolved}")
open(resolved, "w").write("\n".join(lines))
print(f"eco_rewired_pin: {SPARE_PIN[0]}/{SPARE_PIN[1]} now on {OTHER_NET}")
