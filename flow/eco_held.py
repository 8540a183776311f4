#!/usr/bin/env python3
# ============================================================================
# eco_held.py : held wiring as special nets, for routing the changed nets
# ============================================================================

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: eco_held.py EDIT.def CHANGED_NETS.txt TECH.lef OUT.def")
source, changed_file, tech_lef, target = sys.argv[1:]

# Every net but the changed ones keeps its wiring. The router leaves special
# nets alone and keeps clear of their shapes, so each held net is written as
# a special net with its wires as special wiring of the same shapes. A
# regular wire runs half its width past each end, which special wiring does
# only where the point says so.
with open(changed_file) as file:
    changed = {line.strip() for line in file if line.strip()}

widths = {}
with open(tech_lef) as file:
    layer = None
    for line in file:
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "LAYER":
            layer = fields[1]
        elif len(fields) >= 2 and fields[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = int(round(float(fields[1]) * 1000))
        elif len(fields) >= 2 and fields[0] == "END" and fields[1] == layer:
            layer = None

with open(source) as file:
    text = file.read()
head, rest = text.split("\nSPECIALNETS ", 1)
special_count, rest = rest.split(" ;\n", 1)
special_body, rest = rest.split("END SPECIALNETS\n", 1)
between, rest = rest.split("NETS ", 1)
net_count, rest = rest.split(" ;\n", 1)
net_body, tail = rest.split("END NETS\n", 1)
if between.strip():
    sys.exit("eco_held: unexpected text between SPECIALNETS and NETS")

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def convert(name, header, wiring):
    """Special wiring text of one regular net's wiring."""
    out = []
    for statement in re.split(r"\s(?:\+ ROUTED|NEW)\s", " " + wiring):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in widths:
            sys.exit(f"eco_held: net {name}: unknown layer {layer}")
        width = widths[layer]
        index = 1
        if index < len(tokens) and tokens[index] == "TAPER":
            index += 1
        elif index < len(tokens) and tokens[index] == "TAPERRULE":
            index += 2
        points = []
        via = None
        x = y = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    sys.exit(f"eco_held: net {name}: unparsed point {values}")
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif token == "RECT":
                values = tokens[index + 2:index + 6]
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    sys.exit(f"eco_held: net {name}: unparsed RECT")
                dx1, dy1, dx2, dy2 = (int(value) for value in values)
                # A special rectangle needs an even side; one unit more
                # keeps the router clear of the real patch.
                if (dx2 - dx1) % 2 and (dy2 - dy1) % 2:
                    dx2 += 1
                out.append(("rect", layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
                index += 7
            elif token == "VIRTUAL":
                sys.exit(f"eco_held: net {name}: VIRTUAL points are not handled")
            elif token == "MASK":
                sys.exit(f"eco_held: net {name}: MASK is not handled")
            else:
                if via is not None:
                    sys.exit(f"eco_held: net {name}: two vias in one statement")
                via = token
                index += 1
        if len(points) >= 2:
            half = width // 2
            path = " ".join(f"( {px} {py} {half} )" for px, py in points)
            out.append(("path", layer, f"{layer} {width} {path}" + (f" {via}" if via else "")))
        elif len(points) == 1 and via:
            px, py = points[0]
            out.append(("path", layer, f"{layer} 0 ( {px} {py} ) {via}"))
        elif points and not via:
            continue
    paths = [item[2] for item in out if item[0] == "path"]
    rects = [item for item in out if item[0] == "rect"]
    lines = [f"    - {name} {header}"]
    if paths:
        lines.append("      + ROUTED " + paths[0])
        for path in paths[1:]:
            lines.append("      NEW " + path)
    for _, layer, (x1, y1, x2, y2) in rects:
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    return "\n".join(lines) + " ;"


held = []
kept = []
entries = re.split(r"\n(?=    - )", "\n" + net_body)
for entry in entries:
    entry = entry.strip("\n")
    if not entry.strip():
        continue
    match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
    if not match:
        sys.exit(f"eco_held: unparsed net entry '{entry[:80]}'")
    name = match.group(1)
    body = match.group(2).rstrip().rstrip(";")
    parts = body.split("+ ROUTED", 1)
    header = re.sub(r"\+ NONDEFAULTRULE \S+", "", parts[0]).strip()
    if name in changed:
        kept.append(entry)
        continue
    if len(parts) == 1:
        pins = re.findall(r"\( \S+ \S+ \)", parts[0])
        if len(pins) > 1:
            sys.exit(f"eco_held: held net {name} with {len(pins)} pins has no wiring")
        continue
    held.append(convert(name, header, "+ ROUTED" + parts[1]))

missing = changed - {re.match(r"\s*- (\S+)", entry).group(1) for entry in kept}
if missing:
    sys.exit(f"eco_held: changed nets not in {source}: {sorted(missing)[:5]}")

with open(target, "w") as file:
    file.write(head)
    file.write(f"\nSPECIALNETS {int(special_count) + len(held)} ;\n")
    file.write(special_body)
    file.write("\n".join(held) + "\n")
    file.write("END SPECIALNETS\n")
    file.write(f"NETS {len(kept)} ;\n")
    file.write("\n".join(kept) + "\n")
    file.write("END NETS\n")
    file.write(tail)
print(f"eco_held: {len(held)} nets held as special wiring, {len(kept)} nets left to the router, single-pin nets left out")
