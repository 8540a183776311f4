#!/usr/bin/env python3
# ============================================================================
# make_edits.py : logical edit list of release 1.3 from the base layout
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import def_read  # noqa: E402

if len(sys.argv) != 4:
    sys.exit("usage: make_edits.py BASE.def SCAN_CHAINS.txt OUT.txt")
source, chain_file, target = sys.argv[1:]

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

# Gates of the change on frozen-netlist names, each as (gate, spare kind,
# {pin: source}, output net, pins that move onto the output net, meaning).
# A source is one of
#   net NAME        an existing net
#   pin_net PIN     the net that PIN is on in the revision's database
#   port_in PORT    the input port's net, after its input buffer where it has one
#   port_net PORT   the net of the output port's logic, ahead of its output
#                   buffer where it has one
#   gate NAME       the output net of another gate of the change
#   tie HI | LO     a tie cell of the spare's own group
# A moved pin is a cell's pin, an output port (port:NAME) or the one load of
# a cell's output (after:CELL).
# Flip-flops join the clock leaf, reset and scan enable nets of the nearest
# register of their kind, and the chain after it. The gates on the paths to
# hrdata, to the UNDERRUN event and to the read pipeline's blank flag come
# first, so that they take the nearest spares.
WRITE_ENABLE = ["_007034_", "_007049_", "_007057_", "_007067_"]
READ_ACTIVE  = "_000913_"
WORD_DIE     = "_000870_"
WORD_HIGH    = "_000833_"
WORD_BIT     = [r"u_ahb_regs.data_word\[0\]", r"u_ahb_regs.data_word\[1\]"]
ID_READ      = "_001224_"
STAGE_BLANK  = r"u_fire_seq.stage_blank\[0\]$_DFF_P_/D"

# What each standing net or pin is, for the list
MEANING = {
    "_007034_": "write of DIE0", "_007049_": "write of DIE1", "_007057_": "write of DIE2", "_007067_": "write of DIE3",
    READ_ACTIVE: "read_active of the register file", ID_READ: "read of ID",
    "_000870_": "data_word[7:2] = 3", "_000833_": "data_word[9:8] not 0",
    "hwdata[24]": "hwdata[24] after its input buffer",
    "_058761_/A2": "late term of die 0 in ev_underrun", "_058761_/B2": "late term of die 1 in ev_underrun",
    "_058760_/A1": "not-late term of die 2 in ev_underrun", "_058760_/B1": "not-late term of die 3 in ev_underrun",
    "_058541_/B2": "current die is 0", "_058541_/A2": "current die is 1",
    "_058540_/B1": "current die is 2", "_058540_/A1": "current die is 3",
    STAGE_BLANK: "next state of u_fire_seq.stage_blank[0], !line_data[current_die]",
    "_030746_/X": "hrdata[0] logic", "_030761_/Y": "hrdata[1] logic", "_031113_/Y": "hrdata[24] logic",
    r"u_ahb_regs.data_word\[0\]": "data_word[0]", r"u_ahb_regs.data_word\[1\]": "data_word[1]",
}

# Registers whose clock leaf, reset and scan enable a new flip-flop shares:
# the register file's (hclk, hrst_n) and the shadow registers that the fire
# sequencer reads (the START clock gate, prst_n). The shadow registers of the
# halftone lanes are left out, since their paths into the lanes' loop have
# the least slack of the block and a longer leaf would launch them later.
KINDS = {
    "fabric": re.compile(r"^u_ahb_regs\.(die_|ramp_word|reg_|job_lines)"),
    "shadow": re.compile(r"^u_cfg_cdc\.cfg_(lines|stagger|offset|start_addr|rot_step)"),
}

gates = []

# Fire sequencer: the late term of each die in the UNDERRUN event, cleared
# under its cfg_blank. Dies 0 and 1 enter an AND term, dies 2 and 3 an OR
# term of the event's logic.
for die, pin in enumerate(["_058761_/A2", "_058761_/B2"]):
    gates.append((f"late_term[{die}]", "nor2", {"A": f"gate late_input_n[{die}]", "B": f"gate cfg_blank[{die}]"},
                  f"eco_late_term_{die}", [pin], f"late term of die {die} in ev_underrun, cleared under cfg_blank[{die}]"))
    gates.append((f"late_input_n[{die}]", "inv", {"A": f"pin_net {pin}"},
                  f"eco_late_input_n_{die}", [], f"late term of die {die}, inverted"))
