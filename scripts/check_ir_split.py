#!/usr/bin/env python3
# Static IR drop split between the levels

import argparse
import json
import sys


def drop_of(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures")
    if not isinstance(figures, dict) or "ir_drop_pct" not in figures:
        raise KeyError(f"{path} has no ir_drop_pct figure")
    return float(figures["ir_drop_pct"]), report.get("name", path)


def main():
    parser = argparse.ArgumentParser(description="Hold the sum of both levels' static drop to the rail's limit.")
    parser.add_argument("--slice", required=True, help="sign-off report.json of the slice")
    parser.add_argument("--top", required=True, help="sign-off report.json of the top")
    parser.add_argument("--slice-share", type=float, default=0.75, help="the slice's share in percent")
    parser.add_argument("--top-share", type=float, default=2.25, help="the top's share in percent")
    parser.add_argument("--limit", type=float, default=3.0, help="the rail's limit in percent")
    arguments = parser.parse_args()
    print(f"IR split check of {arguments.slice} and {arguments.top}")

    # Read both levels' drops
    try:
        slice_drop, slice_name = drop_of(arguments.slice)
        top_drop, top_name = drop_of(arguments.top)
    except (OSError, ValueError, KeyError) as error:
        print(f"  FAIL  input: {error}")
        return 2

    # Add the two levels' drops, which stack on one rail
    # Each level's own limit is judged by its sign-off run, so the shares are only printed here.
    for name, drop, share in ((slice_name, slice_drop, arguments.slice_share),
                              (top_name, top_drop, arguments.top_share)):
        print(f"  info  {name}: {drop:.3f}% (share {share:.2f}%)")
    total = slice_drop + top_drop
    verdict = "ok" if total <= arguments.limit else "FAIL"
    print(f"  {verdict:4}  slice and top together: {total:.3f}% against {arguments.limit:.2f}%")
    return 0 if verdict == "ok" else 1

if __name__ == "__main__":
    sys.exit(main())
