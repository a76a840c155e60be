#!/usr/bin/env python3
"""Write a copy of a layout file with one deliberate fault, for the self-test
of the project's checks. Each fault is a small, named edit of the DEF, the
netlist or a log; the script fails if the edit finds nothing to change.

  faults.py KIND INPUT OUTPUT

Kinds:
  slvt         every LVT and RVT logic cell of a DEF becomes its SLVT twin
  gate_se      the first clock gate of a DEF loses its SE connection
  weak_leaf    the first leaf buffer of the clk tree becomes a delay cell
  weak_root    the clock root buffer clk_root becomes a delay cell
  big_flops    every SDFHx1 of a DEF becomes an SDFHx4
  scan_se      the scan enable of one flop of a netlist moves to its D net
  scan_si      two scan inputs of a netlist swap nets, crossing two chains
  spare_input_open  input B of the first spare NAND2 of a DEF leaves its tie net
  spare_gate_clocks  a spare flop of a DEF takes its clock from its cluster's spare
               clock gate
  spare_on_chain  a spare flop of a netlist becomes a scan flop, spliced into the
               chain in front of a scan flop on its own clock net
  spare_used_tied  the first spare NAND2 of a DEF is wired in front of a design
               NAND2, its input A on the design net and B left on its tie net
  spare_used_open  both inputs of the first spare NAND2 of a DEF move to a design
               net and its output is left open
  spare_gate_used  the first spare clock gate of a DEF takes its enable from a
               design net and clocks its cluster's first spare flop, its SE left tied
  spare_flop_used  the spare flop spare_c0_dff_0 of a DEF is wired in front of a
               design NAND2, as a fix would use it
  spare_flop_used_netlist  the same in a netlist: the first spare flop is wired in
               front of a design NAND2
  spare_off_chain  revision C: the first spare flop of a DEF whose scan output net is its
               own is taken off its chain, its loads joined to its scan input net and
               its scan input tied low
  spare_off_chain_netlist  the same in a netlist
  macro_clock_buffer  revision C: a buffer is put between the first bank's clock gate and
               the macro's clock pin in a DEF
  pin_shifted  m_axis_tvalid of a DEF moves one pin pitch (0.432 um) along its edge
  pins_swapped s_axis_tdata[0] and s_axis_tdata[1] of a DEF trade places
  setup_slack  the slow corner's routed setup slack in a route log becomes -3.0 ps
  router_drc   the router's count in a route log becomes 7 violations
  no_valid_reset  out_buffer.v no longer resets m_axis_tvalid
  no_rounding  bilinear_lane.v drops the rounding constant of the result
  pixel_gate_reset  out_buffer.v no longer forces the pixel gate of beat 4,
               column 3 open in reset
  dead_word    row_writer.v loses the dead flag of a word that moves into the
               head of column 0
  claim_owned  row_writer.v claims a slot again at every beat of its row
  conflict_full_bit  apb_regs.v takes bit 12 of CONFLICT_COUNT into its full test
               as 0, so the counter never reads as full
  pin_moved    m_axis_tvalid of a LEF abstract moves from its edge to the west edge
  pin_missing  clk is taken out of a LEF abstract
  pin_layer    scan_en of a LEF abstract is drawn on M4 in place of M5
  lib_port     m_axis_tlast is taken out of a Liberty model
  lib_c2o      the late clock-to-output of m_axis_tvalid in a Liberty model reads 60 ps early
  shift_c2o    the late clock-to-output of scan_out[0] in a shift mode model reads 15 ps early
  gds_rectangle  a 2 x 0.5 um rectangle on M5 (50/0) at the center of a GDS's top structure
  gds_byte     one coordinate of a GDS's top structure moves by one database unit
"""
import os
import re
import struct
import sys


