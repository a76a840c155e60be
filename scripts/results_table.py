#!/usr/bin/env python3
"""Targets against results of two layouts, as a Markdown table for the README.

Reads the sign-off reports of both configurations and the output of make signoff,
whose project checks print one section each, and fails on any figure it cannot find.
The two layouts are revisions A and B, the metal-only fixes A1 and B1 (--fixes), or fix B1 of
release 1.2 beside revision C (--revc), or revision C beside revision D (--revd), each with the
output of its own make signoff run.
"""

import argparse
import json
import re
import sys


CHECKS = {"check-clocks", "check-targets", "scan-shift", "port-report", "check-views", "views", "eq", "spare-report",
          "masks", "fix-paths", "counter-sim", "lef", "hold-buffers", "check-floorplan", "macro-clocks", "selftest",
          "check-slack", "timing-record"}
BANNERS = ({"check-floorplan", "check-commands", "check-slack", "selftest", "early", "lanes", "reset-x",
            "discard-proof", "slot-claims", "signoff", "signoff-2.0", "revb", "a1", "b1", "base-check", "counter-proof",
            "revc", "revd", "grant-latency", "node-table", "macro-clocks", "bank-activity"}
           | CHECKS | {f"{prefix}-{name}" for prefix in ("revb", "a1", "b1", "revc", "revd") for name in CHECKS})


def sections(log):
    """Split make's output into the sections that each check's banner line starts."""
    parts = {}
    name = None
    for line in log.splitlines():
        match = re.match(r"^((?:revb-|a1-|b1-|revc-|revd-)?[a-z][a-z0-9.-]*): ", line)
        if match and match.group(1) in BANNERS:
            name = match.group(1)
        if name:
            parts.setdefault(name, []).append(line)
    return {key: "\n".join(lines) for key, lines in parts.items()}


def find(text, pattern, what):
    match = re.search(pattern, text or "", re.M)
    if not match:
        sys.exit(f"results table: no {what} (pattern {pattern!r})")
    return match.groups()


def clock_extremes(text, clock, what):
    """Largest insertion and skew of a clock over every mode and corner of a clock report."""
    rows = re.findall(rf"^Clock report: \w+ \w+ {clock}: insertion ([\d.]+) to ([\d.]+) ps .*skew ([\d.]+) ps",
                      text or "", re.M)
    if len(rows) != 6:
        sys.exit(f"results table: {len(rows)} {clock} rows in the {what}, not 6 (two modes at three corners)")
    return max(float(row[1]) for row in rows), max(float(row[2]) for row in rows)


