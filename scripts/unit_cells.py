#!/usr/bin/env python3
# ============================================================================
# unit_cells.py    Cell counts of each unit in a flat netlist
# ============================================================================

import argparse
import collections
import glob
import os
import re
import sys


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Units and rows
# ----------------------------------------------------------------------------

# Table order and labels
UNITS = [
    ("input_port",  "Input port"),
    ("write_queue", "Write queue"),
    ("buffer_port", "Buffer port"),
    ("context",     "Context"),
    ("scheduler",   "Scheduler"),
    ("lane",        "Lane"),
    ("output_port", "Output port"),
    ("passthrough", "Pass-through"),
    ("clocks",      "Clocks"),
    ("resets",      "Resets"),
    ("top",         "Top level"),
]

# Instance names, with the beam, lane or stage as the copy. A buffer macro
# counts as a sink of its buffer port.
HIERARCHY = [
    (re.compile(r"^g_beam\[(\d+)\]\.u_write_queue\."), "write_queue"),
    (re.compile(r"^g_beam\[(\d+)\]\.u_buffer_port\."), "buffer_port"),
    (re.compile(r"^g_beam\[(\d+)\]\.u_buffer_ram\."),  "buffer_port"),
    (re.compile(r"^g_lane\[(\d+)\]\.u_lane\."),        "lane"),
    (re.compile(r"^g_lane\[(\d+)\]\.u_output_port\."), "output_port"),
    (re.compile(r"^u_passthrough\.stage(\d)_"),        "passthrough"),
    (re.compile(r"^u_input_port\."),                   "input_port"),
    (re.compile(r"^u_context\."),                      "context"),
    (re.compile(r"^u_scheduler\."),                    "scheduler"),
    (re.compile(r"^u_clocks\."),                       "clocks"),
    (re.compile(r"^u_resets\."),                       "resets"),
]

# Port owners
PORTS = [
    (re.compile(r"^s_axis_"),                        "input_port"),
    (re.compile(r"^m(\d)_axis_"),                    "output_port"),
    (re.compile(r"^pt_(in)$"),                       "passthrough"),
    (re.compile(r"^pt_(out)$"),                      "passthrough"),
    (re.compile(r"^(?:clk_core|scan_clk|sync_in)$"), "clocks"),
    (re.compile(r"^rst_"),                           "resets"),
    (re.compile(r"^scan_"),                          "top"),
]
PASSTHROUGH_STAGE = {"in": 1, "out": 2}

# Cells that the layout adds, by the names that the flow gives them
LAYOUT_ROWS = [
    ("clock_tree",  "Clock tree buffers",
     re.compile(r"^(clkbuf_|clkload|macro_clock_root|macro_root_delay|"
                r"scan_clock_delay|sync_clock|divider_scan)")),
    ("hold",        "Hold buffers",             re.compile(r"^hold\d+$")),
    ("repair",      "Repair buffers",           re.compile(r"^(rebuffer|load_slew)\d+$")),
    ("remap",       "Gates remapped by repair", re.compile(r"^remap\d+$")),
    ("port_buffer", "Port buffers",             re.compile(r"^port_buffer\d*$")),
    ("scan_gate",   "Scan output gates",        re.compile(r"^scan_out_gate_\d+$")),
]

# Physical-only cells, which only the DEF holds
PHYSICAL_ROWS = [
    ("tap",    "Tap cells",            re.compile(r"^TAP_")),
    ("endcap", "End caps",             re.compile(r"^PHY_EDGE_ROW_")),
    ("filler", "Fill and decap cells", re.compile(r"^FILLER_")),
]

MACRO_ROWS = {"fakeram7_2048x39": "Buffer macros", "fakeram7_128x64": "Context macro"}
ANONYMOUS = re.compile(r"^_\d+_$")


def name_unit(name):
    for pattern, unit in HIERARCHY:
        match = pattern.match(name)
        if match:
            return (unit, int(match.group(1)) if match.groups() else 0)
    return None


def port_unit(name):
    for pattern, unit in PORTS:
        match = pattern.match(name)
        if not match:
            continue
        if unit == "passthrough":
            return (unit, PASSTHROUGH_STAGE[match.group(1)])
        return (unit, int(match.group(1)) if match.groups() else 0)
    raise NetlistError(f"port {name} belongs to no unit")


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


# ----------------------------------------------------------------------------
# LEF pin directions
# ----------------------------------------------------------------------------

