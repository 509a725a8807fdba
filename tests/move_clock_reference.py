#!/usr/bin/env python3
"""Copies flat timing's reports that the target check reads, with every clock arrival of one corner
moved so that the clock reference stands a given distance from a figure, as a bad input for the
reference check."""

import argparse
import re
import shutil
import sys
from pathlib import Path

REPORTS = ["func.slow.clock.rpt", "func.typical.clock.rpt", "func.fast.clock.rpt", "func.slow.far_row.rpt",
           "func.fast.far_row.rpt", "func.slow.summary", "func.fast.summary"]
NUMBER = r"-?\d+(?:\.\d+)?"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", type=Path, required=True, help="flat timing folder")
    parser.add_argument("--corner", required=True, choices=["slow", "typical", "fast"])
    parser.add_argument("--figure", type=float, required=True, help="the configuration's reference at the corner, ps")
    parser.add_argument("--offset", type=float, required=True, help="where the moved reference stands from the figure, ps")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in REPORTS:
        source = arguments.flat / name
        if not source.is_file():
            raise FileNotFoundError(source)
        shutil.copyfile(source, arguments.out / name)

    path = arguments.flat / f"func.{arguments.corner}.clock.rpt"
    lines = path.read_text().splitlines()
    header = re.match(rf"reference pin \S+ arrival ({NUMBER}) ps, mean of the top's \d+ registers ({NUMBER}) ps$", lines[0])
    if not header:
        raise ValueError(f"{path}: no reference on the first line")
    move = arguments.figure + arguments.offset - float(header.group(2))

    def moved(match):
        return f"{float(match.group(1)) + move:.1f}{match.group(2)}"

    out = []
    for line in lines:
        if line.startswith("reference pin "):
            name, _, rest = line.partition(" arrival ")
            line = name + " arrival " + re.sub(rf"({NUMBER})( ps)", moved, rest)
        elif re.match(r"\S+\s+\d+ registers, clock arrival ", line):
            label, _, rest = line.partition(" clock arrival ")
            line = label + " clock arrival " + re.sub(rf"({NUMBER})(,| ps)", moved, rest)
        elif " clock pin driven at " in line:
            line = re.sub(rf"driven at ({NUMBER})( ps)", lambda match: "driven at " + moved(match), line)
        out.append(line)
    (arguments.out / path.name).write_text("\n".join(out) + "\n")
    print(f"{path.name}: every arrival moved by {move:+.1f} ps, reference {arguments.figure + arguments.offset:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
