#!/usr/bin/env python3
"""Write the enable form of the RTL for the equivalence proof: every clock_gate instance whose
test_enable is scan_en is removed, and the registers on its gated clock become enable registers on
the gate's own clock, loading when the gate's enable input is high."""

import argparse
import pathlib
import re
import sys

GATE = re.compile(r"^([ \t]*)clock_gate\s+(\w+)\s*\((.*?)\);[ \t]*\n", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(")
TOKEN = re.compile(r"\bbegin\b|\bend\b")


class Unconvertible(Exception):
    pass


def connections(text, where):
    # named connections, each value up to its own closing parenthesis
    result = {}
    position = 0
    while True:
        match = CONNECTION.search(text, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise Unconvertible(f"{where}: unbalanced connection .{match.group(1)}")
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        result[match.group(1)] = " ".join(text[match.end():index - 1].split())
        position = index
    if set(result) != {"clk", "enable", "test_enable", "gated_clk"}:
        raise Unconvertible(f"{where}: connections {sorted(result)}, expected clk, enable, test_enable, gated_clk")
    return result


def block_end(text, start, where):
    # index just past the end that closes the begin at start
    depth = 0
    for token in TOKEN.finditer(text, start):
        depth += 1 if token.group() == "begin" else -1
        if depth == 0:
            return token.end()
    raise Unconvertible(f"{where}: no end for the block at offset {start}")


def convert_register_block(text, start, clock, enable, where):
    # enable is the enable net and the gate's enable expression
    # always_ff @(posedge gated [or negedge reset]) begin if (!reset) begin ... end else begin ... end end
    header = re.compile(r"always_ff\s*@\(\s*posedge\s+(\w+)(\s+or\s+negedge\s+(\w+))?\s*\)\s*begin\b")
    match = header.match(text, start)
    if not match:
        raise Unconvertible(f"{where}: a register block on the gated clock has another form")
    outer_end = block_end(text, match.end() - len("begin"), where)
    body_start = match.end()
    reset = match.group(3)
    sensitivity = f"always_ff @(posedge {clock}{match.group(2) or ''}) begin"
    body = text[body_start:outer_end - len("end")]
    if reset is None:
        new_body = f"\n    if ({enable[0]}) begin{body}end\n  "
        return text[:start] + sensitivity + new_body + "end" + text[outer_end:], start + len(sensitivity)

    reset_branch = re.compile(rf"\s*if\s*\(\s*!\s*{reset}\s*\)\s*begin\b")
    branch = reset_branch.match(body)
    if not branch:
        raise Unconvertible(f"{where}: the block on the gated clock does not start with its reset branch")
    reset_end = block_end(body, branch.end() - len("begin"), where)
    otherwise = re.compile(r"\s*else\b")
    rest = otherwise.match(body, reset_end)
    if not rest or not body[rest.end():].strip():
        raise Unconvertible(f"{where}: no else branch after the reset branch")

    # The whole else branch, a block or an if chain, now loads only when the gate was enabled. The
    # reset is high in that branch, so it is written as 1 in the enable. Left in, the reset term of a
    # gate that also opens in reset gives a data pin that differs from the golden's under the clear.
    condition = re.sub(rf"\b{reset}\b", "1'b1", enable[1]) if re.search(rf"\b{reset}\b", enable[1]) else enable[0]
    new_body = body[:reset_end] + f" else if ({condition}) begin" + body[rest.end():].rstrip() + "\n    end\n  "
    return text[:start] + sensitivity + new_body + "end" + text[outer_end:], start + len(sensitivity)


def convert(text, name):
    # comments go, since a begin or end in one would upset the block matching
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    if '"' in text:
        raise Unconvertible(f"{name}: string literals are not handled")
    count = 0
    kept = 0
    while True:
        # gates without scan_en on test_enable are clock roots, kept as they are
        gates = []
        kept = 0
        for match in GATE.finditer(text):
            pins = connections(match.group(3), f"{name}: {match.group(2)}")
            if pins["test_enable"] == "scan_en":
                gates.append((match, pins))
            else:
                kept += 1
        if not gates:
            break
        match, pins = gates[0]
        where = f"{name}: {match.group(2)}"
        clock = pins["clk"]
        gated = pins["gated_clk"]
        if not re.fullmatch(r"\w+", clock) or not re.fullmatch(r"\w+", gated):
            raise Unconvertible(f"{where}: clock {clock} or gated clock {gated} is not a plain net")
        indent = match.group(1)
        enable_net = f"{gated}_enable"
        if re.search(rf"\b{enable_net}\b", text):
            raise Unconvertible(f"{where}: {enable_net} is taken")

        # the gated clock must be declared once and used only as the clock of register blocks
        declaration = re.compile(rf"^([ \t]*)logic\s+{gated}\s*;[ \t]*$", re.MULTILINE)
        declarations = declaration.findall(text)
        if len(declarations) != 1:
            raise Unconvertible(f"{where}: {gated} is not declared alone as logic exactly once")
        text = text[:match.start()] + f"{indent}assign {enable_net} = {pins['enable']};\n" + text[match.end():]
        text = declaration.sub(rf"\1logic {enable_net};", text)

        position = 0
        blocks = 0
        while True:
            use = re.compile(rf"always_ff\s*@\(\s*posedge\s+{gated}\b").search(text, position)
            if not use:
                break
            text, position = convert_register_block(text, use.start(), clock, (enable_net, pins["enable"]), where)
            blocks += 1
        if blocks == 0:
            raise Unconvertible(f"{where}: no register block on {gated}")
        leftover = re.search(rf"\b{gated}\b", text)
        if leftover:
            line = text.count("\n", 0, leftover.start()) + 1
            raise Unconvertible(f"{where}: {gated} is also used at line {line} of the converted text, not as a register clock")
        count += 1
    return text, count, kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    total = 0
    total_kept = 0
    try:
        for path in args.files:
            if not path.is_file():
                raise Unconvertible(f"missing {path}")
            text, count, kept = convert(path.read_text(), path.name)
            (args.out / path.name).write_text(text)
            total += count
            total_kept += kept
            if count or kept:
                print(f"{path.name}: {count} clock gates turned into enables, {kept} kept")
    except Unconvertible as problem:
        print(f"enable_form: cannot convert, {problem}", file=sys.stderr)
        sys.exit(1)
    if total == 0:
        print("enable_form: no clock gate with test_enable on scan_en", file=sys.stderr)
        sys.exit(1)
    print(f"enable_form: {total} clock gate instances turned into enables, {total_kept} kept, in {len(args.files)} files")


if __name__ == "__main__":
    main()
