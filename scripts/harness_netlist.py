#!/usr/bin/env python3
"""Writes the sample of the top's pins that the harness times, and a wrapper for the top's model."""

import argparse
import os
import re
import sys

# (port, bits a slice, edge, direction at the top); two data bits and the credit of each link
SAMPLED = [
    ("n_st_data", 256, "north", "input"),
    ("n_ld_data", 256, "north", "output"),
    ("s_ld_data", 256, "south", "input"),
    ("s_st_data", 256, "south", "output"),
    ("n_ld_credit", 1, "north", "input"),
    ("n_st_credit", 1, "north", "output"),
    ("s_st_credit", 1, "south", "input"),
    ("s_ld_credit", 1, "south", "output"),
]
DATA_BITS = (7, 200)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the top's netlist, for its ports")
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--samples", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    module = re.search(r"^module sbc_top \(.*?^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError("no module sbc_top in " + arguments.netlist)
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):0\])?\s*(\w+);", module.group(0), re.M):
        ports[name] = (direction, int(width) + 1 if width else 1)
    slices = ports["n_st_credit"][1]
    if "SLICES" in os.environ and int(os.environ["SLICES"]) != slices:
        raise ValueError("%s has %d slices, where the configuration has %s" % (arguments.netlist, slices, os.environ["SLICES"]))

    # The wrapper has the top's ports, so that one set of constraints serves the model and the netlists.
    names = sorted(ports)
    lines = ["module sbc_harness (%s);" % ", ".join(names)]
    for name in names:
        direction, width = ports[name]
        lines.append("  %s [%d:0] %s;" % (direction, width - 1, name) if width > 1 else "  %s %s;" % (direction, name))
    connections = ",\n    ".join(".%s(%s)" % (name, name) for name in names)
    lines += ["", "  sbc_top u_top (\n    %s\n  );" % connections, "endmodule"]

    samples = ["port\tslice\tedge\trow\tdirection"]
    for slice_index in range(slices):
        row = "north" if slice_index < slices // 2 else "south"
        for name, per_slice, edge, direction in SAMPLED:
            if ports[name][0] != direction:
                raise ValueError("%s is an %s of the top" % (name, ports[name][0]))
            for bit in DATA_BITS if per_slice > 1 else (0,):
                port = "%s[%d]" % (name, slice_index * per_slice + bit)
                samples.append("\t".join([port, str(slice_index), edge, "near" if edge == row else "far", direction]))

    with open(arguments.wrapper, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.samples, "w") as handle:
        handle.write("\n".join(samples) + "\n")
    print("harness: %d pins of %d slices" % (len(samples) - 1, slices))
    return 0


if __name__ == "__main__":
    sys.exit(main())
