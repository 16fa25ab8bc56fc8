#!/usr/bin/env python3
"""Copy the design's RTL into a folder and apply one mutant patch to the copy."""

import argparse
import json
import pathlib
import re
import sys

HUNK = re.compile(r'^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@')


class PatchError(Exception):
    pass


def parse(text):
    """Return a list of (path, hunks), each hunk (old start, old lines, new lines)."""
    lines = text.splitlines()
    files = []
    index = 0

    # free text ahead of the first file
    while index < len(lines) and not lines[index].startswith('--- '):
        index += 1

    while index < len(lines):
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        if not line.startswith('--- a/') or index + 1 >= len(lines) or not lines[index + 1].startswith('+++ b/'):
            raise PatchError(f'line {index + 1}: expected a file header, read {line!r}')
        old_path = line[len('--- a/'):].strip()
        new_path = lines[index + 1][len('+++ b/'):].strip()
        if old_path != new_path:
            raise PatchError(f'line {index + 1}: the patch renames {old_path} to {new_path}')
        index += 2
        hunks = []
        while index < len(lines) and lines[index].startswith('@@'):
            match = HUNK.match(lines[index])
            if not match:
                raise PatchError(f'line {index + 1}: unreadable hunk header {lines[index]!r}')
            old_start = int(match.group(1))
            old_count = int(match.group(2) or 1)
            new_count = int(match.group(4) or 1)
            index += 1
            old, new = [], []
            while len(old) < old_count or len(new) < new_count:
                if index >= len(lines):
                    raise PatchError(f'{old_path}: hunk at line {old_start} ends early')
                body = lines[index]
                tag, rest = (body[:1], body[1:]) if body else (' ', '')
                if tag == ' ':
                    old.append(rest)
                    new.append(rest)
                elif tag == '-':
                    old.append(rest)
                elif tag == '+':
                    new.append(rest)
                elif body.startswith('\\'):
                    pass
                else:
                    raise PatchError(f'line {index + 1}: unexpected hunk line {body!r}')
                index += 1
            if len(old) != old_count or len(new) != new_count:
                raise PatchError(f'{old_path}: hunk at line {old_start} does not match its counts')
            hunks.append((old_start, old, new))
        if not hunks:
            raise PatchError(f'{old_path}: no hunk')
        files.append((old_path, hunks))
    if not files:
        raise PatchError('the patch changes no file')
    return files


def apply(text, hunks, path):
    """Apply hunks at their stated lines exactly, with no offset or fuzz."""
    lines = text.split('\n')
    trailing = lines and lines[-1] == ''
    if trailing:
        lines.pop()
    shift = 0
    for old_start, old, new in hunks:
        start = old_start - 1 + shift if old else old_start + shift
        if lines[start:start + len(old)] != old:
            raise PatchError(f'{path}: hunk at line {old_start} does not match the file')
        lines[start:start + len(old)] = new
        shift += len(new) - len(old)
    return '\n'.join(lines) + ('\n' if trailing else '')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('patch', type=pathlib.Path)
    parser.add_argument('out', type=pathlib.Path)
    parser.add_argument('--design', type=pathlib.Path, default=pathlib.Path('design.json'))
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    sources = design['files']
    root = args.design.resolve().parent

    try:
        changes = parse(args.patch.read_text())
        for path, _ in changes:
            if path not in sources:
                raise PatchError(f'{path} is not a file of {args.design}')
        patched = {path: apply((root / path).read_text(), hunks, path) for path, hunks in changes}
    except PatchError as error:
        print(f'{args.patch}: {error}', file=sys.stderr)
        return 1

    for path in sources:
        target = args.out / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(patched.get(path, (root / path).read_text()))

    changed = ', '.join(path for path, _ in changes)
    print(f'{args.patch.name}: {len(sources)} files copied to {args.out}, changed {changed}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
