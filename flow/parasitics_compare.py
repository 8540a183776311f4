#!/usr/bin/env python3
# ============================================================================
# parasitics_compare.py : flow against sign-off net capacitance, by class
# ============================================================================

# Usage: parasitics_compare.py [--worst N] [--clock-ports P,P] FLOW_SPEF SIGNOFF_SPEF
#
# A clock net is one reached from a clock port through buffers, inverters and
# clock gates, by the cell masters that both SPEF files give on their *CONN
# lines. Registers, SRAMs and any other cell end the clock network. The two
# files must agree on which nets these are. A net is large when sign-off
# reads it over 0.1 pF, so that the classes keep their nets from one flow
# extraction to the next. The total column is the ratio of the class's summed
# capacitance.

import argparse
import math
import re
import sys

LARGE_PF = 0.1

BUFFER = re.compile(r"__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|bufbuf|bufinv|inv"
                    r"|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")

HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION",
               "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
               "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
C_SCALE = {"PF": 1.0, "FF": 1e-3}
R_SCALE = {"OHM": 1.0, "KOHM": 1e3}


class SpefError(Exception):
    pass


# ----------------------------------------------------------------------------
# SPEF reading
# ----------------------------------------------------------------------------

class Net:
    __slots__ = ("capacitance", "resistance", "pins")

    def __init__(self, capacitance):
        self.capacitance = capacitance
        self.resistance = 0.0
        self.pins = []


def read_spef(path):
    try:
        spef = open(path)
    except OSError as error:
        raise SpefError(f"{path}: {error.strerror}")
    reader = SpefReader(path)
    with spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            try:
                known = reader.take(words)
            except (ValueError, KeyError, IndexError, TypeError):
                known = False
            if not known:
                raise SpefError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    return reader.finish()


class SpefReader:
    def __init__(self, path):
        self.path = path
        self.names = {}
        self.nets = {}
        self.c_scale = None
        self.r_scale = None
        self.section = "header"
        self.net = None

    def name_of(self, token):
        if token.startswith("*"):
            return self.names[token[1:]]
        return token

    def node_of(self, token):
        if token.startswith("*") and ":" in token:
            index, pin = token.split(":", 1)
            return self.name_of(index) + "/" + pin
        return self.name_of(token)

    def take(self, words):
        key = words[0]
        section = self.section

        if key == "*D_NET":
            if self.net is not None or len(words) != 3:
                return False
            self.net = Net(float(words[2]) * self.c_scale)
            self.nets[self.name_of(words[1])] = self.net
            self.section = "net"
            return True

        if section in ("net", "conn", "cap", "res"):
            if key == "*CONN" and section == "net":
                self.section = "conn"
            elif key == "*CAP" and section in ("net", "conn"):
                self.section = "cap"
            elif key == "*RES" and section in ("net", "conn", "cap"):
                self.section = "res"
            elif key == "*END":
                self.net = None
                self.section = "nets"
            elif section == "conn" and key in ("*I", "*P") and len(words) in (3, 5):
                if words[2] not in ("I", "O", "B") or (len(words) == 5 and words[3] != "*D"):
                    return False
                master = words[4] if len(words) == 5 else ""
                self.net.pins.append((self.node_of(words[1]), words[2], master))
            elif section == "cap" and key.isdigit() and len(words) in (3, 4):
                float(words[-1])
            elif section == "res" and key.isdigit() and len(words) == 4:
                self.net.resistance += float(words[3]) * self.r_scale
            else:
                return False
            return True

        if key in HEADER_KEYS and section == "header":
            if key == "*C_UNIT":
                self.c_scale = float(words[1]) * C_SCALE[words[2].upper()]
            elif key == "*R_UNIT":
                self.r_scale = float(words[1]) * R_SCALE[words[2].upper()]
        elif key == "*NAME_MAP" and section == "header":
            self.section = "map"
        elif key == "*PORTS" and section in ("header", "map"):
            self.section = "ports"
        elif section == "map" and re.fullmatch(r"\*\d+", key) and len(words) == 2:
            self.names[key[1:]] = words[1]
        elif section == "ports" and len(words) == 2 and words[1] in ("I", "O", "B"):
            pass
        else:
            return False
        return True

    def finish(self):
        if self.net is not None:
            raise SpefError(f"{self.path}: ends inside a net, so the file is cut short")
        if self.c_scale is None or self.r_scale is None:
            raise SpefError(f"{self.path}: no *C_UNIT or *R_UNIT line")
        if not self.nets:
            raise SpefError(f"{self.path}: no nets")
        return self.nets


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

