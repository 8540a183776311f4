# ============================================================================
# check_liberty.py : corner of each hand-off timing view
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Corner of each hand-off Liberty view")
parser.add_argument("--design", required=True)
parser.add_argument("--views", required=True, help="folder of DESIGN_CORNER.lib")
parser.add_argument("kit", nargs=3, help="slow=LIB typ=LIB fast=LIB, the cell libraries of the corners")
arguments = parser.parse_args()

corners = ("slow", "typ", "fast")
faults = []


def header(path):
    with open(path) as file:
        text = file.read(200000)
    name = re.search(r'^library\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-0-9.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([-0-9.]+)", text, re.M)
    if not (name and voltage and temperature):
        faults.append(f"{path}: no library name, nom_voltage or nom_temperature")
        return None
    return name.group(1), float(voltage.group(1)), float(temperature.group(1))


# First value of each pin's first table of a timing type, with its related
# pin: clock to output (rising_edge, cell_rise) and insertion delay
# (max_clock_tree_path, cell_rise)
def first_values(path, timing_type):
    values = {}
    pin = None
    wanted = False
    with open(path) as file:
        for line in file:
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
                wanted = False
                continue
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match:
                wanted = match.group(1) == timing_type and pin not in values
                continue
            if wanted and re.match(r"\s*cell_rise\(", line):
                line = next(file)
                number = re.search(r'values\("\s*([-0-9.eE]+)', line)
                if not number:
                    faults.append(f"{path}: unreadable table of {pin}")
                else:
                    values[pin] = float(number.group(1))
                wanted = False
    return values


kit = dict(item.split("=", 1) for item in arguments.kit)
if set(kit) != set(corners):
    sys.exit("check_liberty: name the slow, typ and fast cell libraries")

delays = {}
insertion = {}
for corner in corners:
    view = f"{arguments.views}/{arguments.design}_{corner}.lib"
    try:
        found = header(view)
        expected = header(kit[corner])
    except OSError as error:
        faults.append(str(error))
        continue
    if not found or not expected:
        continue
    name, voltage, temperature = found
    print(f"liberty: {corner:4} {name}, {voltage:.2f} V, {temperature:.0f} C (cells {expected[0]})")
    if name != f"{arguments.design}_{corner}":
        faults.append(f"{view}: library {name}, expected {arguments.design}_{corner}")
    if (voltage, temperature) != expected[1:]:
        faults.append(f"{view}: {voltage} V and {temperature} C, but the {corner} cells are at "
                      f"{expected[1]} V and {expected[2]} C")
    delays[corner] = first_values(view, "rising_edge")
    insertion[corner] = first_values(view, "max_clock_tree_path")

# Every clock to output and every insertion delay must fall from slow over
# typical to fast.
for label, table in (("clock to output", delays), ("insertion delay", insertion)):
    if set(table) != set(corners):
        continue
    pins = set(table["slow"])
    if not pins or pins != set(table["typ"]) or pins != set(table["fast"]):
        faults.append(f"{label}: the views have different pins or none")
        continue
    disordered = [pin for pin in sorted(pins) if not table["fast"][pin] < table["typ"][pin] < table["slow"][pin]]
    for pin in disordered[:5]:
        faults.append(f"{label} of {pin}: slow {table['slow'][pin]}, typ {table['typ'][pin]}, fast {table['fast'][pin]}")
    worst = max(pins, key=lambda pin: table["fast"][pin] / table["slow"][pin])
    print(f"liberty: {label}, {len(pins)} pins, fast at most {table['fast'][worst] / table['slow'][worst]:.2f} "
          f"of slow ({worst}: {table['fast'][worst]:.3f} against {table['slow'][worst]:.3f} ns)")

for fault in faults:
    print(f"liberty: {fault}")
if faults:
    print("liberty: FAIL")
    sys.exit(1)
print("liberty: PASS, each view has its corner's conditions, and fast is faster than typical and slow")