def read_output_pins(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += [os.path.join(lef_dir, name + ".lef") for name in MACRO_ROWS]
    outputs = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"can't read LEF {path}: {error}")
        master = None
        pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                outputs[master] = set()
            elif master and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif master and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[master].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    if len(outputs) < len(MACRO_ROWS) + 1:
        raise NetlistError(f"no standard cell views in {lef_dir}")
    return outputs


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:,.=]")
CONSTANT = re.compile(r"^\d+'[bBhHdD]|^\d+$")


class Netlist:
    def __init__(self):
        self.names = []
        self.masters = []
        self.pins = []
        self.ports = {}
        self.buses = {}

    def port_bits(self, name):
        if name not in self.buses:
            return [name]
        high, low = self.buses[name]
        return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def plain(token):
    return token[1:] if token.startswith("\\") else token


def expression_nets(tokens, position, buses):
    token = tokens[position]
    if token == "{":
        nets = []
        position += 1
        while True:
            part, position = expression_nets(tokens, position, buses)
            nets += part
            if tokens[position] == "}":
                return nets, position + 1
            if tokens[position] != ",":
                raise NetlistError(f"unexpected '{tokens[position]}' in a concatenation")
            position += 1
    if CONSTANT.match(token):
        return [None], position + 1
    name = plain(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] == "]":
            return [f"{name}[{tokens[position + 1]}]"], position + 3
        if tokens[position + 2] == ":" and tokens[position + 4] == "]":
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
        raise NetlistError(f"bad select after {name}")
    if name in buses:
        high, low = buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    return [name], position


def read_statement(netlist, tokens):
    keyword = tokens[0]

    # Declarations
    if keyword in ("input", "output", "inout", "wire"):
        rest = tokens[1:]
        bus = None
        if rest and rest[0] == "[":
            bus = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            name = plain(token)
            if bus:
                netlist.buses[name] = bus
            if keyword != "wire":
                netlist.ports[name] = keyword
        return

    # Instances
    if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
        raise NetlistError("not a declaration or an instance")
    name = plain(tokens[1])
    pins = []
    position = 3
    while position < len(tokens) - 1:
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise NetlistError(f"bad pin list of {name}")
        pin = tokens[position + 1]
        if tokens[position + 3] == ")":
            position += 4
            continue
        nets, position = expression_nets(tokens, position + 3, netlist.buses)
        if tokens[position] != ")":
            raise NetlistError(f"bad connection of pin {pin} of {name}")
        pins.append((pin, nets))
        position += 1
    netlist.names.append(name)
    netlist.masters.append(keyword)
    netlist.pins.append(pins)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"can't read netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    netlist = Netlist()
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        tokens = TOKEN.findall(statement)
        try:
            if "".join(tokens) != re.sub(r"\s+", "", statement):
                raise NetlistError("unknown characters")
            if tokens[0] == "module":
                modules += 1
            else:
                read_statement(netlist, tokens)
        except (NetlistError, IndexError, ValueError) as error:
            raise NetlistError(f"can't parse '{' '.join(statement.split())[:100]}': {error}")
    if modules != 1 or not netlist.names:
        raise NetlistError(f"{path} holds {modules} modules and {len(netlist.names)} instances, "
                           "not one flat module")
    return netlist


# ----------------------------------------------------------------------------
# Unit assignment
# ----------------------------------------------------------------------------

