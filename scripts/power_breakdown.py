#!/usr/bin/env python3
import argparse
import collections
import json
import os
import pathlib
import re
import subprocess
import sys
import time
import tomllib

sys.dont_write_bytecode = True
ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests" / "scan_flush"))

from netlist import Netlist  # noqa: E402

sys.path.insert(0, str(ROOT / "model"))
from shaula_params import RESTART_LEAD  # noqa: E402

TCL = ROOT / "scripts" / "power_breakdown.tcl"
BENCH = ROOT / "tb" / "shaula_acq_tb.sv"
SOURCES = [ROOT / "rtl" / "shaula_pkg.sv", ROOT / "tb" / "sram_model.v"]
DESIGN = "shaula_acq"

# units by instance path, the longest prefix first
NAMED_UNITS = ["u_correlator", "u_combiner", "u_peak", "u_flywheel", "u_capture", "u_delay",
               "u_search.u_frequency", "u_search.u_polarization", "u_search", "u_config", "u_east",
               "u_rate_mux", "u_reset"]
LANE = re.compile(r"^(u_search\.u_lane\[\d+\])\.")
CLOCK_TREE = "clock tree"
SCAN = "scan"
PHYSICAL = "fill, decap, taps and diodes"
TOP = "top level"

KINDS = ["clock network", "registers", "logic", "macros"]
PHYSICAL_MASTER = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_")
SCAN_PINS = {"SCD", "SCE"}



def unit_of(name):
    lane = LANE.match(name)
    if lane:
        return lane.group(1)
    for unit in NAMED_UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


def register_name(name):
    return re.sub(r"(\[\d+\])*$", "", name.split("$")[0])


def run(command, log, cwd=ROOT, env=None):
    started = time.monotonic()
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=cwd, env=env, stdout=output, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - started
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail))
        sys.exit(f"power_breakdown: {command[0]} failed ({result.returncode}), see {log}")
    return seconds


def openroad(args, step, log):
    env = dict(os.environ, POWER_STEP=step, POWER_OUT=str(args.out), POWER_DB=str(args.odb),
               POWER_SPEF=str(args.spef), POWER_PERIOD=str(args.period), PDK_ROOT=args.pdk_root,
               ADDITIONAL_LIBS=" ".join(str(lib) for lib in args.lib))
    return run(["openroad", "-exit", "-no_init", "-threads", str(args.jobs), str(TCL)], log, env=env)


# probe of the registers, one line for each clk_hr cycle
def write_probe(path, netlist, flops, cycles):
    def bits(names):
        references = []
        for name in names:
            cell = netlist.cells[name]
            pin = "Q" if "Q" in cell.pins else "Q_N"
            references.append(f"power_top.bench.dut.\\{name} .{pin}")
        return references

    def vector(register):
        found = sorted((flop for flop in netlist.cells if register_name(flop) == register),
                       key=lambda flop: [int(index) for index in re.findall(r"\[(\d+)\]", flop.split("$")[0])])
        if not found:
            sys.exit(f"power_breakdown: no register {register} in the netlist")
        return list(reversed(found))

    state = {"busy": vector("u_search.busy"), "locked": vector("u_flywheel.locked"),
             "remaining": vector("u_flywheel.remaining"), "window": vector("u_flywheel.window")}
    with open(path, "w") as probe:
        probe.write("module power_probe (input logic clk);\n")
        for index, (unit, names) in enumerate(flops.items()):
            probe.write(f"  logic [{len(names) - 1}:0] unit_{index}, last_{index};\n")
            probe.write(f"  assign unit_{index} = {{\n    " + ",\n    ".join(bits(names)) + "};\n")
        for field, names in state.items():
            probe.write(f"  logic [{len(names) - 1}:0] {field};\n")
            probe.write(f"  assign {field} = {{\n    " + ",\n    ".join(bits(names)) + "};\n")
        probe.write(f"  int file = 0;\n  initial file = $fopen(\"{cycles}\", \"w\");\n")
        probe.write("  always @(negedge clk) begin\n")
        flags = " ".join("%b" for _ in flops)
        changed = ", ".join(f"unit_{index} != last_{index}" for index in range(len(flops)))
        probe.write(f"    $fwrite(file, \"%b %b %0d %0d {flags}\\n\", busy, locked, remaining, window, {changed});\n")
        for index in range(len(flops)):
            probe.write(f"    last_{index} <= unit_{index};\n")
        probe.write("  end\nendmodule\n")


