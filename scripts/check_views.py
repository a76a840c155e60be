#!/usr/bin/env python3
"""Check the hand-off views of one revision against the layout and the routed timing.

  check_views.py --rev a|b|l4 --build BUILD --handoff FOLDER --sdc-dir CONSTRAINTS [options]

LEF abstract
  Every top-level port of the routed netlist has a pin, with the netlist's direction, on the
  side, layer and stretch of edge that the pin plan (scripts/pin_plan.tsv) gives its group, a
  bus's bits in order where the plan says so, and the same shapes as the pin in the routed DEF.
Liberty models (func mode at SS, TT, FF, and shift mode at SS, TT, FF)
  Each model's library is named after its mode and corner, and its ports (names, directions,
  bus widths and ranges) are the routed netlist's. Its clock-to-output at each output, early
  and late, rise and fall, is the arrival that OpenSTA (openroad) computes on the routed DEF
  with that corner's libraries, the hand-off SPEF and the model's mode constraints less their
  driving cells, within TOLERANCE. Its setup and hold at each input are held to the same
  timing where both have an arc.

The clock port has no driver in the models' constraints, so both sides are read at a clock
slew of 0 and an input slew of 0; the outputs carry the SDC's set_load, to which the model's
tables add the output pin's own capacitance (the block's port wire), as a timer at the top does.

A model is named by its corner in func mode (ss) and by shift_ and its corner in shift mode
(shift_ss). Options let the self-test point the check at a faulty copy of one view: --lef,
--lib MODEL=FILE, --modes, --corners, --no-timing. Every failure prints a line starting
"check-views: FAIL".
"""
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
DESIGN = "descan_resampler"
SCAN_ENABLE = "scan_en"

# Tolerance of the timing comparison. A model value on the optimistic side of the routed timing
# (a later clock-to-output read early, an earlier one read late, a setup or hold requirement read
# smaller) may be off by the larger of 5 ps and 2%: the models' tables are read between their
# load points, and the model's own delay calculation of an arc differs a little from the full
# timer's on the routed wires. On the pessimistic side, which costs the top margin but never a
# failure, the larger of 25 ps and 5% is allowed. A wrong arc of a single buffer (20 ps or more in
# ASAP7) on the optimistic side stands out of both.
TOL_PS = 5.0
TOL_REL = 0.02
PESSIMISTIC_PS = 25.0
PESSIMISTIC_REL = 0.05

failures = []


def fail(message):
    failures.append(message)
    print(f"check-views: FAIL {message}")


def note(message):
    print(f"check-views: {message}")


# ---------------------------------------------------------------------------------------------
# Inputs

def config_value(name):
    """A plain 'set NAME VALUE' of flow/config.tcl."""
    with open(os.path.join(ROOT, "flow", "config.tcl")) as file:
        for line in file:
            match = re.match(rf"\s*set\s+{name}\s+(\S+)\s*$", line)
            if match:
                return match.group(1)
    sys.exit(f"check-views: flow/config.tcl sets no {name}")


def read_plan(rev):
    """[(group, patterns, side, (low, high) in um, order)] of the revision."""
    plan = []
    with open(os.path.join(HERE, "pin_plan.tsv")) as file:
        for line in file:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            group, ports, revs, side, span, order = [field.strip() for field in line.split("|")]
            if rev in revs.split():
                plan.append((group, ports.split(), side, tuple(float(x) for x in span.split()), order))
    if not plan:
        sys.exit(f"check-views: the pin plan has no entry for revision {rev}")
    return plan


def netlist_ports(path):
    """{port: (direction, msb, lsb)} of the netlist's top module; msb is None for a scalar."""
    ports = {}
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith(f"module {DESIGN} "):
                inside = True
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", line)
                if match:
                    way, msb, lsb, name = match.groups()
                    ports[name] = (way, None if msb is None else int(msb), None if lsb is None else int(lsb))
                elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\S+\s*\(", line):
                    if ports:
                        break
    if not ports:
        sys.exit(f"check-views: no ports of {DESIGN} in {path}")
    return ports


def port_bits(ports):
    """{bit name: direction} of every port bit."""
    bits = {}
    for name, (way, msb, lsb) in ports.items():
        if msb is None:
            bits[name] = way
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = way
    return bits


def read_lef(path):
    """(width, height, {pin: (direction, use, [(layer, x0, y0, x1, y1)])}) of the macro."""
    pins = {}
    size = None
    with open(path) as file:
        text = re.sub(r"#.*", "", file.read())
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if match:
        size = (float(match.group(1)), float(match.group(2)))
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name = name.replace("\\", "")
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body):
            if token.group(1):
                layer = token.group(1)
            else:
                x0, y0, x1, y1 = (float(token.group(i)) for i in range(2, 6))
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", shapes)
    if size is None:
        sys.exit(f"check-views: {path} gives the macro no SIZE")
    return size[0], size[1], pins


