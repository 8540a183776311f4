#!/usr/bin/env python3
# ============================================================================
# eco_splice.py : routes of the changed nets into the edited layout
# ============================================================================

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: eco_splice.py EDIT.def ROUTED_SCRATCH.def CHANGED_NETS.txt OUT.def")
edit_def, routed_def, changed_file, target = sys.argv[1:]

with open(changed_file) as file:
    changed = {line.strip() for line in file if line.strip()}


def net_entries(path):
    with open(path) as file:
        text = file.read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        sys.exit(f"eco_splice: no NETS in {path}")
    entries = []
    for entry in re.split(r"\n(?=    - )", "\n" + match.group(1)):
        entry = entry.strip("\n")
        if not entry.strip():
            continue
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            sys.exit(f"eco_splice: unparsed net entry in {path}: '{entry[:80]}'")
        entries.append((name.group(1), entry))
    return text, match, entries


_, _, routed_entries = net_entries(routed_def)
routes = {}
for name, entry in routed_entries:
    if name in changed:
        wiring = entry.split("+ ROUTED", 1)
        if len(wiring) != 2:
            # A net left with its driver alone has nothing to route.
            if len(re.findall(r"\( \S+ \S+ \)", entry.split("+", 1)[0])) < 2:
                continue
            sys.exit(f"eco_splice: changed net {name} has no route in {routed_def}")
        routes[name] = "+ ROUTED" + wiring[1].rstrip().rstrip(";").rstrip()

text, match, entries = net_entries(edit_def)
out = []
spliced = 0
for name, entry in entries:
    if name in changed:
        if name not in routes:
            pins = re.findall(r"\( \S+ \S+ \)", entry.split("+", 1)[0])
            if len(pins) > 1:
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