for die, pin in [(2, "_058760_/A1"), (3, "_058760_/B1")]:
    gates.append((f"late_term[{die}]", "inv", {"A": f"gate late_clear_n[{die}]"},
                  f"eco_late_term_{die}", [pin], f"not-late term of die {die} in ev_underrun, set under cfg_blank[{die}]"))
    gates.append((f"late_clear_n[{die}]", "nor2", {"A": f"pin_net {pin}", "B": f"gate cfg_blank[{die}]"},
                  f"eco_late_clear_n_{die}", [], f"not-late term of die {die} or cfg_blank[{die}], inverted"))

# hrdata: BLANK on a DIE read in bit 24, METAL_REV on an ID read in bits 1:0.
# The new term joins each bit's logic at the register file, behind the gate
# that synthesis left there, so that the rest of the bit's path to its port,
# which each revision buffered in its own way, stays as it is. The term of
# METAL_REV[b] is read_id AND its tie: a tie LO sets the bit, a tie HI
# clears it.
HRDATA_GATE = {0: "_030746_/X", 1: "_030761_/Y", 24: "_031113_/Y"}
gates.append(("id_read_n", "inv", {"A": f"net {ID_READ}"},
              "eco_id_read_n", [], "read of ID, inverted"))
for bit in range(2):
    driver = HRDATA_GATE[bit].split("/")[0]
    gates.append((f"hrdata[{bit}]", "inv", {"A": f"gate hrdata_n[{bit}]"},
                  f"eco_hrdata_{bit}", [f"after:{driver}"], f"hrdata[{bit}] with METAL_REV[{bit}] on an ID read"))
    gates.append((f"hrdata_n[{bit}]", "nor2", {"A": f"pin_net {HRDATA_GATE[bit]}", "B": f"gate metal_rev[{bit}]"},
                  f"eco_hrdata_n_{bit}", [], f"hrdata[{bit}] or METAL_REV[{bit}] on an ID read, inverted"))
    gates.append((f"metal_rev[{bit}]", "nor2", {"A": "gate id_read_n", "B": "tie " + ("LO" if bit == 0 else "HI")},
                  f"eco_metal_rev_{bit}", [], f"METAL_REV[{bit}] on an ID read; its tie sets the bit"))

# Bit 24 ORs in a read of DIE0 to DIE3 AND the BLANK that data_word[1:0]
# selects.
driver = HRDATA_GATE[24].split("/")[0]
gates.append(("hrdata[24]", "inv", {"A": "gate hrdata_n[24]"},
              "eco_hrdata_24", [f"after:{driver}"], "hrdata[24] with BLANK on a DIE read"))
gates.append(("hrdata_n[24]", "a21oi", {"A1": "gate die_read", "A2": "gate blank_word", "B1": f"pin_net {HRDATA_GATE[24]}"},
              "eco_hrdata_n_24", [], "hrdata[24] or BLANK on a DIE read, inverted"))
gates.append(("die_read", "nor2", {"A": "gate die_read_n", "B": f"net {WORD_HIGH}"},
              "eco_die_read", [], "read of DIE0 to DIE3"))
gates.append(("die_read_n", "nand2", {"A": f"net {READ_ACTIVE}", "B": f"net {WORD_DIE}"},
              "eco_die_read_n", [], "read of words 0x00C to 0x00F, data_word[9:8] aside, inverted"))
gates.append(("blank_word", "mux2", {"A0": "gate blank_low", "A1": "gate blank_high", "S": f"net {WORD_BIT[1]}"},
              "eco_blank_word", [], "BLANK of the DIE register that data_word[1:0] selects"))
gates.append(("blank_low", "mux2", {"A0": "gate die_blank[0]", "A1": "gate die_blank[1]", "S": f"net {WORD_BIT[0]}"},
              "eco_blank_low", [], "BLANK of DIE0 or DIE1 by data_word[0]"))
gates.append(("blank_high", "mux2", {"A0": "gate die_blank[2]", "A1": "gate die_blank[3]", "S": f"net {WORD_BIT[0]}"},
              "eco_blank_high", [], "BLANK of DIE2 or DIE3 by data_word[0]"))
for die in range(4):
    gates.append((f"die_blank[{die}]", "sdfrtp", {"D": f"gate blank_next[{die}]", "FLOP": "fabric"},
                  f"eco_die_blank_{die}", [], f"u_ahb_regs.die_blank[{die}], BLANK of DIE{die}"))

# Fire sequencer: blank flag of the read pipeline, set for a blanked die at
# the flag's own input. The flag's logic (!line_data[current_die]) also
# feeds the ring read, which must stay as it is, so the blank of the current
# die is formed beside it from the same one-hot die selects that it uses.
DIE_SELECT_PIN = ["_058541_/B2", "_058541_/A2", "_058540_/B1", "_058540_/A1"]
gates.append(("stage_blank_next", "nand2", {"A": "gate stage_line_n", "B": "gate blank_none"},
              "eco_stage_blank_next", [STAGE_BLANK], "stage_blank[0] set for a blanked die"))
