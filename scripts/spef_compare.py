#!/usr/bin/env python3
"""Net-by-net comparison of the layout flow's extracted parasitics with the sign-off's."""
import argparse
import os
import sys

import numpy

ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
CUT_LAYERS = ("Cont", "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
GEOMETRY_COLUMNS = ("net", "clock", "hold", "rule", "wide", "length") + ROUTING_LAYERS + CUT_LAYERS
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
HEADER_KEYWORDS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                   "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
LONG_NET = 50.0
TOLERANCE = 0.05


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}")
    if os.path.getsize(path) == 0:
        raise Failure(f"{path} is empty")
    return path


def read_geometry(path):
    rows = {}
    with open(need(path)) as handle:
        header = tuple(handle.readline().rstrip("\n").split("\t"))
        if header != GEOMETRY_COLUMNS:
            raise Failure(f"{path}: header {header}, expected {GEOMETRY_COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(GEOMETRY_COLUMNS):
                raise Failure(f"{path}:{number}: unparsed line")
            try:
                rows[fields[0]] = {
                    "clock": fields[1] == "1",
                    "hold": fields[2] == "1",
                    "rule": fields[3] if fields[3] != "-" else "wide" if fields[4] == "1" else "default",
                    "length": float(fields[5]),
                    "layers": [float(value) for value in fields[6:13]],
                    "cuts": [int(value) for value in fields[13:20]],
                }
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line") from None
    if not rows:
        raise Failure(f"{path}: no nets")
    return rows


def elmore(root, caps, resistors):
    """Delay in fs from the root to every node reached, with the count of resistors closing loops."""
    neighbours = {}
    for first, second, ohms in resistors:
        neighbours.setdefault(first, []).append((second, ohms))
        neighbours.setdefault(second, []).append((first, ohms))
    parent = {root: None}
    ohms_up = {root: 0.0}
    order = [root]
    for node in order:
        for other, ohms in neighbours.get(node, ()):
            if other not in parent:
                parent[other] = node
                ohms_up[other] = ohms
                order.append(other)
    loops = sum(1 for first, _, _ in resistors if first in parent) - (len(order) - 1)
    downstream = {node: caps.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node]] += downstream[node]
    delay = {root: 0.0}
    for node in order[1:]:
        delay[node] = delay[parent[node]] + ohms_up[node] * downstream[node]
    return delay, loops


