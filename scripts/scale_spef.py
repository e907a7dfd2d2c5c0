#!/usr/bin/env python3
"""Scale every resistance and capacitance of a SPEF file by one factor."""
import argparse
import sys


def scale(lines, factor):
    section = None
    for line in lines:
        if line.startswith('*D_NET'):
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f'unreadable net header: {line.strip()}')
            yield f'{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n'
            continue
        if line.startswith('*'):
            section = line.split()[0]
            yield line
            continue
        if section in ('*CAP', '*RES') and line.strip():
            fields = line.split()
            if len(fields) not in (3, 4):
                raise ValueError(f'unreadable {section} line: {line.strip()}')
            fields[-1] = f'{float(fields[-1]) * factor:.6g}'
            yield ' '.join(fields) + '\n'
            continue
        yield line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('factor', type=float)
    args = parser.parse_args()
    if args.factor <= 0:
        sys.exit('scale_spef: the factor must be positive')
    nets = 0
    with open(args.source) as source, open(args.target, 'w') as target:
        for line in scale(source, args.factor):
            if line.startswith('*D_NET'):
                nets += 1
            target.write(line)
    if not nets:
        sys.exit(f'scale_spef: no net in {args.source}')
    print(f'scale_spef: {nets} nets scaled by {args.factor}')


if __name__ == '__main__':
    main()