gates.append(("stage_line_n", "inv", {"A": f"pin_net {STAGE_BLANK}"},
              "eco_stage_line_n", [], "line_data of the current die, as the flag's logic gives it"))
gates.append(("blank_none", "nor2", {"A": "gate blank_pair_low", "B": "gate blank_pair_high"},
              "eco_blank_none", [], "the current die not blanked"))
gates.append(("blank_pair_low", "nand2", {"A": "gate blank_select_n[0]", "B": "gate blank_select_n[1]"},
              "eco_blank_pair_low", [], "current die 0 or 1 and blanked"))
gates.append(("blank_pair_high", "nand2", {"A": "gate blank_select_n[2]", "B": "gate blank_select_n[3]"},
              "eco_blank_pair_high", [], "current die 2 or 3 and blanked"))
for die in range(4):
    gates.append((f"blank_select_n[{die}]", "nand2", {"A": f"pin_net {DIE_SELECT_PIN[die]}", "B": f"gate cfg_blank[{die}]"},
                  f"eco_blank_select_n_{die}", [], f"current die {die} and blanked, inverted"))

# Shadow copy at the job start, in flip-flops without reset, as the RTL has it
for die in range(4):
    gates.append((f"cfg_blank[{die}]", "sdfxtp", {"D": f"gate die_blank_copy[{die}]", "FLOP": "shadow"},
                  f"eco_cfg_blank_{die}", [], f"u_cfg_cdc.cfg_blank[{die}], shadow of BLANK"))

# The spare flip-flop is weak, so the long branches of its output to the
# shadow register and to its own next state take a buffer of its group.
for die in range(4):
    gates.append((f"die_blank_copy[{die}]", "buf", {"A": f"gate die_blank[{die}]"},
                  f"eco_die_blank_copy_{die}", [], f"u_ahb_regs.die_blank[{die}], buffered"))

# Register file: the next state is an hclk path of 20 ns and goes last
for die in range(4):
    gates.append((f"blank_next[{die}]", "mux2",
                  {"A0": f"gate die_blank_copy[{die}]", "A1": "port_in hwdata[24]", "S": f"net {WRITE_ENABLE[die]}"},
                  f"eco_blank_next_{die}", [], f"next state of die_blank[{die}], hwdata[24] on a DIE{die} write"))

# ----------------------------------------------------------------------------
# Base layout
# ----------------------------------------------------------------------------

text = def_read.read_text(source)
places = {}
masters = {}
for name, (master, place) in def_read.components(text, source, "make_edits").items():
    masters[name] = master
    if place:
        places[name] = place

SPARE = re.compile(r"^spare_([a-z0-9]+)_([0-9]+)_([a-z0-9]+)([0-9])$")
free = {}
ties = {}
for name, master in masters.items():
    found = SPARE.match(name)
    if not found:
        continue
    group = f"{found.group(1)}_{found.group(2)}"
    kind = found.group(3)
    if kind == "tie":
        ties.setdefault(group, []).append(name)
    else:
        free.setdefault(kind, []).append((name, group))
if not free:
    sys.exit(f"make_edits: no spare cells in {source}")


def place_of(instance):
    if instance not in places:
        sys.exit(f"make_edits: no placed instance {instance} in {source}")
    return places[instance]


# Driver of each net and the cells on it, from the NETS section
drivers = {}
members = {}
for net, entry in def_read.net_entries(text, source, "make_edits")[1]:
    pins = def_read.pins(entry)
    members[net] = [instance for instance, pin in pins if instance != "PIN"]
    driver = def_read.driver(pins)
    if driver is not None:
        drivers[net] = driver

# Chained registers that another register follows
followed = set()
with open(chain_file) as file:
    for line in file:
        fields = line.split()
        if fields and fields[0] == "chain":
            chained = fields[5:-1]
            followed.update(chained[:-1])
if not followed:
    sys.exit(f"make_edits: no chains in {chain_file}")


# A new load on a standing net lengthens that net's paths, so distance to a
# standing cell weighs three times as much as distance to a new gate.
STANDING = 3
LEAF = 10

# The gates at the end of the paths to hrdata, which have the least slack of
# the change: their wires to one another weigh as much as a standing net.
CHAIN = {"hrdata[0]", "hrdata_n[0]", "metal_rev[0]", "hrdata[1]", "hrdata_n[1]", "metal_rev[1]",
         "id_read_n", "hrdata[24]", "hrdata_n[24]", "die_read", "die_read_n",
         "blank_word", "blank_low", "blank_high", "die_blank[0]", "die_blank[1]", "die_blank[2]", "die_blank[3]"}

