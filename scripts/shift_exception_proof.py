#!/usr/bin/env python3
"""Show on the routed netlist that the crossing exceptions which the shift mode times inside scan_clk
cover only data that shift never observes.

usage: shift_exception_proof.py NETLIST.v ENDPOINTS.tsv [LIBERTY]

ENDPOINTS.tsv is the endpoint list written by exception_endpoints.tcl, and LIBERTY defaults to the
kit's slow standard cells. Every shift endpoint whose start and end share a clock must be either
  (a) the D pin of a scan flip-flop whose SCE follows scan_en, or
  (b) the D pin of a flip-flop without scan whose outputs drive only D pins of kind (a).
The repair builds the scan_en tree from buffers and pairs of inverters, so SCE follows scan_en when
the path from the port holds only buffers and an even number of inverters.
"""

import os
import re
import sys
from collections import defaultdict

SCAN_ENABLE_PORT = "scan_en"


def fail(message, code=2):
    print(f"shift_exception_proof: FAIL ({message})")
    sys.exit(code)


def read_liberty(path):
    """Pin directions, clock pins and the function of each output, by cell."""
    cells = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    with open(path) as handle:
        for line in handle:
            text = line.split("/*")[0].strip()
            found = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*{', text)
            if found and cell is None:
                cell = cells.setdefault(found.group(1), {"pins": {}, "sequential": False})
                cell_depth = depth
            elif cell is not None:
                found = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*{', text)
                if found and pin is None:
                    pin = cell["pins"].setdefault(found.group(1), {})
                    pin_depth = depth
                elif re.match(r"(ff|latch)\s*\(", text):
                    cell["sequential"] = True
                elif pin is not None:
                    found = re.match(r'(direction|function|clock)\s*:\s*"?([^";]*)"?\s*;', text)
                    if found:
                        pin[found.group(1)] = found.group(2).strip()
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if not cells:
        fail(f"{path}: no cells read")
    return cells


def outputs(cell):
    return {name for name, pin in cell["pins"].items() if pin.get("direction") == "output"}


def single_input_function(cell):
    inputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
    driven = [cell["pins"][name] for name in outputs(cell)]
    if len(inputs) != 1 or len(driven) != 1:
        return None
    function = driven[0].get("function", "").replace(" ", "")
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"!({inputs[0]})"):
        return "inverter"
    return None


def is_buffer(cell):
    return single_input_function(cell) == "buffer"


def is_repeater(cell):
    return single_input_function(cell) is not None


def is_scan_flop(cell):
    return cell["sequential"] and {"D", "SCD", "SCE"} <= set(cell["pins"])


def is_plain_flop(cell):
    return cell["sequential"] and "D" in cell["pins"] and "SCE" not in cell["pins"]


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, library):
    """Instances with their cell and connections, and every connection of each net."""
    with open(path) as handle:
        source = handle.read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);", source, re.M):
        for name in names.split(","):
            name = name.strip()
            bits = re.match(r"\[(\d+):(\d+)\]", width or "")
            if bits:
                low, high = sorted(int(value) for value in bits.groups())
                for index in range(low, high + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    if SCAN_ENABLE_PORT not in ports:
        fail(f"{path}: no port {SCAN_ENABLE_PORT}")

    instances = {}
    connections = defaultdict(list)
    aliases = {}
    statement = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for found in statement.finditer(source):
        cell, name, body = found.groups()
        name = net_name(name)
        pins = {pin: net_name(net) for pin, net in connection.findall(body) if net.strip()}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            connections[net].append((name, pin))
    for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", source, re.M):
        aliases[net_name(left)] = net_name(right)
    if not instances:
        fail(f"{path}: no instances read")
    unknown = sorted({cell for cell, _ in instances.values() if cell not in library})
    return ports, instances, connections, aliases, unknown


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.ports, self.instances, self.connections, self.aliases, self.unknown = read_netlist(path, library)

    def cell(self, instance):
        return self.library.get(self.instances[instance][0])

    def driver(self, net):
        """The one driving connection of a net, or a reason why there is none."""
        if net in self.ports and self.ports[net] == "input":
            return ("port", net), None
        drivers = []
        for instance, pin in self.connections.get(net, []):
            cell = self.cell(instance)
            if cell is None:
                return None, f"net {net} touches {instance}, a cell without a Liberty view"
            if pin in outputs(cell):
                drivers.append((instance, pin))
        if net in self.aliases:
            return self.driver(self.aliases[net])
        if len(drivers) != 1:
            return None, f"net {net} has {len(drivers)} drivers"
        return drivers[0], None

    def loads(self, net):
        """Every connection of a net apart from its drivers; buffers and inverters are followed."""
        found = []
        for instance, pin in self.connections.get(net, []):
            cell = self.cell(instance)
            if cell is not None and pin in outputs(cell):
                continue
            # a cell without outputs, such as an antenna diode, passes nothing on
            if cell is not None and not outputs(cell):
                continue
            if cell is not None and is_repeater(cell):
                (output,) = outputs(cell)
                found.extend(self.loads(self.instances[instance][1][output]))
            else:
                found.append((instance, pin))
        found.extend(("port", alias) for alias, source in self.aliases.items() if source == net)
        return found

    def scan_enable_path(self, net):
        """Follows a net back through buffers and inverters; returns None when it equals scan_en."""
        seen = set()
        inversions = 0
        while True:
            if net in seen:
                return f"loop at {net}"
            seen.add(net)
            source, problem = self.driver(net)
            if problem:
                return problem
            if source[0] == "port":
                if source[1] != SCAN_ENABLE_PORT:
                    return f"comes from port {source[1]}"
                return None if inversions % 2 == 0 else f"is scan_en inverted {inversions} times"
            instance, _ = source
            cell = self.cell(instance)
            kind = single_input_function(cell)
            if kind is None:
                return f"is driven by {instance} ({self.instances[instance][0]})"
            inversions += kind == "inverter"
            (input_pin,) = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
            net = self.instances[instance][1].get(input_pin)
            if net is None:
                return f"{instance} has no {input_pin} connection"

    def deselected_d(self, instance, pin):
        """Case (a): the D pin of a scan flip-flop whose scan enable follows scan_en."""
        if instance not in self.instances:
            return f"{instance} is not in the netlist"
        cell_name, pins = self.instances[instance]
        cell = self.cell(instance)
        if cell is None or not is_scan_flop(cell):
            return f"{instance} is a {cell_name}, not a scan flip-flop"
        if pin != "D":
            return f"{instance}/{pin} is not the D pin"
        if "SCE" not in pins:
            return f"{instance} has no SCE connection"
        problem = self.scan_enable_path(pins["SCE"])
        return None if problem is None else f"{instance}/SCE {problem}"


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: shift_exception_proof.py NETLIST.v ENDPOINTS.tsv [LIBERTY]")
    netlist_path, list_path = sys.argv[1:3]
    liberty_path = sys.argv[3] if len(sys.argv) == 4 else os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    for path in (netlist_path, list_path, liberty_path):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    # shift endpoints whose start and end share a clock
    endpoints = defaultdict(set)
    with open(list_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["mode", "exception", "kind", "endpoint", "start_clocks", "end_clocks"]:
            fail(f"{list_path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{list_path}:{number}: {len(fields)} fields")
            mode, exception, _, endpoint, start_clocks, end_clocks = fields
            shared = set(filter(None, start_clocks.split(","))) & set(filter(None, end_clocks.split(",")))
            if mode == "shift" and shared:
                endpoints[exception].add(endpoint)
    if not endpoints:
        fail(f"{list_path}: no shift endpoint inside one clock")

    library = read_liberty(liberty_path)
    netlist = Netlist(netlist_path, library)
    print(f"{len(netlist.instances)} instances, {len(library)} Liberty cells"
          + (f", no Liberty view for {', '.join(netlist.unknown)}" if netlist.unknown else ""))

    verdicts = {}
    for endpoint in sorted(set().union(*endpoints.values())):
        if "/" not in endpoint:
            verdicts[endpoint] = (None, f"{endpoint} is not a pin")
            continue
        instance, pin = endpoint.rsplit("/", 1)
        problem = netlist.deselected_d(instance, pin)
        if problem is None:
            verdicts[endpoint] = ("a", None)
            continue
        if instance not in netlist.instances:
            verdicts[endpoint] = (None, problem)
            continue
        cell_name, pins = netlist.instances[instance]
        cell = netlist.cell(instance)
        if cell is None or not is_plain_flop(cell) or pin != "D":
            verdicts[endpoint] = (None, problem)
            continue

        # case (b): every load of every output is a deselected D pin
        failures = []
        driven = [pins[name] for name in sorted(outputs(cell)) if name in pins]
        loads = [load for net in driven for load in netlist.loads(net)]
        if not loads:
            failures.append(f"{instance} drives nothing")
        for load_instance, load_pin in loads:
            if load_instance == "port":
                failures.append(f"{instance} drives port {load_pin}")
                continue
            load_problem = netlist.deselected_d(load_instance, load_pin)
            if load_problem:
                failures.append(f"{instance} drives {load_instance}/{load_pin}: {load_problem}")
        verdicts[endpoint] = ("b", None) if not failures else (None, "; ".join(failures))

    print(f"{'exception':<20} {'endpoints':>9} {'(a)':>6} {'(b)':>6} {'failed':>6}")
    for exception in sorted(endpoints, key=lambda text: (text.split(":")[0], int(text.split(":")[1]))):
        kinds = [verdicts[endpoint][0] for endpoint in endpoints[exception]]
        print(f"{exception:<20} {len(kinds):>9} {kinds.count('a'):>6} {kinds.count('b'):>6} {kinds.count(None):>6}")
    kinds = [kind for kind, _ in verdicts.values()]
    print(f"{'distinct':<20} {len(kinds):>9} {kinds.count('a'):>6} {kinds.count('b'):>6} {kinds.count(None):>6}")

    failed = sorted(endpoint for endpoint, (kind, _) in verdicts.items() if kind is None)
    for endpoint in failed:
        print(f"not proved: {endpoint}: {verdicts[endpoint][1]}")
    if failed:
        fail(f"{len(failed)} endpoints not proved", 1)
    print(f"shift_exception_proof: PASS ({len(verdicts)} endpoints in {len(endpoints)} exceptions)")


if __name__ == "__main__":
    main()