def simulate(args):
    netlist = Netlist(args.out / "netlist.v")
    flops = collections.defaultdict(list)
    for cell in sorted(netlist.cells.values(), key=lambda cell: cell.name):
        if cell.is_flop:
            flops[unit_of(cell.name) or TOP].append(cell.name)
    units = sorted(flops)
    flops = {unit: flops[unit] for unit in units}
    write_probe(args.out / "probe.sv", netlist, flops, args.out / "cycles.txt")
    (args.out / "probe_units.json").write_text(json.dumps({unit: len(names) for unit, names in flops.items()}))

    saif = args.out / "workload.saif"
    (args.out / "power_top.sv").write_text(
        "module power_top;\n"
        "  shaula_acq_tb bench ();\n"
        "  power_probe probe (.clk(bench.clk_hr));\n"
        f"  initial begin\n    $dumpfile(\"{saif}\");\n    $dumpvars;\n  end\n"
        "endmodule\n")
    # The bench's own variables stay out of the trace, because Verilator stops with an internal error
    # on the forks in its tasks.
    (args.out / "trace.vlt").write_text(
        "`verilator_config\n"
        "tracing_off -scope \"*\"\n"
        "tracing_on -scope \"power_top.bench.dut*\"\n")

    models = pathlib.Path(args.pdk_root) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    sources = SOURCES + [models / "primitives.v", models / "sky130_fd_sc_hd.v", args.out / "netlist.v", BENCH,
                         args.out / "probe.sv", args.out / "power_top.sv"]
    for source in sources:
        if not source.is_file():
            sys.exit(f"power_breakdown: missing {source}")
    # Cell names start with an underscore, which Verilator leaves out of a trace unless told.
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.jobs),
             "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
             "--output-split", "3000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "--top-module", "power_top", "--Mdir", str(args.out / "obj"), "-o", "sim",
             str(args.out / "trace.vlt")] + [str(source) for source in sources]
    seconds = {"build": run(build, args.out / "build.log", env=dict(os.environ, TMPDIR="/tmp"))}

    seconds["simulation"] = run([str(args.out / "obj" / "sim"), f"+verilator+seed+{args.seed}", f"+test={args.test}",
                                 f"+period_ns={args.period}"], args.out / "simulation.log")
    log = (args.out / "simulation.log").read_text()
    if "BENCH PASS" not in log:
        sys.exit(f"power_breakdown: the bench did not pass on the netlist, see {args.out / 'simulation.log'}")
    return seconds


# power tables from the OpenROAD session
def read_tables(out):
    instances = {}
    with open(out / "instances.tsv") as table:
        next(table)
        for line in table:
            name, master, register, internal, switching, leakage, clock = line.rstrip("\n").split("\t")
            instances[name] = {"master": master, "register": register == "1", "internal": float(internal),
                               "switching": float(switching), "leakage": float(leakage), "clock": float(clock)}
    pins = collections.defaultdict(list)
    with open(out / "pins.tsv") as table:
        for line in table:
            instance, pin, direction, net = line.rstrip("\n").split("\t")
            pins[instance].append((pin, direction, net))
    ports = []
    with open(out / "ports.tsv") as table:
        for line in table:
            ports.append(line.rstrip("\n").split("\t"))
    return instances, pins, ports


def check_annotation(out, instances):
    text = (out / "unannotated.txt").read_text()
    counts = dict(re.findall(r"^(saif|unannotated)\s+(\d+)", text, re.M))
    if "saif" not in counts or int(counts["saif"]) == 0:
        sys.exit("power_breakdown: no pin took its activity from the SAIF")
    missing = [line.strip() for line in text.split("Unannotated pins:", 1)[-1].splitlines() if line.strip()]
    if len(missing) != int(counts.get("unannotated", 0)):
        sys.exit("power_breakdown: the list of unannotated pins does not match its count")
    stray = [pin for pin in missing if not PHYSICAL_MASTER.search(instances[pin.rsplit("/", 1)[0]]["master"])]
    if stray:
        sys.exit(f"power_breakdown: {len(stray)} pins of functional cells have no activity, for example {stray[0]}")
    return int(counts["saif"]), len(missing)


