#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

CORNERS = {
    "ss_100C_1v60": (100.0, 1.60),
    "tt_025C_1v80": (25.0, 1.80),
    "ff_n40C_1v95": (-40.0, 1.95),
}
# speed grades: the SDC views' name suffix and the high-rate period
GRADES = {"": 12.0, "_100mhz": 10.0}
MODE_CLOCKS = {
    "hr": {"clk_lr": 25.0},
    "lr": {"clk_lr": 25.0},
    "shift": {"clk_lr": 25.0, "scan_clk": 40.0},
}
MODE_CASES = {
    "hr": {"test_mode": "0", "scan_en": "0"},
    "lr": {"test_mode": "0", "scan_en": "0"},
    "shift": {"test_mode": "1", "scan_en": "1"},
}
# Each rate mode holds the idle side's gate NANDs at 1, every one that the netlist has.
IDLE_GATES = {"hr": "lr", "lr": "hr"}
GATE = re.compile(r"^\s*\w+\s+\\?(u_rate_mux\.u_(?:core_)?gate_(hr|lr)\.u_cell)\s", re.M)
# port budgets of the interface, in ns: input max and min, output max and min (hr's follow the grade)
MODE_BUDGETS = {
    "lr": (11.25, 1.0, 10.0, -0.8),
    "shift": (18.0, 1.0, 16.0, -0.8),
}
BUDGET_INPUTS = re.compile(r"^(s_axis_|scan_in\[)")
BUDGET_OUTPUTS = re.compile(r"^(m_axis_|est_|scan_out\[)")
RATE_CLOCKS = {"clk_hr": "hr", "clk_lr": "lr"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = {"met5"}
OBSTRUCTION_LAYERS = {"met1", "met2", "met3", "met4"}
# the top five bits of the tag are tied low, so they have no clock-to-output arc
TIED_OUTPUTS = {f"m_axis_tuser[{bit}]" for bit in range(19, 24)}
PHYSICAL_ONLY = re.compile(r"^sky130_(fd|ef)_sc_hd__(tap\w*|decap_\w+|fill_\w+|lpflow_decapkapwr_\w+)$")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
# The models are written without the SDC's driving cells, so they are held to the insertion
# script's run from an ideal edge at the pins. That figure carries the SDC's 5% late derate, which
# the models leave to the chip. With the clkbuf_8 in front, the fourth pass's models read 0.947 to
# 0.950 of the figure; from an ideal edge they matched it to the picosecond at ss.
LATE_DERATE = 1.05
INSERTION_BAND = (0.99, 1.01)


def unescape(name):
    return name.replace("\\", "")


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if int(msb) >= int(lsb) else 1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


def read_def(path):
    """Die, instances by master, pins with absolute shapes, and nets with their connection counts."""
    design = {"die": None, "scale": 1000.0, "masters": {}, "pins": {}, "nets": {}}
    section = None
    pin = None
    offsets = []
    net = None
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["scale"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = tuple(value / design["scale"] for value in numbers[:4])
                elif re.match(r"^(COMPONENTS|PINS|NETS)\s+\d+\s*;", stripped):
                    section = stripped.split()[0]
                continue
            if stripped == f"END {section}":
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"^- (\S+) (\S+)", stripped)
                if match:
                    design["masters"][match.group(2)] = design["masters"].get(match.group(2), 0) + 1
            elif section == "PINS":
                match = re.match(r"^- (\S+) \+ NET \S+(.*)", stripped)
                if match:
                    pin = {"use": "SIGNAL", "direction": None, "shapes": set()}
                    design["pins"][unescape(match.group(1))] = pin
                    offsets = []
                    use = re.search(r"\+ USE (\w+)", match.group(2))
                    direction = re.search(r"\+ DIRECTION (\w+)", match.group(2))
                    pin["use"] = use.group(1) if use else "SIGNAL"
                    pin["direction"] = direction.group(1) if direction else None
                    continue
                layer = re.match(r"^\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
                if layer:
                    offsets.append((layer.group(1), *(int(layer.group(index)) for index in range(2, 6))))
                    continue
                place = re.match(r"^\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", stripped)
                if place:
                    if place.group(3) != "N":
                        pin["shapes"].add(("orientation", place.group(3)))
                    x, y = int(place.group(1)), int(place.group(2))
                    for name, left, bottom, right, top in offsets:
                        pin["shapes"].add((name, round((x + left) / design["scale"], 3), round((y + bottom) / design["scale"], 3),
                                           round((x + right) / design["scale"], 3), round((y + top) / design["scale"], 3)))
                    offsets = []
            elif section == "NETS":
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    net = unescape(name)
                    design["nets"][net] = 0
                    stripped = stripped[2 + len(name):]
                if net is not None:
                    design["nets"][net] += len(re.findall(r"\(\s*\S+\s+\S+\s*\)", stripped.split("+")[0]))
                    if stripped.endswith(";"):
                        net = None
    return design


def netlist_ports(text, design):
    module = re.search(rf"^module\s+{design}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        return None, None
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for name in names.split(","):
            for bit in expand(name.strip(), msb or None, lsb or None):
                ports[bit] = direction
    return ports, module.group(1)


def check_netlist(path, design, layout, failures):
    text = path.read_text()
    ports, body = netlist_ports(text, design)
    if not ports:
        failures.append(f"{path.name}: no module {design} with ports")
        return {}, 0, {}
    instances = {}
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+\s+|[A-Za-z_]\w*\s*)\(", body, re.M):
        instances[master] = instances.get(master, 0) + 1
    physical = sum(count for master, count in instances.items() if PHYSICAL_ONLY.match(master))
    if physical:
        failures.append(f"{path.name}: {physical} physical-only instances")
    # write_verilog declares an _NC wire for each unconnected instance pin, which is no net of the layout
    wires = 0
    for msb, lsb, names in re.findall(r"^\s*wire\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        if re.fullmatch(r"\s*_NC\d+\s*", names):
            continue
        wires += abs(int(msb) - int(lsb)) + 1 if msb else 1
    nets = wires + len(ports)

    # against the final layout: logic instances by master, nets and ports
    logic = {master: count for master, count in layout["masters"].items() if not PHYSICAL_ONLY.match(master)}
    for master in sorted(set(logic) | set(instances)):
        if logic.get(master, 0) != instances.get(master, 0):
            failures.append(f"{path.name}: {instances.get(master, 0)} instances of {master}, "
                            f"{logic.get(master, 0)} in the layout")
    signal_nets = [name for name in layout["nets"] if name not in SUPPLIES]
    if nets != len(signal_nets):
        failures.append(f"{path.name}: {nets} nets, {len(signal_nets)} signal nets in the layout")
    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    compare(path.name, "ports", set(ports), set(signal_pins), failures, "the layout")
    for name, direction in ports.items():
        if name in signal_pins and (signal_pins[name]["direction"] or "").lower() != direction:
            failures.append(f"{path.name}: port {name} is {direction}, {signal_pins[name]['direction']} in the layout")
    gates = {}
    for name, side in GATE.findall(body):
        gates.setdefault(side, []).append(name)
    for side in ("hr", "lr"):
        if not gates.get(side):
            failures.append(f"{path.name}: no gate NAND of the {side} side in the rate mux")
    print(f"check_views: netlist {sum(instances.values())} instances, {nets} nets, {len(ports)} ports")
    return ports, sum(instances.values()), gates


def check_lef(path, design, ports, layout, failures):
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, re.S | re.M)
    if not macro:
        failures.append(f"{path.name}: no MACRO {design}")
        return
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", macro.group(1), re.M)
    if layout["die"]:
        width = layout["die"][2] - layout["die"][0]
        height = layout["die"][3] - layout["die"][1]
        if not size or abs(float(size.group(1)) - width) > 0.001 or abs(float(size.group(2)) - height) > 0.001:
            failures.append(f"{path.name}: size {size.group(1) + ' x ' + size.group(2) if size else 'missing'}, "
                            f"die {width:.3f} x {height:.3f}")

    # pins: use, direction, layers and boxes against the layout
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)", body)
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        shapes = set()
        layer = None
        for line in body.splitlines():
            found = re.match(r"^\s*LAYER\s+(\w+)", line)
            if found:
                layer = found.group(1)
            box = re.match(r"^\s*RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)", line)
            if box:
                shapes.add((layer, *(round(float(value), 3) for value in box.groups())))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "direction": direction.group(1) if direction else None,
                      "shapes": shapes}
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    compare(path.name, "signal pins", signals, set(ports), failures, "the netlist")
    for name in sorted(signals):
        pin = pins[name]
        layers = {shape[0] for shape in pin["shapes"]}
        if not pin["shapes"]:
            failures.append(f"{path.name}: pin {name} has no shape")
        elif not layers <= SIGNAL_LAYERS:
            failures.append(f"{path.name}: pin {name} on {' '.join(sorted(layers))}")
        placed = layout["pins"].get(name)
        if placed is None:
            continue
        if pin["shapes"] != placed["shapes"]:
            failures.append(f"{path.name}: pin {name} {describe(pin['shapes'])}, {describe(placed['shapes'])} in the layout")
        if (pin["direction"] or "") != (placed["direction"] or ""):
            failures.append(f"{path.name}: pin {name} {pin['direction']}, {placed['direction']} in the layout")

    # supply pins on met5, strap for strap
    for supply, use in SUPPLIES.items():
        pin = pins.get(supply)
        if pin is None:
            failures.append(f"{path.name}: no supply pin {supply}")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if pin["use"] != use:
            failures.append(f"{path.name}: {supply} has USE {pin['use']}, not {use}")
        if not layers or not layers <= SUPPLY_LAYERS:
            failures.append(f"{path.name}: supply pin {supply} on {' '.join(sorted(layers)) or 'no layer'}")
        placed = layout["pins"].get(supply)
        if placed is None:
            failures.append(f"{path.name}: the layout has no pin {supply}")
        elif pin["shapes"] != placed["shapes"]:
            failures.append(f"{path.name}: {supply} has {len(pin['shapes'])} shapes, "
                            f"{len(placed['shapes'])} in the layout, or they differ")

    # obstructions on met1 to met4 alone
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro.group(1), re.S | re.M)
    layers = set(re.findall(r"\bLAYER\s+(\w+)", obstruction.group(1))) if obstruction else set()
    if layers != OBSTRUCTION_LAYERS:
        failures.append(f"{path.name}: obstructions on {' '.join(sorted(layers)) or 'no layer'}, "
                        f"not {' '.join(sorted(OBSTRUCTION_LAYERS))}")
    count = len(re.findall(r"^\s*RECT\b", obstruction.group(1), re.M)) if obstruction else 0
    print(f"check_views: LEF {len(signals)} signal pins, {sum(len(pins[s]['shapes']) for s in SUPPLIES if s in pins)} "
          f"supply straps, {count} obstruction rectangles on {' '.join(sorted(layers))}")


