#!/usr/bin/env python3
# SLVT share check

import argparse
import re
import sys

from check_floorplan import PHYSICAL_CELLS, Design, Unreadable, read_text

CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL|SRAM)$")


def masters_of_netlist(path):
    masters = []
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2 and CELL.match(words[0]):
            masters.append(words[0])
    return masters


def main():
    parser = argparse.ArgumentParser(description="Count the SLVT share of the standard cells.")
    parser.add_argument("design", help="a placed DEF or a gate-level Verilog netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()
    print(f"SLVT check of {arguments.design}")
    try:
        if arguments.design.endswith((".def", ".def.gz")):
            masters = [component["master"] for component in Design(arguments.design).components.values()]
        else:
            masters = masters_of_netlist(arguments.design)
    except (Unreadable, IndexError, ValueError) as error:
        print(f"  FAIL  input: {error}")
        return 2
    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    for master in masters:
        match = CELL.match(master)
        if match and not PHYSICAL_CELLS.match(match.group(1)):
            counts[match.group(2)] += 1
    total = sum(counts.values())
    if not total:
        print("  FAIL  no ASAP7 standard cell found")
        print("SLVT check: 0 passed, 1 failed")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"  cells {total}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}, SRAM {counts['SRAM']}")
    good = share <= arguments.limit
    print(f"  {'ok  ' if good else 'FAIL'}  SLVT share {share:.1f}%, at most {arguments.limit:g}%")
    print(f"SLVT check: {int(good)} passed, {int(not good)} failed")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