def clock_nets(nets, ports, path):
    driven = {}
    for name, net in nets.items():
        for node, direction, master in net.pins:
            if direction == "O" and "/" in node:
                driven[node.rsplit("/", 1)[0]] = name

    front = [name for name, net in nets.items()
             if any(node in ports and direction == "I" for node, direction, _ in net.pins)]
    missing = set(ports) - {node for name in front for node, _, _ in nets[name].pins}
    if missing:
        raise SpefError(f"{path}: no net of clock port {', '.join(sorted(missing))}")

    found = set(front)
    while front:
        name = front.pop()
        for node, direction, master in nets[name].pins:
            if direction != "I" or "/" not in node:
                continue
            instance, pin = node.rsplit("/", 1)
            follows = BUFFER.search(master) or (CLOCK_GATE.search(master) and pin == "CLK")
            if follows and instance in driven and driven[instance] not in found:
                found.add(driven[instance])
                front.append(driven[instance])
    return found


# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------

def percentile(ordered, share):
    place = share * (len(ordered) - 1)
    low = math.floor(place)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (place - low)


def summary(ratios):
    ordered = sorted(ratios)
    return (len(ordered), percentile(ordered, 0.5), percentile(ordered, 0.05),
            percentile(ordered, 0.95), ordered[0], ordered[-1])


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Sign-off over flow net capacitance, by class")
    parser.add_argument("flow_spef")
    parser.add_argument("signoff_spef")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--clock-ports", default="pclk,hclk")
    options = parser.parse_args()
    ports = options.clock_ports.split(",")

    try:
        flow = read_spef(options.flow_spef)
        signoff = read_spef(options.signoff_spef)
        flow_clocks = clock_nets(flow, ports, options.flow_spef)
        signoff_clocks = clock_nets(signoff, ports, options.signoff_spef)
    except SpefError as error:
        sys.exit(f"parasitics_compare: {error}")

    if flow_clocks != signoff_clocks:
        sys.exit(f"parasitics_compare: the files differ in clock nets "
                 f"({len(flow_clocks ^ signoff_clocks)} nets in one only)")

    # Nets in one file alone are mostly pinless or unrouted. A large one means
    # the layouts differ, so it stops the comparison.
    alone = [(name, spef[name].capacitance) for spef, other in ((flow, signoff), (signoff, flow))
             for name in spef if name not in other]
    large_alone = [name for name, capacitance in alone if capacitance > LARGE_PF]
    if large_alone:
        sys.exit(f"parasitics_compare: {len(large_alone)} nets over {LARGE_PF} pF in one file "
                 f"only, such as {large_alone[0]}")

    classes = {"clock > 0.1 pF": [], "signal > 0.1 pF": [], "all nets": []}
    unloaded = 0
    for name, net in flow.items():
        if name not in signoff:
            continue
        other = signoff[name]
        if net.capacitance <= 0.0:
            if other.capacitance > LARGE_PF:
                sys.exit(f"parasitics_compare: {name} has no capacitance in the flow's file")
            unloaded += 1
            continue
        row = (other.capacitance / net.capacitance, name, net, other)
        classes["all nets"].append(row)
        if other.capacitance > LARGE_PF:
            classes["clock > 0.1 pF" if name in flow_clocks else "signal > 0.1 pF"].append(row)

    print(f"flow      {options.flow_spef}: {len(flow)} nets, {len(flow_clocks)} clock nets")
    print(f"sign-off  {options.signoff_spef}: {len(signoff)} nets")
    print(f"in one file only: {len(alone)} nets, none over {LARGE_PF} pF; "
          f"without flow capacitance: {unloaded}")
    print()

    # Ratio by class
    print("sign-off / flow total capacitance")
    print(f"{'class':<16} {'nets':>6} {'median':>7} {'p5':>7} {'p95':>7} {'min':>7} "
          f"{'max':>7} {'total':>7}")
    for label, rows in classes.items():
        if not rows:
            sys.exit(f"parasitics_compare: no nets in class '{label}'")
        count, median, low, high, least, most = summary([row[0] for row in rows])
        total = sum(row[3].capacitance for row in rows) / sum(row[2].capacitance for row in rows)
        print(f"{label:<16} {count:>6} {median:>7.3f} {low:>7.3f} {high:>7.3f} "
              f"{least:>7.3f} {most:>7.3f} {total:>7.3f}")
    print()

    # Worst large nets
    large = classes["clock > 0.1 pF"] + classes["signal > 0.1 pF"]
    large.sort(key=lambda row: abs(math.log(row[0])), reverse=True)
    print(f"worst nets over {LARGE_PF} pF, by capacitance ratio")
    print(f"{'net':<34} {'class':<6} {'flow pF':>8} {'s/o pF':>8} {'ratio':>6} "
          f"{'flow ohm':>9} {'s/o ohm':>9}")
    for ratio, name, net, other in large[:options.worst]:
        kind = "clock" if name in flow_clocks else "signal"
        print(f"{name:<34} {kind:<6} {net.capacitance:>8.4f} {other.capacitance:>8.4f} "
              f"{ratio:>6.3f} {net.resistance:>9.1f} {other.resistance:>9.1f}")


if __name__ == "__main__":
    main()
