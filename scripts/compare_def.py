#!/usr/bin/env python3
# ============================================================================
# compare_def.py
# A layout's DEF against its start, section by section
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------- sections
# Statements that only say how the file is written may differ. The sections
# that a routed top must hold are those of its outline, cells, pins and
# nets, and a file without one of them fails.
HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "HISTORY")
REQUIRED = ("DIEAREA", "COMPONENTS", "PINS", "NETS", "SPECIALNETS")
SHOWN = 5


def read_def(path):
    """{section: {name: [statements]}}, every statement with its white space closed up."""
    text = open(path).read()
    sections = defaultdict(lambda: defaultdict(list))
    block = re.compile(r"^(\w+)(?: \d+ ;)?\n(.*?)^END \1[ \t]*$", re.M | re.S)
    statement = re.compile(r"(\w+)([^;]*);")
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        found = block.match(text, position)
        if found:
            for item in re.split(r";\s*\n", found[2]):
                words = item.split()
                if words:
                    name = words[1] if words[0] == "-" and len(words) > 1 else words[0]
                    sections[found[1]][name].append(" ".join(words))
            position = found.end()
            continue
        found = statement.match(text, position)
        if not found or found[1] == "END":
            break
        sections[found[1]][found[1]].append(" ".join(found[2].split()))
        position = found.end()
    if text[position:].split() != ["END", "DESIGN"]:
        raise ValueError(f"cannot read {path} past {' '.join(text[position:].split()[:6]) or 'its end'}")
    return sections


def difference(old, new):
    """The words around the first place where two statements differ."""
    old, new = old.split(), new.split()
    at = next((index for index, (one, other) in enumerate(zip(old, new)) if one != other), min(len(old), len(new)))
    start = max(0, at - 3)
    return " ".join(old[start:at + 5]), " ".join(new[start:at + 5])


def main():
    parser = argparse.ArgumentParser(description="Compares a layout's DEF with its start, apart from the header.")
    parser.add_argument("start")
    parser.add_argument("layout")
    arguments = parser.parse_args()

    try:
        was, now = read_def(arguments.start), read_def(arguments.layout)
    except (OSError, ValueError) as error:
        print(f"FAIL  read: {error}")
        print("0 passed, 1 failed")
        return 1

    passes, failures = [], []
    for section in sorted((was.keys() | now.keys()) - set(HEADER)):
        before, after = was.get(section, {}), now.get(section, {})
        if section in REQUIRED and not (before and after):
            failures.append(f"{section.lower()}: missing from {'the start' if not before else 'the layout'}")
            continue
        changed = [name for name in sorted(before.keys() | after.keys()) if before.get(name) != after.get(name)]
        if not changed:
            passes.append(f"{section.lower()}: {sum(len(items) for items in before.values())} equal")
            continue
        for name in changed[:SHOWN]:
            old, new = before.get(name), after.get(name)
            if old is None or new is None:
                words = "added" if old is None else "removed"
            elif len(old) != len(new):
                words = f"{len(old)} statements, now {len(new)}"
            else:
                words = "was '{}', is '{}'".format(*difference(*next((a, b) for a, b in zip(old, new) if a != b)))
            failures.append(f"{section.lower()}/{name}: {words}")
        if len(changed) > SHOWN:
            failures.append(f"{section.lower()}: {len(changed)} names differ in all")
    for section in REQUIRED:
        if section not in was and section not in now:
            failures.append(f"{section.lower()}: in neither file")

    for line in failures:
        print(f"FAIL  {line}")
    for line in passes:
        print(f"pass  {line}")
    print(f"{len(passes)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
