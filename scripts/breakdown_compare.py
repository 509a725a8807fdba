#!/usr/bin/env python3
"""Before-and-after table of one level by class: cells, area and workload power of two breakdowns
(the .json files that scripts/breakdown.py writes), such as a release's against the one before.

Every class of either breakdown gets a row, a class that one of them lacks counting 0 there; the
hold classes are summed in a row of their own as well, then comes the whole level, and last the
level without its hardened blocks, whose power a whole run counts and a power run alone does not. A
breakdown without power (made without a power run) stops the script, as does one of another level.

Usage: breakdown_compare.py --before OLD.json --after NEW.json [--labels OLD NEW] [--out FILE]
"""

import argparse
import json
import sys

from breakdown import CLASSES, HOLD, mw, rst_table


def load(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"breakdown_compare: cannot read {path}: {error}")
    if not data.get("power_run"):
        sys.exit(f"breakdown_compare: {path} was made without a power run")
    for key in ("level", "classes", "all"):
        if key not in data:
            sys.exit(f"breakdown_compare: {path} has no '{key}'")
    return data


def figures(entry):
    return entry["cells"], entry["area"], entry["total"]


def change(before, after):
    if before == 0:
        return "new" if after else ""
    return f"{100.0 * (after - before) / before:+.1f}%"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--labels", nargs=2, default=["before", "after"], help="the two columns' names")
    parser.add_argument("--out")
    args = parser.parse_args()
    before, after = load(args.before), load(args.after)
    if before["level"] != after["level"]:
        sys.exit(f"breakdown_compare: {args.before} is {before['level']}, {args.after} is {after['level']}")

    zero = {"cells": 0, "area": 0.0, "total": 0.0}
    names = [name for name in CLASSES if name in before["classes"] or name in after["classes"]]
    unknown = (set(before["classes"]) | set(after["classes"])) - set(CLASSES)
    if unknown:
        sys.exit(f"breakdown_compare: classes {sorted(unknown)} are not breakdown.py's")
    rows = []

    def row(label, old, new):
        old_cells, old_area, old_power = figures(old)
        new_cells, new_area, new_power = figures(new)
        rows.append([label, f"{old_cells:,}", f"{new_cells:,}", change(old_cells, new_cells),
                     f"{old_area:.1f}", f"{new_area:.1f}", f"{mw(old_power)}", f"{mw(new_power)}",
                     change(old_power, new_power)])

    for name in names:
        row(name, before["classes"].get(name, zero), after["classes"].get(name, zero))
    hold_sum = {}
    for side, data in (("before", before), ("after", after)):
        hold_sum[side] = {key: sum(data["classes"].get(name, zero)[key] for name in HOLD)
                          for key in ("cells", "area", "total")}
    row("hold, all classes", hold_sum["before"], hold_sum["after"])
    # A level's own cells: a whole run counts each hardened block at its own run's power, which a
    # power run alone leaves out, so the blocks stay out of this row.
    own = {}
    for side, data in (("before", before), ("after", after)):
        block = data["classes"].get("block", zero)
        own[side] = {key: data["all"][key] - block[key] for key in ("cells", "area", "total")}
    row("all", before["all"], after["all"])
    row("all but hardened blocks", own["before"], own["after"])

    old, new = args.labels
    header = ["class", f"cells {old}", f"cells {new}", "change", f"area {old}", f"area {new}",
              f"mW {old}", f"mW {new}", "change"]
    text = (f"{after['level']}: before {args.before} (power {before['power_run']}), "
            f"after {args.after} (power {after['power_run']}); area in um2\n\n"
            + rst_table(header, rows) + "\n")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
