#!/usr/bin/env python3
# GDS identity apart from timestamps

import argparse
import struct
import sys

# Record types whose data is two dates, the last change and the last access
DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}
ENDLIB = 0x04
STRNAME = 0x06


def fail(message):
    print(f"GDS same: ERROR {message}")
    sys.exit(2)


def records(data, path):
    """Offsets of every record up to ENDLIB, with the offset where the padding starts."""
    offsets = []
    offset = 0
    while True:
        if offset + 4 > len(data):
            fail(f"{path} ends inside a record at byte {offset}, with no ENDLIB")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            fail(f"{path} has a record of length {length} at byte {offset}")
        offsets.append(offset)
        offset += length
        if kind == ENDLIB:
            return offsets, offset


def structure_at(data, offsets, index):
    """Name of the structure that holds record index, or the library header."""
    for offset in reversed(offsets[:index + 1]):
        if data[offset + 2] == STRNAME:
            length = struct.unpack_from(">H", data, offset)[0]
            return data[offset + 4:offset + length].rstrip(b"\0").decode(errors="replace")
    return "library header"


def main():
    parser = argparse.ArgumentParser(description="Tell whether two GDS files are the same apart from the dates of "
                                                 "the library and its structures.")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    # Read both streams and find their records
    data = []
    layout = []
    for path in (args.first, args.second):
        try:
            with open(path, "rb") as file:
                data.append(bytearray(file.read()))
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        layout.append(records(data[-1], path))
        print(f"GDS same: {path}, {len(data[-1]):,} bytes, {len(layout[-1][0]):,} records")

    # Blank the dates, then compare the streams whole
    dated = 0
    for stream, (offsets, _) in zip(data, layout):
        dated = 0
        for offset in offsets:
            if stream[offset + 2] in DATED:
                length = struct.unpack_from(">H", stream, offset)[0]
                stream[offset + 4:offset + length] = bytes(length - 4)
                dated += 1
    if data[0] == data[1]:
        print(f"GDS same: PASS the same apart from the dates of {dated:,} library and structure headers")
        return 0

    # Name the first record that differs
    first, second = layout[0][0], layout[1][0]
    for index in range(min(len(first), len(second))):
        start_a, start_b = first[index], second[index]
        end_a = first[index + 1] if index + 1 < len(first) else layout[0][1]
        end_b = second[index + 1] if index + 1 < len(second) else layout[1][1]
        if data[0][start_a:end_a] != data[1][start_b:end_b]:
            print(f"GDS same: FAIL record {index:,} differs (byte {start_a:,} of {args.first}, "
                  f"record type 0x{data[0][start_a + 2]:02x}, in {structure_at(data[0], first, index)})")
            return 1
    if len(first) != len(second):
        print(f"GDS same: FAIL {len(first):,} records against {len(second):,}")
    else:
        print("GDS same: FAIL the padding after ENDLIB differs")
    return 1


if __name__ == "__main__":
    sys.exit(main())