def describe(shapes):
    return " ".join(f"{shape[0]} ({' '.join(str(value) for value in shape[1:])})" for shape in sorted(shapes, key=str))


def read_insertion(folder, mode, corner, failures):
    path = folder / f"final_insertion_pin_{mode}_{corner}.log"
    if not path.is_file():
        failures.append(f"{path.name}: missing, so the model's insertion has no figure to meet")
        return None
    text = path.read_text()
    found = re.findall(rf"^clock_insertion: {corner}: \d+ clock pins, insertion ([0-9.]+) ns", text, re.M)
    if not found:
        failures.append(f"{path.name}: no insertion figure")
        return None
    if not re.search(r"^clock_insertion: pins driven by an ideal edge$", text, re.M):
        failures.append(f"{path.name}: not read from an ideal edge at the pins")
        return None
    return float(found[-1])


def check_liberty(path, design, corner, ports, insertion_logs, has_sram, failures):
    text = path.read_text()
    cell = re.search(rf'\bcell\s*\(\s*"?{re.escape(design)}"?\s*\)\s*\{{', text)
    if not cell:
        failures.append(f"{path.name}: no cell {design}")
        return None
    if has_sram:
        comment = re.search(r'^\s*comment\s*:\s*"([^"]*)"', text[:cell.start()], re.M)
        if not comment or "estimate" not in comment.group(1).lower():
            failures.append(f"{path.name}: the header does not mark the model as an estimate on a typical-only SRAM view")
    body = text[cell.end():]
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
        pins[match.group(1)] = match.end()
    compare(path.name, "pins", set(pins) - set(SUPPLIES), set(ports), failures, "the netlist")

    # operating point of the corner
    temperature, voltage = CORNERS[corner]
    for key, expected in (("nom_temperature", temperature), ("nom_voltage", voltage)):
        found = re.search(rf"\b{key}\s*:\s*([-0-9.eE+]+)", text)
        if not found or abs(float(found.group(1)) - expected) > 1e-6:
            failures.append(f"{path.name}: {key} {found.group(1) if found else 'missing'}, not {expected}")
    default = re.search(r'default_operating_conditions\s*:\s*"?(\w+)"?', text)
    if default and default.group(1) != corner:
        failures.append(f"{path.name}: default operating conditions {default.group(1)}, not {corner}")

    # arcs: directions, constraints on the inputs, clock-to-output on the outputs, insertion on the clocks
    starts = sorted(pins.values())
    slowest = None
    one_clock = []
    for name, start in pins.items():
        end = next((offset for offset in starts if offset > start), len(body))
        group = body[start:end]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", group)
        if name in ports and (not direction or direction.group(1) != ports[name]):
            failures.append(f"{path.name}: {name} is {direction.group(1) if direction else 'without direction'}, "
                            f"{ports[name]} in the netlist")
        types = set(re.findall(r"timing_type\s*:\s*(\w+)", group))
        related = set(re.findall(r'related_pin\s*:\s*"?(\w+)"?', group))
        for values in re.findall(r"timing_type\s*:\s*rising_edge\s*;\s*cell_rise\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"",
                                 group):
            delay = max(float(value) for value in values.split(","))
            slowest = delay if slowest is None else max(slowest, delay)
        if name.startswith("s_axis_"):
            if not {"setup_rising", "hold_rising"} <= types:
                failures.append(f"{path.name}: {name} lacks a setup or hold arc")
            if not set(RATE_CLOCKS) <= related:
                one_clock.append(name)
        if name.startswith(("m_axis_", "est_")) and name not in TIED_OUTPUTS:
            if "rising_edge" not in types:
                failures.append(f"{path.name}: {name} has no clock-to-output arc")
            elif not set(RATE_CLOCKS) <= related:
                one_clock.append(name)
        if name in RATE_CLOCKS and not re.search(r"\bclock\s*:\s*true", group):
            failures.append(f"{path.name}: {name} is not a clock pin")
        if name in RATE_CLOCKS:
            tree = {}
            for kind, sense, value in re.findall(
                    r"timing_sense\s*:\s*(\w+)\s*;\s*timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"",
                    group):
                if kind == "positive_unate":
                    tree[sense] = float(value)
            if set(tree) != {"min", "max"}:
                failures.append(f"{path.name}: {name} lacks a rising min or max clock tree path")
                continue
            figure = read_insertion(insertion_logs, RATE_CLOCKS[name], corner, failures)
            if figure is None:
                continue
            expected = figure / LATE_DERATE
            ratio = tree["max"] / expected
            verdict = "pass" if INSERTION_BAND[0] <= ratio <= INSERTION_BAND[1] and 0 < tree["min"] < tree["max"] else "FAIL"
            print(f"check_views: {path.name}: {name} insertion {tree['min']:.3f} to {tree['max']:.3f} ns, "
                  f"script {figure:.3f} ns derated ({expected:.3f} without), ratio {ratio:.3f}: {verdict}")
            if verdict == "FAIL":
                failures.append(f"{path.name}: {name} insertion {tree['min']:.3f} to {tree['max']:.3f} ns against "
                                f"{expected:.3f} ns from the insertion script")
    if one_clock:
        failures.append(f"{path.name}: {len(one_clock)} data pins lack arcs to both rate clocks: {' '.join(one_clock[:6])}")
    return slowest


