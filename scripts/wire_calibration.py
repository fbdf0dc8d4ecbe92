#!/usr/bin/env python3
"""Compare the routed top's extracted wires with their placement-estimate lengths.

Reads the nets that flow/top/wire_lengths.tcl wrote (name, half perimeter, estimated length,
pins) and the final SPEF, and prints the extracted capacitance and resistance for each um of
estimated length, in bins of that length. The flow's signal wire values for estimates
(signal_wire_rc in flow/top/settings.tcl) are taken from these figures.
Exit 0 on a full comparison, 2 when an input cannot be read or a listed net has no SPEF entry.
"""
import argparse
import sys

BINS = ((20, 40), (40, 80), (80, 150), (150, 300), (300, 100000))


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net in a SPEF."""
    names, caps, res = {}, {}, {}
    c_scale, r_scale = None, None
    section, net = None, None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == '*C_UNIT':
                c_scale = float(words[1]) * {'PF': 1000.0, 'FF': 1.0}[words[2].upper()]
            elif key == '*R_UNIT':
                r_scale = float(words[1]) * {'OHM': 1.0, 'KOHM': 1000.0}[words[2].upper()]
            elif key == '*NAME_MAP':
                section = 'map'
            elif key == '*D_NET':
                if c_scale is None or r_scale is None:
                    raise ValueError('units not given before the first net')
                net = names.get(words[1], words[1])
                caps[net] = float(words[2]) * c_scale
                res[net] = 0.0
                section = 'net'
            elif key == '*RES':
                section = 'res'
            elif key in ('*CONN', '*CAP'):
                section = 'net'
            elif key == '*END':
                section, net = None, None
            elif section == 'map' and key.startswith('*') and len(words) == 2:
                names[key] = words[1]
            elif section == 'res' and len(words) >= 4:
                res[net] += float(words[3]) * r_scale
    if not caps:
        raise ValueError('no *D_NET entries')
    return caps, res


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--lengths', required=True)
    parser.add_argument('--spef', required=True)
    args = parser.parse_args()
    try:
        caps, res = read_spef(args.spef)
        rows = []
        with open(args.lengths) as lengths:
            for number, line in enumerate(lengths, 1):
                words = line.split()
                if len(words) != 4:
                    raise ValueError('%s line %d: %r' % (args.lengths, number, line))
                rows.append((words[0], float(words[1]), float(words[2]), int(words[3])))
    except (OSError, ValueError, KeyError) as error:
        print('wire calibration: could not be read: %s' % error)
        return 2
    if not rows:
        print('wire calibration: could not be read: no nets in %s' % args.lengths)
        return 2
    missing = [row[0] for row in rows if row[0].replace('\\', '') not in caps and row[0] not in caps]
    if missing:
        print('wire calibration: %d nets have no SPEF entry, first %s' % (len(missing), missing[0]))
        return 2

    def figures(selected):
        length = sum(row[2] for row in selected)
        cap = sum(caps.get(row[0], caps.get(row[0].replace('\\', ''))) for row in selected)
        ohm = sum(res.get(row[0], res.get(row[0].replace('\\', ''))) for row in selected)
        return len(selected), cap / length, ohm / length

    print('%-22s %7s %10s %10s' % ('estimated length (um)', 'nets', 'fF/um', 'ohm/um'))
    for low, high in BINS:
        selected = [row for row in rows if low <= row[2] < high]
        if selected:
            count, cap, ohm = figures(selected)
            print('%-22s %7d %10.3f %10.1f' % ('%d to %d' % (low, high), count, cap, ohm))
    count, cap, ohm = figures([row for row in rows if row[2] >= 40])
    print('%-22s %7d %10.3f %10.1f' % ('40 and over', count, cap, ohm))
    return 0


if __name__ == '__main__':
    sys.exit(main())
