#!/usr/bin/env python3
"""Clock network power by part, and hold buffers by class, from a sign-off run's reports.

Reads the final DEF, the typical corner's SPEF and Liberty, and the sign-off's power folder
(instances.tsv, clocks.log) and timing folder (MODE/CORNER/sta.tsv). Writes two tables:

* the clock network's power broken down by part (trunk, taps, delay and group stages, scan routes,
  controllers, port branches, clock gates, local trees by level, leaves, and the register clock
  pins' share of the leaf nets' switching power), per domain;
* the hold buffers by the mode and corner in which their endpoint's hold slack is least, the kind
  of endpoint, and the pair of clock groups of the path's two registers.

Every input must be present and complete: a missing file, column or section, an instance of the
sign-off's clock group that no rule classifies, or one absent from the power report fails the run.
"""
import argparse
import collections
import os
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
ROOTS = ("clk_smp", "clk_link", "hclk", "scan_clk")


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"cannot read {path}")
    return path


def plain(name):
    return name.replace("\\", "")


def read_liberty(path):
    """Pin direction and capacitance of every cell."""
    pins = {}
    cell = pin = None
    cell_re = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_re = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
    with open(need(path)) as handle:
        for line in handle:
            match = cell_re.match(line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = pin_re.match(line)
            if match and cell:
                # a cell's test_cell group repeats its pins: the first description stands
                pin = match.group(1) if (cell, match.group(1)) not in pins else None
                if pin is not None:
                    pins[(cell, pin)] = {"direction": "input", "cap": 0.0}
                continue
            if pin is None:
                continue
            match = re.match(r'^\s*direction\s*:\s*"?(\w+)"?', line)
            if match:
                pins[(cell, pin)]["direction"] = match.group(1)
                continue
            match = re.match(r'^\s*capacitance\s*:\s*([0-9.eE+-]+)', line)
            if match and pins[(cell, pin)]["cap"] == 0.0:
                pins[(cell, pin)]["cap"] = float(match.group(1))
    if not pins:
        raise Failure(f"{path}: no cell pins")
    return pins


def read_def(path):
    """Components (instance to master) and nets (name to its instance pins and ports)."""
    masters = {}
    nets = {}
    section = None
    current = None
    with open(need(path)) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                current = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                masters[plain(fields[1])] = fields[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    name = plain(stripped.split()[1])
                    current = nets.setdefault(name, [])
                    collecting = True
                    body = stripped[2 + len(stripped.split()[1]):]
                else:
                    body = stripped
                if current is None or not collecting:
                    continue
                cut = len(body)
                for mark in ("+", ";"):
                    index = body.find(mark)
                    if index >= 0:
                        cut = min(cut, index)
                        collecting = False
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[:cut]):
                    current.append((plain(inst), pin))
    if not masters or not nets:
        raise Failure(f"{path}: no COMPONENTS or NETS section")
    return masters, nets


def read_spef_caps(path, wanted):
    """Total (wire) capacitance in pF of the wanted nets."""
    names = {}
    caps = {}
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                key = fields[1]
                name = plain(names.get(key, key))
                if name in wanted:
                    caps[name] = float(fields[2])
            elif line.startswith("*") and not caps and re.match(r"^\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
    missing = [net for net in wanted if net not in caps]
    if missing:
        raise Failure(f"{path}: {len(missing)} clock nets without parasitics, first {missing[0]}")
    return caps


def read_power(folder):
    table = os.path.join(folder, "instances.tsv")
    power = {}
    with open(need(table)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise Failure(f"{table}: header {header}, expected {expected}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{table}:{number}: unparsed line")
            power[fields[0]] = [float(value) for value in fields[2:]]
    clocks = os.path.join(folder, "clocks.log")
    group = set()
    finished = False
    with open(need(clocks)) as handle:
        for line in handle:
            if line.startswith("GROUP clock "):
                group.add(line.split(None, 2)[2].strip())
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    if not group:
        raise Failure(f"{clocks}: no clock group")
    if not finished:
        raise Failure(f"{clocks}: the script did not finish")
    return power, group


def read_timing(folder):
    """Least hold slack of each endpoint over modes and corners, with its startpoint."""
    worst = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, mode, corner, "sta.tsv")
            rows = 0
            with open(need(path)) as handle:
                for line in handle:
                    if not (line.startswith("slack\tmin\thold\t") or line.startswith("slack\tmin\toutput hold\t")):
                        continue
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) < 7:
                        raise Failure(f"{path}: unparsed slack line")
                    rows += 1
                    slack = float(fields[4])
                    end, start = fields[5], fields[6]
                    if end not in worst or slack < worst[end][0]:
                        worst[end] = (slack, mode, corner, start)
            if rows == 0:
                raise Failure(f"{path}: no hold slack section")
    return worst


def classify(name, master):
    if name.startswith("clock_port_"):
        return "clock port buffers"
    if name.startswith("u_clock_"):
        return "controllers"
    if name.startswith("clock_scan_route_") or name.startswith("clock_stage_scan_"):
        return "scan routes"
    if re.match(r"^clock_tap_\w+_port\d+$", name) or name.startswith("clock_leaf_"):
        return "port branches"
    if name.startswith("port_clock"):
        return "port branches"
    if name.startswith("capture_clock"):
        return "read capture branches"
    if name.startswith("scan_clock_"):
        return "scan routes"
    if name.startswith("clock_trunk_"):
        return "trunk"
    if name.startswith("clock_delay_"):
        return "trunk delay stages"
    if name.startswith("clock_tap_"):
        return "tap drivers"
    if name.startswith("clock_stage_"):
        return "group stages"
    if re.match(r"^sg13g2_s?lgcp_", master):
        return "clock gates"
    if name.startswith("clock_macro_"):
        return "SRAM clock drivers"
    if name.startswith("clock_gate_feed_"):
        return "gate feeds"
    if name.startswith("clkbuf_gate_"):
        return "gated trees"
    if name.startswith("clkbuf_") or name.startswith("clock_split_"):
        return "local"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="typical corner parasitics")
    parser.add_argument("--liberty", required=True, help="typical corner standard cell Liberty")
    parser.add_argument("--power", required=True, help="the sign-off's power folder")
    parser.add_argument("--timing", required=True, help="the sign-off's timing folder")
    parser.add_argument("--label", default="layout")
    parser.add_argument("--holds-before", help="names of the hold buffers that stood before the routed-design repair")
    parser.add_argument("--out", required=True, help="folder for the two tables as TSV")
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    masters, nets = read_def(args.def_file)
    power, clock_group = read_power(args.power)

    def direction(inst, pin):
        entry = liberty.get((masters.get(inst, ""), pin))
        return entry["direction"] if entry else "input"

    driver_of = {}
    loads_of = {}
    net_of = {}
    output_pins = {}
    port_loads = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                if pin in ROOTS:
                    driver_of[net] = ("PIN", pin)
                else:
                    port_loads.setdefault(net, []).append(pin)
                continue
            net_of[(inst, pin)] = net
            if direction(inst, pin) == "output":
                driver_of[net] = (inst, pin)
                output_pins.setdefault(inst, []).append(((inst, pin), net))
            else:
                loads_of.setdefault(net, []).append((inst, pin))

    # the clock network: the sign-off's clock group, each instance with the net it drives
    missing_power = [inst for inst in clock_group if inst not in power]
    if missing_power:
        raise Failure(f"{len(missing_power)} clock instances absent from the power report, first {missing_power[0]}")
    missing_cells = [inst for inst in clock_group if inst not in masters]
    if missing_cells:
        raise Failure(f"{len(missing_cells)} clock instances absent from the DEF, first {missing_cells[0]}")
    output_net = {}
    for (inst, pin), net in net_of.items():
        if inst in clock_group and direction(inst, pin) == "output":
            output_net[inst] = net

    def parent(inst):
        """The clock instance or clock port that drives this instance's clock input."""
        for pin in ("A", "CLK", "A0", "A1", "B"):
            net = net_of.get((inst, pin))
            if net is None or net not in driver_of:
                continue
            source = driver_of[net]
            if source[0] == "PIN" or source[0] in clock_group:
                return source[0] if source[0] != "PIN" else "PIN:" + source[1]
        return None

    parts = {}
    unclassified = []
    for inst in clock_group:
        part = classify(inst, masters[inst])
        if part is None:
            unclassified.append(f"{inst} ({masters[inst]})")
        parts[inst] = part
    if unclassified:
        raise Failure(f"{len(unclassified)} clock instances in no part, first {unclassified[0]}")

    # levels of the local trees, counted from the tap, gate, stage or controller above them
    level = {}

    def level_of(inst):
        if inst in level:
            return level[inst]
        chain = []
        node = inst
        while node in parts and parts[node] == "local" and node not in level:
            chain.append(node)
            node = parent(node)
            if node is None or len(chain) > 64:
                break
        base = level.get(node, 0) if node in parts and parts[node] == "local" else 0
        for depth, member in enumerate(reversed(chain), 1):
            level[member] = base + depth
        return level[inst]

    def domain_of(inst):
        node = inst
        for _ in range(80):
            if node is None:
                return "unknown"
            if node.startswith("PIN:"):
                return {"PIN:clk_smp": "clk_smp", "PIN:clk_link": "clk_link", "PIN:hclk": "hclk",
                        "PIN:scan_clk": "scan_clk"}[node]
            for prefix, domain in (("u_clock_smp.", "clk_smp"), ("u_clock_link.", "clk_link"),
                                   ("u_clock_hclk.", "hclk"), ("clock_port_smp", "clk_smp"),
                                   ("clock_port_link", "clk_link"), ("clock_scan_route_", "scan_clk"),
                                   ("clock_stage_scan_", "scan_clk"), ("scan_clock_", "scan_clk"),
                                   ("clock_trunk_smp", "clk_smp"),
                                   ("clock_trunk_link", "clk_link"), ("clock_tap_smp", "clk_smp"),
                                   ("clock_tap_link", "clk_link"), ("clock_stage_smp", "clk_smp"),
                                   ("clock_stage_link", "clk_link")):
                if node.startswith(prefix):
                    return domain
            node = parent(node)
        return "unknown"

    register_pins = {}
    for inst in clock_group:
        net = output_net.get(inst)
        pins = 0
        pin_cap = 0.0
        for load, pin in loads_of.get(net, []):
            master = masters.get(load, "")
            if load in clock_group:
                pin_cap += liberty.get((master, pin), {"cap": 0.0})["cap"]
                continue
            pins += 1
            pin_cap += liberty.get((master, pin), {"cap": 0.0})["cap"]
        register_pins[inst] = (pins, pin_cap)

    # a net without loads has no wire, and no parasitics
    wire_caps = read_spef_caps(args.spef, {output_net[inst] for inst in clock_group
                                           if inst in output_net and loads_of.get(output_net[inst])})

    rows = collections.OrderedDict()
    sizes = collections.Counter()
    total = 0.0
    pins_share = collections.Counter()
    for inst in sorted(clock_group):
        internal, switching, leakage, inst_total = power[inst]
        total += inst_total
        part = parts[inst]
        domain = domain_of(inst)
        sink_pins, pin_cap = register_pins[inst]
        wire = wire_caps.get(output_net.get(inst), 0.0)
        load_cap = pin_cap + wire
        if part == "local":
            part = "local tree leaves" if sink_pins else f"local tree level {level_of(inst)}"
        key = (domain, part)
        entry = rows.setdefault(key, [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        # the register clock pins' share of the switching power of the nets they load
        share = 0.0
        if sink_pins and load_cap > 0:
            share = switching * sum(liberty.get((masters.get(load, ""), pin), {"cap": 0.0})["cap"]
                                    for load, pin in loads_of.get(output_net.get(inst), [])
                                    if load not in clock_group) / load_cap
        entry[1] += internal + leakage
        entry[2] += switching - share
        entry[3] += inst_total - share
        pins_share[domain] += share
        sizes[(domain, part, masters[inst])] += 1
    for domain, share in pins_share.items():
        rows[(domain, "register clock pins (switching)")] = [0, 0.0, share, share]

    os.makedirs(args.out, exist_ok=True)
    order = {"clk_smp": 0, "clk_link": 1, "hclk": 2, "scan_clk": 3, "unknown": 4}
    with open(os.path.join(args.out, "clock_power.tsv"), "w") as table:
        table.write("domain\tpart\tinstances\tinternal_mw\tswitching_mw\ttotal_mw\tcells\n")
        print(f"clock network power by part, {args.label} (sign-off power report, typical corner)")
        print(f"{'domain':9} {'part':36} {'cells':>6} {'internal':>9} {'switching':>9} {'total mW':>9}")
        for key in sorted(rows, key=lambda item: (order.get(item[0], 9), item[1])):
            count, internal, switching, part_total = rows[key]
            cells = ", ".join(f"{master.replace('sg13g2_', '')} {number}"
                              for (domain, part, master), number in sorted(sizes.items())
                              if (domain, part) == key)
            table.write(f"{key[0]}\t{key[1]}\t{count}\t{internal * 1e3:.3f}\t{switching * 1e3:.3f}\t"
                        f"{part_total * 1e3:.3f}\t{cells}\n")
            print(f"{key[0]:9} {key[1]:36} {count:6d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} "
                  f"{part_total * 1e3:9.3f}  {cells}")
        print(f"{'':9} {'clock network':36} {len(clock_group):6d} {'':9} {'':9} {total * 1e3:9.3f}")

    # hold buffers
    holds = sorted(inst for inst in masters if re.match(r"^hold\d+$", inst))
    worst = read_timing(args.timing)

    tap_memo = {}

    def clock_group_of(inst):
        """The tap, port branch, gate or controller output above a register, and its leaf net."""
        net = net_of.get((inst, "CLK"))
        if net is None:
            for pin in ("A_CLK", "B_CLK", "CLK_A", "CLK_B"):
                net = net_of.get((inst, pin))
                if net:
                    break
        if net is None:
            return ("port" if inst == "PIN" else "none"), None
        leaf = net
        if net in tap_memo:
            return tap_memo[net], leaf
        node = driver_of.get(net, (None, None))[0]
        group = None
        for _ in range(80):
            if node is None:
                group = "none"
                break
            if node == "PIN":
                group = "port " + driver_of[net][1]
                break
            name = node
            if re.match(r"^clock_tap_\w+$", name):
                group = name[len("clock_tap_"):]
                break
            if name in masters and re.match(r"^sg13g2_s?lgcp_", masters[name]):
                group = "gate " + name
                break
            if name.startswith("u_clock_"):
                group = name.split(".")[0][len("u_clock_"):] + " controller"
                break
            up = parent(name)
            if up is None:
                group = "none"
                break
            if up.startswith("PIN:"):
                group = "port " + up[4:]
                break
            node = up
        tap_memo[net] = group
        return group, leaf

    def is_register(inst):
        return any((inst, pin) in net_of for pin in ("CLK",)) or not masters.get(inst, "").startswith("sg13g2_")

    def endpoint_chain(hold):
        """Timing endpoints downstream of a hold buffer, through up to eight combinational cells."""
        ends = []
        frontier = [(hold, 0)]
        seen = set()
        while frontier:
            inst, depth = frontier.pop()
            if inst in seen or depth > 8:
                continue
            seen.add(inst)
            for (owner, pin), net in output_pins.get(inst, []):
                for load, load_pin in loads_of.get(net, []):
                    if is_register(load):
                        ends.append(f"{load}/{load_pin}")
                    else:
                        frontier.append((load, depth + 1))
                for port in port_loads.get(net, []):
                    ends.append(port)
        return ends

    before = None
    if args.holds_before:
        if not os.path.isfile(args.holds_before):
            raise Failure(f"cannot read {args.holds_before}")
        with open(args.holds_before) as handle:
            before = set()
            for number, line in enumerate(handle, 1):
                name = line.strip()
                if not re.match(r"^hold\d+$", name):
                    raise Failure(f"{args.holds_before}:{number}: unparsed line")
                before.add(name)
        if not before:
            raise Failure(f"{args.holds_before} names no hold buffer")

    classes = collections.Counter()
    stage_classes = collections.Counter()
    examples = {}
    unmatched = 0
    for hold in holds:
        ends = endpoint_chain(hold)
        timed = [(worst[end], end) for end in ends if end in worst]
        if not timed:
            unmatched += 1
            key = ("untimed", "-", "no hold endpoint", "-", "-")
        else:
            (slack, mode, corner, start), end = min(timed)
            end_inst, end_pin = end.rsplit("/", 1)
            start_inst = start.rsplit("/", 1)[0] if "/" in start else "PIN"
            kind = {"SCD": "scan input", "D": "data", "RESET_B": "reset"}.get(end_pin,
                                                                             "macro pin" if end_inst in masters and not masters[end_inst].startswith("sg13g2_") else end_pin)
            end_group, end_leaf = clock_group_of(end_inst)
            if start_inst == "PIN" or start_inst not in masters:
                start_group, start_leaf = "input port", None
            else:
                start_group, start_leaf = clock_group_of(start_inst)
            if start_group == "input port":
                relation = "from an input port"
            elif end_leaf is not None and start_leaf == end_leaf:
                relation = "same leaf"
            elif start_group == end_group:
                relation = "same group, another leaf"
            else:
                relation = "between groups"
            if kind == "scan input" and start_group != end_group:
                relation = "scan chain crossing between groups"
            pair = f"{start_group} > {end_group}"
            key = (mode, corner.split("_")[0], kind, relation, pair)
        classes[key] += 1
        examples.setdefault(key, hold)
        if before is not None:
            stage_classes[("before the routed repair" if hold in before else "added by the routed repair",) + key[:4]] += 1

    with open(os.path.join(args.out, "hold_buffers.tsv"), "w") as table:
        table.write("mode\tcorner\tendpoint\trelation\tgroups\tbuffers\texample\n")
        print(f"\nhold buffers by class, {args.label}: {len(holds)} buffers "
              f"(mode and corner of the endpoint's least hold slack at sign-off)")
        summary = collections.Counter()
        for key, count in sorted(classes.items(), key=lambda item: -item[1]):
            table.write("\t".join(key) + f"\t{count}\t{examples[key]}\n")
            summary[key[:4]] += count
        for key, count in sorted(summary.items(), key=lambda item: -item[1]):
            print(f"  {count:5d}  {key[0]:7} {key[1]:5} {key[2]:11} {key[3]}")
        print(f"  by pair of clock groups: {os.path.join(args.out, 'hold_buffers.tsv')}")
    if before is not None:
        kept = len(before & set(holds))
        print(f"\nhold buffers by stage: {kept} of the {len(before)} that stood before the routed-design repair "
              f"remain, {len(holds) - kept} were added by it")
        for key, count in sorted(stage_classes.items(), key=lambda item: (item[0][0], -item[1])):
            print(f"  {count:5d}  {key[0]:26} {key[1]:7} {key[2]:5} {key[3]:11} {key[4]}")
    if unmatched:
        print(f"clock_network: {unmatched} hold buffers reach no timed hold endpoint")

    # setup slack of the adc outputs at the slow corner, with their registers' clock arrivals
    outputs = {}
    for mode in ("func", "capture"):
        path = os.path.join(args.timing, mode, CORNERS[0], "sta.tsv")
        arrivals = {}
        with open(need(path)) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "sink" and fields[1] == "clk_smp" and ".u_port." in fields[2]:
                    arrivals[fields[2].rsplit("/", 1)[0]] = float(fields[3])
                elif fields[:3] == ["slack", "max", "output setup"] and fields[5].startswith("adc_"):
                    port, slack, start = fields[5], float(fields[4]), fields[6]
                    if port not in outputs or slack < outputs[port][0]:
                        outputs[port] = (slack, mode, start.rsplit("/", 1)[0])
        if not arrivals:
            raise Failure(f"{path}: no clock arrivals at the adc port registers")
    if not outputs:
        raise Failure("no setup slack of any adc output")
    with open(os.path.join(args.out, "adc_outputs.tsv"), "w") as table:
        table.write("port\tslack_ns\tmode\tregister\tclock_arrival_ns\n")
        for port, (slack, mode, register) in sorted(outputs.items(), key=lambda item: item[1][0]):
            table.write(f"{port}\t{slack:.4f}\t{mode}\t{register}\t{arrivals.get(register, float('nan')):.4f}\n")
    worst = min(outputs.items(), key=lambda item: item[1][0])
    under = sum(1 for slack, _, _ in outputs.values() if slack < 0.05)
    print(f"\nadc outputs, slow corner: {len(outputs)} ports, worst setup slack {worst[1][0]:+.4f} ns at "
          f"{worst[0]} ({worst[1][1]}), {under} under +0.05 ns")
    print("clock_network: done")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"clock_network: FAIL: {failure}")
        sys.exit(1)