def assign_units(netlist, outputs):
    """Unnamed logic first takes the unit of the register that it reads,
    if it is an inverter or buffer, so that the inverters behind the
    QN-only flops stay with them. Other logic takes the unit of the
    registers, macro pins and ports that its fan-out reaches. Where those
    are in several units it takes the one of them that also drives it,
    else the one that most of its direct loads belong to. Cells that the
    layout added are passed through as wires."""
    count = len(netlist.names)
    fixed = [None] * count
    rows = [None] * count
    for index, (name, master) in enumerate(zip(netlist.names, netlist.masters)):
        if master not in outputs:
            raise NetlistError(f"no LEF view of {master} ({name})")
        unit = name_unit(name)
        if master in MACRO_ROWS:
            if unit is None:
                raise NetlistError(f"macro {name} belongs to no unit")
            rows[index] = master
        if unit:
            fixed[index] = unit
            continue
        for key, label, pattern in LAYOUT_ROWS:
            if pattern.match(name):
                rows[index] = key
                break
        else:
            if not ANONYMOUS.match(name):
                raise NetlistError(f"instance {name} ({master}) matches no unit or layout row")

    # Units as bits of a mask
    unit_list = []
    unit_index = {}

    def unit_bit(unit):
        if unit not in unit_index:
            unit_index[unit] = len(unit_list)
            unit_list.append(unit)
        return 1 << unit_index[unit]

    def units_of(bits):
        return [unit_list[key] for key in range(len(unit_list)) if bits >> key & 1]

    # Connectivity
    driver = {}
    loads = collections.defaultdict(list)
    output_nets = [[] for _ in range(count)]
    input_nets = [[] for _ in range(count)]
    for index in range(count):
        master_outputs = outputs[netlist.masters[index]]
        for pin, nets in netlist.pins[index]:
            for net in nets:
                if net is None:
                    continue
                if pin in master_outputs:
                    if net in driver:
                        raise NetlistError(f"net {net} has two drivers")
                    driver[net] = index
                    output_nets[index].append(net)
                else:
                    loads[net].append(index)
                    input_nets[index].append(net)

    port_sinks = {}
    port_sources = {}
    for name, direction in netlist.ports.items():
        for bit in netlist.port_bits(name):
            (port_sinks if direction == "output" else port_sources)[bit] = unit_bit(port_unit(name))
    undriven = [net for net in loads if net not in driver and net not in port_sources]
    if undriven:
        raise NetlistError(f"{len(undriven)} nets have loads but no driver, such as {undriven[0]}")

    def passes(index):
        return fixed[index] is None

    # Cones are searched without recursion, since they run thousands of
    # cells deep
    def cone(start, nets_of, ports, neighbours, memo):
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if not expanded:
                if index in memo:
                    continue
                memo[index] = 0
                stack.append((index, True))
                for net in nets_of[index]:
                    for other in neighbours(net):
                        if passes(other) and other not in memo:
                            stack.append((other, False))
                continue
            bits = 0
            for net in nets_of[index]:
                bits |= ports.get(net, 0)
                for other in neighbours(net):
                    bits |= memo[other] if passes(other) else unit_bit(fixed[other])
            memo[index] = bits
        return memo[start]

    forward = {}
    backward = {}

    def fanout(index):
        return cone(index, output_nets, port_sinks, lambda net: loads.get(net, ()), forward)

    def fanin(index):
        return cone(index, input_nets, port_sources,
                    lambda net: (driver[net],) if net in driver else (), backward)

    result = list(fixed)
    rules = collections.Counter()
    unnamed = [index for index in range(count) if fixed[index] is None and rows[index] is None]

    # Inverters and buffers behind registers
    for index in unnamed:
        master = netlist.masters[index]
        if not master.startswith(("INV", "BUF")) or len(input_nets[index]) != 1:
            continue
        source = driver.get(input_nets[index][0])
        while source is not None and rows[source] and len(input_nets[source]) == 1:
            source = driver.get(input_nets[source][0])
        if source is not None and fixed[source] and is_flop(netlist.masters[source]):
            result[index] = fixed[source]
            kind = "inverter" if master.startswith("INV") else "buffer"
            rules[f"{kind} behind a register"] += 1

    # Fan-out, then fan-in
    failed = []
    shared = []
    for index in unnamed:
        if result[index] is not None:
            continue
        reached = units_of(fanout(index))
        if len(reached) == 1:
            result[index] = reached[0]
            rules["one unit in fan-out"] += 1
            continue
        driving = set(units_of(fanin(index)))
        if not reached:
            if len(driving) == 1:
                result[index] = driving.pop()
                rules["fan-in only"] += 1
            else:
                failed.append(index)
            continue
        common = [unit for unit in reached if unit in driving]
        if len(common) == 1:
            result[index] = common[0]
            rules["shared, own fan-in"] += 1
        else:
            shared.append(index)

    # Direct loads, shared loads first
    def votes_of(index):
        votes = collections.Counter()
        for net in output_nets[index]:
            if net in port_sinks:
                votes[units_of(port_sinks[net])[0]] += 1
            for other in loads.get(net, ()):
                if result[other] is not None:
                    votes[result[other]] += 1
                elif rows[other] is not None:
                    for unit in units_of(fanout(other)):
                        votes[unit] += 1
                else:
                    return None, other
        return votes, None

    for start in shared:
        stack = [start]
        while stack:
            index = stack[-1]
            if result[index] is not None:
                stack.pop()
                continue
            votes, waiting = votes_of(index)
            if waiting is not None:
                if waiting in stack or waiting in failed:
                    raise NetlistError(f"no unit for {netlist.names[waiting]}, in a loop or unconnected")
                stack.append(waiting)
                continue
            candidates = set(units_of(fanout(index)))
            ranked = sorted((-number, unit) for unit, number in votes.items() if unit in candidates)
            result[index] = ranked[0][1]
            rules["shared, direct loads"] += 1
            stack.pop()

    if failed:
        listed = ", ".join(f"{netlist.names[index]} ({netlist.masters[index]})" for index in failed[:10])
        raise NetlistError(f"{len(failed)} instances belong to no unit: {listed}")
    return result, rows, rules


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------

