#!/usr/bin/env python3
"""Copy RTL files with a prefix on every module and package that they declare, so that two
releases of the block elaborate side by side in one simulation."""

import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(\w+)", re.MULTILINE)


def fail(message):
    print(f"prefix_modules: {message}", file=sys.stderr)
    sys.exit(1)


def rename(text, names, prefix):
    alternatives = "|".join(sorted(names, key=len, reverse=True))
    renamed = 0

    # declarations, package references and instantiations at the start of a line
    patterns = [
        re.compile(rf"^(\s*(?:module|package|interface)\s+)({alternatives})\b", re.MULTILINE),
        re.compile(rf"(?<![\w.$])({alternatives})(?=\s*::)"),
        re.compile(rf"^(\s*)({alternatives})(?=\s*#\s*\(|\s+\w+\s*(?:\[[^\]]*\])?\s*\()", re.MULTILINE),
    ]
    for pattern in patterns:
        def substitute(match):
            nonlocal renamed
            renamed += 1
            groups = match.groups()
            head = groups[0] if len(groups) == 2 else ""
            return head + prefix + groups[-1]
        text = pattern.sub(substitute, text)
    return text, renamed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    if not re.fullmatch(r"[A-Za-z_]\w*", args.prefix):
        fail(f"prefix {args.prefix!r} is no identifier")

    sources = {}
    for path in args.files:
        if not path.is_file():
            fail(f"missing {path}")
        sources[path] = path.read_text()

    names = set()
    for text in sources.values():
        names.update(name for _, name in DECLARATION.findall(text))
    if not names:
        fail("no module or package declared")

    args.out.mkdir(parents=True, exist_ok=True)
    total = 0
    for path, text in sources.items():
        text, renamed = rename(text, names, args.prefix)
        total += renamed

        # a declaration left without the prefix would bind the other release's module
        for kind, name in DECLARATION.findall(text):
            if not name.startswith(args.prefix):
                fail(f"{path}: {kind} {name} kept its name")
        (args.out / path.name).write_text(text)

    print(f"prefix_modules: {len(names)} modules and packages, {total} names changed, in {args.out}")


if __name__ == "__main__":
    main()
