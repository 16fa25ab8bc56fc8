#!/usr/bin/env python3
"""Check a scan chain table against its netlist and write the chain lengths for the shift testbench.

usage: scan_chain_lengths.py CHAINS.tsv NETLIST.v LENGTHS.hex

The table has the columns chain, domain, position and instance. The output holds one length a line,
in hexadecimal, chain 0 first, as $readmemh reads it.
"""

import re
import sys

CHAINS = 16
DOMAINS = {"clk_smp", "clk_link", "hclk"}


def fail(message):
    print(f"scan_chain_lengths: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    chains = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["chain", "domain", "position", "instance"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            chain, domain, position, instance = int(fields[0]), fields[1], int(fields[2]), fields[3]
            if domain not in DOMAINS:
                fail(f"{path}:{number}: unknown clock domain {domain}")
            chains.setdefault(chain, []).append((position, domain, instance))
    return chains


def scan_instances(path):
    # instance names of scan flip-flops, without the escape and its closing blank
    pattern = re.compile(r"^\s*sg13g2_sdf\w*\s+\\?(\S+)\s*\(", re.M)
    with open(path) as netlist:
        return set(pattern.findall(netlist.read()))


def main():
    if len(sys.argv) != 4:
        fail("usage: scan_chain_lengths.py CHAINS.tsv NETLIST.v LENGTHS.hex")
    table_path, netlist_path, output_path = sys.argv[1:]

    chains = read_table(table_path)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{table_path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")

    flops = scan_instances(netlist_path)
    if not flops:
        fail(f"{netlist_path}: no scan flip-flops")

    seen = set()
    lengths = []
    for chain in range(CHAINS):
        entries = sorted(chains[chain])
        positions = [entry[0] for entry in entries]
        if positions != list(range(len(entries))):
            fail(f"chain {chain}: positions are not 0 to {len(entries) - 1}")
        domains = {entry[1] for entry in entries}
        if len(domains) != 1:
            fail(f"chain {chain}: more than one clock domain {sorted(domains)}")
        for _, _, instance in entries:
            if instance not in flops:
                fail(f"chain {chain}: {instance} is not a scan flip-flop of {netlist_path}")
            if instance in seen:
                fail(f"chain {chain}: {instance} stands in two places")
            seen.add(instance)
        lengths.append(len(entries))
        print(f"chain {chain:2d}  {domains.pop():8s}  {len(entries)} flip-flops")

    missing = len(flops - seen)
    if missing:
        fail(f"{missing} scan flip-flops of {netlist_path} are in no chain")

    with open(output_path, "w") as output:
        for length in lengths:
            output.write(f"{length:x}\n")
    print(f"{len(seen)} flip-flops in {CHAINS} chains, longest {max(lengths)}")


if __name__ == "__main__":
    main()
