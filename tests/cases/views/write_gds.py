#!/usr/bin/env python3
# Small GDS stream for the view check's selftest

import argparse
import struct


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def name(text):
    data = text.encode()
    return data + b"\x00" * (len(data) % 2)


def main():
    parser = argparse.ArgumentParser(description="Write a GDS with a top cell that places one block.")
    parser.add_argument("--cut", action="store_true", help="leave off the end of the library")
    parser.add_argument("output")
    parser.add_argument("top")
    parser.add_argument("block")
    arguments = parser.parse_args()

    # Library header, with units of 1 nm in a database of 1 um
    stamp = struct.pack(">12H", 2026, 1, 1, 0, 0, 0, 2026, 1, 1, 0, 0, 0)
    units = bytes.fromhex("3E4189374BC6A7EF") + bytes.fromhex("3944B82FA09B5A54")
    stream = record(0x00, 0x02, struct.pack(">H", 600)) + record(0x01, 0x02, stamp)
    stream += record(0x02, 0x06, name("views")) + record(0x03, 0x05, units)

    # Block with one box, and the top placing it once
    box = struct.pack(">10i", 0, 0, 1000, 0, 1000, 1000, 0, 1000, 0, 0)
    stream += record(0x05, 0x02, stamp) + record(0x06, 0x06, name(arguments.block))
    stream += record(0x08, 0x00) + record(0x0D, 0x02, struct.pack(">h", 1)) + record(0x0E, 0x02, struct.pack(">h", 0))
    stream += record(0x10, 0x03, box) + record(0x11, 0x00) + record(0x07, 0x00)
    stream += record(0x05, 0x02, stamp) + record(0x06, 0x06, name(arguments.top))
    stream += record(0x0A, 0x00) + record(0x12, 0x06, name(arguments.block))
    stream += record(0x10, 0x03, struct.pack(">2i", 0, 0)) + record(0x11, 0x00) + record(0x07, 0x00)
    if not arguments.cut:
        stream += record(0x04, 0x00)
    with open(arguments.output, "wb") as handle:
        handle.write(stream)
    print(f"wrote {arguments.output}, {len(stream)} bytes")


if __name__ == "__main__":
    main()