def edit_lines(lines, pattern, replace, count=1):
    """Apply replace to the first count lines that match pattern."""
    done = 0
    out = []
    for line in lines:
        if done < count and re.search(pattern, line):
            line = replace(line)
            done += 1
        out.append(line)
    if done < count:
        sys.exit(f"faults: {count} lines matching {pattern!r} wanted, {done} found")
    return out


def swap_master(lines, instance, master):
    pattern = r"^\s*- " + re.escape(instance) + r" \S+ "
    return edit_lines(lines, pattern,
                      lambda line: re.sub(r"^(\s*- \S+ )\S+ ", lambda m: m.group(1) + master + " ", line))


def lef_pin(lines, name):
    """The first and last line index of a LEF pin's block."""
    start = next((i for i, line in enumerate(lines) if line.strip() == f"PIN {name}"), None)
    if start is None:
        sys.exit(f"faults: no PIN {name}")
    end = next(i for i in range(start, len(lines)) if lines[i].strip() == f"END {name}")
    return start, end


def lib_group(lines, header):
    """The first and last line index of the Liberty group whose line starts with header."""
    start = next((i for i, line in enumerate(lines) if line.strip().startswith(header)), None)
    if start is None:
        sys.exit(f"faults: no group {header}")
    depth = 0
    for i in range(start, len(lines)):
        depth += lines[i].count("{") - lines[i].count("}")
        if depth == 0:
            return start, i
    sys.exit(f"faults: group {header} does not end")


def early_arc(lines, pin, offset):
    """Move the late rising clock-to-output of a Liberty model's output pin offset ps earlier."""
    start, end = lib_group(lines, f'pin("{pin}")')
    # The late arc is the rising_edge timing group without an sdf_cond
    i = start
    while i < end:
        if lines[i].strip().startswith("timing()"):
            first, last = lib_group(lines[i:end], "timing()")
            block = lines[i + first:i + last + 1]
            if any("rising_edge" in line for line in block) and not any("sdf_cond" in line for line in block):
                inside = False
                for j in range(i + first, i + last + 1):
                    if lines[j].strip().startswith("cell_rise"):
                        inside = True
                    if inside and '"' in lines[j]:
                        lines[j] = re.sub(r"\d+\.\d+", lambda m: f"{float(m.group(0)) - offset:.2f}", lines[j])
                    if inside and ");" in lines[j]:
                        print(f"faults: late clock-to-output of {pin} moved {offset:g} ps early")
                        return lines
            i += last + 1
        else:
            i += 1
    sys.exit(f"faults: no late clock-to-output arc of {pin}")


# Spare cell faults
SPARE = r"spare_c(\d+)"


def def_nets(lines):
    """The line index of the NETS header and of END NETS in a DEF."""
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit("faults: no NETS section")
    return start, end


def spare_input_open(lines):
    start, end = def_nets(lines)
    for i in range(start, end):
        match = re.search(r"\( (" + SPARE + r"_nand2_0) B \)", lines[i])
        if match:
            lines[i] = lines[i].replace(match.group(0), "")
            print(f"faults: {match.group(1)}/B taken off its tie net")
            return lines
    sys.exit("faults: no spare NAND2 input found")


def spare_gate_clocks(lines):
    start, end = def_nets(lines)
    for i in range(start, end):
        match = re.search(r"\( (" + SPARE + r"_dff_0) CLK \)", lines[i])
        if match:
            flop, cluster = match.group(1), match.group(2)
            gate = f"spare_c{cluster}_icg_0"
            lines[i] = lines[i].replace(match.group(0), "")
            count = int(lines[start].split()[1])
            lines[start] = f"NETS {count + 1} ;\n"
            lines.insert(end, f"    - spare_c{cluster}_gated ( {gate} GCLK ) ( {flop} CLK ) + USE SIGNAL ;\n")
            print(f"faults: {flop} clocked by {gate}")
            return lines
    sys.exit("faults: no spare flop on a clock net found")