def report_total(out):
    text = (out / "report_power.txt").read_text()
    match = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    if not match:
        sys.exit("power_breakdown: no Total line in report_power.txt")
    return [float(value) for value in match.groups()]


# Every instance goes to one unit, or in shares to several. Registers, macros and cells named in the
# RTL hierarchy go by name. The clock network is traced from the clock pins to the registers'
# clock pins. Other logic is shared among the units whose register and macro pins its output
# reaches, in proportion to the pins that it drives. Logic that reaches only ports is shared among
# the units that drive it.
def attribute(instances, pins, ports):
    drivers = {}
    loads = collections.defaultdict(list)
    for instance, connections in pins.items():
        for pin, direction, net in connections:
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    for port, direction, net in ports:
        if direction == "INPUT":
            drivers[net] = ("port", port)
        else:
            loads[net].append(("port", port))

    macros = {name for name, cell in instances.items() if "sram" in cell["master"]}
    physical = {name for name, cell in instances.items() if PHYSICAL_MASTER.search(cell["master"])}
    anchored = {name: unit_of(name) for name in instances if unit_of(name)}
    for name, cell in instances.items():
        if (cell["register"] or name in macros) and name not in anchored:
            anchored[name] = TOP

    # clock network
    clock = set()
    frontier = [net for port, direction, net in ports if port in ("clk_hr", "clk_lr", "scan_clk")]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for instance, pin in loads[net]:
            if instance == "port" or instances[instance]["register"] or instance in macros or instance in physical:
                continue
            clock.add(instance)
            for out_pin, direction, out_net in pins[instance]:
                if direction == "OUTPUT" and out_net not in seen:
                    seen.add(out_net)
                    frontier.append(out_net)

    logic = [name for name in instances
             if name not in anchored and name not in clock and name not in physical and name in pins]
    logic_set = set(logic)

    # fan-out shares, leaves first
    successors = collections.defaultdict(set)
    for name in logic:
        for pin, direction, net in pins[name]:
            if direction == "OUTPUT":
                for instance, _ in loads[net]:
                    if instance in logic_set:
                        successors[name].add(instance)
    order = topological(logic, successors)
    shares = {}
    for name in reversed(order):
        share = collections.Counter()
        for pin, direction, net in pins[name]:
            if direction != "OUTPUT":
                continue
            for instance, load_pin in loads[net]:
                if instance == "port":
                    if load_pin.startswith("scan_out"):
                        share[SCAN] += 1
                elif instance in logic_set:
                    for unit, part in shares[instance].items():
                        share[unit] += part
                elif instance in clock:
                    share[CLOCK_TREE] += 1
                elif instance in anchored:
                    is_scan = instances[instance]["register"] and load_pin in SCAN_PINS
                    share[SCAN if is_scan else anchored[instance]] += 1
        shares[name] = normalized(share)

    # fan-in shares for logic that reaches no unit, roots first
    for name in order:
        if shares[name]:
            continue
        share = collections.Counter()
        for pin, direction, net in pins[name]:
            if direction != "INPUT" or net not in drivers:
                continue
            instance, _ = drivers[net]
            if instance in logic_set and shares.get(instance):
                for unit, part in shares[instance].items():
                    share[unit] += part
            elif instance in anchored:
                share[anchored[instance]] += 1
        shares[name] = normalized(share) or {TOP: 1.0}

    # clock tree shares by the registers that each tree cell reaches, for the gating check
    tree_shares = {}
    tree_order = topological(sorted(clock), clock_successors(clock, pins, loads))
    for name in reversed(tree_order):
        share = collections.Counter()
        for pin, direction, net in pins[name]:
            if direction != "OUTPUT":
                continue
            for instance, load_pin in loads[net]:
                if instance in clock:
                    for unit, part in tree_shares[instance].items():
                        share[unit] += part
                elif instance in anchored:
                    share[anchored[instance]] += 1
        tree_shares[name] = normalized(share)

    return anchored, clock, macros, physical, shares, tree_shares


