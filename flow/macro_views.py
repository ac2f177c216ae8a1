#!/usr/bin/env python3
# ------------------------------------------------------------------
# macro_views.py   macro Liberty copies without power groups
# ------------------------------------------------------------------
# The kit's views carry placeholder power (1.345 pJ a clock edge and a
# leakage figure), while the specification's macro power is each macro's
# whole power and sign-off adds it to Liberty's. The copies therefore drop
# every internal_power and leakage_power group and the leakage attributes;
# timing stays exactly as the kit has it.
import argparse
import pathlib
import re
import sys

POWER_GROUP = re.compile(r"\b(internal_power|leakage_power)\s*\(\s*\)\s*\{")
POWER_ATTRIBUTE = re.compile(r"^\s*(cell_leakage_power|default_cell_leakage_power|"
                             r"default_leakage_power_density)\s*:.*;\s*$\n?", re.M)


def group_end(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces after offset %d" % open_brace)


def strip_power(text):
    pieces = []
    position = 0
    removed = 0
    for match in POWER_GROUP.finditer(text):
        if match.start() < position:
            continue
        end = group_end(text, match.end() - 1)
        line_start = text.rfind("\n", 0, match.start()) + 1
        if text[line_start:match.start()].strip() == "":
            cut_start = line_start
        else:
            cut_start = match.start()
        if end < len(text) and text[end] == "\n":
            end += 1
        pieces.append(text[position:cut_start])
        position = end
        removed += 1
    pieces.append(text[position:])
    stripped, attributes = POWER_ATTRIBUTE.subn("", "".join(pieces))
    return stripped, removed, attributes


def main():
    parser = argparse.ArgumentParser(description="macro Liberty copies without power groups")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("views", nargs="+", type=pathlib.Path)
    options = parser.parse_args()

    options.out.mkdir(parents=True, exist_ok=True)
    for view in options.views:
        text = view.read_text()
        stripped, groups, attributes = strip_power(text)
        if groups == 0:
            sys.exit("%s: no power group found, so the view is not the kit's" % view)
        if stripped.count("{") != stripped.count("}"):
            sys.exit("%s: braces unbalanced after stripping" % view)
        if "cell(" not in stripped.replace(" ", ""):
            sys.exit("%s: no cell left after stripping" % view)
        target = options.out / view.name
        if not target.exists() or target.read_text() != stripped:
            target.write_text(stripped)
        print("%s: %d power groups and %d attributes removed" % (target, groups, attributes))


if __name__ == "__main__":
    main()