# The next state of BLANK is an hclk path of 20 ns from register to
# register, and its standing nets (hwdata[24], the write enables) have over
# 12 ns of slack: its connections to them weigh less.
RELAXED = {"blank_next[0]", "blank_next[1]", "blank_next[2]", "blank_next[3]"}

# Spares whose pins the held wiring of release 1.2 shuts in, so that no
# route reaches them (the router found no access to them in the base)
SHUT_IN = {"spare_west_0_nor20"}


def anchors(spec, assigned, gate):
    kind, argument = spec.split(" ", 1)
    if kind == "gate":
        weight = STANDING if gate in CHAIN and argument in CHAIN else 1
        return [(assigned[argument], weight)] if argument in assigned else []
    if kind == "net":
        if argument not in drivers or drivers[argument] == "PIN":
            sys.exit(f"make_edits: no driven net {argument} in {source}")
        return [(place_of(drivers[argument]), STANDING)]
    if kind == "tie":
        return []
    if kind in ("port_in", "port_net"):
        return [(place_of(instance), STANDING) for instance in members[argument]]
    return [(place_of(argument.rsplit("/", 1)[0]), STANDING)]


def cost(spare, points):
    x, y = place_of(spare)
    return sum(weight * (abs(x - px) + abs(y - py)) for (px, py), weight in points)


# Registers that a new flip-flop of each kind can take its clock leaf from,
# each with a reset like the register file's and the shadow registers'
candidates = {kind: [(name, place) for name, place in places.items()
                     if pattern.match(name) and name in followed and "sdfrtp" in masters[name]]
              for kind, pattern in KINDS.items()}


# ----------------------------------------------------------------------------
# Choice by distance
# ----------------------------------------------------------------------------

# The cost of a placement is its wire: the Manhattan distance along every
# connection of a gate, to a standing cell or to another gate, times the
# connection's weight, and for a flip-flop the reach of its clock leaf. A
# greedy pass in the order of the list places every gate; then each gate in
# turn moves to a free spare, or swaps with a gate of its kind, wherever
# that lowers the cost, until no move does.
links = {gate: [] for gate, *_ in gates}
for gate, kind, pins, output, moved, meaning in gates:
    for pin, spec in pins.items():
        if pin == "FLOP" or spec.startswith("tie "):
            continue
        if spec.startswith("gate "):
            other = spec.split(" ", 1)[1]
            weight = STANDING if gate in CHAIN and other in CHAIN else 1
            # A buffer stands beside the cell that it relieves.
            if kind == "buf":
                weight = LEAF
            links[gate].append((other, weight))
            links[other].append((gate, weight))
        else:
            weight = 2 if gate in RELAXED else STANDING
            links[gate] += [(place, weight) for place, _ in anchors(spec, {}, gate)]
    for pin in moved:
        if pin.startswith("port:"):
            links[gate] += [(place_of(instance), STANDING) for instance in members[pin.split(":", 1)[1]]]
        elif pin.startswith("after:"):
            links[gate].append((place_of(pin.split(":", 1)[1]), STANDING))
        else:
            links[gate].append((place_of(pin.rsplit("/", 1)[0]), STANDING))

kind_of = {gate: kind for gate, kind, *_ in gates}
leaf_kind = {gate: pins["FLOP"] for gate, kind, pins, *_ in gates if "FLOP" in pins}
leaf_reach = {}


def gate_cost(gate, spare, placed):
    x, y = place_of(spare)
    total = 0
    for other, weight in links[gate]:
        if isinstance(other, str):
            if other not in placed:
                continue
            px, py = place_of(placed[other])
        else:
            px, py = other
        total += weight * (abs(x - px) + abs(y - py))
    # A flip-flop's clock leaf is lengthened to reach it, which moves the
    # clock of every register on that leaf, so it sits beside a register of
    # its kind.
    if gate in leaf_kind:
        key = (spare, leaf_kind[gate])
        if key not in leaf_reach:
            leaf_reach[key] = min(abs(x - px) + abs(y - py) for _, (px, py) in candidates[leaf_kind[gate]])
        total += LEAF * leaf_reach[key]
    return total


placed = {}
for gate, kind, *_ in gates:
    options = [(gate_cost(gate, name, placed), name) for name, group in free[kind]
               if name not in placed.values() and name not in SHUT_IN]
    if not options:
        sys.exit(f"make_edits: no free spare {kind} for {gate}")
    placed[gate] = min(options)[1]