ORIENT = {  # (x, y) -> position of a pin shape in the given orientation
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    """(microns per unit, {pin: [(layer, x0, y0, x1, y1)]}) from the PINS section of a DEF, in microns."""
    unit = None
    pins = {}
    text = []
    with open(path) as file:
        for line in file:
            if unit is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    unit = 1.0 / int(match.group(1))
            if line.startswith("PINS "):
                text = []
                for inner in file:
                    if inner.startswith("END PINS"):
                        break
                    text.append(inner)
                break
    for entry in " ".join(text).split(" ;"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        shapes = []
        # A port is its layers' rectangles then its placement
        for port in re.split(r"\+\s*PORT\b", entry)[1:] if "+ PORT" in entry else [entry]:
            rects = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?\s+"
                               r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                continue
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in rects:
                x0, y0, x1, y1 = map(int, corners)
                a = ORIENT[orient](x0, y0)
                b = ORIENT[orient](x1, y1)
                shapes.append((layer, (px + min(a[0], b[0])) * unit, (py + min(a[1], b[1])) * unit,
                               (px + max(a[0], b[0])) * unit, (py + max(a[1], b[1])) * unit))
        pins[name] = shapes
    if unit is None or not pins:
        sys.exit(f"check-views: no PINS in {path}")
    return unit, pins


# ---------------------------------------------------------------------------------------------
# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text):
        yield match.group(0)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def name(self):
        return self.args[0].strip('"') if self.args else ""

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    """The library group of a Liberty file."""
    with open(path) as file:
        tokens = list(liberty_tokens(file.read()))
    position = 0

    def parse_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "}":
                return group
            if token == ";":
                continue
            following = tokens[position] if position < len(tokens) else ""
            if following == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                group.attrs[token] = " ".join(value).strip('"')
            elif following == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position])
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(token, values))
                else:
                    group.attrs.setdefault(token, values)
            else:
                raise ValueError(f"{path}: unexpected {token!r} {following!r}")
        return group

    while tokens[position] != "library":
        position += 1
    position += 2
    name = []
    while tokens[position] != ")":
        name.append(tokens[position])
        position += 1
    position += 2
    return parse_group("library", name)


def numbers(values):
    return [[float(x) for x in re.split(r"[,\s]+", value.strip('"').strip()) if x] for value in values]


def table_value(library, table, at1, at2):
    """The table's value at (index_1, index_2), read between and beyond its points as OpenSTA reads."""
    template = next((group for group in library.all("lu_table_template") if group.name() == table.name()), None)
    index1 = numbers(table.attrs.get("index_1") or template.attrs["index_1"])[0]
    index2 = (table.attrs.get("index_2") or template.attrs.get("index_2"))
    values = numbers(table.attrs["values"])
    variable1 = template.attrs.get("variable_1", "") if template else ""

    def between(axis, at):
        if len(axis) == 1:
            return 0, 0, 0.0
        for i in range(len(axis) - 1):
            if at <= axis[i + 1] or i == len(axis) - 2:
                return i, i + 1, (at - axis[i]) / (axis[i + 1] - axis[i])

    if index2 is None:
        # One axis: a load table or a slew table
        at = at2 if "capacitance" in variable1 else at1
        row = values[0]
        i, j, t = between(index1, at)
        return row[i] + t * (row[j] - row[i])
    index2 = numbers(index2)[0]
    i, j, t = between(index1, at1)
    k, m, u = between(index2, at2)
    low = values[i][k] + u * (values[i][m] - values[i][k])
    high = values[j][k] + u * (values[j][m] - values[j][k])
    return low + t * (high - low)


