#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
LINE = re.compile(r"mode_slack: (\S+) (\S+) setup (-?\d+\.\d+) ns hold (-?\d+\.\d+) ns")


class Failure(Exception):
    pass


def read_flow(sources):
    figures = {}
    for name, handle in sources:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("mode_slack:"):
                continue
            if line.startswith("mode_slack: FAIL"):
                raise Failure(f"{name}:{number}: {line}")
            match = LINE.fullmatch(line)
            if not match or match[1] not in MODES or match[2] not in CORNERS:
                raise Failure(f"{name}:{number}: unparsed line: {line}")
            key = (match[1], match[2])
            if key in figures:
                raise Failure(f"{name}:{number}: second line for {key[0]} {key[1]}")
            figures[key] = (float(match[3]), float(match[4]))
    missing = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in figures]
    if missing:
        raise Failure("no flow figures for " + ", ".join(missing))
    return figures


def read_signoff(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"cannot read the figures of {path}: {error}") from None
    slacks = {}
    for mode in MODES:
        for corner, name in CORNERS.items():
            pair = []
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{name}_ns"
                value = figures.get(key)
                if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
                    raise Failure(f"{path}: no figure {key}")
                pair.append(float(value))
            slacks[(mode, corner)] = tuple(pair)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--tolerance", type=float, default=0.02, help="target for each difference, ns")
    parser.add_argument("logs", nargs="*", help="session logs; standard input when none")
    arguments = parser.parse_args()

    try:
        if arguments.logs:
            sources = []
            for path in arguments.logs:
                try:
                    sources.append((path, open(path)))
                except OSError as error:
                    raise Failure(f"cannot read {path}: {error.strerror}") from None
        else:
            sources = [("stdin", sys.stdin)]
        flow = read_flow(sources)
        signoff = read_signoff(arguments.report)
    except Failure as failure:
        print(f"slack_compare: FAIL: {failure}")
        return 1

    # A small allowance keeps a difference of exactly the tolerance from falling outside on rounding.
    limit = arguments.tolerance + 5e-7
    header = ("mode", "corner", "flow setup", "sign-off setup", "difference", "within",
              "flow hold", "sign-off hold", "difference", "within")
    rows = []
    within = 0
    for mode in MODES:
        for corner in CORNERS:
            row = [mode, corner]
            for flow_slack, signoff_slack in zip(flow[(mode, corner)], signoff[(mode, corner)]):
                difference = flow_slack - signoff_slack
                close = abs(difference) <= limit
                within += close
                shown = round(difference, 3) + 0.0
                row += [f"{flow_slack:.3f}", f"{signoff_slack:.3f}", f"{shown:+.3f}", "yes" if close else "no"]
            rows.append(row)

    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))
    print(f"slack_compare: {within} of {2 * len(rows)} differences within {arguments.tolerance:g} ns "
          f"(flow minus sign-off, slack in ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