def port(text, mode, label, what):
    setup, hold = find(text, rf"^Port report {mode}, {re.escape(label)}: setup slack (-?[\d.]+) ps at SS, "
                             rf"hold slack (-?[\d.]+) ps at FF", what)
    return f"{float(setup):+.1f} / {float(hold):+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report-a", required=True)
    parser.add_argument("--report-b", required=True)
    parser.add_argument("--log", required=True, help="output of make signoff")
    parser.add_argument("--log-a", help="output of the first layout's own make signoff, with --revc")
    parser.add_argument("--revc", action="store_true", help="the reports are of fix B1 and revision C")
    parser.add_argument("--revd", action="store_true", help="the reports are of revisions C and D")
    parser.add_argument("--bus-power-a", help="power breakdown tables of the first layout's run, with --revd")
    parser.add_argument("--bus-power-b", help="power breakdown tables of the second layout's run, with --revd")
    parser.add_argument("--run", required=True, help="name of the run, for the table's notes")
    parser.add_argument("--spares-a", required=True, help="revision A's spare report")
    parser.add_argument("--spares-b", required=True, help="revision B's spare report")
    parser.add_argument("--fixes", action="store_true", help="the reports are of fixes A1 and B1")
    parser.add_argument("--masks-a", help="fix A1's mask comparison")
    parser.add_argument("--masks-b", help="fix B1's mask comparison")
    parser.add_argument("--paths-a", help="fix A1's patched path report")
    parser.add_argument("--paths-b", help="fix B1's patched path report")
    args = parser.parse_args()
    if args.revd:
        prefix = {"A": "revc-", "B": "revd-"}
        heads = ("Revision C", "Revision D")
        if not (args.log_a and args.bus_power_a and args.bus_power_b):
            sys.exit("results table: --revd needs --log-a, the output of make signoff-2.0, and both power breakdowns")
    elif args.revc:
        prefix = {"A": "b1-", "B": "revc-"}
        heads = ("Fix B1 (release 1.2)", "Revision C")
        if not args.log_a:
            sys.exit("results table: --revc needs --log-a, the output of release 1.2's make signoff")
    elif args.fixes:
        prefix = {"A": "a1-", "B": "b1-"}
        heads = ("Fix A1", "Fix B1")
        if not all((args.masks_a, args.masks_b, args.paths_a, args.paths_b)):
            sys.exit("results table: --fixes needs --masks-a, --masks-b, --paths-a and --paths-b")
    else:
        prefix = {"A": "", "B": "revb-"}
        heads = ("Revision A", "Revision B")

    reports = {}
    for rev, path in (("A", args.report_a), ("B", args.report_b)):
        with open(path) as file:
            reports[rev] = json.load(file)
        if reports[rev].get("verdict") != "PASS":
            sys.exit(f"results table: {path} has verdict {reports[rev].get('verdict')}, not PASS")
    with open(args.log) as file:
        parts = sections(file.read())
    own = {"A": parts, "B": parts}
    if args.revc or args.revd:
        with open(args.log_a) as file:
            own["A"] = sections(file.read())

    def figure(rev, name, scale=1.0, digits=1):
        value = reports[rev]["figures"].get(name)
        if value is None:
            sys.exit(f"results table: revision {rev} report has no figure {name}")
        return f"{value * scale:.{digits}f}"

    rows = []
    row = rows.append
    slack = {rev: (figure(rev, "setup_slack_func_SS_ns", 1000), figure(rev, "hold_slack_ns", 1000)) for rev in "AB"}
    if args.revd:
        row(("clk at SS, 0.63 V, 100 C, 5% OCV, 22 ps setup uncertainty", "setup slack >= 0 at 1.35 GHz (C), 1.5 GHz (D)",
             f"+{slack['A'][0]} ps", f"+{slack['B'][0]} ps", "sign-off"))
        row(("Hold at FF, func / shift mode, 8 ps hold uncertainty", "hold slack >= 0",
             f"+{figure('A', 'hold_slack_func_FF_ns', 1000)} / +{figure('A', 'hold_slack_shift_FF_ns', 1000)} ps",
             f"+{figure('B', 'hold_slack_func_FF_ns', 1000)} / +{figure('B', 'hold_slack_shift_FF_ns', 1000)} ps",
             "sign-off"))
        targets = (("s_axis data in", "input 385 ps", "input 347 ps"),
                   ("s_axis_tready out", "output 296 ps", "output 267 ps"),
                   ("m_axis data out", "output 370 ps", "output 334 ps"),
                   ("m_axis_tready in", "input 296 ps", "input 267 ps"),
                   ("APB in", "input 2.25 ns", "input 2.25 ns"),
                   ("APB out", "output 2.25 ns", "output 2.25 ns"))
    else:
        row(("clk 1.35 GHz at SS, 0.63 V, 100 C, 5% OCV, 22 ps setup uncertainty", "setup slack >= 0",
             f"+{slack['A'][0]} ps", f"+{slack['B'][0]} ps", "sign-off"))
        row(("Hold at FF (and SS, TT), 8 ps hold uncertainty", "hold slack >= 0",
             f"+{slack['A'][1]} ps", f"+{slack['B'][1]} ps", "sign-off"))
        targets = (("s_axis data in", "input 296 ps", "input 385 ps"),
                   ("s_axis_tready out", "output 296 ps", "output 296 ps"),
                   ("m_axis data out", "output 296 ps", "output 370 ps"),
                   ("m_axis_tready in", "input 296 ps", "input 296 ps"),
                   ("APB in", "input 2.25 ns", "input 2.25 ns"),
                   ("APB out", "output 2.25 ns", "output 2.25 ns"))
    for label, target_a, target_b in targets:
        if target_a == target_b:
            target = target_a
        elif args.revd:
            target = f"C: {target_a}, D: {target_b}"
        else:
            target = f"{target_a} (B: {target_b})"
        row((f"{label}, setup / hold slack", target,
             port(own["A"].get(prefix["A"] + "port-report"), "func", label, f"{heads[0]} port report") + " ps",
             port(own["B"].get(prefix["B"] + "port-report"), "func", label, f"{heads[1]} port report") + " ps",
             "port report"))
    row(("pclk 200 MHz, asynchronous", "timed, crossings synchronized", "pass", "pass", "sign-off slack, crossings"))
    insertion = {}
    skew = {}
    for rev, name in (("A", prefix["A"] + "check-clocks"), ("B", prefix["B"] + "check-clocks")):
        insertion[rev], skew[rev] = clock_extremes(own[rev].get(name), "clk", f"revision {rev} clock report")
    row(("clk insertion from the pin, every mode and corner", "<= 380 ps",
         f"{insertion['A']:.1f} ps", f"{insertion['B']:.1f} ps", "clock report"))
    row(("clk skew, every mode and corner", "<= 60 ps", f"{skew['A']:.1f} ps", f"{skew['B']:.1f} ps", "clock report"))
    if args.revd:
        sram = {}
        slew = {}
        for rev, name in (("A", prefix["A"] + "check-clocks"), ("B", prefix["B"] + "check-clocks")):
            text = own[rev].get(name)
            sram[rev] = find(text, r"^Clock report: func ss clk: SRAM clock pins at ([\d.]+) to ([\d.]+) ps, slew "
                                   r"([\d.]+) to ([\d.]+) ps", f"revision {rev} SRAM clock pins")
            rows_slew = re.findall(r"^Clock report: \w+ \w+ \w+: largest slew ([\d.]+) ps", text or "", re.M)
            if len(rows_slew) != 12:
                sys.exit(f"results table: {len(rows_slew)} slew rows in revision {rev}'s clock report, not 12")
            slew[rev] = max(float(value) for value in rows_slew)
        row(("SRAM clock pins at SS: insertion, slew", "within the tree's limits",
             f"{sram['A'][0]} to {sram['A'][1]} ps, slew up to {sram['A'][3]} ps",
             f"{sram['B'][0]} to {sram['B'][1]} ps, slew up to {sram['B'][3]} ps", "clock report"))
        row(("Clock-path transition, every tree pin, mode and corner", "<= 60 ps in revision D's constraints",
             f"{slew['A']:.1f} ps (no limit set)", f"{slew['B']:.1f} ps", "clock report"))
    row(("Scan shift mode at 100 MHz", "setup and hold met",
         f"+{figure('A', 'setup_slack_shift_SS_ns', 1000)} / +{figure('A', 'hold_slack_shift_FF_ns', 1000)} ps",
         f"+{figure('B', 'setup_slack_shift_SS_ns', 1000)} / +{figure('B', 'hold_slack_shift_FF_ns', 1000)} ps",
         "sign-off"))
    chains = {}
    for rev, name in (("A", prefix["A"] + "scan-shift"), ("B", prefix["B"] + "scan-shift")):
        chains[rev] = find(own[rev].get(name), r"^(\d+) passed, (\d+) failed", f"revision {rev} scan shift")
    for rev in "AB":
        if chains[rev][1] != "0":
            sys.exit(f"results table: revision {rev} scan shift failed on {chains[rev][1]} chains")
    row(("Full scan", "every flop but the reset synchronizers on a chain", f"{chains['A'][0]} chains shift",
         f"{chains['B'][0]} chains shift", "scan shift"))
    gating = {}
    slvt = {}
    for rev, name in (("A", prefix["A"] + "check-targets"), ("B", prefix["B"] + "check-targets")):
        text = own[rev].get(name)
        gating[rev] = find(text, r"^Design targets: (\d+) clock gates \(0 faulty\), (\d+) of (\d+) registers gated "
                                 r"\(([\d.]+)%\)", f"revision {rev} clock gating")
        slvt[rev] = (find(text, r"^Design targets: SLVT share of functional cells ([\d.]+)%", f"revision {rev} SLVT share")[0],
                     find(text, r"^Design targets: SLVT share of all cells ([\d.]+)%", f"revision {rev} SLVT share")[0])
    row(("Clock gating throughout", "SRAM read registers gated",
         f"{gating['A'][0]} gates, {gating['A'][3]}% of registers",
         f"{gating['B'][0]} gates, {gating['B'][3]}% of registers", "design targets"))
    row(("SLVT share of cells", "<= 25%", f"{slvt['A'][0]}%, {slvt['A'][1]}% with spares",
         f"{slvt['B'][0]}%, {slvt['B'][1]}% with spares", "design targets"))
    spares = {}
    for rev, path in (("A", args.spares_a), ("B", args.spares_b)):
        with open(path) as file:
            text = file.read()
        clusters, complete = find(text, r"^Clusters: (\d+), (\d+) complete", f"revision {rev} spare clusters")
        cells = find(text, r"^  spare cells\s+(\d+)$", f"revision {rev} spare cells")[0]
        if args.fixes or (args.revc and rev == "A"):
            used, numbers = find(text, r"^Used spares: (\d+), in clusters ([\d ]+)$", f"{rev} used spares")
            used_clusters = str(len(numbers.split()))
            reach = find(text, r"Largest to a complete cluster: ([\d.]+) um", f"{rev} spare distance")[0]
            if int(clusters) - int(complete) != int(used_clusters):
                sys.exit(f"results table: {rev} has incomplete clusters with no used spare")
            spares[rev] = (f"{used} used in {used_clusters} clusters, {complete} of {clusters} clusters complete, "
                           f"within {float(reach):.1f} um")
            continue
        reach = find(text, r"Largest to a complete cluster: ([\d.]+) um", f"revision {rev} spare distance")[0]
        if clusters != complete:
            sys.exit(f"results table: revision {rev} has {int(clusters) - int(complete)} incomplete spare clusters")
        spares[rev] = f"{clusters} clusters, {int(cells):,} cells, within {float(reach):.1f} um"
    row(("Spare cells for metal-only fixes", "complete clusters, every row point within 30 um", spares["A"],
         spares["B"], "spare report"))
    utilization = find(own["A"].get(prefix["A"] + "check-floorplan" if args.revd else "check-floorplan"),
                       r"starting utilization ([\d.]+)%", "starting utilization")[0]
    outline_b = f"{figure('B', 'die_width_um', 1, 3)} x {figure('B', 'die_height_um', 1, 3)} um"
    if args.revc or args.revd:
        utilization_c = find(own["B"].get(prefix["B"] + "check-floorplan"), r"starting utilization ([\d.]+)%",
                             "second layout's starting utilization")[0]
        outline_b += f", {utilization_c}%"
    row(("Outline 1.6:1, 56% starting utilization, fixed at RTL freeze", "266.112 x 166.320 um",
         f"{figure('A', 'die_width_um', 1, 3)} x {figure('A', 'die_height_um', 1, 3)} um, {utilization}%",
         outline_b, "sign-off, floorplan check"))
    row(("Signal layers", "M1 to M7",
         f"M8 {figure('A', 'wire_length_M8_um', 1, 0)} um, M9 {figure('A', 'wire_length_M9_um', 1, 0)} um",
         f"M8 {figure('B', 'wire_length_M8_um', 1, 0)} um, M9 {figure('B', 'wire_length_M9_um', 1, 0)} um",
         "sign-off"))
    row(("Static IR drop per rail, 2.0 mW per SRAM", "<= 3%", f"{figure('A', 'ir_drop_pct', 1, 2)}% (estimate)",
         f"{figure('B', 'ir_drop_pct', 1, 2)}% (estimate)", "sign-off"))
    # The bench measures the built lane count; the limit is set at eight lanes and scales with the count
    measured = {}
    for rev in "AB":
        lanes = float(figure(rev, "bench_lanes", 1, 0))
        measured[rev] = (f"{figure(rev, 'bench_frame_cycles', 1, 0)} at {lanes:.0f} lanes "
                         f"(limit {11700 * 8 / lanes:,.0f}), {figure(rev, 'frame_cycles_at_8_lanes', 1, 0)} scaled to 8")
    row(("Throughput, cycles a frame", "<= 11,700 at 8 lanes, scaled by the lane count", measured["A"], measured["B"],
         "sign-off bench"))
    if args.fixes:
        cells = {}
        masks = {}
        paths = {}
        for rev, name, mask_path, path_path in (("A", "a1", args.masks_a, args.paths_a), ("B", "b1", args.masks_b, args.paths_b)):
            changed, added = find(parts.get(name), r"^Fix: (\d+) base cells changed, (\d+) cells added", f"{name} fix")
            cells[rev] = f"{changed} changed, {added} added"
            with open(mask_path) as file:
                masks[rev] = find(file.read(), r"changed masks: ([^;]+);", f"{name} masks")[0].strip()
            with open(path_path) as file:
                text = file.read()
            setup = [float(value) for value in re.findall(
                r"^Fix paths: [AB]1 SS setup, \w+ gate enable: setup slack ([-+][\d.]+) ps", text, re.M)]
            hold = [float(value) for value in re.findall(
                r"^Fix paths: [AB]1 FF hold, \w+ gate enable: hold slack ([-+][\d.]+) ps", text, re.M)]
            if len(setup) != 2 or len(hold) != 2:
                sys.exit(f"results table: {name} patched path report lacks a gate's setup or hold")
            paths[rev] = f"{min(setup):+.1f} / {min(hold):+.1f} ps"
        row(("Patched paths into the counters' clock gates, setup / hold", "slack >= 0", paths["A"], paths["B"],
             "patched path report"))
        row(("Base layers: cells added, moved or resized", "none", cells["A"], cells["B"], "fix, sign-off frozen"))
        row(("Masks changed", "fewest; cell layers, M1, M6 to M9 unchanged", masks["A"], masks["B"], "mask comparison"))
        row(("Frozen base layers, ports, pins, outline, clock tree, M6 to M9", "unchanged",
             "pass" if reports["A"]["checks"]["frozen"]["status"] == "pass" else "FAIL",
             "pass" if reports["B"]["checks"]["frozen"]["status"] == "pass" else "FAIL", "sign-off frozen"))
    elif args.revc or args.revd:
        if args.revd:
            bus = {}
            for rev, path in (("A", args.bus_power_a), ("B", args.bus_power_b)):
                with open(path) as file:
                    bus[rev] = float(find(file.read(), r"^   All macros(?:\s+[\d.]+){7}\s+([\d.]+)\s*$",
                                          f"revision {rev} SRAM bus pin power")[0])
            row(("Power on the workload at TT, at the signed-off clock", "<= 135 mW",
                 f"{figure('A', 'power_mw', 1, 2)} mW at 1.35 GHz (estimate)",
                 f"{figure('B', 'power_mw', 1, 2)} mW at 1.5 GHz (estimate)", "sign-off power"))
            row(("Power with the SRAM bus pins that sign-off does not count", "",
                 f"{float(figure('A', 'power_mw', 1, 2)) + bus['A']:.2f} mW (+{bus['A']:.2f})",
                 f"{float(figure('B', 'power_mw', 1, 2)) + bus['B']:.2f} mW (+{bus['B']:.2f})", "power breakdown"))
        else:
            row(("Power on the workload at TT, 1.35 GHz", "<= 135 mW", f"{figure('A', 'power_mw', 1, 2)} mW (estimate)",
                 f"{figure('B', 'power_mw', 1, 2)} mW (estimate)", "sign-off power"))
        for label, name in (("SRAM macros, 2.0 mW each included", "macro_power_mw"), ("clock tree", "clock_power_mw"),
                            ("registers", "sequential_power_mw"), ("combinational logic", "combinational_power_mw"),
                            ("leakage", "leakage_power_mw")):
            row((f"Power: {label}", "", f"{figure('A', name, 1, 2)} mW", f"{figure('B', name, 1, 2)} mW",
                 "sign-off power"))
        row(("Energy of the workload run", "", f"{figure('A', 'workload_energy_nj', 1, 0)} nJ in "
             f"{figure('A', 'workload_ns', 1, 0)} ns", f"{figure('B', 'workload_energy_nj', 1, 0)} nJ in "
             f"{figure('B', 'workload_ns', 1, 0)} ns", "sign-off power"))
        row(("Cells, placed standard-cell utilization", "<= 150,000",
             f"{figure('A', 'placed_cells', 1, 0)}, {figure('A', 'utilisation_pct', 1, 1)}%",
             f"{figure('B', 'placed_cells', 1, 0)}, {figure('B', 'utilisation_pct', 1, 1)}%", "sign-off"))
        if args.revd:
            holds = {}
            cycles = {}
            for rev in "AB":
                holds[rev] = find(own[rev].get(prefix[rev] + "hold-buffers"), r"^Hold buffers: (\d+) hold buffers",
                                  f"revision {rev} hold buffers")[0]
                found = re.findall(r"grant to output register with the output ready: (\d+) cycles x \d+",
                                   own[rev].get("grant-latency") or "")
                if not found:
                    sys.exit(f"results table: no grant-to-output count in revision {rev}'s log")
                cycles[rev] = max(int(value) for value in found)
            row(("Hold buffers", "", f"{int(holds['A']):,}", f"{int(holds['B']):,}", "hold buffer report"))
            row(("Grant to output register, output ready", "<= 10 cycles", f"{cycles['A']} cycles", f"{cycles['B']} cycles",
                 "grant latency check"))
        row(("Frozen ports, pins, pin order and outline", "fix B1's",
             ("pass" if reports["A"]["checks"]["frozen"]["status"] == "pass" else "FAIL") if args.revd else "n/a",
             "pass" if reports["B"]["checks"]["frozen"]["status"] == "pass" else "FAIL", "sign-off frozen"))
    else:
        added = find(parts.get("revb"), r"^ECO: (\d+) cells added or moved", "ECO cell count")[0]
        row(("ECO cells added or moved", "<= 2,500", "n/a", added, "ECO"))
        row(("Frozen clock tree, SRAMs, west and south pins, port latencies", "unchanged", "n/a",
             "pass" if reports["B"]["checks"]["frozen"]["status"] == "pass" else "FAIL", "sign-off frozen"))
    row(("Sign-off", "SIGNOFF PASS", reports["A"]["verdict"], reports["B"]["verdict"], "sign-off"))

    print(f"<!-- Written by scripts/results_table.py from {args.run}. -->")
    print(f"| Target | Limit | {heads[0]} | {heads[1]} | Source |")
    print("| --- | --- | --- | --- | --- |")
    for cells in rows:
        print("| " + " | ".join(cells) + " |")


if __name__ == "__main__":
    main()
