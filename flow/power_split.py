#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_split.py : sign-off power by cell kind and by unit
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys
from fractions import Fraction

COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
KINDS = (
    "clock tree",
    "clock gates",
    "flip-flops",
    "SRAM",
    "repair buffers",
    "reset tree",
    "other logic",
    "port buffers",
    "spare cells",
    "antenna diodes",
    "fill and tap",
)
FLOP_PARTS = ("clock pin (estimate)", "data and output", "leakage")


class InputError(Exception):
    pass


# Table reading

def read_table(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    rows = []
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", *COLUMNS]:
            raise InputError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            if not line.endswith("\n"):
                raise InputError(f"{path}:{number}: last line not ended, the table is cut")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            try:
                values = [float(text) for text in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{number}: bad power value in {line.rstrip()!r}")
            # The tool writes single-precision totals, so a part sum agrees
            # with total_w to about 1e-7 only.
            parts = sum(values[:3])
            if abs(parts - values[3]) > 1e-6 * max(abs(values[3]), 1e-18):
                raise InputError(f"{path}:{number}: total_w is not internal + switching + leakage")
            rows.append((fields[0], fields[1], values))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


# Activity reading

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    activity = {}
    trailer = False
    with handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            # The file closes with the Tcl loop that applies the values to
            # the design. It holds no data, so nothing is read past it.
            if line.startswith("foreach "):
                trailer = True
                continue
            if trailer:
                if ACTIVITY_LINE.match(line):
                    raise InputError(f"{path}:{number}: activity after the closing loop")
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise InputError(f"{path}:{number}: cannot parse {line!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                rate = float(match.group(2))
                probability = float(match.group(3))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {line!r}")
            if rate < 0 or not 0 <= probability <= 1:
                raise InputError(f"{path}:{number}: activity out of range in {line!r}")
            activity[name] = rate
    if not activity:
        raise InputError(f"{path}: no activity lines")
    return activity


# Liberty reading

def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise InputError("Liberty group not closed")


def numbers(text):
    return [float(value) for value in re.sub(r"[\\\s]", "", text).split(",")]


def read_clock_energy(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")

    capacitance = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*"?(\w+)"?\s*\)', text)
    voltage = re.search(r'voltage_unit\s*:\s*"([\d.]+)(\w+)"', text)
    if not capacitance or not voltage:
        raise InputError(f"{path}: capacitance or voltage unit not found")
    farads = {"ff": 1e-15, "pf": 1e-12}
    volts = {"mV": 1e-3, "V": 1.0}
    if capacitance.group(2).lower() not in farads or voltage.group(2) not in volts:
        raise InputError(f"{path}: units {capacitance.group(0)} and {voltage.group(0)} not handled")
    joules = float(capacitance.group(1)) * farads[capacitance.group(2).lower()]
    joules *= (float(voltage.group(1)) * volts[voltage.group(2)]) ** 2

    energy = {}
    for cell in sorted(cells):
        match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
        if not match:
            raise InputError(f"{path}: cell {cell} not found")
        body = text[match.start():group_end(text, match.start()) + 1]
        pin = re.search(r'\bpin\s*\(\s*"?CLK"?\s*\)', body)
        if not pin:
            raise InputError(f"{path}: {cell} has no CLK pin")
        pin_body = body[pin.start():group_end(body, pin.start()) + 1]
        groups = [m.start() for m in re.finditer(r"\binternal_power\s*\(", pin_body)]
        if len(groups) != 1:
            raise InputError(f"{path}: {cell}/CLK has {len(groups)} internal_power groups, one is handled")
        power = pin_body[groups[0]:group_end(pin_body, groups[0]) + 1]
        if re.search(r"\bwhen\s*:", power) or re.search(r"\bindex_2\s*\(", power):
            raise InputError(f"{path}: {cell}/CLK internal power is conditional or two-dimensional")
        tables = {}
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r'\s*\([^)]*\)\s*\{[^}]*index_1\s*\(\s*"([^"]*)"\s*\)'
                              r'[^}]*values\s*\(\s*"([^"]*)"\s*\)', power)
            if not table:
                raise InputError(f"{path}: {cell}/CLK has no {edge} table")
            index, values = numbers(table.group(1)), numbers(table.group(2))
            if len(index) != len(values):
                raise InputError(f"{path}: {cell}/CLK {edge} index and values differ in length")
            tables[edge] = values
        # Energy per clock transition is the mean of the rise and fall
        # tables. The power table carries no pin slew, so the lowest point
        # of the index is taken and the highest is kept as a bound. The
        # tables are flat below 0.3 ns, and flip-flops whose other pins never
        # toggle show how close the lowest point comes to the tool's figure.
        mean = [(rise + fall) / 2 for rise, fall in zip(tables["rise_power"], tables["fall_power"])]
        energy[cell] = (min(mean) * joules, max(mean) * joules)
    return energy


# Classification

FLOP_CELL = re.compile(r"__(s|se|e)?df\w*_\d+$|__dl[rx]\w*_\d+$")
GATE_CELL = re.compile(r"__s?dlclkp_\d+$")
SRAM_CELL = re.compile(r"^sky130_sram_")
DIODE_CELL = re.compile(r"__diode_\d+$")
PHYSICAL_CELL = re.compile(r"__(fill|decap|tapvpwrvgnd)_\d+$")
CLOCK_TREE = re.compile(r"^(clkbuf_|clknet|eco_clock_buffer_)")
REPAIR = re.compile(r"^(rebuffer|hold|load_slew|max_cap|max_length|max_fanout|split|gate_clone"
                    r"|antbuf|antload|macro_pin_buffer|wire)\d+$")
RESET_TREE = re.compile(r"^reset_tree_")
SPARE = re.compile(r"^spare_")
PORT = re.compile(r"^(input|output)\d+$")
LOGIC = re.compile(r"^_\d+_(_\d+)?$")


def kind_of(instance, cell, ports):
    if SPARE.search(instance):
        return "spare cells"
    if SRAM_CELL.search(cell):
        return "SRAM"
    if GATE_CELL.search(cell):
        return "clock gates"
    if FLOP_CELL.search(cell):
        return "flip-flops"
    if DIODE_CELL.search(cell):
        return "antenna diodes"
    if PHYSICAL_CELL.search(cell):
        return "fill and tap"
    if CLOCK_TREE.search(instance):
        return "clock tree"
    if REPAIR.search(instance):
        return "repair buffers"
    if RESET_TREE.search(instance):
        return "reset tree"
    if PORT.search(instance) or instance in ports:
        return "port buffers"
    if LOGIC.search(instance) or "." in instance:
        return "other logic"
    raise InputError(f"no kind for instance {instance} ({cell})")


def unit_of(instance, kind):
    if kind == "clock tree":
        return "clock tree"
    if kind == "SRAM":
        return "SRAMs"
    if kind in ("flip-flops", "clock gates"):
        if "." not in instance:
            return "top level"
        return re.sub(r"\[\d+\]", "", instance.split(".")[0])
    return "rest"


# Split of one table

class Split:
    def __init__(self, table, rows, activity, energy):
        self.path = table
        ports = {name for name in activity if "." not in name} if activity else set()
        self.table_sum = sum((Fraction(values[3]) for _, _, values in rows), Fraction(0))

        self.kinds = {}
        self.units = {}
        self.flops = {part: Fraction(0) for part in FLOP_PARTS}
        self.flop_bounds = [0.0, 0.0]
        self.unit_clock = {}
        self.quiet = [0, 0.0, 0.0]
        self.excess = [0, 0.0]
        pins = {}
        if activity:
            for name, rate in activity.items():
                if "." in name:
                    owner, pin = name.rsplit(".", 1)
                    pins.setdefault(owner, {})[pin] = rate

        # A table cut at a line end parses cleanly, so every instance with
        # a pin in the activity file must be in it.
        names = {instance for instance, _, _ in rows}
        absent = sorted(owner for owner in pins if owner not in names)
        if absent:
            raise InputError(f"{table}: {len(absent)} instances of the activity file are not in the table "
                             f"(first {absent[0]}), so the table is incomplete or from another run")

        for instance, cell, values in rows:
            kind = kind_of(instance, cell, ports)
            key = f"SRAM {instance}" if kind == "SRAM" else kind
            unit = unit_of(instance, kind)
            exact = [Fraction(value) for value in values]
            entry = self.kinds.setdefault(key, [0] + [Fraction(0)] * 4)
            entry[0] += 1
            for column in range(4):
                entry[column + 1] += exact[column]
            unit_entry = self.units.setdefault(unit, {"flip-flops": Fraction(0), "clock gates": Fraction(0),
                                                      "other": Fraction(0)})
            unit_entry[kind if kind in ("flip-flops", "clock gates") else "other"] += exact[3]

            if kind != "flip-flops":
                continue
            if energy is None:
                continue
            if instance not in pins or "CLK" not in pins[instance]:
                raise InputError(f"no CLK activity for flip-flop {instance}")
            rate = pins[instance]["CLK"]
            low, high = (value * rate for value in energy[cell])
            clock = Fraction(low)
            self.flop_bounds[0] += low
            self.flop_bounds[1] += high
            self.flops[FLOP_PARTS[0]] += clock
            self.flops[FLOP_PARTS[1]] += exact[3] - clock - exact[2]
            self.flops[FLOP_PARTS[2]] += exact[2]
            self.unit_clock[unit] = self.unit_clock.get(unit, Fraction(0)) + clock
            if low > values[0]:
                self.excess[0] += 1
                self.excess[1] += low - values[0]
            if all(value == 0 for pin, value in pins[instance].items() if pin != "CLK"):
                self.quiet[0] += 1
                self.quiet[1] += values[0]
                self.quiet[2] += low

        # Both splits must give the table's sum exactly
        kind_sum = sum((entry[4] for entry in self.kinds.values()), Fraction(0))
        unit_sum = sum((sum(entry.values(), Fraction(0)) for entry in self.units.values()), Fraction(0))
        if kind_sum != self.table_sum or unit_sum != self.table_sum:
            raise InputError(f"{table}: the kinds or units do not add up to the table's sum")
        if energy is not None:
            flop_sum = sum(self.flops.values(), Fraction(0))
            if flop_sum != self.kinds["flip-flops"][4]:
                raise InputError(f"{table}: the flip-flop parts do not add up")

    def kind_rows(self):
        order = []
        for kind in KINDS:
            if kind == "SRAM":
                order += sorted(key for key in self.kinds if key.startswith("SRAM "))
            elif kind in self.kinds:
                if kind in ("antenna diodes", "fill and tap") and self.kinds[kind][4] == 0:
                    continue
                order.append(kind)
        return order

    def unit_rows(self):
        named = sorted(unit for unit in self.units if unit not in ("clock tree", "SRAMs", "rest"))
        return named + [unit for unit in ("clock tree", "SRAMs", "rest") if unit in self.units]


# Rounding and printing

def milliwatts(values, total):
    # Largest-remainder rounding to 1 uW, so that the printed rows add up
    # to the printed total as the exact values do.
    scaled = [value * 1_000_000 for value in values]
    floors = [math.floor(value) for value in scaled]
    target = round(total * 1_000_000)
    remainders = sorted(range(len(values)), key=lambda index: scaled[index] - floors[index], reverse=True)
    for index in remainders[:target - sum(floors)]:
        floors[index] += 1
    return [f"{value / 1000:.3f}" for value in floors], f"{target / 1000:.3f}"


def column(values, total):
    return milliwatts([Fraction(value) for value in values], Fraction(total))


def render(title, header, rows, rst):
    body = [row for row in rows if row != "rule"]
    widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]

    def line(cells):
        return "  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    if rst:
        # A rule inside a simple table would read as a column span
        rule = "  ".join("=" * width for width in widths)
        return "\n".join([rule, line(header), rule] + [line(row) for row in body] + [rule])
    lines = [title, "-" * len(title), line(header)]
    for row in rows:
        lines.append("  ".join("-" * width for width in widths) if row == "rule" else line(row))
    return "\n".join(lines)


def kind_table(split):
    keys = split.kind_rows()
    cols = []
    for index in range(1, 5):
        cols.append(column([split.kinds[key][index] for key in keys],
                           sum((split.kinds[key][index] for key in keys), Fraction(0))))
    rows = []
    for position, key in enumerate(keys):
        rows.append([key, str(split.kinds[key][0])] + [cols[index][0][position] for index in range(4)])
    rows.append("rule")
    rows.append(["total", str(sum(split.kinds[key][0] for key in keys))] + [cols[index][1] for index in range(4)])
    return ["kind", "cells", "internal", "switching", "leakage", "total"], rows


def unit_table(split, with_clock):
    keys = split.unit_rows()
    named = [key for key in keys if key not in ("clock tree", "SRAMs", "rest")]
    flops = column([split.units[key]["flip-flops"] for key in named],
                   sum((split.units[key]["flip-flops"] for key in named), Fraction(0)))
    gates = column([split.units[key]["clock gates"] for key in named],
                   sum((split.units[key]["clock gates"] for key in named), Fraction(0)))
    clock_values = [split.unit_clock.get(key, Fraction(0)) for key in named]
    clock = column(clock_values, sum(clock_values, Fraction(0)))
    totals = [sum(split.units[key].values(), Fraction(0)) for key in keys]
    total = column(totals, sum(totals, Fraction(0)))
    rows = []
    for position, key in enumerate(keys):
        if key in named:
            index = named.index(key)
            row = [key, flops[0][index]] + ([clock[0][index]] if with_clock else []) + [gates[0][index]]
        else:
            row = [key, "-"] + (["-"] if with_clock else []) + ["-"]
        rows.append(row + [total[0][position]])
    rows.append("rule")
    rows.append(["total", flops[1]] + ([clock[1]] if with_clock else []) + [gates[1], total[1]])
    header = ["unit", "flip-flops"] + (["of which clock pin"] if with_clock else []) + ["clock gates", "total"]
    return header, rows


def flop_table(split):
    values = [split.flops[part] for part in FLOP_PARTS]
    col = column(values, sum(values, Fraction(0)))
    rows = [[part, value] for part, value in zip(FLOP_PARTS, col[0])]
    rows += ["rule", ["total", col[1]]]
    return ["part", "power"], rows


def compare(before, after, first_header, rows_before, rows_after, value_index):
    names = [row[0] for row in rows_before if row != "rule" and row[0] != "total"]
    names += [row[0] for row in rows_after if row != "rule" and row[0] != "total" and row[0] not in names]
    lookup_before = {row[0]: row for row in rows_before if row != "rule"}
    lookup_after = {row[0]: row for row in rows_after if row != "rule"}
    rows = []
    for name in names + ["total"]:
        if name == "total":
            rows.append("rule")
        old = lookup_before.get(name, [name] + ["0.000"] * 8)[value_index]
        new = lookup_after.get(name, [name] + ["0.000"] * 8)[value_index]
        difference = (round(float(new) * 1000) - round(float(old) * 1000)) / 1000
        rows.append([name, old, new, f"{difference:+.3f}"])
    return [first_header, before, after, "difference"], rows


def main():
    parser = argparse.ArgumentParser(description="Split the sign-off power table by kind and by unit (mW).")
    parser.add_argument("tables", nargs="+", metavar="TABLE", help="power/instances.tsv, before and after")
    parser.add_argument("--activity", action="append", default=[], metavar="FILE",
                        help="activity/activity.tcl, once for each table")
    parser.add_argument("--liberty", metavar="FILE", help="typical Liberty, for the flip-flop clock pin energy")
    parser.add_argument("--label", action="append", default=[], help="column name for each table")
    parser.add_argument("--rst", action="store_true", help="write reStructuredText tables")
    options = parser.parse_args()

    if len(options.tables) > 2:
        parser.error("one or two tables")
    if options.activity and len(options.activity) != len(options.tables):
        parser.error("give one activity file for each table")
    if bool(options.activity) != bool(options.liberty):
        parser.error("the clock pin split needs both --activity and --liberty")
    labels = options.label or (["before", "after"] if len(options.tables) == 2 else ["table"])
    if len(labels) != len(options.tables):
        parser.error("give one label for each table")

    try:
        tables = [read_table(path) for path in options.tables]
        activities = [read_activity(path) for path in options.activity] or [None] * len(tables)
        energy = None
        if options.liberty:
            cells = {cell for rows in tables for _, cell, _ in rows if FLOP_CELL.search(cell)}
            energy = read_clock_energy(options.liberty, cells)
        splits = [Split(path, rows, activity, energy)
                  for path, rows, activity in zip(options.tables, tables, activities)]
    except InputError as error:
        print(f"power_split: {error}", file=sys.stderr)
        return 1

    with_clock = energy is not None
    out = []
    for split, label in zip(splits, labels):
        total = float(split.table_sum) * 1000
        out.append(f"{label}: {split.path}, {total:.3f} mW in {sum(entry[0] for entry in split.kinds.values())} instances")
        if not with_clock:
            out.append(f"{label}: without an activity file, a table cut at a line end cannot be told from a whole one")
        for kind in ("antenna diodes", "fill and tap"):
            if kind in split.kinds and kind not in split.kind_rows():
                out.append(f"{label}: {split.kinds[kind][0]} {kind} cells have no power in the table and are not listed")
    out.append("")

    if len(splits) == 1:
        split = splits[0]
        header, rows = kind_table(split)
        out += [render("Power by kind (mW)", header, rows, options.rst), ""]
        if with_clock:
            header, rows = flop_table(split)
            out += [render("Flip-flop power by part (mW)", header, rows, options.rst), ""]
        header, rows = unit_table(split, with_clock)
        out += [render("Power by unit (mW)", header, rows, options.rst), ""]
        out.append("Each column is rounded to 1 uW so that it adds up to its own total.")
    else:
        kinds = [kind_table(split)[1] for split in splits]
        header, rows = compare(labels[0], labels[1], "kind", kinds[0], kinds[1], 5)
        out += [render("Power by kind, total (mW)", header, rows, options.rst), ""]
        if with_clock:
            flops = [flop_table(split)[1] for split in splits]
            header, rows = compare(labels[0], labels[1], "part", flops[0], flops[1], 1)
            out += [render("Flip-flop power by part (mW)", header, rows, options.rst), ""]
        units = [unit_table(split, False)[1] for split in splits]
        header, rows = compare(labels[0], labels[1], "unit", units[0], units[1], 3)
        out += [render("Power by unit, total (mW)", header, rows, options.rst), ""]
        if with_clock:
            clocks = [unit_table(split, True)[1] for split in splits]
            rows_before = [row if row == "rule" else [row[0], row[2]] for row in clocks[0] if row[1:2] != ["-"]]
            rows_after = [row if row == "rule" else [row[0], row[2]] for row in clocks[1] if row[1:2] != ["-"]]
            header, rows = compare(labels[0], labels[1], "unit", rows_before, rows_after, 1)
            out += [render("Flip-flop clock pin power by unit, estimate (mW)", header, rows, options.rst), ""]

    if with_clock:
        for split, label in zip(splits, labels):
            low, high = (bound * 1000 for bound in split.flop_bounds)
            count, table_internal, quiet_low = split.quiet
            out.append(f"{label}: flip-flop clock pin {low:.3f} mW at the lowest point of the Liberty slew index, "
                       f"{high:.3f} mW at the highest")
            if count:
                out.append(f"{label}: {count} flip-flops with activity on CLK alone have {table_internal * 1000:.3f} mW "
                           f"internal power in the table, against {quiet_low * 1000:.3f} mW estimated")
            out.append(f"{label}: {split.excess[0]} flip-flops have an estimate above their internal power, "
                       f"by {split.excess[1] * 1000:.3f} mW in all")
    print("\n".join(out).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
