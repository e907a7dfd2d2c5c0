#!/usr/bin/env python3
"""Scale the capacitances and the resistances of a SPEF file, each by its
own factor."""
import argparse
import sys


def scale(lines, capacitance, resistance):
    section = None
    for line in lines:
        if line.startswith('*D_NET'):
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f'unreadable net header: {line.strip()}')
            yield f'{fields[0]} {fields[1]} {float(fields[2]) * capacitance:.6g}\n'
            continue
        if line.startswith('*'):
            section = line.split()[0]
            yield line
            continue
        if section in ('*CAP', '*RES') and line.strip():
            fields = line.split()
            if len(fields) not in (3, 4):
                raise ValueError(f'unreadable {section} line: {line.strip()}')
            factor = capacitance if section == '*CAP' else resistance
            fields[-1] = f'{float(fields[-1]) * factor:.6g}'
            yield ' '.join(fields) + '\n'
            continue
        yield line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--capacitance', type=float, required=True)
    parser.add_argument('--resistance', type=float, required=True)
    args = parser.parse_args()
    if args.capacitance <= 0 or args.resistance <= 0:
        sys.exit('scale_spef: the factors must be positive')
    nets = 0
    with open(args.source) as source, open(args.target, 'w') as target:
        for line in scale(source, args.capacitance, args.resistance):
            if line.startswith('*D_NET'):
                nets += 1
            target.write(line)
    if not nets:
        sys.exit(f'scale_spef: no net in {args.source}')
    print(f'scale_spef: {nets} nets, capacitance times {args.capacitance}, resistance times {args.resistance}')


if __name__ == '__main__':
    main()
