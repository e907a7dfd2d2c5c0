#!/usr/bin/env python3
"""Compare two SPEF files of one layout net by net: the ratio of each net's
total capacitance and of its summed resistance, first file over second."""
import argparse
import statistics
import sys

UNITS = {'F': 1.0, 'PF': 1e-12, 'FF': 1e-15, 'NF': 1e-9, 'UF': 1e-6,
         'OHM': 1.0, 'KOHM': 1e3, 'MOHM': 1e6}


def plain(name):
    return name.replace('\\', '')


# per net: total, ground and coupling capacitance in pF, resistance in ohm
def read_spef(path):
    names = {}
    nets = {}
    c_unit = r_unit = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if not line.strip():
                continue
            if line.startswith('*'):
                fields = line.split()
                key = fields[0]
                if key == '*D_NET':
                    name = fields[1]
                    net = [float(fields[2]) * c_unit, 0.0, 0.0, 0.0]
                    nets[plain(names.get(name, name))] = net
                    section = None
                elif key in ('*CONN', '*CAP', '*RES', '*END'):
                    section = key
                elif key == '*NAME_MAP':
                    section = key
                elif key == '*C_UNIT':
                    c_unit = float(fields[1]) * UNITS[fields[2].upper()] / 1e-12
                elif key == '*R_UNIT':
                    r_unit = float(fields[1]) * UNITS[fields[2].upper()]
                elif section == '*NAME_MAP' and len(fields) == 2:
                    names[key] = fields[1]
                continue
            if section == '*CAP':
                fields = line.split()
                value = float(fields[-1]) * c_unit
                net[1 if len(fields) == 3 else 2] += value
            elif section == '*RES':
                net[3] += float(line.split()[3]) * r_unit
    if c_unit is None or r_unit is None or not nets:
        sys.exit(f'compare_spef: {path} has no units or no nets')
    return nets


def spread(values):
    values = sorted(values)
    cut = statistics.quantiles(values, n=10)
    return statistics.median(values), cut[0], cut[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('first')
    parser.add_argument('second')
    parser.add_argument('--limit', type=float, default=0.01,
                        help='largest allowed distance of either median ratio from 1')
    parser.add_argument('--least', type=float, default=1e-6,
                        help='nets with less capacitance (pF) or resistance (ohm) than this in the second file are left out')
    args = parser.parse_args()

    first = read_spef(args.first)
    second = read_spef(args.second)
    shared = first.keys() & second.keys()
    print(f'compare_spef: {len(first)} nets in {args.first}, {len(second)} in {args.second}, {len(shared)} in both')

    # columns: total, ground and coupling capacitance, resistance
    failed = False
    for column, label, checked in [(0, 'total capacitance', True), (1, 'ground capacitance', False),
                                   (2, 'coupling capacitance', False), (3, 'resistance', True)]:
        ratios = [first[name][column] / second[name][column] for name in shared
                  if second[name][column] > args.least]
        if not ratios:
            print(f'compare_spef: no net has {label} in {args.second}')
            failed = failed or checked
            continue
        median, low, high = spread(ratios)
        sums = sum(first[name][column] for name in shared), sum(second[name][column] for name in shared)
        verdict = ''
        if checked:
            within = abs(median - 1) <= args.limit
            failed = failed or not within
            verdict = 'ok' if within else 'FAIL'
        print(f'{label:22s} median {median:.4f}  10th {low:.4f}  90th {high:.4f}  '
              f'sums {sums[0]:.6g} / {sums[1]:.6g}  over {len(ratios)} nets  {verdict}')

    if failed:
        print(f'compare_spef: FAIL, a median ratio is more than {args.limit:.0%} from 1')
        return 1
    print(f'compare_spef: median ratios within {args.limit:.0%} of 1')
    return 0


if __name__ == '__main__':
    sys.exit(main())
