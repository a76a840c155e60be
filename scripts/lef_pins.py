#!/usr/bin/env python3
# Pins and outline of two LEF abstracts

import argparse
import sys


def macro_part(path):
    """The lines of the abstract's macro from its MACRO statement up to its obstructions: the
    foreign cell, class, size and every pin with its shapes."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"lef-pins: FAIL cannot read {path}: {error}")
    start = next((i for i, line in enumerate(lines) if line.startswith("MACRO ")), None)
    if start is None:
        sys.exit(f"lef-pins: FAIL {path} has no MACRO")
    name = lines[start].split()[1]
    end = next((i for i in range(start + 1, len(lines))
                if lines[i].strip() == "OBS" or lines[i].strip() == f"END {name}"), None)
    if end is None:
        sys.exit(f"lef-pins: FAIL the macro of {path} has no end")
    part = lines[start:end]
    pins = sum(1 for line in part if line.strip().startswith("PIN "))
    if pins == 0:
        sys.exit(f"lef-pins: FAIL the macro of {path} has no pin")
    return part, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("lef")
    args = parser.parse_args()

    reference, reference_pins = macro_part(args.reference)
    candidate, pins = macro_part(args.lef)
    print(f"lef-pins: {args.lef}: {pins} pins in {len(candidate)} lines; {args.reference}: {reference_pins} pins "
          f"in {len(reference)} lines; obstructions not compared")
    differences = [(i, a, b) for i, (a, b) in enumerate(zip(reference, candidate)) if a != b]
    if len(reference) != len(candidate):
        differences.append((min(len(reference), len(candidate)), "(end)", "(end)"))
    if differences:
        line, expected, found = differences[0]
        print(f"lef-pins: FAIL {len(differences)} lines differ, the first at line {line + 1} of the macro: "
              f"'{found.strip()}' where the reference has '{expected.strip()}'")
        sys.exit(1)
    print("lef-pins: PASS, the macro's outline and pins equal the reference byte for byte")


if __name__ == "__main__":
    main()