class Spef:
    """Totals per net and the Elmore delay to every sink, read in one pass."""

    def __init__(self, path):
        self.path = path
        self.nets = {}
        self.loop_nets = set()
        self.unreached = 0
        self.undriven = 0
        self.read()

    def fail(self, number, what):
        raise Failure(f"{self.path}:{number}: {what}")

    def plain(self, token):
        """Name of a token with the name map applied, escapes dropped and '/' as divider."""
        if token.startswith("*"):
            token = self.names.get(token, token)
        if self.divider != "/":
            token = "".join("/" if char == self.divider and (index == 0 or token[index - 1] != "\\") else char
                            for index, char in enumerate(token))
        return token.replace("\\", "")

    def pin_name(self, token):
        instance, _, pin = token.rpartition(self.delimiter)
        return f"{self.plain(instance)}:{pin}" if instance else self.plain(token)

    def read(self):
        self.names = {}
        self.divider = "/"
        self.delimiter = ":"
        cap_unit = res_unit = None
        section = "header"
        net = None
        with open(need(self.path), buffering=1 << 22) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    continue
                keyword = fields[0]

                # net body
                if section in ("CAP", "RES") and not keyword.startswith("*"):
                    try:
                        value = float(fields[-1])
                    except ValueError:
                        self.fail(number, "unparsed line")
                    if section == "RES":
                        if len(fields) != 4:
                            self.fail(number, "unparsed line")
                        net["res"].append((fields[1], fields[2], value * res_unit))
                        net["ohms"] += value * res_unit
                        continue
                    if len(fields) == 3:
                        node = fields[1]
                    elif len(fields) == 4:
                        if self.own(net, fields[1]):
                            node = fields[1]
                        elif self.own(net, fields[2]):
                            node = fields[2]
                        else:
                            self.fail(number, f"coupling capacitor with neither node in {net['name']}")
                    else:
                        self.fail(number, "unparsed line")
                    net["caps"][node] = net["caps"].get(node, 0.0) + value * cap_unit
                    continue
                if section == "CONN" and keyword in ("*P", "*I"):
                    if len(fields) < 3 or fields[2] not in ("I", "O", "B"):
                        self.fail(number, "unparsed line")
                    driver = (keyword == "*P") == (fields[2] == "I") or fields[2] == "B"
                    net["conn"][fields[1]] = driver
                    continue
                if keyword == "*D_NET":
                    if net is not None:
                        self.fail(number, f"*D_NET inside {net['name']}")
                    if len(fields) != 3 or cap_unit is None or res_unit is None:
                        self.fail(number, "*D_NET without name and total, or before the units")
                    try:
                        total = float(fields[2]) * cap_unit
                    except ValueError:
                        self.fail(number, "unparsed line")
                    net = {"token": fields[1], "name": self.plain(fields[1]), "total": total,
                           "conn": {}, "caps": {}, "res": [], "ohms": 0.0}
                    section = "NET"
                    continue
                if keyword in ("*CONN", "*CAP", "*RES") and net is not None:
                    section = keyword[1:]
                    continue
                if keyword == "*END" and net is not None:
                    self.finish(net, number)
                    net = None
                    section = "NETS"
                    continue

                # header, name map and ports
                if section in ("header", "NAME_MAP", "PORTS"):
                    if keyword in HEADER_KEYWORDS and section == "header":
                        if keyword == "*DIVIDER":
                            self.divider = fields[1]
                        elif keyword == "*DELIMITER":
                            self.delimiter = fields[1]
                        elif keyword == "*C_UNIT":
                            cap_unit = self.unit(fields, CAP_UNITS, number)
                        elif keyword == "*R_UNIT":
                            res_unit = self.unit(fields, RES_UNITS, number)
                        continue
                    if keyword in ("*NAME_MAP", "*PORTS"):
                        section = keyword[1:]
                        continue
                    if section == "NAME_MAP" and len(fields) == 2 and keyword[1:2].isdigit():
                        self.names[keyword] = fields[1]
                        continue
                    if section == "PORTS" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                        continue
                self.fail(number, "unparsed line")
        if net is not None:
            raise Failure(f"{self.path}: ends inside the net {net['name']}")
        if not self.nets:
            raise Failure(f"{self.path}: no *D_NET in the file")

    def unit(self, fields, units, number):
        if len(fields) != 3 or fields[2].upper() not in units:
            self.fail(number, "unparsed line")
        try:
            return float(fields[1]) * units[fields[2].upper()]
        except ValueError:
            self.fail(number, "unparsed line")

    def own(self, net, node):
        return node in net["conn"] or node.rpartition(self.delimiter)[0] == net["token"]

    def finish(self, net, number):
        name = net["name"]
        if name in self.nets:
            self.fail(number, f"{name} extracted twice")
        drivers = [token for token, driver in net["conn"].items() if driver]
        sinks = {}
        if len(drivers) != 1:
            if len(net["conn"]) > 1:
                self.undriven += 1
        elif net["res"]:
            delay, loops = elmore(drivers[0], net["caps"], net["res"])
            if loops:
                self.loop_nets.add(name)
            for token, driver in net["conn"].items():
                if driver:
                    continue
                if token in delay:
                    sinks[self.pin_name(token)] = delay[token] * 1e-3
                else:
                    self.unreached += 1
        self.nets[name] = (net["ohms"], net["total"], sinks)


def percentiles(values):
    if len(values) == 0:
        return "-", "-", "-"
    low, middle, high = numpy.percentile(numpy.asarray(values), [5, 50, 95])
    return f"{middle:.3f}", f"{low:.3f}", f"{high:.3f}"


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title, ""]
    for index, row in enumerate([header] + rows):
        lines.append("  ".join(str(cell).rjust(width) if column else str(cell).ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))))
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def fit(spef, geometry, nets):
    """Least-squares ohm per um of each layer and ohm per via of each cut layer."""
    columns = [layer for index, layer in enumerate(ROUTING_LAYERS)
               if any(geometry[net]["layers"][index] > 0 for net in nets)]
    columns += [cut for index, cut in enumerate(CUT_LAYERS)
                if any(geometry[net]["cuts"][index] > 0 for net in nets)]
    if not nets or not columns:
        return {}, 0.0, 0.0
    matrix = numpy.array([[geometry[net]["layers"][ROUTING_LAYERS.index(column)] if column in ROUTING_LAYERS
                           else geometry[net]["cuts"][CUT_LAYERS.index(column)] for column in columns]
                          for net in nets])
    totals = numpy.array([spef.nets[net][0] for net in nets])
    coefficients = numpy.linalg.lstsq(matrix, totals, rcond=None)[0]
    wires = sum(coefficients[index] * matrix[:, index].sum()
                for index, column in enumerate(columns) if column in ROUTING_LAYERS)
    residual = numpy.sqrt(numpy.mean((matrix @ coefficients - totals) ** 2)) / numpy.mean(totals)
    return dict(zip(columns, coefficients)), wires / totals.sum(), residual