def clock_successors(clock, pins, loads):
    successors = collections.defaultdict(set)
    for name in clock:
        for pin, direction, net in pins[name]:
            if direction == "OUTPUT":
                successors[name].update(instance for instance, _ in loads[net] if instance in clock)
    return successors


def topological(nodes, successors):
    indegree = collections.Counter()
    for name in nodes:
        for successor in successors[name]:
            indegree[successor] += 1
    ready = [name for name in nodes if indegree[name] == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for successor in successors[name]:
            indegree[successor] -= 1
            if indegree[successor] == 0:
                ready.append(successor)
    if len(order) != len(nodes):
        sys.exit(f"power_breakdown: {len(nodes) - len(order)} cells lie on combinational loops")
    return order


def normalized(counter):
    total = sum(counter.values())
    return {unit: part / total for unit, part in counter.items()} if total else {}


def breakdown(instances, anchored, clock, macros, physical, shares, macro_mw):
    table = collections.defaultdict(lambda: dict.fromkeys(KINDS + ["stated"], 0.0))
    power = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    for name, cell in instances.items():
        total = cell["internal"] + cell["switching"] + cell["leakage"]
        for part in power:
            power[part] += cell[part]
        if name in macros:
            table[anchored[name]]["macros"] += total
            table[anchored[name]]["stated"] += macro_mw / 1000.0
        elif cell["register"]:
            table[anchored[name]]["clock network"] += cell["clock"]
            table[anchored[name]]["registers"] += total - cell["clock"]
        elif name in clock:
            table[anchored.get(name, CLOCK_TREE)]["clock network"] += total
        elif name in anchored:
            table[anchored[name]]["logic"] += total
        elif name in physical:
            table[PHYSICAL]["logic"] += total
        else:
            for unit, part in shares.get(name, {TOP: 1.0}).items():
                table[unit]["logic"] += total * part
    return table, power


def unit_order(units):
    def key(unit):
        if LANE.match(unit + "."):
            return (NAMED_UNITS.index("u_search.u_frequency") - 0.5, unit)
        if unit in NAMED_UNITS:
            return (NAMED_UNITS.index(unit), unit)
        return (len(NAMED_UNITS) + [TOP, SCAN, CLOCK_TREE, PHYSICAL].index(unit), unit)
    return sorted(units, key=key)


# workload cycles from the probe
def read_cycles(out, units):
    records = []
    for line in (out / "cycles.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 + len(units) or any("x" in field or "z" in field for field in fields[:4]):
            continue
        busy, locked, remaining, window = (int(field, 2) if index < 2 else int(field)
                                           for index, field in enumerate(fields[:4]))
        records.append((busy, locked, remaining, window, [field == "1" for field in fields[4:]]))
    if not records:
        sys.exit("power_breakdown: the probe wrote no cycles")
    return records


def activity(records, units):
    cycles = len(records)
    detector_gated = [locked and remaining > 2 * window + RESTART_LEAD
                      for busy, locked, remaining, window, changed in records]
    search_gated = [not busy for busy, locked, remaining, window, changed in records]
    result = {"cycles": cycles, "busy_cycles": cycles - sum(search_gated),
              "locked_cycles": sum(record[1] for record in records),
              "detector_gated_cycles": sum(detector_gated), "units": {}}
    for index, unit in enumerate(units):
        changed = [record[4][index] for record in records]
        result["units"][unit] = {
            "changed": sum(changed),
            "changed_search_gated": sum(c and g for c, g in zip(changed, search_gated)),
            "changed_detector_gated": sum(c and g for c, g in zip(changed, detector_gated)),
        }
    return result


def flywheel_events(records):
    # locks, reloads of the remaining count (an accept or a coast) and losses of lock
    events = []
    for cycle in range(1, len(records)):
        busy, locked, remaining, window, changed = records[cycle]
        before = records[cycle - 1]
        if locked and not before[1]:
            events.append(f"{cycle} lock {remaining}")
        elif locked and remaining > before[2]:
            events.append(f"{cycle} reload {remaining}")
        elif before[1] and not locked:
            events.append(f"{cycle} unlock")
    return events


def milliwatts(watts):
    return f"{watts * 1000.0:.2f}"


def render(table, power, stated_total, reference, tolerance, annotated, unannotated, sta_total, shares_info,
           tree_units, instances_count):
    lines = []
    units = unit_order(table)
    total = sum(sum(row[kind] for kind in KINDS) + row["stated"] for row in table.values())
    lines.append(f"total {milliwatts(total)} mW: cells and macro pins by Liberty {milliwatts(total - stated_total)} mW, "
                 f"stated macro power {milliwatts(stated_total)} mW")
    lines.append(f"internal {milliwatts(power['internal'])}, switching {milliwatts(power['switching'])}, "
                 f"leakage {milliwatts(power['leakage'])} mW; report_power total {milliwatts(sta_total)} mW")
    lines.append(f"{annotated} pins annotated from the SAIF, {unannotated} unannotated (antenna diodes), "
                 f"{instances_count} instances")
    if reference is not None:
        difference = 100.0 * (total * 1000.0 - reference) / reference
        verdict = "agrees" if abs(difference) <= tolerance else "DISAGREES"
        lines.append(f"reference {reference:.2f} mW: difference {difference:+.2f}% ({verdict}, tolerance {tolerance}%)")
    lines.append("")
    lines.append(f"{'unit':<30}{'clock':>9}{'registers':>11}{'logic':>9}{'macros':>9}{'total mW':>10}{'share':>8}")
    for unit in units:
        row = table[unit]
        macros = row["macros"] + row["stated"]
        unit_total = sum(row[kind] for kind in KINDS) + row["stated"]
        lines.append(f"{unit:<30}{milliwatts(row['clock network']):>9}{milliwatts(row['registers']):>11}"
                     f"{milliwatts(row['logic']):>9}{milliwatts(macros):>9}{milliwatts(unit_total):>10}"
                     f"{100.0 * unit_total / total:>7.1f}%")
    lines.append("")
    lines.append(f"{'kind':<30}{'mW':>10}{'share':>8}")
    kinds = {kind: sum(row[kind] for row in table.values()) for kind in KINDS}
    kinds["macros"] += stated_total
    for kind in KINDS:
        lines.append(f"{kind:<30}{milliwatts(kinds[kind]):>10}{100.0 * kinds[kind] / total:>7.1f}%")
    lines.append("")
    lines.append(f"{'clock tree by the registers it feeds':<40}{'mW':>8}")
    for unit in unit_order(tree_units):
        lines.append(f"{unit:<40}{milliwatts(tree_units[unit]):>8}")
    lines.append("")
    lines.append(shares_info)
    return "\n".join(lines), total, kinds


def render_activity(result, units, flop_counts, events):
    cycles = result["cycles"]
    lines = [f"{cycles} clk_hr cycles in the run; search busy {result['busy_cycles']}, locked {result['locked_cycles']}, "
             f"live detector outside its span {result['detector_gated_cycles']}"]
    lines.append("flywheel events (cycle, event, remaining): " + ", ".join(events))
    lines.append(f"{'unit':<34}{'registers':>10}{'changed':>9}{'share':>8}{'outside busy':>14}{'outside span':>14}")
    for unit in unit_order(units):
        data = result["units"][unit]
        lines.append(f"{unit:<34}{flop_counts[unit]:>10}{data['changed']:>9}{100.0 * data['changed'] / cycles:>7.1f}%"
                     f"{data['changed_search_gated']:>14}{data['changed_detector_gated']:>14}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Power of a final database on the bench's workload, by unit and by kind.")
    parser.add_argument("--odb", type=pathlib.Path, required=True)
    parser.add_argument("--spef", type=pathlib.Path, required=True, help="parasitics of the database at tt_025C_1v80")
    parser.add_argument("--lib", type=pathlib.Path, action="append", required=True, help="macro Liberty at tt")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--limits", type=pathlib.Path, default=ROOT / "signoff" / f"{DESIGN}.limits.toml",
                        help="file with the stated power of each macro")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--period", type=float, default=12.0, help="clk_hr period of the run, ns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--reference", type=float, help="sign-off figure in mW that the total must agree with")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed difference from the reference, percent")
    parser.add_argument("--tables-only", action="store_true", help="rebuild the report from an earlier run's tables")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    for path in [args.odb, args.spef, args.limits] + args.lib:
        if not path.is_file():
            sys.exit(f"power_breakdown: missing {path}")

    started = time.monotonic()
    seconds = {}
    if not args.tables_only:
        seconds["netlist"] = openroad(args, "netlist", args.out / "netlist.log")
        seconds.update(simulate(args))
        seconds["power"] = openroad(args, "power", args.out / "power.log")

    limits = tomllib.loads(args.limits.read_text())
    stated = limits.get("power", {}).get("macro_mw", {})
    instances, pins, ports = read_tables(args.out)
    annotated, unannotated = check_annotation(args.out, instances)
    masters = {cell["master"] for cell in instances.values() if "sram" in cell["master"]}
    if len(masters) != 1 or next(iter(masters)) not in stated:
        sys.exit(f"power_breakdown: no stated power for the macros {sorted(masters)} in {args.limits}")
    macro_mw = stated[next(iter(masters))]

    anchored, clock, macros, physical, shares, tree_shares = attribute(instances, pins, ports)
    table, power = breakdown(instances, anchored, clock, macros, physical, shares, macro_mw)
    stated_total = len(macros) * macro_mw / 1000.0

    sta_total = report_total(args.out)[3]
    cells_total = power["internal"] + power["switching"] + power["leakage"]
    if abs(cells_total - sta_total) > 0.001 * sta_total:
        sys.exit(f"power_breakdown: instances add to {milliwatts(cells_total)} mW, report_power gives {milliwatts(sta_total)} mW")

    split = sum(row["logic"] for unit, row in table.items() if unit != PHYSICAL)
    mixed = sum(instances[name]["internal"] + instances[name]["switching"] + instances[name]["leakage"]
                for name, share in shares.items() if len(share) > 1)
    shares_info = (f"logic shared between units: {milliwatts(mixed)} mW of {milliwatts(split)} mW; "
                   f"clock network cells {len(clock)}, of them in the rate mux "
                   f"{sum(1 for name in clock if name in anchored)}")
    tree_units = collections.Counter()
    for name in clock:
        if name in anchored:
            continue
        cell = instances[name]
        for unit, part in tree_shares[name].items():
            tree_units[unit] += (cell["internal"] + cell["switching"] + cell["leakage"]) * part

    text, total, kinds = render(table, power, stated_total, args.reference, args.tolerance, annotated, unannotated,
                                sta_total, shares_info, tree_units, len(instances))

    units = json.loads((args.out / "probe_units.json").read_text())
    records = read_cycles(args.out, sorted(units))
    result = activity(records, sorted(units))
    events = flywheel_events(records)
    text += "\n\n" + render_activity(result, sorted(units), units, events)
    seconds["total"] = time.monotonic() - started
    text += "\n\nrun time: " + ", ".join(f"{step} {value:.0f} s" for step, value in seconds.items())
    print(text)
    (args.out / "breakdown.txt").write_text(text + "\n")
    (args.out / "breakdown.json").write_text(json.dumps({
        "total_mw": total * 1000.0, "stated_macro_mw": stated_total * 1000.0,
        "internal_mw": power["internal"] * 1000.0, "switching_mw": power["switching"] * 1000.0,
        "leakage_mw": power["leakage"] * 1000.0,
        "kinds_mw": {kind: value * 1000.0 for kind, value in kinds.items()},
        "units_mw": {unit: {kind: value * 1000.0 for kind, value in row.items()} for unit, row in table.items()},
        "clock_tree_by_unit_mw": {unit: value * 1000.0 for unit, value in tree_units.items()},
        "activity": result, "flywheel_events": events, "seconds": seconds}, indent=1) + "\n")

    if args.reference is not None and abs(total * 1000.0 - args.reference) > args.tolerance / 100.0 * args.reference:
        print(f"power_breakdown: {milliwatts(total)} mW is outside {args.tolerance}% of {args.reference} mW")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
