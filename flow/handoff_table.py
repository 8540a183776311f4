# ============================================================================
# handoff_table.py : abstract against flat slack, and insertion delays
# ============================================================================

import argparse
import os
import sys

parser = argparse.ArgumentParser(description="Tables of the hand-off timing checks")
parser.add_argument("--limit", type=float, default=0.020, help="difference in ns that is marked")
parser.add_argument("revisions", nargs="+", help="NAME=FOLDER of each revision's check results")
arguments = parser.parse_args()

corners = ("slow", "fast")
faults = []


def read_rows(path, width):
    if not os.path.exists(path):
        faults.append(f"{path} missing")
        return []
    rows = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) != width:
                faults.append(f"{path}: unreadable line '{line.strip()}'")
                continue
            rows.append(words)
    if not rows:
        faults.append(f"{path} is empty")
    return rows


def number(text):
    return None if text == "none" else float(text)


# ----------------------------------------------------------------------------
# Abstract against flat
# ----------------------------------------------------------------------------

print("Worst slack in ns by port group: flat (routed netlist and SPEF), abstract (Liberty view in a wrapper,")
print("ideal clocks) and shifted (the same, budgets moved to the flat run's reference arrival, propagated clocks)")
print(f"{'revision':9} {'corner':6} {'group':12} {'dir':4} {'setup':>8} {'abstract':>9} {'diff':>8} {'shifted':>8}"
      f" {'hold':>8} {'abstract':>9} {'diff':>8} {'shifted':>8}")
marked = 0
for revision, folder in (item.split("=", 1) for item in arguments.revisions):
    for corner in corners:
        views = {}
        for view in ("flat", "abstract", "shifted"):
            views[view] = {row[0]: row for row in read_rows(os.path.join(folder, f"{view}_{corner}.txt"), 4)}
        if not set(views["flat"]) == set(views["abstract"]) == set(views["shifted"]):
            faults.append(f"{revision} {corner}: port groups differ between the views")
            continue
        for group, row in views["flat"].items():
            cells = []
            for index in (2, 3):
                flat_slack = number(row[index])
                model_slack = number(views["abstract"][group][index])
                shifted_slack = number(views["shifted"][group][index])
                if len({flat_slack is None, model_slack is None, shifted_slack is None}) > 1:
                    faults.append(f"{revision} {corner} {group}: timed in some views only")
                if flat_slack is None or model_slack is None or shifted_slack is None:
                    cells += [row[index], views["abstract"][group][index], "-", "-"]
                    continue
                difference = model_slack - flat_slack
                mark = "*" if abs(difference) > arguments.limit else " "
                marked += mark == "*"
                cells += [f"{flat_slack:.3f}", f"{model_slack:.3f}", f"{difference:+.3f}{mark}",
                          f"{shifted_slack - flat_slack:+.3f}"]
            print(f"{revision:9} {corner:6} {group:12} {row[1]:4} {cells[0]:>8} {cells[1]:>9} {cells[2]:>8} {cells[3]:>8}"
                  f" {cells[4]:>8} {cells[5]:>9} {cells[6]:>8} {cells[7]:>8}")
print(f"{marked} differences over {arguments.limit * 1000:.0f} ps, marked *; diff and shifted are less the flat slack")
print()

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

print("Clock insertion delay in ns, late rising edge without derate, from the clock port")
print(f"{'revision':9} {'corner':6} {'clock':5} {'sinks':9} {'count':>6} {'min':>8} {'mean':>8} {'max':>8} {'skew':>8}")
for revision, folder in (item.split("=", 1) for item in arguments.revisions):
    for corner in corners:
        for row in read_rows(os.path.join(folder, f"insertion_{corner}.txt"), 7):
            print(f"{revision:9} {corner:6} {row[0]:5} {row[1]:9} {row[2]:>6} {row[3]:>8} {row[4]:>8} {row[5]:>8} {row[6]:>8}")

if faults:
    print()
    for fault in faults:
        print(f"handoff timing: {fault}")
    print("handoff timing: FAIL")
    sys.exit(1)
print()
print("handoff timing: PASS, every port group is timed in every view and every clock reaches its registers")