def read_def_components(path):
    try:
        handle = open(path)
    except OSError as error:
        raise NetlistError(f"can't read DEF {path}: {error}")
    components = []
    inside = False
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                components.append((words[1].replace("\\", ""), words[2]))
    if not components:
        raise NetlistError(f"{path} has no COMPONENTS")
    return components


def physical_cells(def_file, netlist):
    known = set(netlist.names)
    placed = 0
    physical = []
    for name, master in read_def_components(def_file):
        if name in known:
            placed += 1
            continue
        for key, label, pattern in PHYSICAL_ROWS:
            if pattern.match(name):
                physical.append(key)
                break
        else:
            raise NetlistError(f"DEF component {name} ({master}) is neither in the netlist "
                               "nor a physical-only cell")
    if placed != len(netlist.names):
        raise NetlistError(f"the DEF places {placed} of the netlist's {len(netlist.names)} instances")
    return physical


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(netlist, result, rows, physical):
    counts = collections.defaultdict(lambda: [0, 0, 0, 0])
    copies = collections.defaultdict(set)
    for index, unit in enumerate(result):
        master = netlist.masters[index]
        row = rows[index]
        key = MACRO_ROWS.get(row) or row or unit[0]
        if not row:
            copies[key].add(unit[1])
        entry = counts[key]
        entry[0] += 1
        if is_flop(master):
            entry[1] += 1
        elif master.startswith("INV"):
            entry[2] += 1
        else:
            entry[3] += 1
    for key in physical:
        counts[key][0] += 1
        counts[key][3] += 1

    rule = " ".join(["=" * 26, "=" * 6] + ["=" * 9] * 4)
    lines = [rule,
             f"{'Unit':26} {'Copies':>6} {'Cells':>9} {'Flops':>9} {'Inverters':>9} {'Other':>9}",
             rule]

    def add(label, entry, copies_text=""):
        lines.append(f"{label:26} {copies_text:>6} " + " ".join(f"{value:9,d}" for value in entry))

    def add_rows(pairs, start):
        total = list(start)
        for key, label in pairs:
            if key in counts:
                add(label, counts[key], str(len(copies[key])) if key in copies else "")
                total = [a + b for a, b in zip(total, counts[key])]
        return total

    total = add_rows(UNITS, [0, 0, 0, 0])
    add("Units", total)
    if any(key in counts for key, label, pattern in LAYOUT_ROWS):
        total = add_rows([(key, label) for key, label, pattern in LAYOUT_ROWS], total)
        add("Standard cells", total)
    total = add_rows([(label, label) for label in MACRO_ROWS.values()], total)
    add("Instances", total)
    add_rows([(key, label) for key, label, pattern in PHYSICAL_ROWS], [0, 0, 0, 0])
    lines.append(rule)
    return "\n".join(lines)


def write_map(path, netlist, result, rows, source):
    with open(path, "w") as handle:
        handle.write(f"# Generated by scripts/unit_cells.py from {source}\n")
        for name, unit, row in zip(netlist.names, result, rows):
            if row and row not in MACRO_ROWS:
                handle.write(f"{name}\tlayout\t{row}\t0\n")
            else:
                kind = "macro" if row else "unit"
                handle.write(f"{name}\t{kind}\t{unit[0]}\t{unit[1]}\n")


def main():
    parser = argparse.ArgumentParser(description="Cells of each unit of a flat hunan_pce netlist")
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="def_file", help="DEF of the same layout, for physical-only cells")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms", "asap7", "lef"))
    parser.add_argument("--map", help="file for the unit or layout row of every instance")
    arguments = parser.parse_args()

    try:
        outputs = read_output_pins(arguments.lef_dir)
        netlist = read_netlist(arguments.netlist)
        result, rows, rules = assign_units(netlist, outputs)
        physical = physical_cells(arguments.def_file, netlist) if arguments.def_file else []
    except NetlistError as error:
        print(f"unit_cells: {error}", file=sys.stderr)
        return 1

    print(f"Cells per unit of {arguments.netlist}")
    print()
    print(report(netlist, result, rows, physical))
    print()
    named = sum(1 for name, row in zip(netlist.names, rows) if not row and name_unit(name))
    print(f"{'Unit by name':36} {named:9,d}")
    for rule, number in sorted(rules.items()):
        print(f"{'Unit by ' + rule:36} {number:9,d}")

    if arguments.map:
        write_map(arguments.map, netlist, result, rows, arguments.netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main())
