#!/usr/bin/env python3
# ============================================================================
# broken_chain.py : one scan chain cut in a netlist
# ============================================================================

# Fault of the scan shift check. Run only in a throw-away copy of the
# project, because the netlist is written back in place.

import re
import sys

netlist, listing = sys.argv[1], sys.argv[2]
CHAIN = 3
POSITION = 900

# Register of the chain from the listing, as the netlist names it
words = None
for line in open(listing):
    fields = line.split()
    if fields[:2] == ["chain", str(CHAIN)]:
        words = fields
if words is None:
    sys.exit(f"broken_chain: chain {CHAIN} is not in {listing}")
register = words[4 + POSITION].replace("\\", "")
name = "\\" + register + " " if re.search(r"[^\w]", register) else register

# Scan data of that register tied low, so the rest of the chain shifts zeros
text = open(netlist).read()
start = text.find(" " + name + " (")
if start < 0:
    sys.exit(f"broken_chain: no instance {register} in {netlist}")
end = text.index(";", start)
statement = text[start:end]
cut, count = re.subn(r"\.SCD\((?:[^()]|\([^()]*\))*\)", ".SCD(1'b0)", statement)
if count != 1:
    sys.exit(f"broken_chain: {register} has {count} scan data pins")
open(netlist, "w").write(text[:start] + cut + text[end:])
print(f"broken_chain: chain {CHAIN} cut at register {POSITION}, {register}")
