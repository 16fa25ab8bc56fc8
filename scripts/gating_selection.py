#!/usr/bin/env python3
"""Clock gates by group: gates, registers below them in a netlist, and the load shares of the workload run."""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r'^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(([^()]*?)\)')


def group_name(gate):
    name = re.sub(r'g_channel\[\d+\]', 'g_channel[c]', gate)
    return re.sub(r'(g_[a-z_]+)\[\d+\]', r'\1[n]', name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True, help='synthesized netlist')
    parser.add_argument('--shares', required=True, help='load_share.tsv of make load-share')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    gated_net = {}
    registers = defaultdict(int)
    with open(args.netlist) as netlist:
        text = netlist.read()
    for cell, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if cell.startswith('sg13g2_slgcp') or cell.startswith('sg13g2_lgcp'):
            gated_net[pins['GCLK']] = re.sub(r'\.u_cell$', '', name.lstrip('\\').strip())
        elif cell.startswith('sg13g2_df') and 'CLK' in pins:
            registers[pins['CLK']] += 1
    if not gated_net:
        sys.exit(f'gating_selection: no clock gate in {args.netlist}')
    below = {gate: registers.get(net, 0) for net, gate in gated_net.items()}

    groups = defaultdict(lambda: {'gates': 0, 'registers': 0, 'whole': [], 'window': []})
    with open(args.shares) as shares:
        header = shares.readline().split()
        if header != ['gate', 'whole_share', 'window_share']:
            sys.exit(f'gating_selection: unexpected header in {args.shares}')
        for line in shares:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f'gating_selection: unparsed line: {line.strip()}')
            gate, whole, window = fields
            if gate not in below:
                sys.exit(f'gating_selection: {gate} is not in the netlist')
            entry = groups[group_name(gate)]
            entry['gates'] += 1
            entry['registers'] += below.pop(gate)
            entry['whole'].append(float(whole))
            entry['window'].append(float(window))
    if below:
        sys.exit(f'gating_selection: {len(below)} gates of the netlist have no share, {sorted(below)[0]} first')

    with open(args.out, 'w') as out:
        out.write('group\tgates\tregisters\twindow_share\twhole_share\n')
        for group, entry in sorted(groups.items(), key=lambda item: -item[1]['registers']):
            out.write(f"{group}\t{entry['gates']}\t{entry['registers']}\t{max(entry['window']):.3f}\t{max(entry['whole']):.3f}\n")
    print(f'gating_selection: {sum(e["gates"] for e in groups.values())} gates, '
          f'{sum(e["registers"] for e in groups.values())} registers, {args.out}')


if __name__ == '__main__':
    main()
