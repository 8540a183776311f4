#!/usr/bin/env python3
# ============================================================================
# eco_splice.py : routes of the changed nets into the edited layout
# ============================================================================

import sys

import def_read

if len(sys.argv) != 5:
    sys.exit("usage: eco_splice.py EDIT.def ROUTED_SCRATCH.def CHANGED_NETS.txt OUT.def")
edit_def, routed_def, changed_file, target = sys.argv[1:]

with open(changed_file) as file:
    changed = {line.strip() for line in file if line.strip()}

_, routed_entries = def_read.net_entries(def_read.read_text(routed_def), routed_def, "eco_splice")
routes = {}
for name, entry in routed_entries:
    if name in changed:
        wiring = entry.split("+ ROUTED", 1)
        if len(wiring) != 2:
            # A net left with its driver alone has nothing to route.
            if len(def_read.pins(entry)) < 2:
                continue
            sys.exit(f"eco_splice: changed net {name} has no route in {routed_def}")
        routes[name] = "+ ROUTED" + wiring[1].rstrip().rstrip(";").rstrip()

text = def_read.read_text(edit_def)
match, entries = def_read.net_entries(text, edit_def, "eco_splice")
out = []
spliced = 0
for name, entry in entries:
    if name in changed:
        if name not in routes:
            if len(def_read.pins(entry)) > 1:
                sys.exit(f"eco_splice: changed net {name} is missing from {routed_def}")
            out.append(entry)
            continue
        # A net that kept its wiring takes the router's whole wiring of it.
        body = entry.split("+ ROUTED", 1)[0].rstrip().rstrip(";").rstrip()
        out.append(f"{body}\n      {routes[name]} ;")
        spliced += 1
    else:
        out.append(entry)
if spliced != len(routes):
    sys.exit(f"eco_splice: {len(routes)} routes found, {spliced} spliced")

with open(target, "w") as file:
    file.write(text[:match.start(1)])
    file.write("\n".join(out) + "\n")
    file.write(text[match.end(1):])
print(f"eco_splice: {spliced} changed nets routed into {target}")
