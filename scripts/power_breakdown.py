#!/usr/bin/env python3
# Sign-off power by unit and kind

import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from record_section import replace_section

KINDS = [
    ("macro_clock", "Macro clock pins"),
    ("macro_pins", "Other macro pins"),
    ("macro_fixed", "Macro fixed"),
    ("clock_tree", "Clock tree"),
    ("registers", "Registers"),
    ("logic", "Combinational"),
    ("leakage", "Leakage"),
]
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# Pins of the standard cells, since the run keeps no Liberty of them
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
INPUT_PINS = {"A", "A1", "A2", "A3", "A4", "B", "B1", "B2", "B3", "C", "C1", "C2", "CI", "D", "E",
              "CLK", "ENA", "SE", "SI", "RESETN", "SETN"}
PHYSICAL_CELLS = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
CLOCK_GATE_CELLS = re.compile(r"^ICG")

# Cells that the flow names by their role rather than by the RTL hierarchy
NAMED_GROUPS = [("portbuf_", "port buffers"), ("spare_", "spares")]
GROUP_ORDER = ["clock tree", "port buffers", "spares", "fill and taps", "unassigned"]

# The bank request registers of release 1.2's scheduler, and how many bits of each belong to one bank
BANK_REQUEST = re.compile(r"^u_sched\.bank_(addr|we|wdata)\[(\d+)\]")
BANK_REQUEST_BITS = {"addr": 8, "we": 1, "wdata": 64}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def progress(message):
    print(f"power-breakdown: {message}", flush=True)


def need(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path


# Run's files

def read_instances(path):
    rows = {}
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            fail(f"{path}:1: header is {header}, not {INSTANCE_HEADER}")
        number = 1
        for number, line in enumerate(stream, 2):
            if not line.endswith("\n"):
                fail(f"{path}:{number}: the file ends inside a line")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line, {len(fields)} fields: {line.strip()[:80]}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed number in: {line.strip()[:80]}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: a figure is not finite: {line.strip()[:80]}")
            if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path} holds no instance")
    progress(f"{path.name}: {len(rows):,} instances")
    return rows


def read_activity(path):
    """Toggle rate (transitions a second) and duty of every pin and port that the power run annotated."""
    activity = {}
    trailer = False
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if trailer or not line.strip() or line.startswith("#"):
                continue
            match = ACTIVITY_LINE.match(line)
            if match:
                try:
                    activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: unparsed activity: {line[:80]}")
            elif line.startswith("foreach ") and activity:
                # The loop that applies the table ends the file
                trailer = True
            else:
                fail(f"{path}:{number}: unparsed line: {line[:80]}")
    if not activity:
        fail(f"{path} holds no activity")
    if not trailer:
        fail(f"{path} does not end with the loop that applies the activity, so it may be cut off")
    progress(f"{path.name}: {len(activity):,} pins and ports")
    return activity


def read_power_log(path):
    text = need(path).read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if errors:
        fail(f"{path}: {errors[0]}")
    if "SCRIPT FINISHED" not in text.splitlines():
        fail(f"{path}: the power run did not finish")
    pins = re.search(r"^PINS (\d+)$", text, re.M)
    if not pins:
        fail(f"{path}: no PINS line")
    return int(pins.group(1))


