#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py    Power, cells and hold buffers of a routed layout
# ============================================================================

import argparse
import collections
import glob
import math
import os
import re
import statistics
import sys


class BreakdownError(Exception):
    pass


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Class table order and labels
CLASSES = [
    ("buffer_macro",  "Buffer macros"),
    ("context_macro", "Context macro"),
    ("register",      "Registers"),
    ("clock_tree",    "Clock tree cells"),
    ("clock_gate",    "Clock gates"),
    ("logic",         "Synthesized logic"),
    ("remap",         "Gates remapped by repair"),
    ("scan_gate",     "Scan output gates"),
    ("port_buffer",   "Port buffers"),
    ("repair_design", "Repair_design buffers"),
    ("rebuffer",      "Rebuffer cells"),
    ("repair_other",  "Other repair buffers"),
    ("hold",          "Hold buffers"),
]
LABEL = dict(CLASSES)

GROUPS = [
    ("Macros",                  ("buffer_macro", "context_macro")),
    ("Other logic",             ("logic", "remap", "scan_gate")),
    ("Repair and port buffers", ("port_buffer", "repair_design", "rebuffer", "repair_other")),
]

# Columns of the unit table
UNIT_COLUMNS = [
    ("Registers", ("register",)),
    ("Clock",     ("clock_tree", "clock_gate")),
    ("Logic",     ("logic", "remap", "scan_gate")),
    ("Buffers",   ("port_buffer", "repair_design", "rebuffer", "repair_other")),
    ("Hold",      ("hold",)),
    ("Macros",    ("buffer_macro", "context_macro")),
]

# Unit table order and labels
UNITS = [
    ("input_port",  "Input port"),
    ("write_queue", "Write queues"),
    ("buffer_port", "Buffer ports"),
    ("context",     "Context"),
    ("scheduler",   "Scheduler"),
    ("lane",        "Lanes"),
    ("output_port", "Output ports"),
    ("passthrough", "Pass-through"),
    ("clocks",      "Clocks"),
    ("resets",      "Resets"),
    ("top",         "Top level"),
]
UNIT_ORDER = [unit for unit, label in UNITS]
UNIT_LABEL = dict(UNITS)

MACROS = {"fakeram7_2048x39": "buffer_macro", "fakeram7_128x64": "context_macro"}
PHYSICAL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Cells that the layout adds, by the names that the flow and the resizer
# give them
NAMED = [
    ("hold",          re.compile(r"^hold\d+$")),
    ("port_buffer",   re.compile(r"^port_buffer\d*$")),
    ("repair_design", re.compile(r"^(load_slew|wire|max_length|fanout|max_cap)\d+$")),
    ("rebuffer",      re.compile(r"^(rebuffer|split)\d+$")),
    ("remap",         re.compile(r"^remap\d+$")),
    ("scan_gate",     re.compile(r"^scan_out_gate_\d+$")),
    ("clock_tree",    re.compile(r"^(clkbuf_|clkload|macro_clock_root|macro_root_delay|"
                                 r"scan_clock_delay|sync_clock|divider_scan)")),
]
REPAIR = ("port_buffer", "repair_design", "rebuffer", "repair_other")

# Roots of the three functional trees
CLOCK_ROOTS = {
    "u_clocks.u_core_mux.u_cell": "clk_core",
    "u_clocks.u_d2_mux.u_cell":   "clk_d2",
    "u_clocks.u_d4_mux.u_cell":   "clk_d4",
}

STAGES = ["floorplan", "scan_swap", "place", "scan_stitch", "detail_place", "cts",
          "route_global", "route_detail", "eco", "final"]

# Hold endpoint rows
ENDPOINTS = [
    ("tdata",      "D of output port tdata"),
    ("tuser",      "D of output port tuser"),
    ("tlast",      "D of output port tlast"),
    ("port_other", "D of other output port registers"),
    ("wq_data",    "SI of write queue entry data"),
    ("wq_mask",    "SI of write queue entry mask"),
    ("wq_other",   "SI of other write queue entry bits"),
    ("si_other",   "Other SI"),
    ("pt_stage1",  "D of pass-through first stage"),
    ("pt_out",     "pt_out ports"),
    ("d2_core",    "D of clk_d2 registers read from clk_core"),
    ("d_other",    "Other D"),
    ("macro",      "Macro inputs"),
    ("logic",      "Logic inputs"),
    ("other",      "Other ports and pins"),
]
STAGE_COLUMNS = [("cts", "cts"), ("route_global", "route_global"), ("later", "Later")]


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL"))


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_repeater(master):
    return master.startswith(("BUF", "HB", "INV", "CKINV"))