def liberty_ports(library):
    """(cell, {port: (direction, msb, lsb)}, {bit pin: group}) of the library's one cell."""
    cells = library.all("cell")
    if len(cells) != 1:
        sys.exit(f"check-views: expected one cell in the library, found {len(cells)}")
    cell = cells[0]
    types = {group.name(): group for group in library.all("type")}
    ports = {}
    pins = {}
    for pin in cell.all("pin"):
        ports[pin.name()] = (pin.attrs.get("direction"), None, None)
        pins[pin.name()] = pin
    for bus in cell.all("bus"):
        kind = types.get(bus.attrs.get("bus_type"))
        if kind is None:
            fail(f"bus {bus.name()} has no type {bus.attrs.get('bus_type')}")
            continue
        width = int(kind.attrs.get("bit_width", 0))
        msb, lsb = int(kind.attrs["bit_from"]), int(kind.attrs["bit_to"])
        if abs(msb - lsb) + 1 != width:
            fail(f"bus {bus.name()}: width {width} does not span bits {msb} to {lsb}")
        ports[bus.name()] = (bus.attrs.get("direction"), msb, lsb)
        bits = bus.all("pin")
        if len(bits) != width:
            fail(f"bus {bus.name()} has {len(bits)} bit pins for its width {width}")
        for pin in bits:
            pins[pin.name()] = pin
    return cell, ports, pins