def spare_on_chain(lines):
    text = "".join(lines)
    spares = re.finditer(r"(DFFHQNx1_ASAP7_75t_\w+) (" + SPARE + r"_dff_0) \((.*?)\);", text, re.S)
    for spare in spares:
        clock = re.search(r"\.CLK\(([^()]*)\)", spare.group(4))
        if not clock:
            continue
        victim = re.search(r"SDFHx\d_ASAP7_75t_\w+ \S+\s+\(([^;]*?\.CLK\(" + re.escape(clock.group(1))
                           + r"\)[^;]*?)\);", text, re.S)
        if not victim:
            continue
        body = victim.group(1)
        scan_in = re.search(r"\.SI\(([^()]*)\)", body)
        enable = re.search(r"\.SE\(([^()]*)\)", body)
        if not scan_in or not enable:
            continue
        link = f"spare_c{spare.group(3)}_chain_link"
        swapped = spare.group(1).replace("DFFHQNx1", "SDFHx1")
        pins = re.sub(r"\.QN\([^()]*\)", "", spare.group(4)).rstrip().rstrip(",")
        new_spare = (f"{swapped} {spare.group(2)} ({pins},\n    .QN({link}),\n    .SE({enable.group(1)}),\n"
                     f"    .SI({scan_in.group(1)}));")
        new_body = body.replace(scan_in.group(0), f".SI({link})")
        first, second = sorted([(spare.start(), spare.end(), new_spare),
                                (victim.start(1), victim.end(1), new_body)])
        text = text[:first[0]] + first[2] + text[first[1]:second[0]] + second[2] + text[second[1]:]
        text = re.sub(r"(\n\s*wire )", f"\n wire {link};\\1", text, count=1)
        print(f"faults: {spare.group(2)} made {swapped} and spliced in front of the flop on {scan_in.group(1)}")
        return [text]
    sys.exit("faults: no spare flop shares a clock net with a scan flop")


def def_masters(lines):
    """The master of every component of a DEF, by instance name."""
    start = next((i for i, line in enumerate(lines) if re.match(r"^COMPONENTS \d+ ;", line)), None)
    if start is None:
        sys.exit("faults: no COMPONENTS section")
    masters = {}
    for line in lines[start + 1:]:
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"^\s*- (\S+) (\S+)", line)
        if match:
            masters[match.group(1)] = match.group(2)
    return masters


def take_pin(lines, start, end, entry):
    """Take a pin entry such as ( inst pin ) off the net that holds it."""
    for i in range(start, end):
        if " " + entry in lines[i]:
            lines[i] = lines[i].replace(" " + entry, "", 1)
            return
    sys.exit(f"faults: no net holds {entry}")