def base_name(name):
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    return re.sub(r"^g_(beam|lane)\[\]\.", "", name)


# ----------------------------------------------------------------------------
# LEF views
# ----------------------------------------------------------------------------

def read_lefs(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += [os.path.join(lef_dir, name + ".lef") for name in MACROS]
    views = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise BreakdownError(f"can't read LEF {path}: {error}")
        master = None
        pin = None
        properties = False
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "MACRO":
                master = words[1]
                views[master] = {"area": None, "outputs": set(), "file": os.path.basename(path)}
            elif master and words[0] == "SIZE" and pin is None:
                views[master]["area"] = float(words[1]) * float(words[3])
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                views[master]["outputs"].add(re.sub(r"\[\d+\]$", "", pin))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
                    pin = None
    missing = [master for master, view in views.items() if view["area"] is None]
    if missing:
        raise BreakdownError(f"LEF view of {missing[0]} has no SIZE")
    if not any(master.startswith("INVx1_") for master in views):
        raise BreakdownError(f"no standard cell views in {lef_dir}")
    return views


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def open_def(path):
    try:
        return open(path)
    except OSError as error:
        raise BreakdownError(f"can't read DEF {path}: {error}")


def read_components(path):
    components = {}
    inside = False
    finished = False
    with open_def(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                finished = True
                break
            elif inside and line.strip() and not line.lstrip().startswith("+"):
                match = COMPONENT.match(line)
                if not match:
                    raise BreakdownError(f"{path}:{number}: can't parse component line "
                                         f"'{line.strip()[:80]}'")
                components[plain(match.group(1))] = match.group(2)
    if not finished:
        raise BreakdownError(f"{path} has no complete COMPONENTS section")
    return components


class Layout:
    def __init__(self):
        self.masters = {}
        self.ports = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.output_net = {}
        self.input_nets = collections.defaultdict(dict)
        self.clock_nets = set()


def read_layout(path, views):
    layout = Layout()
    layout.masters = read_components(path)
    for name, master in layout.masters.items():
        if master not in views:
            raise BreakdownError(f"no LEF view of {master} ({name})")

    section = None
    statement = []
    with open_def(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith(("PINS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            stripped = line.strip()
            if not statement and not stripped.startswith("- "):
                if stripped:
                    raise BreakdownError(f"{path}:{number}: can't parse '{stripped[:80]}'")
                continue
            if not statement:
                first = number
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            name = plain(words[1])
            if section == "PINS":
                if "DIRECTION" not in words:
                    raise BreakdownError(f"{path}:{first}: pin {name} has no direction")
                layout.ports[name] = words[words.index("DIRECTION") + 1]
                continue
            head = text.split(" + ")[0].rstrip(" ;").split(None, 2)
            listed = head[2] if len(head) > 2 else ""
            connections = CONNECTION.findall(listed)
            if "".join(f"({a}{b})" for a, b in connections) != re.sub(r"\s+", "", listed):
                raise BreakdownError(f"{path}:{first}: can't parse the connections of net {name}")
            if " USE CLOCK" in text:
                layout.clock_nets.add(name)
            read_net(layout, views, name, connections, path)
    if statement:
        raise BreakdownError(f"{path}: statement '{statement[0][:60]}' has no end")
    if not layout.ports or not layout.driver:
        raise BreakdownError(f"{path} has no PINS or NETS")
    return layout


def read_net(layout, views, net, connections, path):
    for instance, pin in connections:
        if instance == "PIN":
            pin = plain(pin)
            if pin not in layout.ports:
                raise BreakdownError(f"{path}: net {net} names unknown port {pin}")
            if layout.ports[pin] == "INPUT":
                layout.driver[net] = ("PORT", pin)
            else:
                layout.loads[net].append(("PORT", pin))
            continue
        instance = plain(instance)
        master = layout.masters.get(instance)
        if master is None:
            raise BreakdownError(f"{path}: net {net} names unknown instance {instance}")
        if re.sub(r"\[\d+\]$", "", pin) in views[master]["outputs"]:
            if net in layout.driver:
                raise BreakdownError(f"{path}: net {net} has two drivers")
            layout.driver[net] = (instance, pin)
            layout.output_net.setdefault(instance, net)
        else:
            layout.loads[net].append((instance, pin))
            layout.input_nets[instance][pin] = net


# ----------------------------------------------------------------------------
# Unit map and power
# ----------------------------------------------------------------------------

def read_units(path):
    units = {}
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError(f"can't read unit map {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in ("unit", "layout", "macro") \
                    or not fields[3].isdigit():
                raise BreakdownError(f"{path}:{number}: can't parse '{line.strip()[:80]}'")
            units[fields[0]] = (fields[1], fields[2])
    if not units:
        raise BreakdownError(f"{path} holds no instances")
    return units


POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError(f"can't read power report {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in POWER_COLUMNS if column not in header]
        if missing:
            raise BreakdownError(f"{path}: missing column {', '.join(missing)}")
        index = [header.index(column) for column in POWER_COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError(f"{len(fields)} fields, not {len(header)}")
                row = [fields[position] for position in index]
                values = [float(value) for value in row[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError("power is not a finite number")
                if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * values[3]:
                    raise ValueError("total is not the sum of its parts")
            except ValueError as error:
                raise BreakdownError(f"{path}:{number}: can't parse '{line.strip()[:80]}': {error}")
            power[row[0]] = (row[1], values)
    if not power:
        raise BreakdownError(f"{path} holds no instances")
    return power


# ----------------------------------------------------------------------------
# Classes of instances
# ----------------------------------------------------------------------------

def classify(layout, units, power):
    classes = {}
    physical = 0
    for name, master in layout.masters.items():
        if name not in power:
            raise BreakdownError(f"instance {name} has no row in the power report")
        if power[name][0] != master:
            raise BreakdownError(f"instance {name} is {master} in the DEF but "
                                 f"{power[name][0]} in the power report")
        if PHYSICAL_MASTERS.match(master):
            physical += 1
            continue
        if name not in units:
            raise BreakdownError(f"instance {name} ({master}) is not in the unit map")
        classes[name] = classify_one(layout, name, master, units[name])
    extra = [name for name in power if name not in layout.masters]
    if extra:
        raise BreakdownError(f"{len(extra)} power report rows are not in the DEF, such as {extra[0]}")
    extra = [name for name in units if name not in classes]
    if extra:
        raise BreakdownError(f"{len(extra)} unit map rows are not in the DEF, such as {extra[0]}")
    return classes, physical


def classify_one(layout, name, master, unit):
    if master in MACROS:
        return MACROS[master]
    if is_register(master):
        return "register"
    if master.startswith("ICG"):
        return "clock_gate"
    for key, pattern in NAMED:
        if pattern.match(name):
            return key
    if unit[0] == "layout":
        if unit[1] == "repair" and is_buffer(master):
            return "repair_other"
        raise BreakdownError(f"instance {name} ({master}) of layout row {unit[1]} matches no class")
    if layout.output_net.get(name) in layout.clock_nets:
        return "clock_tree"
    return "logic"


# ----------------------------------------------------------------------------
# Units of the cells that the layout added
# ----------------------------------------------------------------------------

# Port owners
PORT_UNITS = [
    (re.compile(r"^s_axis_"),                      "input_port"),
    (re.compile(r"^m\d_axis_"),                    "output_port"),
    (re.compile(r"^pt_(in|out)\b"),                "passthrough"),
    (re.compile(r"^(clk_core|scan_clk|sync_in)$"), "clocks"),
    (re.compile(r"^rst_"),                         "resets"),
    (re.compile(r"^scan_"),                        "top"),
]


def port_unit(name):
    for pattern, unit in PORT_UNITS:
        if pattern.match(name):
            return unit
    raise BreakdownError(f"port {name} belongs to no unit")


def layout_units(layout, units):
    """A cell that the layout added is counted with the unit that most of
    the unit cells and ports at the end of its fan-out belong to, found
    through other added cells, else with the unit of its driver."""
    result = {name: unit[1] for name, unit in units.items() if unit[0] != "layout"}
    added = [name for name, unit in units.items() if unit[0] == "layout"]
    memo = {}

    def reached(start):
        votes = collections.Counter()
        stack = [start]
        seen = {start}
        while stack:
            instance = stack.pop()
            if instance in memo:
                votes.update(memo[instance])
                continue
            for load, pin in layout.loads.get(layout.output_net.get(instance), ()):
                if load == "PORT":
                    votes[port_unit(pin)] += 1
                elif load in result:
                    votes[result[load]] += 1
                elif load not in seen:
                    seen.add(load)
                    stack.append(load)
        return votes

    for name in added:
        votes = reached(name)
        memo[name] = votes
        if votes:
            result[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]

    for name in added:
        if name in result:
            continue
        source = name
        seen = set()
        while source not in result and source not in seen:
            seen.add(source)
            net = next(iter(layout.input_nets[source].values()), None)
            source = layout.driver.get(net, ("PORT", None))[0]
            if source == "PORT":
                break
        result[name] = result.get(source, "top")
    return result


# ----------------------------------------------------------------------------
# Hold chains
# ----------------------------------------------------------------------------

def chain_ends(layout, net):
    ends = []
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        for load, pin in layout.loads.get(net, ()):
            if load != "PORT" and is_repeater(layout.masters[load]) and load not in seen:
                seen.add(load)
                stack.append(layout.output_net.get(load))
            else:
                ends.append((load, pin))
    return ends


def chain_root(layout, start):
    """Net at the driver before the buffers and inverters in front of an
    instance"""
    instance = start
    for _ in range(10000):
        nets = list(layout.input_nets[instance].values())
        if len(nets) != 1 or nets[0] not in layout.driver:
            raise BreakdownError(f"{instance} is not a buffer with a driven input")
        instance = layout.driver[nets[0]][0]
        if instance == "PORT" or not is_repeater(layout.masters[instance]):
            return nets[0]
    raise BreakdownError(f"buffer chain before {start} does not end")


def clock_tree(layout, instance, memo):
    """Clock and clock gate of a register, traced back from its clock pin
    through buffers, inverters and gates to a root mux or a port"""
    steps = []
    net = layout.input_nets[instance].get("CLK")
    found = ("unknown", None)
    for _ in range(200):
        if net in memo:
            found = memo[net]
            break
        source = layout.driver.get(net)
        steps.append((net, source[0] if source and source[0] != "PORT" else None))
        if source is None:
            break
        if source[0] == "PORT":
            found = (source[1], None)
            break
        name = source[0]
        if name in CLOCK_ROOTS:
            found = (CLOCK_ROOTS[name], None)
            break
        master = layout.masters[name]
        inputs = layout.input_nets[name]
        if master.startswith("ICG"):
            net = inputs.get("CLK")
        elif is_repeater(master) and len(inputs) == 1:
            net = next(iter(inputs.values()))
        else:
            break
    domain, gate = found
    for net, source in reversed(steps):
        if source and layout.masters[source].startswith("ICG"):
            gate = source
        memo[net] = (domain, gate)
    return domain, gate


def clock_domain(layout, instance, memo):
    return clock_tree(layout, instance, memo)[0]


def source_domains(layout, instance, memo):
    """Clocks of the registers and the input ports in the fan-in cone of
    an instance"""
    domains = set()
    stack = [instance]
    seen = {instance}
    while stack:
        current = stack.pop()
        for net in layout.input_nets[current].values():
            source = layout.driver.get(net)
            if source is None or source[0] == "PORT":
                if source:
                    domains.add(source[1])
                continue
            name = source[0]
            master = layout.masters[name]
            if is_register(master):
                domains.add(clock_domain(layout, name, memo))
            elif name not in seen and master not in MACROS:
                seen.add(name)
                stack.append(name)
    return domains


def endpoint_kind(layout, end, start, memo):
    instance, pin = end
    if instance == "PORT":
        return "pt_out" if pin.startswith("pt_out") else "other"
    master = layout.masters[instance]
    if pin == "SI":
        match = re.search(r"u_write_queue\.g_entry\[\d+\]\.(\w+)\[", instance)
        if match:
            return {"data": "wq_data", "mask": "wq_mask"}.get(match.group(1), "wq_other")
        return "si_other"
    if master in MACROS:
        return "macro"
    if not is_register(master):
        return "logic"
    if pin != "D":
        return "other"
    match = re.search(r"u_output_port\.([a-z_]+)", instance)
    if match:
        return match.group(1) if match.group(1) in ("tdata", "tuser", "tlast") else "port_other"
    if instance.startswith("u_passthrough.stage1_"):
        return "pt_stage1"
    if clock_domain(layout, instance, memo) == "clk_d2" and start != "PORT":
        if is_register(layout.masters[start]):
            launch = {clock_domain(layout, start, memo)}
        else:
            launch = source_domains(layout, start, memo)
        if "clk_core" in launch:
            return "d2_core"
    return "d_other"


def launch_capture(layout, start, end, memo):
    """Trees at both ends of a hold chain. A start in logic is given by the
    clocks of the registers in its fan-in."""
    def tree_label(instance):
        domain, gate = clock_tree(layout, instance, memo)
        return domain + (" gated" if gate else ""), gate

    if start == "PORT":
        launch, launch_gate = "input port", None
    elif is_register(layout.masters[start]):
        launch, launch_gate = tree_label(start)
    else:
        clocks = sorted(domain for domain in source_domains(layout, start, memo)
                        if domain.startswith("clk_"))
        launch, launch_gate = " and ".join(clocks) + " via logic", None
    instance = end[0]
    if instance == "PORT":
        return launch, "output port"
    master = layout.masters[instance]
    if master in MACROS:
        return launch, "macro"
    if not is_register(master):
        return launch, "logic"
    capture, capture_gate = tree_label(instance)
    if launch_gate and capture_gate:
        capture += " (same gate)" if launch_gate == capture_gate else " (other gate)"
    return launch, capture


def hold_chains(layout, classes, first_stage, area_of):
    memo = {}
    rows = collections.defaultdict(collections.Counter)
    pairs = collections.Counter()
    endpoints = collections.defaultdict(set)
    stage_endpoints = collections.defaultdict(set)
    several = 0
    for name, key in classes.items():
        if key != "hold":
            continue
        ends = chain_ends(layout, layout.output_net.get(name))
        if not ends:
            raise BreakdownError(f"hold buffer {name} drives nothing")
        start = layout.driver[chain_root(layout, name)][0]
        end_kinds = [endpoint_kind(layout, end, start, memo) for end in ends]
        kinds = sorted(set(end_kinds), key=[kind for kind, label in ENDPOINTS].index)
        pairs[launch_capture(layout, start, ends[0], memo)] += 1
        if len(ends) > 1:
            several += 1
        stage = first_stage[name]
        stage = stage if stage in ("cts", "route_global") else "later"
        rows[kinds[0]][stage] += 1
        rows[kinds[0]]["all"] += 1
        rows[kinds[0]]["area"] += area_of(name)
        for end, kind in zip(ends, end_kinds):
            endpoints[kind].add(end)
            stage_endpoints[stage].add(end)
    return rows, pairs, endpoints, stage_endpoints, several


# ----------------------------------------------------------------------------
# Repair trees
# ----------------------------------------------------------------------------

def repair_trees(layout, classes, keys):
    """Each repair cell is counted with the signal that it buffers, from
    the driver before all buffers and inverters to the cells beyond them"""
    roots = {name: chain_root(layout, name) for name, key in classes.items() if key in keys}
    fanout = {net: len(chain_ends(layout, net)) for net in set(roots.values())}
    return roots, fanout


def root_kind(layout, classes, unit_of, net):
    instance, pin = layout.driver[net]
    if instance == "PORT":
        return "input port", re.sub(r"\[\d+\]$", "", pin)
    master = layout.masters[instance]
    if master in MACROS:
        return "macro output", base_name(instance)
    if is_register(master):
        return "register output", base_name(instance)
    key = classes[instance]
    if key in ("clock_tree", "clock_gate"):
        return "clock", LABEL[key]
    return "logic output", f"logic of {UNIT_LABEL.get(unit_of[instance], unit_of[instance]).lower()}"


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(header, rows, widths, left=1):
    rule = " ".join("=" * width for width in widths)

    def line(values):
        cells = []
        for index, (value, width) in enumerate(zip(values, widths)):
            if isinstance(value, float):
                text = f"{value:,.2f}"
            elif isinstance(value, int):
                text = f"{value:,d}"
            else:
                text = str(value)
            cells.append(f"{text:{'<' if index < left else '>'}{width}}")
        return " ".join(cells).rstrip()

    lines = [rule, line(header), rule]
    for row in rows:
        lines.append(" ".join("-" * width for width in widths) if row is None else line(row))
    lines.append(rule)
    return "\n".join(lines)


def class_table(names_of, power, views, masters, total):
    sums = {}
    for key, label in CLASSES:
        names = names_of[key]
        parts = [sum(power[name][1][column] for name in names) for column in range(4)]
        area = sum((views[masters[name]]["area"] for name in names), 0.0)
        sums[key] = (len(names), area, parts)

    def row(label, keys):
        count = sum(sums[key][0] for key in keys)
        area = sum(sums[key][1] for key in keys)
        parts = [sum(sums[key][2][column] for key in keys) for column in range(4)]
        share = 100.0 * parts[3] / total if total else 0.0
        return [label, count, area] + [parts[column] * 1e3 for column in range(4)] + [f"{share:.1f}"]

    grouped = {key: name for name, keys in GROUPS for key in keys}
    rows = []
    done = set()
    for key, label in CLASSES:
        if key in done:
            continue
        if key in grouped:
            group = grouped[key]
            keys = dict(GROUPS)[group]
            rows.append(row(group, keys))
            for member in keys:
                rows.append(row("  " + LABEL[member], (member,)))
            done.update(keys)
        else:
            rows.append(row(LABEL[key], (key,)))
    standard = [key for key, label in CLASSES if key not in ("buffer_macro", "context_macro")]
    rows.append(None)
    rows.append(row("Standard cells", standard))
    rows.append(row("All instances", [key for key, label in CLASSES]))
    return table(["Class", "Cells", "Area um2", "Internal mW", "Switching mW", "Leakage mW",
                  "Total mW", "Share %"], rows, [26, 7, 10, 11, 12, 10, 9, 7])


def unit_tables(classes, unit_of, power, units_order):
    count = collections.defaultdict(collections.Counter)
    watts = collections.defaultdict(collections.Counter)
    column_of = {key: label for label, keys in UNIT_COLUMNS for key in keys}
    for name, key in classes.items():
        unit = unit_of[name]
        count[unit][column_of[key]] += 1
        watts[unit][column_of[key]] += power[name][1][3]
    order = [unit for unit in units_order if unit in count]
    order += sorted(unit for unit in count if unit not in order)
    labels = [label for label, keys in UNIT_COLUMNS]

    def rows_of(data, scale):
        rows = []
        for unit in order:
            values = [data[unit][label] * scale for label in labels]
            rows.append([UNIT_LABEL.get(unit, unit)] + values + [sum(values)])
        rows.append(None)
        totals = [sum(data[unit][label] for unit in order) * scale for label in labels]
        rows.append(["Total"] + totals + [sum(totals)])
        return rows

    widths = [14] + [10] * (len(labels) + 1)
    cells = table(["Unit"] + labels + ["All"], rows_of(count, 1), widths)
    power_text = table(["Unit"] + labels + ["All"], rows_of(watts, 1e3), widths)
    return cells, power_text


def median(values):
    return statistics.median(values) if values else 0


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(arguments, views, layout, units, power, classes, physical, stage_components):
    masters = layout.masters
    names_of = collections.defaultdict(list)
    for name, key in classes.items():
        names_of[key].append(name)
    total = sum(values[3] for cell, values in power.values())

    first_stage = {}
    for name in classes:
        for stage in STAGES:
            if name in stage_components[stage]:
                first_stage[name] = stage
                break
        else:
            raise BreakdownError(f"instance {name} is in none of the stage DEFs")
    final = stage_components["final"]
    if set(final) != set(masters) or any(final[name] != masters[name] for name in final):
        raise BreakdownError("the final stage DEF does not match the DEF given with --def")

    # Classes
    files = sorted({views[masters[name]]["file"] for name in classes})
    print(f"Power and cells by class of {arguments.def_file}")
    print(f"Power from {arguments.power}, areas from the LEF views in {arguments.lef_dir}:")
    for name in files:
        print(f"  {name}")
    print()
    print(class_table(names_of, power, views, masters, total))
    print(f"Physical-only cells (fill, decap, tap, end cap), left out: {physical:,d}")
    print()

    # Units
    unit_of = layout_units(layout, units)
    cells_text, power_text = unit_tables(classes, unit_of, power, UNIT_ORDER)
    print("Cells by unit and class (added cells with the unit of their loads)")
    print()
    print(cells_text)
    print()
    print("Power in mW by unit and class")
    print()
    print(power_text)
    print()

    # Hold buffers
    area_of = {name: views[master]["area"] for name, master in masters.items()}
    rows, pairs, endpoints, stage_endpoints, several = hold_chains(
        layout, classes, first_stage, area_of.get)
    stages = [stage for stage, title in STAGE_COLUMNS]
    hold_rows = []
    for kind, label in ENDPOINTS:
        counter = rows.get(kind, collections.Counter())
        hold_rows.append([label, len(endpoints.get(kind, ()))]
                         + [counter[stage] for stage in stages]
                         + [counter["all"], float(counter["area"])])
    hold_total = collections.Counter()
    for counter in rows.values():
        hold_total.update(counter)
    hold_rows.append(None)
    hold_rows.append(["Total", sum(len(value) for value in endpoints.values())]
                     + [hold_total[stage] for stage in stages]
                     + [hold_total["all"], float(hold_total["area"])])
    hold_rows.append(["Endpoints of each stage", ""]
                     + [len(stage_endpoints.get(stage, ())) for stage in stages])
    header = ["Endpoint", "Endpoints"] + [title for stage, title in STAGE_COLUMNS]
    print("Hold buffers by endpoint and by the first stage DEF that holds them")
    print()
    print(table(header + ["Buffers", "Area um2"], hold_rows, [42, 9, 6, 12, 5, 7, 8]))
    print(f"Hold buffers whose chain ends at more than one pin: {several:,d}")
    print()
    pair_rows = [[launch, capture, count] for (launch, capture), count
                 in sorted(pairs.items(), key=lambda item: -item[1])]
    pair_rows.append(None)
    pair_rows.append(["Total", "", sum(pairs.values())])
    print("Hold buffers by the clock trees at the start and the first end of their chain")
    print()
    print(table(["Start", "End", "Buffers"], pair_rows, [32, 32, 8], left=2))
    print()

    # Repair cells
    repair = [name for name, key in classes.items() if key in REPAIR + ("remap",)]
    by_unit = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    for name in repair:
        entry = by_unit[unit_of[name]][classes[name]]
        entry[0] += 1
        entry[1] += views[masters[name]]["area"]
    keys = list(REPAIR) + ["remap"]
    order = [unit for unit in UNIT_ORDER if unit in by_unit]
    order += sorted(unit for unit in by_unit if unit not in order)
    unit_rows = []
    for unit in order:
        row = [UNIT_LABEL.get(unit, unit)]
        for key in keys:
            row += [by_unit[unit][key][0], by_unit[unit][key][1]]
        unit_rows.append(row)
    unit_rows.append(None)
    row = ["Total"]
    for key in keys:
        row += [sum(by_unit[unit][key][0] for unit in order), sum(by_unit[unit][key][1] for unit in order)]
    unit_rows.append(row)
    header = ["Unit"]
    for key in keys:
        short = {"port_buffer": "Port", "repair_design": "Design", "rebuffer": "Rebuf",
                 "repair_other": "Other", "remap": "Remap"}[key]
        header += [short, "um2"]
    print("Repair cells by unit, count and area in um2 (port buffers, repair_design buffers,")
    print("rebuffer cells, other repair buffers, gates remapped by repair)")
    print()
    print(table(header, unit_rows, [14] + [6, 8] * len(keys)))
    print()

    stage_rows = []
    stage_count = collections.defaultdict(collections.Counter)
    for name in repair:
        stage_count[classes[name]][first_stage[name]] += 1
    for key in keys:
        stage_rows.append([LABEL[key]] + [stage_count[key][stage] for stage in STAGES[2:]])
    if any(stage_count[key][stage] for key in keys for stage in STAGES[:2]):
        raise BreakdownError("repair cells in the floorplan or scan_swap DEF")
    print("Repair cells by the first stage DEF that holds them")
    print()
    print(table(["Class"] + STAGES[2:], stage_rows,
                [24] + [max(len(stage), 5) for stage in STAGES[2:]]))
    print()

    roots, fanout = repair_trees(layout, classes, ("rebuffer", "repair_design"))
    kinds = collections.defaultdict(lambda: [set(), 0, 0.0, 0.0])
    patterns = collections.defaultdict(lambda: [set(), 0, 0.0, 0.0])
    bins = collections.defaultdict(lambda: [set(), 0, 0.0, 0.0])
    edges = [(1, "1"), (4, "2 to 4"), (16, "5 to 16"), (64, "17 to 64"), (math.inf, "over 64")]
    for name, root in roots.items():
        kind, pattern = root_kind(layout, classes, unit_of, root)
        area = views[masters[name]]["area"]
        label = next(text for edge, text in edges if fanout[root] <= edge)
        for entry in (kinds[kind], patterns[pattern], bins[label]):
            entry[0].add(root)
            entry[1] += 1
            entry[2] += area
            entry[3] += power[name][1][3] * 1e3

    def tree_rows(data, order):
        rows = []
        for key in order:
            trees, cells, area, watts = data[key]
            loads = [fanout[root] for root in trees]
            rows.append([key[:40], len(trees), cells, area, watts, round(median(loads)), max(loads)])
        rows.append(None)
        rows.append(["Total", sum(len(data[key][0]) for key in data), sum(data[key][1] for key in data),
                     sum(data[key][2] for key in data), sum(data[key][3] for key in data)])
        return rows

    header = ["Signal driven by", "Signals", "Cells", "Area um2", "mW", "Median", "Largest"]
    widths = [40, 7, 6, 9, 6, 7, 7]
    print("Rebuffer and repair_design cells by the driver of the signal that they buffer,")
    print("with its fan-out to cells other than buffers and inverters")
    print()
    print(table(header, tree_rows(kinds, sorted(kinds, key=lambda key: -kinds[key][1])), widths))
    print()
    top = sorted(patterns, key=lambda key: -patterns[key][1])
    print("The same cells by driver name, largest first (the rest in the last row)")
    print()
    if len(top) > 15:
        rest = [set(), 0, 0.0, 0.0]
        for key in top[15:]:
            rest[0] |= patterns[key][0]
            for index in (1, 2, 3):
                rest[index] += patterns[key][index]
        patterns = {key: patterns[key] for key in top[:15]}
        patterns[f"{len(top) - 15} other names"] = rest
        top = top[:15] + [f"{len(top) - 15} other names"]
    print(table(header, tree_rows(patterns, top), widths))
    print()
    print("The same cells by the fan-out of their signal")
    print()
    print(table(["Fan-out"] + header[1:], tree_rows(bins, [text for edge, text in edges if text in bins]),
                widths))

def main():
    parser = argparse.ArgumentParser(
        description="Power, cells and hold buffers of a routed hunan_pce layout")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--units", required=True, help="unit map of scripts/unit_cells.py")
    parser.add_argument("--power", required=True, help="per-instance power report (TSV)")
    parser.add_argument("--stages", required=True, help="folder of the stage DEFs")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms", "asap7", "lef"))
    arguments = parser.parse_args()

    try:
        views = read_lefs(arguments.lef_dir)
        layout = read_layout(arguments.def_file, views)
        units = read_units(arguments.units)
        power = read_power(arguments.power)
        classes, physical = classify(layout, units, power)
        stage_components = {}
        for stage in STAGES:
            stage_components[stage] = read_components(os.path.join(arguments.stages, stage + ".def"))
        report(arguments, views, layout, units, power, classes, physical, stage_components)
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