for sweep in range(50):
    improved = False
    for gate, kind, *_ in gates:
        holder = {spare: other for other, spare in placed.items()}
        here = placed[gate]
        best = (0, None)
        for name, group in free[kind]:
            if name == here or name in SHUT_IN:
                continue
            other = holder.get(name)
            before = gate_cost(gate, here, placed) + (gate_cost(other, name, placed) if other else 0)
            placed[gate] = name
            if other:
                placed[other] = here
            after = gate_cost(gate, name, placed) + (gate_cost(other, here, placed) if other else 0)
            placed[gate] = here
            if other:
                placed[other] = name
            if after - before < best[0]:
                best = (after - before, name)
        if best[1]:
            other = holder.get(best[1])
            placed[gate] = best[1]
            if other:
                placed[other] = here
            improved = True
    if not improved:
        break

spare_group = {name: group for kind in free for name, group in free[kind]}
choice = {gate: (spare, spare_group[spare], gate_cost(gate, spare, placed)) for gate, spare in placed.items()}

# A new flip-flop shares the clock leaf, reset and scan enable of the nearest
# register of its kind that resets to 0 and that a chain goes on from, and
# follows it in the chain.
templates = {}
reach = {}
for gate, kind, pins, _, _, _ in gates:
    if "FLOP" not in pins:
        continue
    spare = choice[gate][0]
    nearby = [(cost(spare, [(place, 1)]), name) for name, place in candidates[pins["FLOP"]]
              if name not in templates.values()]
    if not nearby:
        sys.exit(f"make_edits: no chained {pins['FLOP']} register for {gate}")
    templates[gate] = min(nearby)[1]
    reach[gate] = min(nearby)[0]

# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------

output_of = {gate: output for gate, _, _, output, _, _ in gates}
lines = [
    "# edits.txt : logical edits of release 1.3, written by eco/make_edits.py",
    "#",
    "# One line for each spare pin that the change connects: the spare, its pin,",
    "# how the revision's database resolves the net, and what the net is. Spares",
    "# are chosen by distance in the base layout; the north revision keeps their",
    "# names. Tie LO inputs keep the tie connection that they have.",
    "#",
    f"# {'spare':<32} {'pin':<8} {'kind':<15} {'argument':<52} meaning",
]
for gate, kind, pins, output, moved, meaning in gates:
    spare, group, distance = choice[gate]
    lines.append("")
    lines.append(f"# {gate}: {meaning} ({kind}, {distance / 1000.0:.1f} um to its anchors)")
    out_pin = "Q" if kind.startswith("sdf") else ("X" if kind in ("mux2", "buf") else "Y")
    lines.append(f"  {spare:<32} {out_pin:<8} {'new':<15} {output:<52} {gate}")
    for pin, spec in pins.items():
        if pin == "FLOP":
            template = templates[gate]
            lines.append(f"  {spare:<32} {'CLK':<8} {'clock_of':<15} {template:<52} {pins['FLOP']} register {reach[gate] / 1000.0:.0f} um away")
            if kind == "sdfrtp":
                lines.append(f"  {spare:<32} {'RESET_B':<8} {'reset_of':<15} {template:<52}")
            lines.append(f"  {spare:<32} {'SCE':<8} {'scan_enable_of':<15} {template:<52}")
            lines.append(f"  {spare:<32} {'SCD':<8} {'scan_after':<15} {template:<52}")
            continue
        source_kind, argument = spec.split(" ", 1)
        if source_kind == "gate":
            lines.append(f"  {spare:<32} {pin:<8} {'new':<15} {output_of[argument]:<52} {argument}")
        elif source_kind == "tie":
            lines.append(f"  {spare:<32} {pin:<8} {'tie':<15} {argument + ' ' + group:<52} constant {1 if argument == 'HI' else 0}")
        else:
            lines.append(f"  {spare:<32} {pin:<8} {source_kind:<15} {argument:<52} {MEANING.get(argument, '')}".rstrip())
    for pin in moved:
        joined = MEANING.get(pin, pin.split(":", 1)[1] + " (its load)" if pin.startswith("after:") else "")
        lines.append(f"  {spare:<32} {out_pin:<8} {'drives':<15} {pin:<52} {gate} in place of the old net; {joined}".rstrip("; "))

with open(target, "w") as file:
    file.write("\n".join(lines) + "\n")
used = sorted(choice.values())
print(f"make_edits: {len(gates)} gates on spares, {sum(c[2] for c in used) / 1000.0:.0f} um summed distance to anchors, "
      f"{len(set(c[1] for c in used))} groups")