def compare(corner, flow, signoff, geometry, listed, unrouted):
    sections = []
    flow_only = sorted(set(flow.nets) - set(signoff.nets) - unrouted)
    signoff_only = sorted(set(signoff.nets) - set(flow.nets) - unrouted)
    if flow_only:
        raise Failure(f"{len(flow_only)} nets of {flow.path} missing from {signoff.path}, first {flow_only[0]}")
    if signoff_only:
        raise Failure(f"{len(signoff_only)} nets of {signoff.path} missing from {flow.path}, first {signoff_only[0]}")
    common = sorted(set(flow.nets) & set(signoff.nets))
    long_nets = [net for net in common if geometry[net]["length"] > LONG_NET]
    if not long_nets:
        raise Failure(f"no net longer than {LONG_NET:g} um in both {flow.path} and {signoff.path}")

    # totals within the tolerance
    rows = []
    for label, chosen in (("all", long_nets), ("clock", [net for net in long_nets if geometry[net]["clock"]]),
                          ("signal", [net for net in long_nets if not geometry[net]["clock"]])):
        if not chosen:
            rows.append([label, 0, "-", "-", "-", "-"])
            continue
        res = numpy.array([flow.nets[net][0] / signoff.nets[net][0] if signoff.nets[net][0] else numpy.inf
                           for net in chosen])
        cap = numpy.array([flow.nets[net][1] / signoff.nets[net][1] if signoff.nets[net][1] else numpy.inf
                           for net in chosen])
        rows.append([label, len(chosen), f"{numpy.mean(abs(res - 1) <= TOLERANCE):.1%}",
                     f"{numpy.mean(abs(cap - 1) <= TOLERANCE):.1%}",
                     f"{numpy.median(res):.3f}", f"{numpy.median(cap):.3f}"])
    sections.append(table(f"{corner}: nets longer than {LONG_NET:g} um, flow against sign-off",
                          ["nets", "count", "R within 5%", "C within 5%", "median R ratio", "median C ratio"], rows))

    # resistance by layer and cut layer, one fit for each rule
    rules = sorted({geometry[net]["rule"] for net in common}, key=lambda rule: (rule != "default", rule))
    for rule in rules:
        chosen = [net for net in common if geometry[net]["rule"] == rule and geometry[net]["length"] > 0
                  and signoff.nets[net][0] > 0]
        label = "default rule" if rule == "default" else f"rule {rule}"
        flow_fit, flow_wires, flow_residual = fit(flow, geometry, chosen)
        signoff_fit, signoff_wires, signoff_residual = fit(signoff, geometry, chosen)
        rows = []
        for column in ROUTING_LAYERS + CUT_LAYERS:
            if column not in signoff_fit:
                continue
            unit = "ohm/um" if column in ROUTING_LAYERS else "ohm/via"
            ratio = signoff_fit[column] / flow_fit[column] if flow_fit[column] else float("inf")
            rows.append([column, unit, f"{flow_fit[column]:.4g}", f"{signoff_fit[column]:.4g}", f"{ratio:.2f}"])
        rows.append(["wire share", "", f"{flow_wires:.1%}", f"{signoff_wires:.1%}", ""])
        rows.append(["rms residual", "of mean", f"{flow_residual:.1%}", f"{signoff_residual:.1%}", ""])
        sections.append(table(f"{corner}: resistance fitted by layer, {label}, {len(chosen)} nets",
                              ["layer", "unit", "flow", "sign-off", "sign-off/flow"], rows))

    # elmore delay
    groups = [("clock nets", [net for net in common if geometry[net]["clock"]]),
              ("hold buffer nets", [net for net in common if geometry[net]["hold"]]),
              (f"signal nets > {LONG_NET:g} um", [net for net in long_nets if not geometry[net]["clock"]])]
    if listed is not None:
        groups.append(("listed nets", [net for net in common if net in listed]))
    rows = []
    for label, chosen in groups:
        ratios = []
        flow_delays = []
        signoff_delays = []
        skipped = 0
        for net in chosen:
            flow_sinks = flow.nets[net][2]
            if flow_sinks.keys() != signoff.nets[net][2].keys():
                different = sorted(flow_sinks.keys() ^ signoff.nets[net][2].keys())
                raise Failure(f"sinks of {net} differ between {flow.path} and {signoff.path}, first {different[0]}")
            for sink, delay in signoff.nets[net][2].items():
                if delay <= 0:
                    skipped += 1
                    continue
                ratios.append(flow_sinks[sink] / delay)
                flow_delays.append(flow_sinks[sink])
                signoff_delays.append(delay)
        loops = sum(1 for net in chosen if net in flow.loop_nets or net in signoff.loop_nets)
        rows.append([label, len(chosen), len(ratios), skipped, loops, *percentiles(ratios),
                     percentiles(flow_delays)[0], percentiles(signoff_delays)[0]])
    sections.append(table(f"{corner}: Elmore delay driver to sink, flow/sign-off",
                          ["nets", "count", "sinks", "zero delay", "loop nets", "median", "5%", "95%",
                           "flow ps", "sign-off ps"], rows))

    # per unit length
    rows = []
    for label, clock in (("clock", True), ("signal", False)):
        chosen = [net for net in long_nets if geometry[net]["clock"] == clock]
        length = sum(geometry[net]["length"] for net in chosen)
        if not chosen:
            rows.append([label, 0, "-", "-", "-", "-", "-"])
            continue
        signoff_res = sum(signoff.nets[net][0] for net in chosen) / length
        signoff_cap = sum(signoff.nets[net][1] for net in chosen) / length
        flow_res = sum(flow.nets[net][0] for net in chosen) / length
        flow_cap = sum(flow.nets[net][1] for net in chosen) / length
        rows.append([label, len(chosen), f"{signoff_res:.4f}", f"{signoff_cap:.4f}",
                     f"{flow_res:.4f}", f"{flow_cap:.4f}",
                     f"-resistance {signoff_res * 1e-3:.5E} -capacitance {signoff_cap * 1e-3:.5E}"])
    sections.append(table(f"{corner}: per unit length with vias, nets longer than {LONG_NET:g} um",
                          ["nets", "count", "sign-off ohm/um", "sign-off fF/um", "flow ohm/um", "flow fF/um",
                           "sign-off as set_wire_rc (kohm/um, pF/um)"], rows))
    return sections, common


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--geometry", required=True, help="per-net wire lengths and vias, TSV")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "FLOW", "SIGNOFF"),
                        help="a corner's flow SPEF and sign-off SPEF")
    parser.add_argument("--nets", help="file with one net name a line, for the Elmore table")
    parser.add_argument("--out", required=True, help="folder for the summary and per-net tables")
    args = parser.parse_args()

    geometry = read_geometry(args.geometry)
    listed = None
    if args.nets:
        with open(need(args.nets)) as handle:
            listed = {line.strip().replace("\\", "") for line in handle if line.strip()}
        absent = sorted(listed - set(geometry))
        if absent:
            raise Failure(f"{len(absent)} nets of {args.nets} have no geometry row, first {absent[0]}")
    # Only one of the two extractors writes a net without wires or vias (an unused input port), so
    # such a net may be missing from the other side.
    unrouted = {net for net, row in geometry.items() if row["length"] == 0 and not any(row["cuts"])}
    os.makedirs(args.out, exist_ok=True)

    report = []
    for corner, flow_path, signoff_path in args.corner:
        flow = Spef(flow_path)
        signoff = Spef(signoff_path)
        for spef in (flow, signoff):
            absent = sorted(set(spef.nets) - set(geometry))
            if absent:
                raise Failure(f"{len(absent)} nets of {spef.path} have no geometry row, first {absent[0]}")
        sections, common = compare(corner, flow, signoff, geometry, listed, unrouted)
        skipped = sorted((set(flow.nets) ^ set(signoff.nets)) & unrouted)
        note = (f"{corner}: {flow_path} against {signoff_path}, {len(common)} nets in both, "
                f"{len(skipped)} unrouted nets on one side only{': ' + ' '.join(skipped) if skipped else ''}. "
                f"Nets without exactly one driver: {flow.undriven} in the flow, {signoff.undriven} in the sign-off. "
                f"Sinks not reached from the driver: {flow.unreached} in the flow, {signoff.unreached} in the sign-off.\n")
        report.append(note)
        report.extend(sections)
        with open(os.path.join(args.out, f"nets_{corner}.tsv"), "w") as handle:
            handle.write("net\tclock\trule\tlength\tflow_ohm\tsignoff_ohm\tflow_ff\tsignoff_ff\n")
            for net in common:
                handle.write(f"{net}\t{int(geometry[net]['clock'])}\t{geometry[net]['rule']}\t{geometry[net]['length']:.3f}\t"
                             f"{flow.nets[net][0]:.4f}\t{signoff.nets[net][0]:.4f}\t"
                             f"{flow.nets[net][1]:.5f}\t{signoff.nets[net][1]:.5f}\n")
        del flow, signoff

    text = "\n".join(report)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text)
    print("spef_compare: done")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"spef_compare: FAIL: {failure}")
        sys.exit(1)
