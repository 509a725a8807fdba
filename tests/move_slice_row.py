#!/usr/bin/env python3
"""Copies a DEF of the top with one row of slices moved in y, as a bad input for the top pin check."""

import argparse
import re
import sys

COMPONENT = re.compile(r"-\s+(?P<name>\S+)\s+(?P<master>\S+)\s.*?\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*-?\d+\s+(?P<y>-?\d+)\s*\)",
                       re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--master", default="sbc_slice")
    parser.add_argument("--row", choices=("north", "south"), required=True)
    parser.add_argument("--dy", type=float, required=True, help="move in um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise ValueError("%s has no units or no components" % arguments.def_file)
    dy = round(arguments.dy * int(units.group(1)))
    if dy == 0:
        raise ValueError("a move of %g um is no move at this DEF's units" % arguments.dy)

    # Statements end at ';', so a component may span lines.
    slices = []
    start = section.start(1)
    for statement in re.finditer(r"[^;]*;", section.group(1)):
        match = COMPONENT.search(statement.group(0))
        if match and match.group("master") == arguments.master:
            offset = start + statement.start()
            slices.append((offset + match.start("y"), offset + match.end("y"), match.group("name"), int(match.group("y"))))
    rows = sorted({y for _, _, _, y in slices})
    if len(rows) < 2:
        raise ValueError("%s places %s in %d rows" % (arguments.def_file, arguments.master, len(rows)))
    row = rows[-1] if arguments.row == "north" else rows[0]

    moved = []
    pieces = []
    position = 0
    for begin, end, name, y in slices:
        if y != row:
            continue
        pieces += [text[position:begin], str(y + dy)]
        position = end
        moved.append(name)
    pieces.append(text[position:])
    with open(arguments.out, "w") as handle:
        handle.write("".join(pieces))
    for name in moved:
        print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
