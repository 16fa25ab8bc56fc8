#!/usr/bin/env python3
"""Load share of each clock gate from the workload run's LOAD_SHARE lines, by gate and by group."""
import argparse
import re
import sys
from collections import defaultdict

LINE = re.compile(r'^LOAD_SHARE (\S+) (\d+) (\d+) (\d+) (\d+)$')


def group_name(gate):
    # one row for the same gate in every channel and every entry
    name = re.sub(r'g_channel\[\d+\]', 'g_channel[c]', gate)
    return re.sub(r'(g_[a-z_]+)\[\d+\]', r'\1[n]', name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--log', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    gates = []
    with open(args.log) as log:
        for line in log:
            if not line.startswith('LOAD_SHARE'):
                continue
            match = LINE.match(line.strip())
            if not match:
                sys.exit(f'load_share: unparsed line: {line.strip()}')
            path, whole_loads, whole_cycles, window_loads, window_cycles = match.groups()
            gate = re.sub(r'^event_builder_tb\.dut\.', '', path)
            gate = re.sub(r'\.u_load_share$', '', gate)
            counts = [int(whole_loads), int(whole_cycles), int(window_loads), int(window_cycles)]
            if counts[1] == 0 or counts[3] == 0:
                sys.exit(f'load_share: {gate} saw no clock edge in the run or in the sustained window')
            gates.append((gate, counts))
    if not gates:
        sys.exit(f'load_share: no LOAD_SHARE line in {args.log}')

    groups = defaultdict(lambda: [0, 0, 0, 0, 0, 0.0])
    with open(args.out, 'w') as out:
        out.write('gate\twhole_share\twindow_share\n')
        for gate, counts in gates:
            whole = counts[0] / counts[1]
            window = counts[2] / counts[3]
            out.write(f'{gate}\t{whole:.4f}\t{window:.4f}\n')
            entry = groups[group_name(gate)]
            for index in range(4):
                entry[index] += counts[index]
            entry[4] += 1
            entry[5] = max(entry[5], window)
    with open(args.out.replace('.tsv', '_groups.tsv'), 'w') as out:
        out.write('group\tgates\twhole_share\twindow_share\twindow_share_max\n')
        for group, entry in sorted(groups.items()):
            out.write(f'{group}\t{entry[4]}\t{entry[0] / entry[1]:.4f}\t{entry[2] / entry[3]:.4f}\t{entry[5]:.4f}\n')
    print(f'load_share: {len(gates)} gates in {len(groups)} groups, {args.out}')


if __name__ == '__main__':
    main()