def read_spef(path, design, failures):
    names = {}
    nets = {}
    ports = set()
    header = {}
    section = None
    with open(path) as source:
        for line in source:
            if section == "ports" and line.strip() and not line.startswith("*"):
                ports.add(line.split()[0])
                continue
            if not line.startswith("*"):
                continue
            fields = line.split()
            key = fields[0]
            if key in ("*SPEF", "*DESIGN", "*T_UNIT", "*C_UNIT", "*R_UNIT"):
                header[key] = " ".join(fields[1:])
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                section = None
                nets[fields[1]] = float(fields[2])
            elif key in ("*CONN", "*CAP", "*RES", "*END"):
                section = None
            elif section == "map" and len(fields) == 2:
                names[key] = fields[1]
            elif section == "ports":
                ports.add(key)
    for key in ("*SPEF", "*T_UNIT", "*C_UNIT", "*R_UNIT"):
        if key not in header:
            failures.append(f"{path.name}: no {key} line")
    if header.get("*C_UNIT", "").split() != ["1", "PF"]:
        failures.append(f"{path.name}: capacitance unit {header.get('*C_UNIT')}, not 1 PF")
    if header.get("*DESIGN", "").strip('"') != design:
        failures.append(f"{path.name}: design {header.get('*DESIGN')}, not {design}")
    nets = {unescape(names.get(name, name)): cap for name, cap in nets.items()}
    ports = {unescape(names.get(name, name)) for name in ports}
    return nets, ports