def read_report(path):
    try:
        report = json.loads(need(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {})
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    return report


def read_clock_ports(path):
    ports = re.findall(r"^\s*create_clock\b.*\[get_ports \{?([^\s{}\]]+)\}?\]", need(path).read_text(), re.M)
    if not ports:
        fail(f"{path} creates no clock on a port")
    return ports


def read_macro_mw(path, seen=()):
    """The fixed power that sign-off adds for each macro, following the limits' includes."""
    if str(path) in seen:
        fail(f"{path} includes itself")
    try:
        limits = tomllib.loads(need(path).read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    fixed = {}
    if "include" in limits:
        fixed.update(read_macro_mw(Path(limits["include"]), seen + (str(path),)))
    fixed.update(limits.get("power", {}).get("macro_mw", {}))
    return fixed


# Liberty of the macros

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = []
    for match in re.finditer(r'(\s+)|("(?:[^"\\]|\\.)*")|([{}();,:])|([^\s{}();,:"]+)|(.)', text):
        if match.group(5):
            fail(f"Liberty: unparsed character {match.group(5)!r}")
        if not match.group(1):
            tokens.append(match.group(0))
    return tokens


def liberty_group(tokens, position):
    """Statements up to the closing brace: attributes into a dict, groups into a list."""
    attributes = {}
    groups = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        if position + 1 >= len(tokens):
            fail(f"Liberty: statement {name} is cut off")
        if tokens[position + 1] == ":":
            attributes[name] = tokens[position + 2].strip('"')
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif tokens[position + 1] == "(":
            end = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                body, position = liberty_group(tokens, position + 1)
                if position >= len(tokens):
                    fail(f"Liberty: group {name} is not closed")
                position += 1
                groups.append((name, arguments, body))
            else:
                attributes.setdefault(name, arguments)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            fail(f"Liberty: unparsed statement at {name} {tokens[position + 1]}")
    return {"attributes": attributes, "groups": groups}, position


def liberty_energy(group, where):
    """The flat rise and fall energy of a pin, the same in every internal_power group."""
    energies = set()
    for name, _, body in group["groups"]:
        if name != "internal_power":
            continue
        pair = []
        for edge in ("rise_power", "fall_power"):
            tables = [table for table in body["groups"] if table[0] == edge]
            if len(tables) != 1 or "values" not in tables[0][2]["attributes"]:
                fail(f"Liberty: {where} has no single {edge} table")
            values = {float(value) for text in tables[0][2]["attributes"]["values"] for value in text.split(",")}
            if len(values) != 1:
                fail(f"Liberty: the {edge} energy of {where} depends on the slew, which the run does not keep")
            pair.append(values.pop())
        energies.add(tuple(pair))
    if len(energies) > 1:
        fail(f"Liberty: the energy of {where} depends on a condition")
    return energies.pop() if energies else None


def unit_scale(text, units, where):
    match = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        fail(f"Liberty: unit {text!r} of {where} is not understood")
    return float(match.group(1)) * units[match.group(2).lower()]


def read_macro_liberty(path):
    library, _ = liberty_group(liberty_tokens(need(path).read_text()), 0)
    if len(library["groups"]) != 1 or library["groups"][0][0] != "library":
        fail(f"{path}: not one library group")
    body = library["groups"][0][2]
    attributes = body["attributes"]
    for name in ("voltage_unit", "capacitive_load_unit", "leakage_power_unit"):
        if name not in attributes:
            fail(f"{path}: no {name}")
    volt = unit_scale(attributes["voltage_unit"], {"v": 1.0, "mv": 1e-3}, "voltage")
    load = attributes["capacitive_load_unit"]
    farad = float(load[0]) * {"pf": 1e-12, "ff": 1e-15}.get(load[1].lower(), math.nan)
    if math.isnan(farad):
        fail(f"{path}: capacitive_load_unit {load} is not understood")
    # Internal energy is in the load unit times the voltage unit squared
    joule = farad * volt * volt
    watt = unit_scale(attributes["leakage_power_unit"], {"w": 1.0, "mw": 1e-3, "uw": 1e-6, "nw": 1e-9, "pw": 1e-12},
                      "leakage")
    widths = {}
    for name, arguments, group in body["groups"]:
        if name == "type":
            widths[arguments[0]] = int(group["attributes"].get("bit_width", 0))
    cells = {}
    for name, arguments, group in body["groups"]:
        if name != "cell":
            continue
        pins = {}
        for kind, pin_arguments, pin in group["groups"]:
            if kind not in ("pin", "bus"):
                continue
            where = f"{arguments[0]}/{pin_arguments[0]}"
            energy = liberty_energy(pin, where)
            width = widths.get(pin["attributes"].get("bus_type"), 0) if kind == "bus" else None
            if kind == "bus" and not width:
                fail(f"{path}: bus {where} has no width")
            pins[pin_arguments[0]] = {
                "direction": pin["attributes"].get("direction", ""),
                "clock": pin["attributes"].get("clock", "false") == "true",
                "width": width,
                "energy": None if energy is None else (energy[0] * joule, energy[1] * joule),
            }
        clocks = [pin for pin, data in pins.items() if data["clock"]]
        if len(clocks) != 1 or pins[clocks[0]]["energy"] is None:
            fail(f"{path}: cell {arguments[0]} has no single clock pin with an internal energy")
        cells[arguments[0]] = {"pins": pins, "clock": clocks[0],
                               "leakage": float(group["attributes"].get("cell_leakage_power", 0)) * watt}
    if not cells:
        fail(f"{path} holds no cell")
    return cells


# Routed netlist

NETLIST_TOKEN = re.compile(r"(\s+|//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
                           r"|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{}.,;:])|(.)", re.S)


def read_netlist(path):
    tokens = []
    for match in NETLIST_TOKEN.finditer(need(path).read_text()):
        if match.group(6):
            fail(f"{path}: unparsed character {match.group(6)!r}")
        if match.group(1) is None:
            token = match.group(0)
            tokens.append(token[1:] if token.startswith("\\") else token)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: the netlist is cut off")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        position += 1
        return token

    vectors = {}
    ports = {}
    instances = {}

    def bits(name):
        if name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{k}]" for k in range(high, low + step, step)]
        return [name]

    def expression():
        if tokens[position] == "{":
            take("{")
            nets = expression()
            while tokens[position] == ",":
                take(",")
                nets += expression()
            take("}")
            return nets
        if tokens[position] == ")":
            return []
        token = take()
        if token[0].isdigit():
            return [None]
        if tokens[position] == "[":
            take("[")
            index = take()
            take("]")
            return [f"{token}[{index}]"]
        return bits(token)

    take("module")
    take()
    take("(")
    while tokens[position] != ")":
        take()
    take(")")
    take(";")
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            span = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                span = (high, low)
            while True:
                name = take()
                if span:
                    vectors[name] = span
                if token != "wire":
                    ports[name] = token
                if take() == ";":
                    break
        elif token == "assign":
            fail(f"{path}: assign statements are not read")
        else:
            cell = token
            name = take()
            take("(")
            pins = {}
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression()
                take(")")
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            if name in instances:
                fail(f"{path}: instance {name} appears twice")
            instances[name] = (cell, pins)
    if position != len(tokens):
        fail(f"{path}: more than one module; a flat netlist is expected")
    port_bits = {bit: direction for name, direction in ports.items() for bit in bits(name)}
    return instances, port_bits


def connectivity(instances, port_bits, macros):
    """Each net's driver and sinks, from the pin directions of the cells."""
    drivers = {}
    sinks = defaultdict(list)
    for port, direction in port_bits.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            sinks[port].append(("port", port))
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if cell in macros:
                if pin not in macros[cell]["pins"]:
                    fail(f"netlist: {name} has pin {pin}, which the Liberty of {cell} lacks")
                output = macros[cell]["pins"][pin]["direction"] == "output"
            elif pin in OUTPUT_PINS:
                output = True
            elif pin in INPUT_PINS:
                output = False
            else:
                fail(f"netlist: pin {pin} of {cell} ({name}) is not a known standard-cell pin")
            for net in nets:
                if net is None:
                    continue
                if output:
                    if net in drivers:
                        fail(f"netlist: net {net} has two drivers, {drivers[net][0]} and {name}")
                    drivers[net] = (name, pin)
                else:
                    sinks[net].append((name, pin))
    return drivers, sinks


def trace_clocks(instances, sinks, clock_ports, macros):
    """Cells of the clock network, each with its root port and the nearest clock gate above it."""
    network = {}
    sink_pins = []
    queue = [(port, port, None) for port in clock_ports]
    seen = set()
    while queue:
        net, root, gate = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in sinks.get(net, []):
            if name == "port":
                continue
            cell, pins = instances[name]
            if cell in macros:
                if pin != macros[cell]["clock"]:
                    fail(f"clock net {net} reaches {name}/{pin}, which is not a clock pin")
                sink_pins.append((name, root, net))
                continue
            if pin == "CLK" and not CLOCK_GATE_CELLS.match(cell):
                sink_pins.append((name, root, net))
                continue
            if pin == "CLK":
                # A spare gate has no load on its output
                loaded = any(sinks.get(out) for out in pins.get("GCLK", []) if out)
                network[name] = (root, gate, "gate" if loaded else "unloaded gate")
                queue += [(out, root, name) for out in pins.get("GCLK", []) if out]
            elif "CLK" not in pins:
                network[name] = (root, gate, "buffer")
                queue += [(out, root, gate) for output in OUTPUT_PINS & set(pins) for out in pins[output] if out]
            else:
                fail(f"clock net {net} reaches {name}/{pin}, a data pin of a register or clock gate")
    if not sink_pins:
        fail("no register or macro clock pin found below the clock ports")
    return network, sink_pins


def assign_by_trace(instances, drivers, sinks, fixed_units):
    """Unit of each cell that the RTL hierarchy does not name: the unit that most of its loads belong to,
    through other such cells, or else the unit that most of its drivers belong to."""
    loose = [name for name, unit in fixed_units.items() if unit is None]
    is_loose = set(loose)
    loads = {}
    inputs = {}
    for name in loose:
        cell, pins = instances[name]
        loads[name] = [sink for pin in OUTPUT_PINS & set(pins) for net in pins[pin] if net
                       for sink, _ in sinks.get(net, []) if sink != "port"]
        inputs[name] = [drivers[net][0] for pin in set(pins) - OUTPUT_PINS for net in pins[pin]
                        if net and net in drivers and drivers[net][0] != "port"]

    def unit_of(name, assigned):
        return assigned.get(name) if name in is_loose else fixed_units.get(name)

    def vote(names, assigned):
        # A flow group (port buffers, spares) decides only where no unit of the RTL does
        counts = Counter()
        for name in names:
            unit = unit_of(name, assigned)
            if unit and unit != "clock tree":
                counts[unit] += 1 if unit not in GROUP_ORDER else 1e-6
        return min(counts.items(), key=lambda item: (-item[1], item[0]))[0] if counts else None

    # Visit each cell after every loose cell that it drives
    pending = {name: sum(1 for load in loads[name] if load in is_loose) for name in loose}
    drivers_of = defaultdict(list)
    for name in loose:
        for load in loads[name]:
            if load in is_loose:
                drivers_of[load].append(name)
    order = [name for name in loose if pending[name] == 0]
    forward = {}
    for name in order:
        forward[name] = vote(loads[name], forward)
        for driver in drivers_of[name]:
            pending[driver] -= 1
            if pending[driver] == 0:
                order.append(driver)
    if len(order) != len(loose):
        stuck = sorted(name for name in loose if pending[name] > 0)
        fail(f"{len(stuck)} cells without a unit lie on combinational loops, such as {stuck[0]}")

    # Give the cells that drive no unit their drivers' unit, drivers first
    assigned = {name: unit for name, unit in forward.items() if unit}
    for name in reversed(order):
        if name not in assigned:
            unit = vote(inputs[name], assigned)
            if unit:
                assigned[name] = unit
    return {name: assigned.get(name, "unassigned") for name in loose}


# Tables

def table(rows, title):
    widths = [max(len(row[k]) for row in rows) for k in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "   " + "  ".join(cells).rstrip()

    body = [f".. table:: {title}", ""] + ["   " + rule, line(rows[0]), "   " + rule]
    body += [line(row) for row in rows[1:]] + ["   " + rule, ""]
    return "\n".join(body)


def mw(watts, digits=2):
    return f"{watts * 1e3:,.{digits}f}"


def unit_label(unit, members):
    indices = sorted(members)
    return f"{unit}[{indices[0]}..{indices[-1]}]" if len(indices) > 1 else f"{unit}[{indices[0]}]"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def data_rate(activity, inst, pins):
    """Toggle rate of a register's D pin, zero where D is not connected."""
    if not any(pins.get("D", [])):
        return 0.0
    if f"{inst}.D" not in activity:
        fail(f"the activity lacks {inst}.D")
    return activity[f"{inst}.D"][0]


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--limits", default="signoff/descan_resampler.limits.toml",
                        help="limits that set the fixed power of each macro")
    parser.add_argument("--access", default="", help="macro access counts of make bank-activity")
    parser.add_argument("--record", default="", help="run record whose generated section to replace")
    parser.add_argument("--out", default="", help="file for the tables (default build/power/NAME.rst)")
    args = parser.parse_args()
    run = Path(args.run)

    try:
        text = breakdown(run, args)
    except Failure as error:
        print(f"power-breakdown: FAIL: {error}")
        return 1
    print("power-breakdown: PASS")
    return 0 if text else 1


def breakdown(run, args):
    if not run.is_dir():
        fail(f"run folder {run} is missing")
    report = read_report(run / "report.json")
    figures = report["figures"]
    name = report.get("name", run.name)
    progress(f"run {name}, sign-off power {figures['power_mw']:.2f} mW")
    rows = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    pins_annotated = read_power_log(run / "power" / "power.log")
    clock_ports = read_clock_ports(run / "power" / "mode.sdc")
    libraries = sorted((run / "power").glob("macro*.lib"))
    if not libraries:
        fail(f"{run / 'power'} holds no macro Liberty (macro*.lib)")
    macros = {}
    for library in libraries:
        macros.update(read_macro_liberty(library))
    fixed_mw = read_macro_mw(Path(args.limits))
    instances, port_bits = read_netlist(run / "layout" / "final.v")
    progress(f"final.v: {len(instances):,} cells; Liberty of {', '.join(sorted(macros))}")

    # Match the netlist with the power table
    missing = [inst for inst in instances if inst not in rows]
    if missing:
        fail(f"{len(missing)} cells of the netlist are missing from instances.tsv, such as {missing[0]}")
    for inst, (cell, *_) in rows.items():
        if inst not in instances and not PHYSICAL_CELLS.match(cell):
            fail(f"instances.tsv has {inst} ({cell}), which the netlist lacks")
        if inst in instances and instances[inst][0] != cell:
            fail(f"{inst} is a {cell} in instances.tsv and a {instances[inst][0]} in the netlist")

    drivers, sinks = connectivity(instances, port_bits, macros)
    network, sink_pins = trace_clocks(instances, sinks, clock_ports, macros)
    progress(f"clock network: {len(network):,} cells from {', '.join(clock_ports)}, {len(sink_pins):,} clock pins")

    # Unit of each cell: its top-level instance, a flow group, or the trace
    units = {}
    for inst in rows:
        if inst not in instances:
            units[inst] = "fill and taps"
        elif "." in inst:
            units[inst] = inst.split(".")[0]
        elif any(inst.startswith(prefix) for prefix, _ in NAMED_GROUPS):
            units[inst] = next(group for prefix, group in NAMED_GROUPS if inst.startswith(prefix))
        elif inst in network:
            units[inst] = "clock tree"
        else:
            units[inst] = None
    traced = assign_by_trace(instances, drivers, sinks, {inst: units[inst] for inst in instances})
    units.update(traced)
    progress(f"{len(traced):,} cells placed in a unit by the trace, "
             f"{sum(1 for unit in traced.values() if unit == 'unassigned'):,} left unassigned")

    # Macro parts: clock pin and other pins from the activity and Liberty energy
    macro_rows = []
    for inst in sorted((inst for inst, row in rows.items() if row[0] in macros), key=natural):
        cell, internal, switching, leakage, total = rows[inst]
        if cell not in fixed_mw:
            fail(f"the limits give no fixed power (power.macro_mw) for {cell}")
        parts = {}
        buses = 0.0
        for pin, data in macros[cell]["pins"].items():
            if data["energy"] is None or data["direction"] != "input":
                continue
            names = [f"{inst}.{pin}"] if data["width"] is None else [f"{inst}.{pin}[{k}]" for k in range(data["width"])]
            connected = [bit for bit in names if bit in activity]
            if len(connected) != len(names) and pin in instances[inst][1]:
                fail(f"the activity lacks {sorted(set(names) - set(connected))[0]}")
            rise, fall = data["energy"]
            energy = sum(activity[bit][0] / 2 * (rise + fall) for bit in connected)
            # The power run counts the energy of single pins only, none of a bus's
            if data["width"] is None:
                parts[pin] = energy
            else:
                buses += energy
        clock = parts.pop(macros[cell]["clock"])
        others = sum(parts.values())
        if abs(clock + others - internal) > 1e-9 + 1e-3 * internal:
            fail(f"{inst}: pin activity times Liberty energy gives {mw(clock + others, 4)} mW internal power, "
                 f"instances.tsv {mw(internal, 4)} mW")
        summed = clock + others + switching + leakage
        if abs(summed - total) > 1e-9 + 1e-3 * total:
            fail(f"{inst}: its parts add up to {mw(summed, 4)} mW, instances.tsv gives {mw(total, 4)} mW")
        rate = activity[f"{inst}.{macros[cell]['clock']}"][0]
        macro_rows.append((inst, cell, rate, clock, others, switching, leakage, summed, total, fixed_mw[cell] * 1e-3,
                           buses))
    if not macro_rows:
        fail("no macro of the Liberty is in instances.tsv")
    progress(f"{len(macro_rows)} macros, their pins' parts match instances.tsv")

    # Kind and sign-off group of every cell
    cells_by_unit = Counter()
    power = defaultdict(lambda: defaultdict(float))
    by_trace = defaultdict(float)
    group_power = defaultdict(float)
    sums = defaultdict(float)
    macro_parts = {row[0]: row for row in macro_rows}
    for inst, (cell, internal, switching, leakage, total) in rows.items():
        unit = units[inst]
        cells_by_unit[unit] += 1
        sums["internal"] += internal
        sums["switching"] += switching
        sums["leakage"] += leakage
        if inst in macro_parts:
            _, _, _, clock, others, _, _, _, _, fixed, _ = macro_parts[inst]
            power[unit]["macro_clock"] += clock
            power[unit]["macro_pins"] += others + switching
            power[unit]["macro_fixed"] += fixed
            group_power["macro"] += total + fixed
        elif inst in network:
            power[unit]["clock_tree"] += internal + switching
            # Sign-off counts a cell as clock only where its output carries a clock
            group_power["combinational" if network[inst][2] == "unloaded gate" else "clock"] += total
        elif inst in instances and "CLK" in instances[inst][1] and not CLOCK_GATE_CELLS.match(cell):
            power[unit]["registers"] += internal + switching
            group_power["sequential"] += total
        else:
            power[unit]["logic"] += internal + switching
            group_power["combinational"] += total
        power[unit]["leakage"] += leakage
        if inst in traced:
            by_trace[unit] += total
    total_w = sum(sum(kinds.values()) for kinds in power.values())
    signoff_w = figures["power_mw"] * 1e-3
    progress(f"breakdown total {mw(total_w)} mW, sign-off {mw(signoff_w)} mW")
    if abs(total_w - signoff_w) > 0.005 * signoff_w:
        fail(f"the breakdown adds up to {mw(total_w)} mW, report.json gives power_mw {mw(signoff_w)} mW")
    if abs(group_power["macro"] - figures["macro_power_mw"] * 1e-3) > 0.005 * figures["macro_power_mw"] * 1e-3:
        fail(f"the macros add up to {mw(group_power['macro'])} mW, report.json gives macro_power_mw "
             f"{figures['macro_power_mw']:.2f} mW")

    out = [f"Sign-off run ``{name}`` (sign-off {report.get('version', '?')}, verdict {report.get('verdict', '?')}),"
           f" {pins_annotated:,} annotated pins, {len(rows):,} instances. Figures in mW.", ""]

    # By kind
    kind_totals = {kind: sum(power[unit][kind] for unit in power) for kind, _ in KINDS}
    rows_out = [["Kind", "Power", "Share %"]]
    for kind, label in KINDS:
        rows_out.append([label, mw(kind_totals[kind]), f"{100 * kind_totals[kind] / total_w:.1f}"])
    rows_out.append(["Total", mw(total_w), "100.0"])
    out.append(table(rows_out, "Power by kind"))

    # By unit and kind
    grouped = defaultdict(lambda: {"members": set(), "cells": 0, "trace": 0.0, "kinds": defaultdict(float)})
    for unit, kinds in power.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", unit)
        key = match.group(1) if match else unit
        entry = grouped[key]
        if match:
            entry["members"].add(int(match.group(2)))
        entry["cells"] += cells_by_unit[unit]
        entry["trace"] += by_trace[unit]
        for kind, value in kinds.items():
            entry["kinds"][kind] += value
    design = sorted((key for key in grouped if key not in GROUP_ORDER),
                    key=lambda key: -sum(grouped[key]["kinds"].values()))
    rows_out = [["Unit", "Cells"] + [label for _, label in KINDS] + ["Total", "Share %", "By trace"]]
    for key in design + [key for key in GROUP_ORDER if key in grouped]:
        entry = grouped[key]
        unit_total = sum(entry["kinds"].values())
        label = unit_label(key, entry["members"]) if entry["members"] else key
        rows_out.append([label, f"{entry['cells']:,}"] + [mw(entry["kinds"][kind]) for kind, _ in KINDS]
                        + [mw(unit_total), f"{100 * unit_total / total_w:.1f}", mw(entry["trace"])])
    rows_out.append(["Total", f"{len(rows):,}"] + [mw(kind_totals[kind]) for kind, _ in KINDS]
                    + [mw(total_w), "100.0", mw(sum(by_trace.values()))])
    out.append(table(rows_out, "Power by unit and kind"))

    # Per macro
    rows_out = [["Macro", "Clock GHz", "Clock pin", "Other pins", "Output nets", "Leakage", "Sum", "instances.tsv",
                 "Fixed", "Buses, uncounted"]]
    for inst, cell, rate, clock, others, switching, leakage, summed, total, fixed, buses in macro_rows:
        rows_out.append([inst.removesuffix(".u_macro"), f"{rate / 2e9:.3f}", mw(clock, 3), mw(others, 3),
                         mw(switching, 3), mw(leakage, 3), mw(summed, 3), mw(total, 3), mw(fixed, 3), mw(buses, 3)])
    rows_out.append(["All macros", ""] + [mw(sum(row[k] for row in macro_rows), 3) for k in range(3, 11)])
    out.append(table(rows_out, "Power of each macro"))
    out.append("The clock pin and the other pins are each pin's toggle rate in the activity times its Liberty "
               "energy. The power run counts the energy of the single pins (``ce_in``, ``we_in``) but none of the "
               "bus pins (``addr_in``, ``wd_in``), whose energy at the same rates is in the last column and in no "
               "total.\n")

    # Against the sign-off figures
    pairs = [("Internal", sums["internal"], "internal_power_mw"), ("Switching", sums["switching"], "switching_power_mw"),
             ("Leakage", sums["leakage"], "leakage_power_mw"), ("Clock", group_power["clock"], "clock_power_mw"),
             ("Sequential", group_power["sequential"], "sequential_power_mw"),
             ("Combinational", group_power["combinational"], "combinational_power_mw"),
             ("Macro", group_power["macro"], "macro_power_mw"), ("Total", total_w, "power_mw")]
    rows_out = [["Group", "This breakdown", "report.json", "Difference"]]
    for label, value, figure in pairs:
        rows_out.append([f"{label} ({figure})", mw(value), f"{figures[figure]:,.2f}",
                         f"{value * 1e3 - figures[figure]:+,.2f}"])
    out.append(table(rows_out, "Breakdown against the sign-off figures"))

    # Clock tree by part
    parts = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    leaf_nets = {net for _, _, net in sink_pins}
    below = defaultdict(lambda: [0, 0.0])
    for inst, (root, gate, role) in network.items():
        cell, pins = instances[inst]
        outputs = {net for pin in OUTPUT_PINS & set(pins) for net in pins[pin] if net}
        if role == "unloaded gate":
            part = "Spare clock gates"
        elif role == "gate":
            part = "Clock gates"
        elif gate:
            part = "Buffers below a gate"
            below[gate][0] += 1
            below[gate][1] += rows[inst][4]
        elif outputs & leaf_nets:
            part = "Leaf buffers"
        else:
            part = "Root and upper buffers"
        entry = parts[part]
        entry[0] += 1
        for k in range(3):
            entry[k + 1] += rows[inst][k + 1]
    rows_out = [["Part", "Cells", "Internal", "Switching", "Leakage", "Total"]]
    for part in ("Root and upper buffers", "Leaf buffers", "Clock gates", "Buffers below a gate", "Spare clock gates"):
        if part in parts:
            cells, internal, switching, leakage = parts[part]
            rows_out.append([part, f"{cells:,}", mw(internal), mw(switching), mw(leakage),
                             mw(internal + switching + leakage)])
    out.append(table(rows_out, "Clock network"))
    gates = [inst for inst, (_, _, role) in network.items() if role == "gate"]
    gate_mean = sum(rows[inst][4] for inst in gates) / len(gates) if gates else 0.0
    out.append(f"Mean power of a clock gate that drives a load: {gate_mean * 1e6:.2f} uW ({len(gates)} gates).\n")

    # Gated branches of the clock tree, by the unit of their gate
    branches = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for gate in gates:
        root = network[gate][0]
        rate = activity.get(f"{gate}.GCLK", (None,))[0]
        if rate is None:
            fail(f"the activity lacks {gate}.GCLK")
        match = re.fullmatch(r"(\w+)\[\d+\]", units[gate])
        entry = branches[match.group(1) if match else units[gate]]
        entry[0] += 1
        entry[1] += below[gate][0]
        entry[2] += rows[gate][4]
        entry[3] += below[gate][1]
        entry[4] += rate / activity[root][0]
    rows_out = [["Unit of the gate", "Gates", "Buffers below", "Gates' power", "Buffers' power", "Edges a cycle"]]
    for key in sorted(branches, key=lambda key: -branches[key][3] - branches[key][2]):
        count, buffers, gate_power, buffer_power, edges = branches[key]
        members = grouped.get(key, {}).get("members")
        rows_out.append([unit_label(key, members) if members else key, f"{count:,}", f"{buffers:,}", mw(gate_power),
                         mw(buffer_power), f"{edges / count:.2f}"])
    out.append(table(rows_out, "Gated branches of the clock tree"))

    # Registers by unit: clock edges and data toggles a cycle
    root_rate = {port: activity.get(port, (0.0, 0.0))[0] for port in clock_ports}
    if not all(root_rate.values()):
        fail(f"the activity lacks a clock port of {', '.join(clock_ports)}")
    registers = defaultdict(lambda: [0, 0.0, 0.0, 0, 0, 0.0])
    for inst, root, net in sink_pins:
        cell, pins = instances[inst]
        if cell in macros:
            continue
        clock_rate = activity.get(f"{inst}.CLK", (None,))[0]
        if clock_rate is None:
            fail(f"the activity lacks {inst}.CLK")
        edges = clock_rate / root_rate[root]
        data = 2 * data_rate(activity, inst, pins) / root_rate[root]
        match = re.fullmatch(r"(\w+)\[\d+\]", units[inst])
        entry = registers[match.group(1) if match else units[inst]]
        entry[0] += 1
        entry[1] += rows[inst][1] + rows[inst][2]
        entry[2] += edges
        if edges > 0.999:
            entry[3] += 1
            if data < 0.05:
                entry[4] += 1
                entry[5] += rows[inst][1] + rows[inst][2]
    rows_out = [["Unit", "Registers", "Power", "Edges a cycle", "Ungated", "Ungated, D under 0.05", "Their power"]]
    for key in sorted(registers, key=lambda key: -registers[key][1]):
        count, value, edges, ungated, idle, idle_power = registers[key]
        members = grouped.get(key, {}).get("members")
        label = unit_label(key, members) if members else key
        rows_out.append([label, f"{count:,}", mw(value), f"{edges / count:.2f}", f"{ungated:,}", f"{idle:,}",
                         mw(idle_power)])
    out.append(table(rows_out, "Registers by unit, internal and switching power, clock edges and D toggles a cycle"))

    # Register groups of the RTL with the most power
    named = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for inst, root, net in sink_pins:
        if instances[inst][0] in macros or "." not in inst:
            continue
        key = re.sub(r"\[\d+\]", "[]", inst.split("$")[0])
        entry = named[key]
        entry[0] += 1
        entry[1] += rows[inst][1] + rows[inst][2]
        entry[2] += activity[f"{inst}.CLK"][0] / root_rate[root]
        entry[3] += data_rate(activity, inst, instances[inst][1]) / root_rate[root]
    rows_out = [["Register group", "Registers", "Power", "Edges a cycle", "D toggles a cycle"]]
    for key in sorted(named, key=lambda key: -named[key][1])[:15]:
        count, value, edges, data = named[key]
        rows_out.append([key, f"{count:,}", mw(value), f"{edges / count:.2f}", f"{2 * data / count:.3f}"])
    out.append(table(rows_out, "The 15 register groups with the most power"))

    # Leakage by threshold voltage, and SLVT cells as their LVT twins
    by_vt = defaultdict(lambda: [0, 0.0])
    twin = defaultdict(list)
    for inst, (cell, _, _, leakage, _) in rows.items():
        vt = vt_of(cell)
        if vt and not PHYSICAL_CELLS.match(cell):
            by_vt[vt][0] += 1
            by_vt[vt][1] += leakage
            twin[(re.sub(r"_ASAP7_75t_\w+$", "", cell), vt)].append(leakage)
    mean = {key: sum(values) / len(values) for key, values in twin.items()}
    as_lvt = 0.0
    without_twin = 0
    for (base, vt), values in twin.items():
        if vt != "SLVT":
            continue
        if (base, "LVT") in mean:
            as_lvt += mean[(base, "LVT")] * len(values)
        else:
            as_lvt += sum(values)
            without_twin += len(values)
    rows_out = [["Threshold", "Cells", "Leakage"]]
    for vt in ("SLVT", "LVT", "RVT"):
        if vt in by_vt:
            rows_out.append([vt, f"{by_vt[vt][0]:,}", mw(by_vt[vt][1], 3)])
    rows_out.append(["SLVT cells as LVT", f"{by_vt['SLVT'][0]:,}", mw(as_lvt, 3)])
    out.append(table(rows_out, "Standard-cell leakage by threshold voltage"))
    out.append(f"The SLVT cells as LVT take each cell's LVT twin's mean leakage in this layout; {without_twin:,} "
               "SLVT cells have no LVT twin here and keep their own.\n")

    # Expected savings of gating, from the macro access counts
    if args.access:
        macro_root = {inst: root for inst, root, _ in sink_pins}
        if all(row[2] < 0.99 * root_rate[macro_root[row[0]]] for row in macro_rows):
            out.append("Every macro clock pin toggles in fewer cycles than its clock, so the macros are gated "
                       "already and no saving of gating them is estimated.\n")
        else:
            out.append(savings(Path(args.access), macro_rows, rows, power))

    text = "\n".join(out)
    target = Path(args.out) if args.out else Path("build/power") / f"{name}.rst"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(text)
    progress(f"tables in {target}")
    if args.record:
        try:
            replace_section(args.record, "power-breakdown", f"run {name}", text)
        except ValueError as error:
            fail(str(error))
        progress(f"tables written into {args.record}")
    return text


def savings(path, macro_rows, rows, power):
    """Saving of a clock gate per macro, and of holding the bank request registers, in the run's own activity."""
    lines = need(path).read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    for column in ("macro", "run_cycles", "run_accesses", "run_writes"):
        if column not in header:
            fail(f"{path} has no column {column}")
    access = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: unparsed line")
        record = dict(zip(header, fields))
        try:
            cycles = int(record["run_cycles"])
            access[record["macro"]] = (int(record["run_accesses"]) / cycles, int(record["run_writes"]) / cycles)
        except (ValueError, ZeroDivisionError):
            fail(f"{path}:{number}: unparsed counts")
    out = []

    # One clock gate per macro, enabled on access
    table_rows = [["Macro", "Clock pin", "Access %", "Idle %", "Saving"]]
    saved = 0.0
    clock_sum = 0.0
    for inst, _, _, clock, *_ in macro_rows:
        if inst not in access:
            fail(f"{path} has no counts for {inst}")
        share = access[inst][0]
        saved += clock * (1 - share)
        clock_sum += clock
        table_rows.append([inst.removesuffix(".u_macro"), mw(clock, 3), f"{100 * share:.1f}", f"{100 * (1 - share):.1f}",
                           mw(clock * (1 - share), 3)])
    table_rows.append(["All macros", mw(clock_sum, 3), "", "", mw(saved, 3)])
    out.append(table(table_rows, "Expected saving of a clock gate per macro, enabled on access"))

    # Bank request registers loaded only on access, write data only on a write
    banks = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for inst, (cell, internal, switching, leakage, total) in rows.items():
        match = BANK_REQUEST.match(inst)
        if not match:
            continue
        bank = int(match.group(2)) // BANK_REQUEST_BITS[match.group(1)]
        entry = banks[bank]
        entry[0] += 1
        entry[1 if match.group(1) == "wdata" else 2] += internal + switching
    if not banks:
        out.append("The run has no bank request registers of release 1.2's scheduler, so the saving of holding "
                   "them is not estimated.\n")
        return "\n".join(out)
    table_rows = [["Bank", "Registers", "Write data", "Address, enable", "Request nets", "Macro pins", "Access %",
                   "Write %", "Saving"]]
    saved_total = 0.0
    sums = [0, 0.0, 0.0, 0.0, 0.0]
    for bank in sorted(banks):
        inst = f"g_bank[{bank}].u_bank.u_macro"
        if inst not in access:
            fail(f"{path} has no counts for {inst}")
        share, write_share = access[inst]
        count, data_power, request_power, _, _ = banks[bank]
        nets = power[f"g_bank[{bank}]"]["logic"]
        pins = next(row[4] + row[5] for row in macro_rows if row[0] == inst)
        saved = data_power * (1 - write_share) + (request_power + nets + pins) * (1 - share)
        saved_total += saved
        for k, value in enumerate((count, data_power, request_power, nets, pins)):
            sums[k] += value
        table_rows.append([f"g_bank[{bank}]", f"{count}", mw(data_power, 3), mw(request_power, 3), mw(nets, 3),
                           mw(pins, 3), f"{100 * share:.1f}", f"{100 * write_share:.1f}", mw(saved, 3)])
    table_rows.append(["All banks", f"{sums[0]:,}"] + [mw(value, 3) for value in sums[1:]] + ["", "", mw(saved_total, 3)])
    out.append(table(table_rows, "Expected saving of holding the bank requests of idle banks"))
    out.append("The request nets are the buffers between the request registers and the macro pins, which the "
               "trace puts in the bank. Each part is scaled by the share of cycles in which it would no longer "
               "be clocked or toggle.\n")
    return "\n".join(out)


if __name__ == "__main__":
    sys.exit(main())
