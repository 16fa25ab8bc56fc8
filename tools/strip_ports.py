"""Copy a flat gate netlist, turning the named output ports of its top module into wires."""

import re
import sys


def strip(text, ports):
    header = re.search(r"\bmodule\s+\\?[\w$.]+\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit("no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"no port {port} in the module header")
        declaration = re.compile(r"\boutput\s+((?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        if not declaration.search(text):
            raise SystemExit(f"no output declaration of {port}")
        names.remove(port)
        text = declaration.sub(lambda match: f"wire {match.group(1)}{port};", text, count=1)
    start, end = header.span(1)
    return text[:start] + ", ".join(names) + text[end:]


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: strip_ports.py NETLIST COPY [PORT ...]")
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2], "w") as copy:
        copy.write(strip(text, sys.argv[3:]))


main()