def spare_in_series(lines, spare, inputs, output, load=None):
    """Wire a spare into the design: its inputs leave their tie net for a design net that feeds
    input A of a design NAND2, and its output, if given, drives that NAND2 input or the load given."""
    masters = def_masters(lines)
    if spare not in masters:
        sys.exit(f"faults: no component {spare}")
    start, end = def_nets(lines)
    for pin in inputs:
        take_pin(lines, start, end, f"( {spare} {pin} )")
    for i in range(start, end):
        match = re.match(r"^(\s*- (\S+) )", lines[i])
        if not match or re.match(r"(spare_|clknet|clk|pclk)", match.group(2)) or "( PIN " in lines[i]:
            continue
        sinks = [(inst, pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", lines[i])
                 if pin == "A" and masters.get(inst, "").startswith("NAND2") and not inst.startswith("spare_")]
        if not sinks:
            continue
        net = match.group(2)
        entries = " ".join(f"( {spare} {pin} )" for pin in inputs)
        lines[i] = match.group(1) + entries + " " + lines[i][len(match.group(1)):]
        if output is None:
            print(f"faults: {spare} {', '.join(inputs)} on {net}, output open")
            return lines
        if load is None:
            load = sinks[0]
        take_pin(lines, start, end, f"( {load[0]} {load[1]} )")
        count = int(lines[start].split()[1])
        lines[start] = f"NETS {count + 1} ;\n"
        end = next(j for j in range(start, len(lines)) if lines[j].startswith("END NETS"))
        lines.insert(end, f"    - fault_{spare}_out ( {spare} {output} ) ( {load[0]} {load[1]} ) + USE SIGNAL ;\n")
        print(f"faults: {spare} {', '.join(inputs)} on {net}, {output} drives {load[0]}/{load[1]}")
        return lines
    sys.exit("faults: no design net feeds a NAND2")


def first_spare(lines, kind):
    """The first spare of a kind that a DEF's nets name."""
    start, end = def_nets(lines)
    for i in range(start, end):
        match = re.search(r"\( (" + SPARE + "_" + kind + r"_0) ", lines[i])
        if match:
            return match.group(1), match.group(2)
    sys.exit(f"faults: no spare {kind} found")


def spare_used_tied(lines):
    spare, _ = first_spare(lines, "nand2")
    return spare_in_series(lines, spare, ["A"], "Y")


def spare_used_open(lines):
    spare, _ = first_spare(lines, "nand2")
    return spare_in_series(lines, spare, ["A", "B"], None)


def spare_gate_used(lines):
    spare, cluster = first_spare(lines, "icg")
    return spare_in_series(lines, spare, ["ENA"], "GCLK", load=(f"spare_c{cluster}_dff_0", "CLK"))


def spare_flop_used(lines):
    return spare_in_series(lines, "spare_c0_dff_0", ["D"], "QN")


def spare_flop_used_netlist(lines):
    text = "".join(lines)
    spare = re.search(r"DFFHQNx1_ASAP7_75t_\w+ (" + SPARE + r"_dff_0) \((.*?)\);", text, re.S)
    if not spare:
        sys.exit("faults: no spare flop found")
    data = re.search(r"\.D\(([^()]*)\)", spare.group(3))
    if not data or not re.fullmatch(SPARE + r"_lo", data.group(1)):
        sys.exit("faults: the spare flop's D is not on its tie net")
    load = re.search(r"NAND2x\w+ (_\d+_) \(\.A\(([^()\s]+)\)", text)
    if not load:
        sys.exit("faults: no design NAND2 found")
    net, out = load.group(2), f"fault_{spare.group(1)}_out"
    body = spare.group(3).replace(data.group(0), f".D({net})").rstrip() + f",\n    .QN({out})"
    # Edit the later of the two first, so that the other's offsets hold
    edits = sorted([(spare.start(3), spare.end(3), body), (load.start(2), load.end(2), out)], reverse=True)
    for first, last, new in edits:
        text = text[:first] + new + text[last:]
    text = re.sub(r"(\n\s*wire )", f"\n wire {out};\\1", text, count=1)
    print(f"faults: {spare.group(1)} D on {net}, QN drives {load.group(1)}/A")
    return [text]


def net_line(lines, start, end, net):
    """The line index at which a DEF net's entry starts."""
    for i in range(start, end):
        if lines[i].startswith(f"    - {net} "):
            return i
    sys.exit(f"faults: no net {net}")


def add_pin(lines, start, end, net, entry):
    """Put a pin entry such as ( inst pin ) on a DEF net."""
    i = net_line(lines, start, end, net)
    head = f"    - {net} "
    lines[i] = head + entry + " " + lines[i][len(head):]


def spare_off_chain(lines):
    start, end = def_nets(lines)
    for i in range(start, end):
        match = re.match(r"^    - ((" + SPARE + r"_dff_\d+)_scan_out) \( \2 QN \)", lines[i])
        if not match:
            continue
        out, spare, cluster = match.group(1), match.group(2), match.group(3)
        # The pins stand ahead of the first option (+ USE, + ROUTED), whose points are no pins
        pins = ""
        for j in range(i, end):
            pins += lines[j]
            if re.search(r" \+ |;", lines[j]):
                break
        pins = re.split(r" \+ |;", pins)[0]
        loads = re.findall(r"\( (\S+) (\S+) \)", pins)[1:]
        scan_in = next((re.match(r"^    - (\S+) ", lines[k]).group(1) for k in range(start + 1, end)
                        if f"( {spare} SI )" in lines[k] and lines[k].startswith("    - ")), None)
        if scan_in is None or not loads:
            continue
        for inst, pin in loads:
            take_pin(lines, start, end, f"( {inst} {pin} )")
            add_pin(lines, start, end, scan_in, f"( {inst} {pin} )")
        take_pin(lines, start, end, f"( {spare} SI )")
        add_pin(lines, start, end, f"spare_c{cluster}_lo", f"( {spare} SI )")
        print(f"faults: {spare} taken off its chain: {len(loads)} loads moved to {scan_in}, SI tied low")
        return lines
    sys.exit("faults: no spare flop drives a scan output net of its own")


def spare_off_chain_netlist(lines):
    text = "".join(lines)
    for spare in re.finditer(r"SDFHx1_ASAP7_75t_\w+ (" + SPARE + r"_dff_\d+) \((.*?)\);", text, re.S):
        name, cluster, body = spare.group(1), spare.group(2), spare.group(3)
        scan_in = re.search(r"\.SI\(([^()]*)\)", body)
        scan_out = re.search(r"\.QN\(([^()]*)\)", body)
        if not scan_in or not scan_out or scan_out.group(1) != f"{name}_scan_out":
            continue
        new_body = body.replace(scan_in.group(0), f".SI(spare_c{cluster}_lo)").replace(scan_out.group(0), ".QN()")
        head, tail = text[:spare.start(3)], text[spare.end(3):]
        moved = len(re.findall(r"\(" + re.escape(scan_out.group(1)) + r"\)", head + tail))
        head = re.sub(r"\(" + re.escape(scan_out.group(1)) + r"\)", f"({scan_in.group(1)})", head)
        tail = re.sub(r"\(" + re.escape(scan_out.group(1)) + r"\)", f"({scan_in.group(1)})", tail)
        if moved == 0:
            continue
        print(f"faults: {name} taken off its chain: {moved} loads moved to {scan_in.group(1)}, SI tied low")
        return [head + new_body + tail]
    sys.exit("faults: no spare flop drives a scan output net of its own")


def macro_clock_buffer(lines):
    start, end = def_nets(lines)
    for i in range(start, end):
        match = re.match(r"^    - (\S+) \( (\S+) GCLK \) \( (g_bank\\\[0\\\]\S*u_macro) clk \)", lines[i])
        if not match:
            continue
        net, gate, macro = match.groups()
        take_pin(lines, start, end, f"( {macro} clk )")
        add_pin(lines, start, end, net, "( fault_clock_buffer A )")
        count = int(lines[start].split()[1])
        lines[start] = f"NETS {count + 1} ;\n"
        lines.insert(end, f"    - fault_macro_clock ( fault_clock_buffer Y ) ( {macro} clk ) + USE CLOCK ;\n")
        components = next(j for j, line in enumerate(lines) if re.match(r"^COMPONENTS \d+ ;", line))
        lines[components] = f"COMPONENTS {int(lines[components].split()[1]) + 1} ;\n"
        lines.insert(components + 1, "    - fault_clock_buffer BUFx4_ASAP7_75t_SL ;\n")
        print(f"faults: a buffer between {gate} and {macro}/clk")
        return lines
    sys.exit("faults: no clock gate drives the first bank's clock pin")


def pin_shifted(lines):
    for i, line in enumerate(lines):
        if re.match(r"^    - m_axis_tvalid \+ NET ", line):
            for j in range(i + 1, i + 6):
                match = re.match(r"^(\s*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \S+ ;.*)", lines[j], re.S)
                if match:
                    lines[j] = f"{match.group(1)}{int(match.group(2)) + 432} {match.group(3)}{match.group(4)}"
                    print(f"faults: m_axis_tvalid moved from x = {match.group(2)} by 432")
                    return lines
    sys.exit("faults: no placed pin m_axis_tvalid")


def pins_swapped(lines):
    places = {}
    for i, line in enumerate(lines):
        name = re.match(r"^    - (s_axis_tdata\[[01]\]) \+ NET ", line)
        if name:
            for j in range(i + 1, i + 6):
                if re.match(r"^\s*\+ (?:FIXED|PLACED) \( ", lines[j]):
                    places[name.group(1)] = j
                    break
    if len(places) != 2:
        sys.exit("faults: s_axis_tdata[0] and [1] are not both placed")
    first, second = places["s_axis_tdata[0]"], places["s_axis_tdata[1]"]
    lines[first], lines[second] = lines[second], lines[first]
    print("faults: s_axis_tdata[0] and s_axis_tdata[1] traded places")
    return lines


SPARE_FAULTS = {
    "spare_input_open": spare_input_open,
    "spare_gate_clocks": spare_gate_clocks,
    "spare_on_chain": spare_on_chain,
    "spare_used_tied": spare_used_tied,
    "spare_used_open": spare_used_open,
    "spare_gate_used": spare_gate_used,
    "spare_flop_used": spare_flop_used,
    "spare_flop_used_netlist": spare_flop_used_netlist,
    "spare_off_chain": spare_off_chain,
    "spare_off_chain_netlist": spare_off_chain_netlist,
    "macro_clock_buffer": macro_clock_buffer,
    "pin_shifted": pin_shifted,
    "pins_swapped": pins_swapped,
}


# GDS faults, on the record stream of the top structure, which is named after the file
def gds_top(data, top):
    """Offsets of the records of structure top, from its STRNAME to its ENDSTR."""
    offset = 0
    inside = False
    found = []
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4:
            break
        if kind == 0x06:
            inside = data[offset + 4:offset + length].rstrip(b"\0").decode() == top
        if inside:
            found.append(offset)
            if kind == 0x07:
                return found
        offset += length
    sys.exit(f"faults: no structure {top}")


def gds_xy(data, offsets):
    """Offsets of the XY records among offsets."""
    return [offset for offset in offsets if data[offset + 2] == 0x10]


def gds_rectangle(data, offsets):
    points = []
    for offset in gds_xy(data, offsets):
        length = struct.unpack_from(">H", data, offset)[0]
        values = struct.unpack_from(f">{(length - 4) // 4}i", data, offset + 4)
        points.extend(zip(values[0::2], values[1::2]))
    if not points:
        sys.exit("faults: the top structure has no XY records")
    x = (min(p[0] for p in points) + max(p[0] for p in points)) // 2
    y = (min(p[1] for p in points) + max(p[1] for p in points)) // 2
    # 2 x 0.5 um at 0.25 nm a database unit
    corners = [(x, y), (x + 8000, y), (x + 8000, y + 2000), (x, y + 2000), (x, y)]
    element = (struct.pack(">HH", 4, 0x0800) + struct.pack(">HHh", 6, 0x0D02, 50) + struct.pack(">HHh", 6, 0x0E02, 0)
               + struct.pack(">HH", 44, 0x1003) + b"".join(struct.pack(">ii", *corner) for corner in corners)
               + struct.pack(">HH", 4, 0x1100))
    end = offsets[-1]
    print(f"faults: rectangle on 50/0 at ({x}, {y}) database units")
    return data[:end] + element + data[end:]


def gds_byte(data, offsets):
    found = gds_xy(data, offsets)
    if len(found) < 1000:
        sys.exit("faults: fewer than 1000 XY records in the top structure")
    offset = found[999]
    value = struct.unpack_from(">i", data, offset + 4)[0]
    struct.pack_into(">i", data, offset + 4, value + 1)
    print(f"faults: x of the 1000th XY record at byte {offset + 4} moved from {value} to {value + 1}")
    return data


GDS_FAULTS = {
    "gds_rectangle": gds_rectangle,
    "gds_byte": gds_byte,
}


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    kind, source, target = sys.argv[1:]
    if kind in GDS_FAULTS:
        with open(source, "rb") as file:
            data = bytearray(file.read())
        top = os.path.splitext(os.path.basename(source))[0]
        data = GDS_FAULTS[kind](data, gds_top(data, top))
        with open(target, "wb") as file:
            file.write(data)
        return
    with open(source) as file:
        lines = file.readlines()

    if kind in SPARE_FAULTS:
        lines = SPARE_FAULTS[kind](lines)
    elif kind == "spare_scan":
        lines = swap_master(lines, "spare_c0_dff_0", "SDFHx1_ASAP7_75t_L")
    elif kind == "slvt":
        count = 0
        out = []
        for line in lines:
            new, n = re.subn(r"^(\s*- \S+ (?!FILLER|TAPCELL|DECAP)\w+_ASAP7_75t_)[LR] ", r"\1SL ", line)
            count += n
            out.append(new)
        if count == 0:
            sys.exit("faults: no LVT or RVT cell found")
        lines = out
    elif kind == "gate_se":
        gate = None
        for line in lines:
            match = re.match(r"^\s*- (\S+) ICG\w+ ", line)
            if match:
                gate = match.group(1)
                break
        if gate is None:
            sys.exit("faults: no clock gate found")
        pin = "( " + gate + " SE )"
        lines = edit_lines(lines, re.escape(pin), lambda line: line.replace(pin, ""))
        print(f"faults: {gate} SE disconnected")
    elif kind == "weak_leaf":
        leaf = next((match.group(1) for match in (re.match(r"^\s*- (clkbuf_leaf_\d+_clk_tree) ", line)
                                                  for line in lines) if match), None)
        if leaf is None:
            sys.exit("faults: no leaf buffer of the clk tree found")
        print(f"faults: leaf buffer {leaf} made a delay cell")
        lines = swap_master(lines, leaf, "HB1xp67_ASAP7_75t_L")
    elif kind == "weak_root":
        lines = swap_master(lines, "clk_root", "HB1xp67_ASAP7_75t_L")
    elif kind == "big_flops":
        count = 0
        out = []
        for line in lines:
            new, n = re.subn(r"^(\s*- \S+ )SDFHx1_ASAP7_75t_(\w+) ", r"\1SDFHx4_ASAP7_75t_\2 ", line)
            count += n
            out.append(new)
        if count == 0:
            sys.exit("faults: no SDFHx1 found")
        lines = out
    elif kind == "scan_se":
        # The 1000th scan flop: its SE takes the net of its own D pin
        text = "".join(lines)
        cells = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w+ \S+\s+\((.*?)\);", text, re.S))
        if len(cells) < 1000:
            sys.exit("faults: fewer than 1000 scan flops")
        cell = cells[999]
        body = cell.group(1)
        data = re.search(r"\.D\(([^()]*)\)", body)
        enable = re.search(r"\.SE\(([^()]*)\)", body)
        if not data or not enable:
            sys.exit("faults: the flop has no D or SE connection")
        new_body = body.replace(enable.group(0), ".SE(" + data.group(1) + ")")
        text = text[:cell.start(1)] + new_body + text[cell.end(1):]
        lines = [text]
        print(f"faults: SE of a scan flop moved from {enable.group(1)} to {data.group(1)}")
    elif kind == "scan_si":
        text = "".join(lines)
        found = list(re.finditer(r"\.SI\(([^()]*)\)", text))
        if len(found) < 5000:
            sys.exit("faults: fewer than 5000 scan inputs")
        first, second = found[999], found[4999]
        a, b = first.group(1), second.group(1)
        text = (text[:first.start(1)] + b + text[first.end(1):second.start(1)] + a + text[second.end(1):])
        lines = [text]
        print(f"faults: scan inputs {a} and {b} swapped")
    elif kind == "setup_slack":
        lines = edit_lines(lines, r"^Routed, ss corner: setup slack ",
                           lambda line: re.sub(r"setup slack -?[0-9.]+ ps", "setup slack -3.0 ps", line))
    elif kind == "router_drc":
        lines = edit_lines(lines, r"^Detailed route: \d+ violations$",
                           lambda line: "Detailed route: 7 violations\n")
    elif kind == "no_valid_reset":
        lines = edit_lines(lines, r"^\s*m_axis_tvalid <= 1'b0;", lambda line: "")
    elif kind == "late_output":
        lines = edit_lines(lines, r"^set_output_delay \{\*\}\$clk_outside -max 296 \$stream_out$",
                           lambda line: line.replace("-max 296", "-max 700"))
    elif kind == "foreign_option":
        lines = edit_lines(lines, r"^\s*detailed_route -output_drc .* -verbose 1 ",
                           lambda line: line.replace("-verbose 1", "-verbose 1 -all_layers"))
    elif kind == "foreign_command":
        lines = edit_lines(lines, r"^report_clock_skew -digits 1$", lambda line: "report_trunk_skew -digits 1\n")
    elif kind == "no_rounding":
        lines = edit_lines(lines, r"\+ 32'd32768;", lambda line: line.replace("+ 32'd32768;", "+ 32'd0;"))
    elif kind == "pixel_gate_reset":
        lines = edit_lines(lines, r"^ {20}\.force_open \(reset\),",
                           lambda line: line.replace("(reset)", "(reset & ~(b == 4 && s == 3))"))
    elif kind == "dead_word":
        lines = edit_lines(lines, r"assign next_dead = take_next & entry_dead\[e \+ 1\];",
                           lambda line: line.replace("take_next & entry_dead[e + 1];",
                                                     "(c == 0 && e == 0) ? 1'b0 : take_next & entry_dead[e + 1];"))
    elif kind == "claim_owned":
        lines = edit_lines(lines, r"assign claim = accept & ~slot_taken;",
                           lambda line: line.replace("accept & ~slot_taken;", "accept;"))
    elif kind == "conflict_full_bit":
        lines = edit_lines(lines, r"assign conflict_full = &conflict_count;",
                           lambda line: line.replace("&conflict_count;",
                                                     "&{conflict_count[31:13], 1'b0, conflict_count[11:0]};"))
    elif kind == "pin_moved":
        start, end = lef_pin(lines, "m_axis_tvalid")
        for i in range(start, end):
            match = re.match(r"(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(\s*;.*)", lines[i], re.S)
            if match:
                x0, y0, x1, y1 = (float(match.group(j)) for j in range(2, 6))
                lines[i] = f"{match.group(1)}0 {y0:g} {x1 - x0:g} {y1:g}{match.group(6)}"
                print(f"faults: m_axis_tvalid moved from x = {x0:g} to the west edge")
                break
        else:
            sys.exit("faults: m_axis_tvalid has no RECT")
    elif kind == "pin_missing":
        start, end = lef_pin(lines, "clk")
        del lines[start:end + 1]
    elif kind == "pin_layer":
        start, end = lef_pin(lines, "scan_en")
        lines[start:end] = edit_lines(lines[start:end], r"^\s*LAYER M5 ;", lambda line: line.replace("M5", "M4"))
    elif kind == "lib_port":
        start, end = lib_group(lines, 'pin("m_axis_tlast")')
        del lines[start:end + 1]
    elif kind == "lib_c2o":
        lines = early_arc(lines, "m_axis_tvalid", 60)
    elif kind == "shift_c2o":
        lines = early_arc(lines, "scan_out[0]", 15)
    else:
        sys.exit(f"faults: unknown kind {kind}")

    with open(target, "w") as file:
        file.writelines(lines)


if __name__ == "__main__":
    main()