def liberty_arcs(library, pins, load):
    """{(pin, related, kind, early|late, rise|fall): ps} at a clock and input slew of 0 and the given load."""
    arcs = {}
    for name, pin in pins.items():
        # A timer adds the output pin's own capacitance (the block's port wire, here) to the load
        total = load + float(pin.attrs.get("capacitance", 0) or 0)
        for timing in pin.all("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            related = timing.attrs.get("related_pin")
            early = "early" if "sdf_cond" in timing.attrs else "late"
            if kind == "rising_edge":
                for edge, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
                    group = next((g for g in timing.all(table)), None)
                    if group is not None:
                        arcs[(name, related, "c2o", early, edge)] = table_value(library, group, 0.0, total)
            elif kind in ("setup_rising", "hold_rising"):
                for edge, table in (("rise", "rise_constraint"), ("fall", "fall_constraint")):
                    group = next((g for g in timing.all(table)), None)
                    if group is not None:
                        arcs[(name, related, kind.split("_")[0], "late", edge)] = table_value(library, group, 0.0, 0.0)
    return arcs


# ---------------------------------------------------------------------------------------------
# Checks

def check_lef(rev, lef_path, def_path, ports):
    plan = read_plan(rev)
    layers = {"west": config_value("pin_layer_hor"), "east": config_value("pin_layer_hor"),
              "south": config_value("pin_layer_ver"), "north": config_value("pin_layer_ver")}
    width, height, pins = read_lef(lef_path)
    unit, def_pins = read_def_pins(def_path)
    bits = port_bits(ports)
    count = 0

    def side_of(shape):
        _, x0, y0, x1, y1 = shape
        touches = [side for side, hit in (("west", x0 <= 1e-6), ("east", abs(x1 - width) <= 1e-6),
                                          ("south", y0 <= 1e-6), ("north", abs(y1 - height) <= 1e-6)) if hit]
        return touches[0] if len(touches) == 1 else "+".join(touches) or "inside"

    placed = {}
    for bit, way in sorted(bits.items()):
        groups = [entry for entry in plan if any(fnmatch.fnmatchcase(bit, pattern.replace("[", "[[]")) for pattern in entry[1])]
        if len(groups) != 1:
            fail(f"port {bit} falls in {len(groups)} groups of the pin plan, not one")
            continue
        group, _, side, (low, high), order = groups[0]
        if bit not in pins:
            fail(f"port {bit} has no pin in the LEF {lef_path}")
            continue
        direction, use, shapes = pins[bit]
        if (direction or "").lower() != way:
            fail(f"pin {bit}: direction {direction} in the LEF, {way} in the netlist")
        if not shapes:
            fail(f"pin {bit} has no shape in the LEF")
            continue
        count += 1
        for shape in shapes:
            found = side_of(shape)
            if found != side:
                fail(f"pin {bit} ({group}) is on the {found} side at ({shape[1]:.3f}, {shape[2]:.3f}), the plan says {side}")
            if shape[0] != layers[side]:
                fail(f"pin {bit} ({group}) is on layer {shape[0]}, the plan's {side} pins are on {layers[side]}")
        _, x0, y0, x1, y1 = shapes[0]
        along = (x0 + x1) / 2 if side in ("south", "north") else (y0 + y1) / 2
        if not low - 1e-6 <= along <= high + 1e-6:
            fail(f"pin {bit} ({group}) is at {along:.3f} um along the {side} edge, outside the plan's "
                 f"{low:.3f} to {high:.3f} um")
        placed.setdefault(group, []).append((bit, along))
        # The shapes of the routed DEF
        theirs = sorted(def_pins.get(bit, []))
        ours = sorted(shapes)
        if len(theirs) != len(ours) or any(a[0] != b[0] or max(abs(p - q) for p, q in zip(a[1:], b[1:])) > unit / 2
                                           for a, b in zip(ours, theirs)):
            fail(f"pin {bit}: LEF shapes {fmt_shapes(ours)} differ from the routed DEF's {fmt_shapes(theirs)}")

    # Bus bits in order along the edge
    for group, _, side, _, order in plan:
        if order != "up":
            continue
        buses = {}
        for bit, along in placed.get(group, []):
            match = re.match(r"(.+)\[(\d+)\]$", bit)
            if match:
                buses.setdefault(match.group(1), []).append((int(match.group(2)), along))
        for bus, entries in buses.items():
            spots = [along for _, along in sorted(entries)]
            if any(b <= a for a, b in zip(spots, spots[1:])):
                fail(f"bus {bus} ({group}) does not run in bit order along the {side} edge")

    extra = sorted(name for name, (_, use, _) in pins.items() if use == "SIGNAL" and name not in bits)
    for name in extra:
        fail(f"the LEF has a pin {name} that is no port of the netlist")
    supplies = {name: shapes for name, (_, use, shapes) in pins.items() if use in ("POWER", "GROUND")}
    for name in ("VDD", "VSS"):
        if name not in supplies or not supplies[name]:
            fail(f"the LEF has no {name} pin")
    note(f"LEF: {count} of {len(bits)} port bits on their planned side, layer and stretch, "
         f"shapes as in the routed DEF; macro {width:.3f} x {height:.3f} um")
    return placed


def fmt_shapes(shapes):
    return "; ".join(f"{s[0]} {s[1]:.3f} {s[2]:.3f} {s[3]:.3f} {s[4]:.3f}" for s in shapes[:2]) or "none"


def check_liberty_ports(corner, path, library, ports):
    cell, lib_ports, pins = liberty_ports(library)
    if library.name() != f"{DESIGN}_{corner}":
        fail(f"{corner}: the model's library is {library.name()}, not {DESIGN}_{corner}")
    if cell.name() != DESIGN:
        fail(f"{corner}: the model's cell is {cell.name()}, not {DESIGN}")
    for name, (way, msb, lsb) in sorted(ports.items()):
        if name not in lib_ports:
            fail(f"{corner}: port {name} of the netlist is missing from the model {path}")
            continue
        their_way, their_msb, their_lsb = lib_ports[name]
        if their_way != way:
            fail(f"{corner}: port {name} is {their_way} in the model, {way} in the netlist")
        if (msb, lsb) != (their_msb, their_lsb):
            shape = lambda a, b: "a single bit" if a is None else f"[{a}:{b}]"
            fail(f"{corner}: port {name} is {shape(their_msb, their_lsb)} in the model, {shape(msb, lsb)} in the netlist")
    for name in sorted(set(lib_ports) - set(ports)):
        fail(f"{corner}: the model has a port {name} that the netlist lacks")
    return pins


STA_SCRIPT = r"""
set platform {platform}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {{{vts}}} {{ read_lef $platform/lef/asap7sc7p5t_28_${{vt}}_1x_220121a.lef }}
read_lef $platform/lef/{macro}.lef
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_def {def_path}
read_spef {spef}
set ::clock_tree_built 1
read_sdc {sdc}
{after_sdc}# Clock-to-output: every output's worst early and late arrival from each clock
foreach clock [all_clocks] {{
  foreach side {{max min}} {{
    foreach edge {{rise fall}} {{
      foreach end [find_timing_paths -path_delay $side -from $clock -${{edge}}_to [all_outputs] \
                     -group_path_count 100000 -endpoint_path_count 1] {{
        set path [$end path]
        puts "ARRIVAL [get_name $clock] [get_full_name [$path pin]] $side $edge [sta::time_sta_ui [$path arrival]]"
      }}
    }}
  }}
}}
# Setup and hold at each input, from an input delay of 0 on the clock of its arcs in the model
foreach {{port clock}} {{{inputs}}} {{
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
}}
foreach {{port clock}} {{{inputs}}} {{
  foreach side {{max min}} {{
    foreach edge {{rise fall}} {{
      set ends [find_timing_paths -path_delay $side -${{edge}}_from [get_ports $port] -group_path_count 1 -endpoint_path_count 1]
      foreach end $ends {{
        puts "SLACK $clock $port $side $edge [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [[get_clocks $clock] period]]"
      }}
    }}
  }}
}}
puts "STA DONE"
"""


def corner_libraries(corner):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    tag = corner.upper()
    libs = []
    for vt in tcl_list(config_list("vt_tags")):
        flavor = {"L": "LVT", "SL": "SLVT", "R": "RVT"}[vt]
        for group in ("AO_%_211120.lib.gz", "INVBUF_%_220122.lib.gz", "OA_%_211120.lib.gz", "SIMPLE_%_211120.lib.gz", "SEQ_%_220123.lib"):
            libs.append(f"{platform}/lib/NLDM/asap7sc7p5t_" + group.replace("%", f"{flavor}_{tag}_nldm"))
    macro = config_value("macro_master")
    libs.append(f"{platform}/lib/NLDM/{macro}.lib")
    return platform, macro, libs


def config_list(name):
    with open(os.path.join(ROOT, "flow", "config.tcl")) as file:
        for line in file:
            match = re.match(rf"\s*set\s+{name}\s+\{{([^}}]*)\}}\s*$", line)
            if match:
                return match.group(1)
    sys.exit(f"check-views: flow/config.tcl sets no list {name}")


def tcl_list(text):
    return text.split()


def timing_sdc(sdc_dir, mode, work):
    """The mode's constraints as its models were made from them, less their driving cells.

    The port delays' reference pin (the register nearest the mean clock arrival) changes no
    arrival, so the sign-off helper that finds it is left out: it takes a minute and a half.
    """
    with open(os.path.join(sdc_dir, f"{mode}.sdc")) as file:
        lines = file.read().split("\n")
    out = []
    for line in lines:
        if re.match(r"\s*set_driving_cell\b", line):
            continue
        if re.match(r"\s*source\s+\S*/sdc\.tcl\s*$", line):
            out.append("proc at_mean_arrival {clock} { list -clock $clock }")
            continue
        out.append(line)
    load = None
    for line in out:
        match = re.match(r"\s*set_load\s+([\d.]+)\s+\[all_outputs\]", line)
        if match:
            load = float(match.group(1))
    if load is None:
        sys.exit(f"check-views: {sdc_dir}/{mode}.sdc sets no load on all outputs")
    path = os.path.join(work, f"{mode}_nodrivers.sdc")
    with open(path, "w") as file:
        file.write("\n".join(out))
    return path, load


# OpenSTA disables a clock gate's one rising arc from CLK to GCLK once a constant holds the gate
# open, so with scan_en held at 1 every register behind a gate would lose its clock, and its
# outputs their paths. The layout tool's model writer times them, as sign-off does. Hold scan_en
# at the scan flops' SE pins instead, through the repair's buffers and inverters, and leave the
# gates' SE pins unknown, which times each gate by that rising arc. Any other load stops the run.
SCAN_ENABLE_HOLD = r"""
unset_case_analysis [get_ports {port}]
set held {{0 {{}} 1 {{}}}}
set gates 0
set others {{}}
set nets [list [get_nets {port}] 1]
while {{[llength $nets] > 0}} {{
  set next {{}}
  foreach {{net value}} $nets {{
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {{
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set name [get_property $pin name]
      set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {{[string match ICG* $master] && $name eq "SE"}} {{
        incr gates
      }} elseif {{[string match SDF* $master] && $name eq "SE"}} {{
        dict lappend held $value $pin
      }} elseif {{[regexp {{^(BUF|HB)}} $master]}} {{
        lappend next $output $value
      }} elseif {{[regexp {{^(INV|CKINV)}} $master]}} {{
        lappend next $output [expr {{1 - $value}}]
      }} else {{
        lappend others [get_full_name $pin]
      }}
    }}
  }}
  set nets $next
}}
if {{[llength $others] > 0}} {{
  puts "SCAN ENABLE OTHER [llength $others] [lrange $others 0 4]"
  exit 1
}}
foreach value {{0 1}} {{
  if {{[llength [dict get $held $value]] > 0}} {{
    set_case_analysis $value [dict get $held $value]
  }}
}}
puts "SCAN ENABLE HELD [llength [dict get $held 1]] [llength [dict get $held 0]] $gates"
"""


def scan_enable_held(sdc):
    """The port that the constraints hold at 1 as the scan enable, if any."""
    with open(sdc) as file:
        text = file.read()
    for ports in re.findall(r"^\s*set_case_analysis\s+1\s+\[get_ports\s+\{?([^\]\}]*)\}?\]", text, re.M):
        if SCAN_ENABLE in ports.split():
            return SCAN_ENABLE
    return None


def run_sta(model, corner, def_path, spef, sdc, inputs, work, threads):
    platform, macro, libs = corner_libraries(corner)
    script = os.path.join(work, f"sta_{model}.tcl")
    held = scan_enable_held(sdc)
    after_sdc = SCAN_ENABLE_HOLD.format(port=held) if held else ""
    with open(script, "w") as file:
        file.write(STA_SCRIPT.format(platform=platform, macro=macro, libs=" ".join(libs),
                                     vts=" ".join(tcl_list(config_list("vt_tags"))),
                                     def_path=def_path, spef=spef, sdc=sdc, after_sdc=after_sdc,
                                     inputs=" ".join(f"{{{port}}} {clock}" for port, clock in inputs)))
    log = os.path.join(work, f"sta_{model}.log")
    command = os.environ.get("OPENROAD", "openroad -no_splash -exit").split() + ["-threads", str(threads), script]
    note(f"{model}: timing the routed layout at {corner.upper()}, log in {log}")
    with open(log, "w") as file:
        subprocess.run(command, stdout=file, stderr=subprocess.STDOUT)
    arrivals, slacks = {}, {}
    done = False
    with open(log) as file:
        for line in file:
            parts = line.split()
            if line.startswith("SCAN ENABLE HELD "):
                note(f"{model}: {SCAN_ENABLE} held on {int(parts[3]) + int(parts[4])} scan flop SE pins "
                     f"({parts[4]} of them inverted), left unknown on {parts[5]} clock gate SE pins")
            elif line.startswith("SCAN ENABLE OTHER "):
                fail(f"{model}: {SCAN_ENABLE} reaches {parts[3]} pins beyond its buffers that are no scan flop's or clock gate's SE, "
                     f"such as {' '.join(parts[4:])}")
            elif line.startswith("ARRIVAL "):
                _, clock, port, side, edge, value = parts
                arrivals[(port, clock, "late" if side == "max" else "early", edge)] = float(value)
            elif line.startswith("SLACK "):
                _, clock, port, side, edge, value, period = parts
                slacks[(port, clock, side, edge)] = (float(value), float(period))
            elif line.startswith("STA DONE"):
                done = True
    if not done:
        fail(f"{model}: the timing run did not finish; see {log}")
        return None
    return arrivals, slacks, log


def off_by(model, timer, optimistic_when_larger):
    """'' when the model is within tolerance of the timer, else 'optimistic' or 'pessimistic'."""
    optimistic = (model > timer) == optimistic_when_larger
    if optimistic:
        return "" if abs(model - timer) <= max(TOL_PS, TOL_REL * abs(timer)) else "optimistic"
    return "" if abs(model - timer) <= max(PESSIMISTIC_PS, PESSIMISTIC_REL * abs(timer)) else "pessimistic"


def check_timing(corner, library, pins, load, sta_result, uncertainty, excepted):
    arrivals, slacks, log = sta_result
    arcs = liberty_arcs(library, pins, load)
    worst = (0.0, "")
    compared = missed = 0
    # Clock-to-output, both ways: every arc has a timed path and every timed path an arc
    for (pin, related, kind, early, edge), value in sorted(arcs.items()):
        if kind != "c2o":
            continue
        key = (pin, related, early, edge)
        if key not in arrivals:
            fail(f"{corner}: the model has a {early} {edge} clock-to-output {pin} from {related} "
                 f"({value:.1f} ps) that the routed timing has no path for")
            continue
        timer = arrivals[key]
        compared += 1
        if abs(value - timer) > worst[0]:
            worst = (abs(value - timer), f"{pin} {early} {edge} from {related}, {value - timer:+.1f} ps")
        verdict = off_by(value, timer, optimistic_when_larger=(early == "early"))
        if verdict:
            missed += 1
            fail(f"{corner}: clock-to-output {pin} ({early}, {edge}, from {related}) is {value:.1f} ps in the "
                 f"model and {timer:.1f} ps in the routed timing, {verdict} by {value - timer:+.1f} ps")
    for (pin, related, early, edge), timer in sorted(arrivals.items()):
        if (pin, related, "c2o", early, edge) not in arcs:
            fail(f"{corner}: output {pin} has a {early} {edge} path from {related} ({timer:.1f} ps) that the model has no arc for")
    note(f"{corner}: clock-to-output, {compared} values compared with the routed timing, {missed} out of "
         f"tolerance, largest difference {worst[0]:.1f} ps ({worst[1]})")

    # Setup and hold at the inputs: from an input delay of 0, setup = period - slack and hold = -slack,
    # less the clock uncertainty, which the model leaves to the top's own constraints
    worst = (0.0, "")
    compared = missed = 0
    for (pin, related, kind, early, edge), value in sorted(arcs.items()):
        if kind not in ("setup", "hold") or pin in excepted:
            continue
        key = (pin, related, "max" if kind == "setup" else "min", edge)
        if key not in slacks:
            continue
        slack, period = slacks[key]
        timer = (period - slack - uncertainty["setup"]) if kind == "setup" else (-slack - uncertainty["hold"])
        compared += 1
        if abs(value - timer) > worst[0]:
            worst = (abs(value - timer), f"{pin} {kind} {edge}, {value - timer:+.1f} ps")
        verdict = off_by(value, timer, optimistic_when_larger=False)
        if verdict:
            missed += 1
            fail(f"{corner}: {kind} at {pin} ({edge}, to {related}) is {value:.1f} ps in the model and "
                 f"{timer:.1f} ps in the routed timing, {verdict} by {value - timer:+.1f} ps")
    note(f"{corner}: input setup and hold, {compared} values compared with the routed timing, {missed} out of "
         f"tolerance, largest difference {worst[0]:.1f} ps ({worst[1]}); not compared: {', '.join(sorted(excepted))}, "
         f"which the constraints time by set_max_delay")


def excepted_ports(sdc_dir, mode):
    """Ports that the mode's constraints time from by an exception, whose slack is no setup of a clock."""
    with open(os.path.join(sdc_dir, f"{mode}.sdc")) as file:
        text = file.read()
    return set(re.findall(r"set_max_delay\b[^\n]*-from\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]", text))


def model_name(mode, corner):
    """The name of a mode's model at a corner, as in its file and library name."""
    return corner if mode == "func" else f"{mode}_{corner}"


def mode_timing(sdc_dir, mode, work):
    """(constraints less drivers, output load, clock uncertainty, excepted ports) of a mode."""
    sdc, load = timing_sdc(sdc_dir, mode, work)
    uncertainty = {}
    with open(os.path.join(sdc_dir, f"{mode}.sdc")) as file:
        text = file.read()
    for side in ("setup", "hold"):
        match = re.search(rf"set_clock_uncertainty\s+-{side}\s+([\d.]+)\s+\[all_clocks\]", text)
        if not match:
            sys.exit(f"check-views: {sdc_dir}/{mode}.sdc sets no {side} uncertainty on all clocks")
        uncertainty[side] = float(match.group(1))
    return sdc, load, uncertainty, excepted_ports(sdc_dir, mode)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rev", required=True, choices=["a", "b", "l4"])
    parser.add_argument("--build", required=True, help="the revision's build folder, with final/ in it")
    parser.add_argument("--handoff", required=True, help="the revision's hand-off folder")
    parser.add_argument("--sdc-dir", required=True, help="the folder of the revision's func.sdc and shift.sdc")
    parser.add_argument("--lef", help="a LEF to check in place of the hand-off's")
    parser.add_argument("--lib", action="append", default=[], help="MODEL=FILE, a model to check in place of the hand-off's")
    parser.add_argument("--modes", default="func,shift", help="the modes whose models are checked")
    parser.add_argument("--corners", default="ss,tt,ff", help="the corners whose models are checked")
    parser.add_argument("--no-timing", action="store_true", help="check the ports alone")
    parser.add_argument("--work", help="a folder for the timing runs' scripts and logs")
    parser.add_argument("--jobs", type=int, default=3, help="timing runs side by side")
    parser.add_argument("--threads", type=int, default=4, help="threads of each timing run")
    args = parser.parse_args()

    handoff = args.handoff
    netlist = os.path.join(handoff, f"{DESIGN}.v")
    def_path = os.path.join(args.build, "final", f"{DESIGN}.def")
    spef = os.path.join(handoff, f"{DESIGN}.spef")
    lef = args.lef or os.path.join(handoff, f"{DESIGN}.lef")
    modes = [mode for mode in args.modes.split(",") if mode]
    corners = [corner for corner in args.corners.split(",") if corner]
    for mode in modes:
        if mode not in ("func", "shift"):
            sys.exit(f"check-views: no mode {mode}; the modes are func and shift")
    for corner in corners:
        if corner not in ("ss", "tt", "ff"):
            sys.exit(f"check-views: no corner {corner}; the corners are ss, tt and ff")
    # Every model: (mode, corner) by name, func models first
    models = {model_name(mode, corner): (mode, corner) for mode in modes for corner in corners}
    libs = {model: os.path.join(handoff, f"{DESIGN}_{model}.lib") for model in models}
    for entry in args.lib:
        model, path = entry.split("=", 1)
        if model not in models:
            sys.exit(f"check-views: --lib names {model}, which is none of the models checked ({', '.join(models)})")
        libs[model] = path
    wanted = [netlist, def_path, lef, *libs.values()] + ([] if args.no_timing else [spef])
    for path in wanted:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"check-views: FAIL {path} is missing or empty")
            return 1
    for name in (f"{DESIGN}.gds", f"{DESIGN}.func.sdc", f"{DESIGN}.shift.sdc", "SHA256SUMS"):
        if not os.path.isfile(os.path.join(handoff, name)):
            fail(f"the hand-off folder {handoff} has no {name}")

    note(f"revision {args.rev.upper()}, hand-off {handoff}, routed DEF {def_path}")
    ports = netlist_ports(netlist)
    check_lef(args.rev, lef, def_path, ports)

    libraries = {}
    pins = {}
    for model in models:
        libraries[model] = read_liberty(libs[model])
        pins[model] = check_liberty_ports(model, libs[model], libraries[model], ports)
        note(f"{model}: model ports as the netlist's: {len(ports)} ports, {len(port_bits(ports))} bits")

    if not args.no_timing:
        work = args.work or os.path.join(args.build, "final", "check_views")
        os.makedirs(work, exist_ok=True)
        timing = {mode: mode_timing(args.sdc_dir, mode, work) for mode in modes}
        # The inputs with setup arcs in each mode's first model, each with its clock
        inputs = {}
        for mode in modes:
            first = model_name(mode, corners[0])
            load = timing[mode][1]
            inputs[mode] = sorted({(pin, related) for (pin, related, kind, _, _) in
                                   liberty_arcs(libraries[first], pins[first], load) if kind == "setup"})

        def run(model):
            mode, corner = models[model]
            return run_sta(model, corner, def_path, spef, timing[mode][0], inputs[mode], work, args.threads)

        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            results = dict(zip(models, pool.map(run, models)))
        for model, (mode, _) in models.items():
            if results[model] is None:
                continue
            _, load, uncertainty, excepted = timing[mode]
            check_timing(model, libraries[model], pins[model], load, results[model], uncertainty, excepted)

    if failures:
        print(f"check-views: FAIL, {len(failures)} findings in revision {args.rev.upper()}'s views")
        return 1
    print(f"check-views: PASS, revision {args.rev.upper()}'s views agree with the layout and the routed timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
