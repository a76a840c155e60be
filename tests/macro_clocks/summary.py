#!/usr/bin/env python3
# Macro clock summary of a simulation log
import re
import sys

FIELDS = ["edges", "accesses", "writes", "clocked", "idle held", "in reset", "in shift", "in capture",
          "capture accesses", "capture clocked", "unchecked", "held word changes", "misses"]
MACROS = [f"g_bank[{bank}]" for bank in range(16)] + ["u_node_low", "u_node_high"]
MIN_SHIFT = 500
MIN_RESET = 100


def macro_name(path):
    bank = re.search(r"g_bank\[(\d+)\][./\\ ]*u_bank[./\\ ]*u_macro", path)
    if bank:
        return f"g_bank[{bank.group(1)}]"
    node = re.search(r"u_coef_table[./\\ ]*(u_node_low|u_node_high)[./\\ ]*u_macro", path)
    if node:
        return node.group(1)
    return None


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("bench", "modes"):
        print("usage: summary.py bench|modes LOG")
        return 1
    kind, log = sys.argv[1], sys.argv[2]
    problems = []
    results = {}
    verdict = None
    miss_lines = 0
    pattern = re.compile(r"^MACRO CLOCKS (.+?): (.*)$")
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("MACRO CLOCK MISS"):
                miss_lines += 1
            if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL") or line.startswith("MODES "):
                verdict = line
            match = pattern.match(line)
            if not match:
                continue
            counts = {}
            for part in match.group(2).split(", "):
                number, _, field = part.partition(" ")
                if field not in FIELDS or not number.isdigit():
                    problems.append(f"unparsed field '{part}' of {match.group(1)}")
                    continue
                counts[field] = int(number)
            name = macro_name(match.group(1))
            if name is None:
                problems.append(f"a macro that is not expected: {match.group(1)}")
            elif name in results:
                problems.append(f"{name} reported twice")
            elif sorted(counts) != sorted(FIELDS):
                problems.append(f"{name}: incomplete summary")
            else:
                results[name] = counts

    # Check every macro's figures
    for name in MACROS:
        if name not in results:
            problems.append(f"{name}: no summary, so its checker did not run")
            continue
        counts = results[name]
        if counts["misses"] > 0:
            problems.append(f"{name}: {counts['misses']} misses")
        if counts["edges"] == 0 or counts["accesses"] == 0:
            problems.append(f"{name}: {counts['edges']} edges and {counts['accesses']} accesses, nothing to check")
        if counts["unchecked"] * 100 > counts["edges"]:
            problems.append(f"{name}: {counts['unchecked']} of {counts['edges']} edges unchecked, over 1%")
        if kind == "modes":
            if counts["in shift"] < MIN_SHIFT:
                problems.append(f"{name}: {counts['in shift']} shift edges, fewer than {MIN_SHIFT}")
            if counts["in reset"] < MIN_RESET:
                problems.append(f"{name}: {counts['in reset']} reset edges, fewer than {MIN_RESET}")
            if counts["capture accesses"] == 0 or counts["in capture"] == counts["capture accesses"]:
                problems.append(f"{name}: capture edges lack an access or an idle cycle")
            if counts["capture clocked"] != counts["capture accesses"]:
                problems.append(f"{name}: {counts['capture clocked']} capture edges clocked "
                                f"for {counts['capture accesses']} accesses")
    if miss_lines and not any("misses" in problem for problem in problems):
        problems.append(f"{miss_lines} miss lines without a count in a summary")
    expected = "BENCH PASS" if kind == "bench" else "MODES DONE"
    if verdict != expected:
        problems.append(f"the simulation ended with '{verdict or 'no verdict'}', not {expected}")

    # Print the table
    if kind == "bench":
        columns = ["edges", "accesses", "writes", "clocked", "idle held", "in reset", "unchecked", "misses"]
    else:
        columns = ["edges", "accesses", "clocked", "in reset", "in shift", "in capture", "capture accesses",
                   "capture clocked", "unchecked", "misses"]
    print("  " + "macro".ljust(12) + "".join(column.rjust(max(len(column), 8) + 2) for column in columns))
    for name in MACROS:
        if name in results:
            row = "".join(str(results[name][column]).rjust(max(len(column), 8) + 2) for column in columns)
            note = ""
            if results[name]["held word changes"]:
                note = f"  (held node word changed {results[name]['held word changes']} times while idle)"
            print("  " + name.ljust(12) + row + note)
    for problem in problems:
        print(f"  problem: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
