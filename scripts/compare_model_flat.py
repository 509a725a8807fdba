#!/usr/bin/env python3
"""Compares the harness's slacks through the top's timing model with those of the flat netlists. The
top's netlist with the slices' models splits each difference between the two levels' models."""

import argparse
import csv
import sys


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ValueError("%s holds no sample" % path)
    return {row["port"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--samples", required=True)
    parser.add_argument("--results", required=True, help="folder of VIEW.CORNER.tsv, VIEW model, slices or flat")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.samples) as handle:
        samples = list(csv.DictReader(handle, delimiter="\t"))

    lines = ["%-16s %5s %-5s %-4s %-6s %-4s %-5s %9s %9s %9s %8s %8s %8s  %s" % (
        "port", "slice", "edge", "row", "dir", "corner", "check", "model", "slices", "flat", "diff", "top", "slice",
        "flat path end in the top")]
    misses = []
    largest = 0.0
    groups = {}
    optimistic = {}
    for corner in arguments.corners:
        optimistic[corner] = (0.0, "none")
        model = read_table("%s/model.%s.tsv" % (arguments.results, corner))
        flat = read_table("%s/flat.%s.tsv" % (arguments.results, corner))
        slices = read_table("%s/slices.%s.tsv" % (arguments.results, corner))
        for sample in samples:
            port = sample["port"]
            if port not in model or port not in flat or port not in slices:
                raise ValueError("%s is missing from the %s corner's results" % (port, corner))
            for check in ("setup", "hold"):
                model_slack = float(model[port][check + "_ps"])
                flat_slack = float(flat[port][check + "_ps"])
                slices_slack = float(slices[port][check + "_ps"])
                difference = model_slack - flat_slack
                largest = max(largest, abs(difference))
                if check == "hold" and difference > optimistic[corner][0]:
                    optimistic[corner] = (difference, port)
                key = (corner, check, sample["edge"], sample["row"], sample["direction"])
                groups.setdefault(key, []).append(difference)
                flag = ""
                if abs(difference) > arguments.tolerance:
                    flag = "  DISAGREES"
                    misses.append((port, corner, check, difference))
                lines.append("%-16s %5s %-5s %-4s %-6s %-4s %-5s %9.1f %9.1f %9.1f %+8.1f %+8.1f %+8.1f  %s%s" % (
                    port, sample["slice"], sample["edge"], sample["row"], sample["direction"], corner, check,
                    model_slack, slices_slack, flat_slack, difference, model_slack - slices_slack,
                    slices_slack - flat_slack, flat[port][check + "_end"], flag))

    lines += ["", "model minus flat, by group (ps): mean, least, most"]
    for key, differences in sorted(groups.items()):
        lines.append("  %-4s %-5s %-5s %-4s %-6s %+7.1f %+7.1f %+7.1f" % (
            *key, sum(differences) / len(differences), min(differences), max(differences)))
    summary = "model against flat: %d comparisons, largest difference %.1f ps, %d beyond %.1f ps" % (
        len(samples) * 2 * len(arguments.corners), largest, len(misses), arguments.tolerance)
    hold_line = "largest hold of the model above flat (optimistic): " + ", ".join(
        "%s %+.2f ps (%s)" % (corner, *optimistic[corner]) for corner in arguments.corners)
    lines += ["", summary, hold_line]

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(summary)
    print(hold_line)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
