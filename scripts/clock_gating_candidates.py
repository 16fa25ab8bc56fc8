#!/usr/bin/env python3
"""Register groups that load in fewer than one cycle in four of the bench workload.

Only registers with a load enable (the synthesized name carries $_DFFE_) can be gated. Where the
enable still drives a two-input multiplexer that feeds the register's own Q back, the select's duty
in the sign-off's activity file gives the fraction of cycles in which the register loads. Elsewhere
synthesis merged the multiplexer into other gates, and the fraction of cycles in which Q changes
stands in: a register loads at least as often as it changes, so such a group is a candidate whose
share must be confirmed in simulation. Registers are grouped by their RTL name without the bit
index. The clock power that a gate would save is the registers' internal power and their clock
pins' share of the leaf switching power, from the sign-off's power report, times the fraction of
cycles without a load. The gate's own power and the tree's rearrangement are left out, so the
figures are estimates.
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_network import Failure, need, read_def, read_liberty, read_power  # noqa: E402

CYCLE_SHARE = 0.25


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set \"::so::activity("):
                continue
            match = pattern.match(line.strip())
            if not match:
                raise Failure(f"{path}:{number}: unparsed line")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--power", required=True, help="the sign-off's power folder")
    parser.add_argument("--activity", required=True, help="the sign-off's activity file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    masters, nets = read_def(args.def_file)
    power, clock_group = read_power(args.power)
    activity = read_activity(args.activity)

    net_of = {}
    driver_of = {}
    loads_of = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            net_of[(inst, pin)] = net
            entry = liberty.get((masters.get(inst, ""), pin))
            if entry and entry["direction"] == "output":
                driver_of[net] = (inst, pin)
            else:
                loads_of[net].append((inst, pin))

    clock_rate = None
    groups = collections.defaultdict(list)
    resolved = 0
    registers = 0
    for inst, master in masters.items():
        if "$_DFFE_" not in inst or not master.startswith("sg13g2_sdf"):
            continue
        registers += 1
        if f"{inst}.CLK" not in activity or f"{inst}.Q" not in activity:
            raise Failure(f"no activity for {inst}")
        cycles = activity[f"{inst}.CLK"][0] / 2.0
        clock_rate = clock_rate or cycles
        share = activity[f"{inst}.Q"][0] / cycles if cycles else 1.0
        source = "changes"
        data = net_of.get((inst, "D"))
        mux = driver_of.get(data, (None, None))[0]
        if mux is not None and masters.get(mux, "").startswith("sg13g2_mux2"):
            q = net_of.get((inst, "Q"))
            load_when = {net_of.get((mux, "A0")) == q: 1, net_of.get((mux, "A1")) == q: 0}.get(True)
            if load_when is not None and f"{mux}.S" in activity:
                duty = activity[f"{mux}.S"][1]
                share = duty if load_when else 1.0 - duty
                source = "enable"
                resolved += 1
        name = re.sub(r"(\[[0-9]+\])?\$_DFFE_\w+$", "", inst)
        name = re.sub(r"\[[0-9]+\]$", "", name)
        groups[name].append((inst, share, source))

    # a register's clock power: its internal power and its clock pin's share of the leaf net
    def pin_share(inst):
        net = net_of.get((inst, "CLK"))
        driver = driver_of.get(net, (None, None))[0]
        if driver not in power:
            return 0.0
        caps = [liberty.get((masters.get(load, ""), pin), {"cap": 0.0})["cap"] for load, pin in loads_of.get(net, [])]
        total = sum(caps)
        own = liberty.get((masters[inst], "CLK"), {"cap": 0.0})["cap"]
        return power[driver][1] * own / total if total else 0.0

    rows = []
    for name, members in groups.items():
        share = max(value for _, value, _ in members)
        if share >= CYCLE_SHARE:
            continue
        source = "enable" if all(kind == "enable" for _, _, kind in members) else "changes"
        clock_power = sum(power[inst][0] + pin_share(inst) for inst, _, _ in members if inst in power)
        rows.append((clock_power * (1.0 - share), len(members), share, name, source))
    rows.sort(reverse=True)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "gating_candidates.tsv"), "w") as table:
        table.write("registers\tload_share\tshare_from\tsaving_mw\tgroup\n")
        for saving, count, share, name, source in rows:
            table.write(f"{count}\t{share:.4f}\t{source}\t{saving * 1e3:.3f}\t{name}\n")
    total = sum(row[0] for row in rows)
    print(f"{registers} registers with a load enable in {len(groups)} groups, {resolved} with the enable's duty, "
          f"the rest by the share of cycles in which Q changes")
    print(f"{len(rows)} groups load or change in fewer than one cycle in four: "
          f"{sum(row[1] for row in rows)} registers, about {total * 1e3:.2f} mW of clock power a gate each would save")
    for saving, count, share, name, source in rows[:25]:
        print(f"  {saving * 1e3:7.3f} mW  {count:5d} registers  {source:7} {share:.3f}  {name}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"clock_gating_candidates: FAIL: {failure}")
        sys.exit(1)
