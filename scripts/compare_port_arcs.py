#!/usr/bin/env python3
"""Port arcs of the block's timing model against the routed block's timing:
writes the wrapper that instantiates the model, and compares the figures
that scripts/port_arcs.tcl writes for both."""
import argparse
import re
import statistics
import sys
from collections import defaultdict

GROUPS = [('cam_*_tdata, tuser, tlast, tvalid', re.compile(r'cam_[abc]_t(data|user|last|valid)')),
          ('pt_tready', re.compile(r'pt_tready$')),
          ('pt_tdata, pt_tlast, pt_tvalid', re.compile(r'pt_t(data|last|valid)')),
          ('cam_*_tready', re.compile(r'cam_[abc]_tready$'))]
FIGURES = ['setup', 'hold', 'latest output', 'earliest output']


def write_wrapper(args):
    header = []
    with open(args.netlist) as netlist:
        for line in netlist:
            if re.match(r'\s*(wire|assign|sg13g2|RM_)', line):
                break
            header.append(line)
    declarations = re.findall(r'^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*(\w+)\s*;', ''.join(header), re.MULTILINE)
    if not declarations:
        sys.exit(f'compare_port_arcs: no port declaration in {args.netlist}')
    names = [name for _, _, name in declarations]
    lines = [f'module {args.top} ({", ".join(names)});']
    lines += [f'  {direction} {width + " " if width else ""}{name};' for direction, width, name in declarations]
    lines.append(f'  {args.cell} block ({", ".join(f".{name}({name})" for name in names)});')
    lines.append('endmodule')
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print(f'compare_port_arcs: wrapper of {len(names)} ports in {args.out}')


def read_figures(path):
    figures = {}
    with open(path) as table:
        for line in table:
            port, clock, figure, value = line.rstrip('\n').split('\t')
            figures[(port, figure)] = (clock, float(value))
    if not figures:
        sys.exit(f'compare_port_arcs: {path} is empty')
    return figures


def compare(args):
    block = read_figures(args.block)
    model = read_figures(args.model)
    rows = defaultdict(list)
    missing = sorted(key for key in block if key not in model)
    for (port, figure), (clock, value) in block.items():
        if (port, figure) not in model:
            continue
        group = next((label for label, pattern in GROUPS if pattern.match(port)), None)
        if group:
            rows[(group, clock, figure)].append((model[(port, figure)][1] - value, value, port))

    print(f'{"ports":34s} {"clock":9s} {"figure":16s} {"n":>4s} {"block worst":>12s} {"model worst":>12s} '
          f'{"median diff":>12s} {"largest diff":>13s}')
    worst_difference = 0.0
    for group, _ in GROUPS:
        for figure in FIGURES:
            for key in sorted(key for key in rows if key[0] == group and key[2] == figure):
                entries = rows[key]
                latest = figure != 'earliest output'
                block_worst = (max if latest else min)(value for _, value, _ in entries)
                model_worst = (max if latest else min)(value + difference for difference, value, _ in entries)
                median = statistics.median(difference for difference, _, _ in entries)
                largest = max(entries, key=lambda entry: abs(entry[0]))
                worst_difference = max(worst_difference, abs(largest[0]))
                print(f'{group:34s} {key[1]:9s} {figure:16s} {len(entries):4d} {block_worst:12.3f} {model_worst:12.3f} '
                      f'{median:+12.3f} {largest[0]:+13.3f}  ({largest[2]})')
    print(f'compare_port_arcs: differences are the model less the block, in ns; largest {worst_difference:.3f} ns')
    failed = False
    if missing:
        print(f'compare_port_arcs: FAIL, {len(missing)} figures of the block have none in the model, such as '
              + ', '.join(f'{port} {figure}' for port, figure in missing[:4]))
        failed = True
    if args.limit is not None and worst_difference > args.limit:
        print(f'compare_port_arcs: FAIL, the model is more than {args.limit} ns from the block')
        failed = True
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    wrapper = commands.add_parser('wrapper')
    wrapper.add_argument('--netlist', required=True, help='netlist whose module header gives the ports')
    wrapper.add_argument('--cell', required=True)
    wrapper.add_argument('--top', required=True)
    wrapper.add_argument('--out', required=True)
    table = commands.add_parser('compare')
    table.add_argument('--block', required=True)
    table.add_argument('--model', required=True)
    table.add_argument('--limit', type=float, help='largest allowed difference in ns; none by default')
    args = parser.parse_args()
    if args.command == 'wrapper':
        write_wrapper(args)
        return 0
    return compare(args)


if __name__ == '__main__':
    sys.exit(main())
