#!/usr/bin/env python3
"""Copy of a netlist in which the flop behind an output port loads the
complement of its D input. The equivalence proof must refute the copy."""
import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);', re.MULTILINE | re.DOTALL)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)')
OUTPUT_PINS = ('X', 'Y', 'Q')
INVERTER = 'sg13g2_inv_1'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--port', default='pt_tdata[0]', help='output port whose flop is changed')
    args = parser.parse_args()
    text = open(args.netlist).read()

    # driver of every net
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin].strip()] = (master, name.strip(), pins, match)

    # back from the port through buffers to its flop
    net = args.port
    path = []
    while net in drivers and drivers[net][0].startswith(('sg13g2_buf_', 'sg13g2_dlygate')):
        path.append(drivers[net][1])
        net = drivers[net][2]['A'].strip()
    if net not in drivers or 'D' not in drivers[net][2]:
        sys.exit(f'invert_flop: no flop found behind {args.port} (stopped at net {net})')
    master, name, pins, match = drivers[net]

    # the inverter goes between the D net and the flop
    data = pins['D']
    inverted = 'equivalence_bad_d'
    body = match.group(3)
    changed = body.replace(f'.D({data})', f'.D({inverted})', 1)
    if changed == body:
        sys.exit(f'invert_flop: D pin of {name} not found')
    start, end = match.span(3)
    text = text[:start] + changed + text[end:]
    inverter = f' {INVERTER} equivalence_bad_inverter (.A({data}), .Y({inverted}));\n'
    module_end = text.rindex('endmodule')
    text = text[:module_end] + inverter + text[module_end:]
    declarations = text.index('\n wire ')
    text = text[:declarations] + f'\n wire {inverted};' + text[declarations:]

    with open(args.out, 'w') as out:
        out.write(text)
    print(f'invert_flop: {name} ({master}) behind {args.port}, through {len(path)} buffers, '
          f'now loads the complement of {data.strip()} in {args.out}')


if __name__ == '__main__':
    main()
