"""Copy a flat gate netlist with the layout's copies of clock gates merged back into their gates.

The layout copies a clock gate whose registers lie in several regions and names each copy after
its gate. A copy is merged only when its enable, test enable and clock come from the same sources
as its gate's, through buffers and inverters alone, of the same parity; its gated clock net is
then driven by the gate."""

import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")


def plain(name):
    return name.strip().lstrip("\\")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: merge_gate_copies.py NETLIST COPY")
    with open(sys.argv[1]) as source:
        text = source.read()

    buffered = {}
    gates = {}
    spans = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        if BUFFER.match(cell) and "A" in pins and "X" in pins:
            buffered[pins["X"]] = (pins["A"], 0)
        if INVERTER.match(cell) and "A" in pins and "Y" in pins:
            buffered[pins["Y"]] = (pins["A"], 1)
        if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
            gates[plain(name)] = pins
            spans[plain(name)] = match.span()

    def source_of(net):
        seen = 0
        parity = 0
        while net in buffered and seen < 64:
            net, inverted = buffered[net]
            parity ^= inverted
            seen += 1
        return net, parity

    merged = {}
    for name, pins in gates.items():
        match = re.match(r"^(.*)_[a-z]+\d*_\d+$", name)
        if not match or match.group(1) not in gates:
            continue
        gate = gates[match.group(1)]
        for pin in ("GATE", "SCE", "CLK"):
            if pin not in pins or source_of(pins[pin]) != source_of(gate.get(pin, "")):
                raise SystemExit(f"merge_gate_copies: {name} takes {pin} from {source_of(pins.get(pin, ''))}, "
                                 f"its gate {match.group(1)} from {source_of(gate.get(pin, ''))}")
        merged[name] = (pins["GCLK"], gate["GCLK"])

    # cut the copies out, last first, and hand their clock nets to their gates
    for name in sorted(merged, key=lambda name: spans[name][0], reverse=True):
        start, end = spans[name]
        text = text[:start] + text[end:]
    for copy_net, gate_net in merged.values():
        escaped = "\\" + copy_net + " " if not re.match(r"^[A-Za-z_][\w$]*$", copy_net) else copy_net
        target = "\\" + gate_net + " " if not re.match(r"^[A-Za-z_][\w$]*$", gate_net) else gate_net
        pattern = re.compile(r"\(\s*" + re.escape(escaped.strip()) + r"\s*\)")
        text = pattern.sub("(" + target + ")", text)
    with open(sys.argv[2], "w") as copy:
        copy.write(text)
    print(f"merge_gate_copies: {len(merged)} copies merged into their gates")


main()
