#!/usr/bin/env python3
"""Write a run-time copy of a fakeram Liberty view without its power figures.

The specification gives each SRAM a fixed power, which sign-off adds per
instance, so the view's own internal and leakage power would count it twice.
"""
import re
import sys


def strip_groups(text, name):
    pattern = re.compile(r"^[ \t]*" + name + r"\s*\([^)]*\)\s*\{", re.MULTILINE)
    kept = []
    position = 0
    removed = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        line_end = text.find("\n", end)
        kept.append(text[position:match.start()])
        position = len(text) if line_end < 0 else line_end + 1
        removed += 1
    kept.append(text[position:])
    return "".join(kept), removed


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    text, removed = strip_groups(text, "internal_power")
    if removed == 0:
        sys.exit(f"{source}: no internal_power group found")
    text, count = re.subn(r"cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;",
                          "cell_leakage_power : 0;", text)
    if count == 0:
        sys.exit(f"{source}: no cell_leakage_power found")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"{target}: {removed} internal_power groups removed, leakage set to 0")


if __name__ == "__main__":
    main()
