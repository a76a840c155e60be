#!/usr/bin/env python3
# SRAM macro activity table

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from record_section import replace_section

MACRO_LINE = re.compile(r"^MACRO (\S+) run (\d+) (\d+) (\d+) (\d+) stream (\d+) (\d+) (\d+) (\d+) "
                        r"frame (\d+) (\d+) (\d+) (\d+) frames (\d+) unknown (\d+)$")
RUN_LINE = re.compile(r"^MACROS (\d+) cycles (\d+)$")
WINDOWS = ("run", "stream", "frame")


def fail(message):
    print(f"bank-activity: {message}")
    sys.exit(1)


def read_log(label, path):
    """Counts of each macro in one simulation log, keyed by the macro's instance name."""
    if not Path(path).is_file():
        fail(f"{label}: {path} is missing")
    text = Path(path).read_text(errors="replace")
    if "BENCH PASS" not in text.splitlines():
        fail(f"{label}: the workload run did not pass ({path})")
    macros = {}
    run = None
    for line in text.splitlines():
        if line.startswith("MACRO "):
            match = MACRO_LINE.match(line)
            if not match:
                fail(f"{label}: unparsed line in {path}: {line}")
            values = [int(value) for value in match.groups()[1:]]
            # The monitor sits in the macro, below the bench and the design
            parts = match.group(1).split(".")
            if len(parts) < 4:
                fail(f"{label}: monitor path {match.group(1)} is not inside the design")
            name = ".".join(parts[2:-1])
            counts = {window: values[4 * k:4 * k + 4] for k, window in enumerate(WINDOWS)}
            counts["frames"], counts["unknown"] = values[12], values[13]
            macros[name] = counts
        elif line.startswith("MACROS "):
            match = RUN_LINE.match(line)
            if not match:
                fail(f"{label}: unparsed line in {path}: {line}")
            run = (int(match.group(1)), int(match.group(2)))
    if run is None:
        fail(f"{label}: no run summary in {path}")
    if not macros or run[0] == 0:
        fail(f"{label}: no SRAM macro found in {path}")
    if run[0] != len(macros):
        fail(f"{label}: {run[0]} macros counted, {len(macros)} reported")
    for name, counts in macros.items():
        if counts["run"][0] == 0 or run[1] == 0:
            fail(f"{label}: {name} counted no clk cycles")
        if counts["run"][1] == 0:
            fail(f"{label}: {name} was never read or written")
        if counts["frames"] < 2 or counts["frame"][0] == 0:
            fail(f"{label}: {name} saw {counts['frames']} output frames, two are needed")
        if counts["unknown"]:
            fail(f"{label}: {name} had an unknown chip or write enable in {counts['unknown']} cycles")
        if counts["run"][0] != run[1]:
            fail(f"{label}: {name} counted {counts['run'][0]} cycles, the run {run[1]}")
    print(f"bank-activity: {label}: {len(macros)} macros, {run[1]} cycles")
    return macros


def macro_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def table(rows):
    """An reStructuredText simple table, first row the header, first column left-aligned."""
    widths = [max(len(row[k]) for row in rows) for k in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(rows[0]), rule] + [line(row) for row in rows[1:]] + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", nargs=2, action="append", metavar=("LABEL", "LOG"), required=True,
                        help="a simulation log and its sources' name; the first is the base")
    parser.add_argument("--tsv", required=True, help="table of counts to write")
    parser.add_argument("--record", default="", help="run record whose generated section to replace")
    args = parser.parse_args()

    logs = [(label, read_log(label, path)) for label, path in args.log]
    base_label, base = logs[0]

    # Check that every set of sources accesses each macro in the same cycles
    for label, macros in logs[1:]:
        if sorted(macros) != sorted(base):
            fail(f"{label} has the macros {sorted(set(macros) ^ set(base))} that {base_label} lacks or the reverse")
        for name in base:
            for window in WINDOWS:
                if macros[name][window][:3] != base[name][window][:3]:
                    fail(f"{label}: {name} has cycles, accesses and writes {macros[name][window][:3]} in the "
                         f"{window} window, {base_label} {base[name][window][:3]}")

    # Write the counts, with the macro clock edges of each set of sources
    names = sorted(base, key=macro_order)
    labels = [label for label, _ in logs]
    header = ["macro"] + [f"{window}_{what}" for window in WINDOWS for what in ("cycles", "accesses", "writes")]
    header += [f"edges_{re.sub(r'[^a-z0-9]+', '_', label.lower()).strip('_')}" for label in labels]
    lines = ["\t".join(header)]
    for name in names:
        values = [base[name][window][k] for window in WINDOWS for k in range(3)]
        values += [macros[name]["run"][3] for _, macros in logs]
        lines.append("\t".join([name] + [str(value) for value in values]))
    Path(args.tsv).parent.mkdir(parents=True, exist_ok=True)
    Path(args.tsv).write_text("\n".join(lines) + "\n")
    print(f"bank-activity: counts in {args.tsv}")

    # Build the record's table
    def share(counts, window):
        return 100.0 * counts[window][1] / counts[window][0]

    rows = [["Macro", "Reads", "Writes", "Run %", "Streaming %", "Frame %"]
            + [f"Edges, {label}" for label in labels]]
    for name in names:
        counts = base[name]
        rows.append([name.removesuffix(".u_macro").removesuffix(".u_bank"),
                     f"{counts['run'][1] - counts['run'][2]:,}", f"{counts['run'][2]:,}",
                     f"{share(counts, 'run'):.1f}", f"{share(counts, 'stream'):.1f}", f"{share(counts, 'frame'):.1f}"]
                    + [f"{macros[name]['run'][3]:,}" for _, macros in logs])
    banks = [name for name in names if name.startswith("g_bank[")]
    if banks:
        rows.append(["Banks, mean", "", ""]
                    + [f"{sum(share(base[name], window) for name in banks) / len(banks):.1f}" for window in WINDOWS]
                    + ["" for _ in logs])
    first = base[names[0]]
    text = (f"Made from the bench's workload run (``+test=workload``) on the {base_label} sources"
            + "".join(f" and the {label} sources" for label in labels[1:])
            + f". The run has {first['run'][0]:,} clk cycles, the streaming window from the first input start of"
            f" frame to the last output beat {first['stream'][0]:,}, and the steady frame between the last two"
            f" output starts of frame {first['frame'][0]:,}. A share is the part of the window's cycles in which"
            " the macro's chip enable is high. The accesses and writes of every set of sources are equal. The"
            " edges are the rising edges at the macro's clock pin over the whole run.\n\n" + table(rows))
    print(text)
    if args.record:
        try:
            replace_section(args.record, "bank-activity", "workload run", text)
        except ValueError as error:
            fail(str(error))
        print(f"bank-activity: table written into {args.record}")


if __name__ == "__main__":
    main()
