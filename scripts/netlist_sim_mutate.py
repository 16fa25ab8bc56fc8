#!/usr/bin/env python3
"""Write a copy of a netlist with one seeded fault, for the negative runs of the netlist simulations.

usage:
  netlist_sim_mutate.py third-pulse IN.v OUT.v
  netlist_sim_mutate.py tie-reset IN.v OUT.v REGISTER
  netlist_sim_mutate.py swap-scan IN.v OUT.v CHAINS.tsv CHAIN POSITION
"""

import re
import sys


def fail(message):
    print(f"netlist_sim_mutate: {message}", file=sys.stderr)
    sys.exit(1)


def cells(text):
    # every cell instance as (start, end, type, name, pins)
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", match.group(3)))
        yield match.start(3), match.end(3), match.group(1), match.group(2).strip().lstrip("\\"), pins


def set_pin(text, cell, pin, net):
    start, end, _, name, _ = cell
    body = text[start:end]
    if net.startswith("\\"):
        net += " "
    changed, count = re.subn(r"\.%s\(\s*.*?\s*\)(?=\s*[,)]|\s*$)" % pin, lambda _: f".{pin}({net})", body, count=1)
    if count != 1:
        fail(f"{name}: no pin {pin}")
    return text[:start] + changed + text[end:]


def find_cell(text, name):
    found = [cell for cell in cells(text) if cell[3] == name]
    if len(found) != 1:
        fail(f"{len(found)} cells named {name}")
    return found[0]


def third_pulse(text):
    # the sample controller's functional gate held open: a capture then passes every clock edge,
    # a third pulse among them, whatever shape synthesis gave the sequencer
    cell = find_cell(text, "u_clock_smp.u_functional_gate.u_cell")
    print(f"{cell[3]} ({cell[2]}): pin GATE tied high, was {cell[4].get('GATE')}")
    return set_pin(text, cell, "GATE", "1'b1")


def tie_reset(text, register):
    # the register is named as in the rtl; synthesis appends the kind of flip-flop after a $
    found = [cell for cell in cells(text) if cell[3] == register or cell[3].startswith(register + "$")]
    if len(found) != 1:
        fail(f"{len(found)} flip-flops for register {register}, expected one")
    cell = found[0]
    name = cell[3]
    if "RESET_B" not in cell[4]:
        fail(f"{name} has no RESET_B")
    print(f"{name} ({cell[2]}): RESET_B tied high, was {cell[4]['RESET_B']}")
    return set_pin(text, cell, "RESET_B", "1'b1")


def swap_scan(text, table_path, chain, position):
    # the scan inputs of two neighbours trade places: the first then holds its own value and the
    # second skips it, so the chain is one flip-flop shorter
    names = {}
    with open(table_path) as table:
        table.readline()
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if int(fields[0]) == chain and int(fields[2]) in (position, position + 1):
                names[int(fields[2])] = fields[3]
    if len(names) != 2:
        fail(f"chain {chain} has no positions {position} and {position + 1}")
    first = find_cell(text, names[position])
    second = find_cell(text, names[position + 1])
    first_net, second_net = first[4]["SCD"], second[4]["SCD"]
    print(f"chain {chain}: SCD of {names[position]} and {names[position + 1]} swapped ({first_net}, {second_net})")

    # edit the later cell first, so that the offsets of the earlier one stay valid
    for cell, net in sorted(((first, second_net), (second, first_net)), key=lambda item: -item[0][0]):
        text = set_pin(text, cell, "SCD", net)
    return text


def main():
    if len(sys.argv) < 4:
        fail("usage: netlist_sim_mutate.py third-pulse|tie-reset|swap-scan IN.v OUT.v ...")
    kind, source, target = sys.argv[1:4]
    with open(source) as netlist:
        text = netlist.read()

    if kind == "third-pulse" and len(sys.argv) == 4:
        text = third_pulse(text)
    elif kind == "tie-reset" and len(sys.argv) == 5:
        text = tie_reset(text, sys.argv[4])
    elif kind == "swap-scan" and len(sys.argv) == 7:
        text = swap_scan(text, sys.argv[4], int(sys.argv[5]), int(sys.argv[6]))
    else:
        fail(f"wrong arguments for {kind}")

    with open(target, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