def check_spef(path, design, ports, layout, failures):
    nets, spef_ports = read_spef(path, design, failures)
    compare(path.name, "ports", spef_ports, set(ports), failures, "the netlist")
    # A net with a single connection has no wire, so only nets that join two pins need parasitics.
    wired = {name for name, count in layout["nets"].items() if count >= 2 and name not in SUPPLIES}
    compare(path.name, "*D_NET nets", set(nets), wired, failures, "the layout's nets of two or more pins")
    unknown = set(nets) - set(layout["nets"])
    if unknown:
        failures.append(f"{path.name}: {len(unknown)} *D_NET not in the layout: {' '.join(sorted(unknown)[:5])}")
    total = sum(nets.values())
    print(f"check_views: {path.name}: {len(nets)} *D_NET of {len(wired)} wired nets, {total:.3f} pF in all")
    return set(nets), total


def check_sdc(path, design, mode, hr_period, ports, gates, failures):
    text = path.read_text()
    mode_clocks = dict(MODE_CLOCKS[mode], clk_hr=hr_period)
    clocks = {name: float(period) for name, period in
              re.findall(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)", text, re.M)}
    for name, period in mode_clocks.items():
        if name not in clocks:
            failures.append(f"{path.name}: no create_clock {name}")
        elif abs(clocks[name] - period) > 1e-6:
            failures.append(f"{path.name}: {name} period {clocks[name]}, not {period}")
    for name in sorted(set(clocks) - set(mode_clocks)):
        failures.append(f"{path.name}: clock {name} does not belong to {mode}")
    cases = dict((pin, value) for value, pin in
                 re.findall(r"^set_case_analysis\s+(\S+)\s+\[get_(?:ports|pins)\s+\{?([^}\]\s]+)\}?\]", text, re.M))
    held = dict(MODE_CASES[mode])
    for gate in gates.get(IDLE_GATES.get(mode), []):
        held[f"{gate}/Y"] = "1"
    for pin, value in held.items():
        if cases.get(pin) != value:
            failures.append(f"{path.name}: {pin} not held at {value}")
    if not re.search(r"^create_generated_clock\s+-name\s+clk_acq\s", text, re.M):
        failures.append(f"{path.name}: no generated clock clk_acq")
    if not re.search(rf"^current_design\s+{design}\s*$", text, re.M):
        failures.append(f"{path.name}: no current_design {design}")

    # every port that the SDC names is a port of the netlist
    named = {unescape(name) for group in re.findall(r"get_ports\s+\{([^}]*)\}", text) for name in group.split()}
    named |= {unescape(name) for name in re.findall(r"get_ports\s+([^\s{}\]]+)\]", text)}
    stray = sorted(named - set(ports))
    if stray:
        failures.append(f"{path.name}: names {len(stray)} ports that the netlist lacks: {' '.join(stray[:8])}")

    # port budgets of the mode on every sample, estimate and scan port
    delays = {}
    for kind, value, options, port in re.findall(
            r"^set_(input|output)_delay\s+(-?[0-9.]+)\s+(.*?)\[get_ports\s+\{([^}]+)\}\]\s*$", text, re.M):
        clock = re.search(r"-clock\s+\[get_clocks\s+\{(\w+)\}\]", options)
        for edge in ("max", "min"):
            if f"-{edge}" in options or ("-max" not in options and "-min" not in options):
                delays[(kind, edge, unescape(port))] = (float(value), clock.group(1) if clock else None)
    if mode == "hr":
        input_max, input_min, output_max, output_min = round(0.45 * hr_period, 2), 1.0, round(0.40 * hr_period, 2), -0.8
    else:
        input_max, input_min, output_max, output_min = MODE_BUDGETS[mode]
    misses = []
    for port, direction in sorted(ports.items()):
        if direction == "input" and BUDGET_INPUTS.match(port):
            wanted = (("input", "max", input_max), ("input", "min", input_min))
        elif direction == "output" and BUDGET_OUTPUTS.match(port):
            wanted = (("output", "max", output_max), ("output", "min", output_min))
        else:
            continue
        for kind, edge, value in wanted:
            found = delays.get((kind, edge, port))
            if not found or abs(found[0] - value) > 1e-4 or found[1] != "clk_acq":
                misses.append(f"{port} {kind} {edge} {found[0] if found else 'missing'}")
    if misses:
        failures.append(f"{path.name}: {len(misses)} port delays off the {mode} budget: {'; '.join(misses[:4])}")
    print(f"check_views: {path.name}: clocks {' '.join(sorted(clocks))}, {len(delays)} port delays")


def compare(file, what, found, expected, failures, against):
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    if missing:
        failures.append(f"{file}: {what} lack {len(missing)} of {against}: {' '.join(missing[:8])}")
    if extra:
        failures.append(f"{file}: {what} have {len(extra)} that {against} lacks: {' '.join(extra[:8])}")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="DEF written with the final database")
    parser.add_argument("--gds", type=Path, required=True, help="GDS streamed from the final database")
    parser.add_argument("--insertion", type=Path, required=True,
                        help="folder of the insertion script's logs on the final database")
    parser.add_argument("--design", default="shaula_acq")
    args = parser.parse_args()
    design = args.design

    expected = [f"{design}.v", f"{design}.lef", f"{design}.gds"]
    expected += [f"{design}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    expected += [f"{design}{grade}_{mode}.sdc" for grade in GRADES for mode in MODE_CLOCKS]
    failures = []
    for name in expected:
        path = args.views / name
        if not path.is_file():
            failures.append(f"{name}: missing")
        elif path.stat().st_size == 0:
            failures.append(f"{name}: empty")
    present = {name for name in expected if (args.views / name).is_file() and (args.views / name).stat().st_size}

    layout = {"die": None, "masters": {}, "pins": {}, "nets": {}}
    if args.layout.is_file():
        layout = read_def(args.layout)
    if not layout["nets"] or not layout["pins"] or not layout["masters"]:
        failures.append(f"{args.layout}: no components, pins or nets read, so no view could be held to the layout")
    if f"{design}.gds" in present:
        if not args.gds.is_file() or digest(args.gds) != digest(args.views / f"{design}.gds"):
            failures.append(f"{design}.gds: not the GDS streamed from the final database ({args.gds})")

    ports, instances, gates = {}, 0, {}
    if f"{design}.v" in present:
        ports, instances, gates = check_netlist(args.views / f"{design}.v", design, layout, failures)
    if not ports:
        failures.append("no netlist ports, so no view could be compared with them")
    has_sram = layout["masters"].get(SRAM, 0) > 0
    if f"{design}.lef" in present:
        check_lef(args.views / f"{design}.lef", design, ports, layout, failures)
    nets = {}
    capacitance = {}
    clock_to_output = {}
    for corner in CORNERS:
        if f"{design}_{corner}.lib" in present:
            clock_to_output[corner] = check_liberty(args.views / f"{design}_{corner}.lib", design, corner, ports,
                                                    args.insertion, has_sram, failures)
        if f"{design}_{corner}.spef" in present:
            nets[corner], capacitance[corner] = check_spef(args.views / f"{design}_{corner}.spef", design, ports, layout,
                                                           failures)
    # Models written with several corners loaded carried the slow clock-to-output into the fast one.
    ordered = [clock_to_output.get(corner) for corner in CORNERS]
    if None not in ordered and not ordered[0] > ordered[1] > ordered[2]:
        failures.append("slowest clock-to-output not in corner order: " +
                        ", ".join(f"{corner} {delay:.3f}" for corner, delay in zip(CORNERS, ordered)))
    # Each corner is extracted with its own end of the kit's rules, so the wire capacitance falls from ss to ff.
    ordered = [capacitance.get(corner) for corner in CORNERS]
    if None not in ordered and not ordered[0] > ordered[1] > ordered[2]:
        failures.append("SPEF capacitance not in corner order: " +
                        ", ".join(f"{corner} {total:.3f} pF" for corner, total in zip(CORNERS, ordered)))
    if len({frozenset(names) for names in nets.values()}) > 1:
        failures.append("corners differ in their *D_NET nets")
    for grade, hr_period in GRADES.items():
        for mode in MODE_CLOCKS:
            if f"{design}{grade}_{mode}.sdc" in present:
                check_sdc(args.views / f"{design}{grade}_{mode}.sdc", design, mode, hr_period, ports, gates, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    delays = ", ".join(f"{corner} {delay:.3f}" for corner, delay in clock_to_output.items() if delay is not None)
    print(f"check_views: slowest clock-to-output {delays or 'none'}")
    print(f"check_views: {len(present)} of {len(expected)} views, {len(ports)} ports, {instances} instances")
    if failures:
        print(f"check_views: {len(failures)} failed")
        return 1
    print("check_views: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
