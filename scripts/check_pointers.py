#!/usr/bin/env python3
"""Check that every pointer to a section of a project document names a section that is there.

A pointer is a path to a reStructuredText file of the project followed by a
section title, as in "runs/eco_insert.rst (The run of record)" or
"doc/plan.rst, Scan chains)", with or without the file name in double back
quotes. A section is a title line underlined with =, -, ~ or ^ of at least its
length. The script reads the files given, or README.md, doc/*.rst and
runs/*.rst, prints each pointer that names a missing file or section, and
exits 1 if there is one, or if it read no file or found no pointer at all.

Usage: check_pointers.py [FILE ...]
"""

import glob
import re
import sys

POINTER = re.compile(r"((?:doc|runs)/[a-z_]+\.rst)`{0,2}(?: \(|, )([A-Z](?:[^()`]|\([^()`]*\)){1,60})\)")


def sections(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    titles = set()
    for title, underline in zip(lines, lines[1:]):
        if title.strip() and re.fullmatch(r"([=\-~^])\1*", underline) and len(underline) >= len(title.rstrip()):
            titles.add(title.strip())
    return titles


def main():
    files = sys.argv[1:] or ["README.md"] + sorted(glob.glob("doc/*.rst")) + sorted(glob.glob("runs/*.rst"))
    if not files:
        sys.exit("check_pointers: no file to read")
    found = 0
    missing = []
    for path in files:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            sys.exit(f"check_pointers: cannot read {path}: {error}")
        for match in POINTER.finditer(text):
            found += 1
            target, title = match.group(1), match.group(2).strip()
            try:
                titles = sections(target)
            except OSError:
                missing.append(f"{path}: {target} does not exist")
                continue
            if title not in titles:
                missing.append(f"{path}: {target} has no section '{title}'")
    for line in missing:
        print(line)
    if found == 0:
        print("check_pointers: no pointer found")
        sys.exit(1)
    print(f"check_pointers: {found} pointers, {len(missing)} to a missing section")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
