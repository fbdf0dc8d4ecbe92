#!/usr/bin/env python3
# Channel width check

import argparse
import sys

from check_floorplan import CHANNEL_LIMIT_UM, Library, Design, Unreadable, channels


def main():
    parser = argparse.ArgumentParser(description="Measure the channels between the slices of a placed top.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, the slice abstract among them")
    parser.add_argument("--limit", type=float, default=CHANNEL_LIMIT_UM, help="widest channel in um")
    arguments = parser.parse_args()
    print(f"channel check of {arguments.def_file}")
    try:
        library = Library()
        for path in arguments.lef:
            library.read(path)
        design = Design(arguments.def_file)
    except (Unreadable, IndexError, ValueError) as error:
        print(f"  FAIL  input: {error}")
        return 2
    gaps = channels(design, library)
    if not gaps:
        print("  FAIL  fewer than two slices found, so no channel can be measured")
        print("channel check: 0 passed, 1 failed")
        return 1
    failed = 0
    for west, east, width in gaps:
        good = 0 <= width <= arguments.limit + 1e-6
        failed += not good
        print(f"  {'ok  ' if good else 'FAIL'}  {west} to {east}: {width:.3f} um")
    print(f"channel check: {len(gaps) - failed} passed, {failed} failed (limit {arguments.limit:g} um)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
