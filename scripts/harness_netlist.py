#!/usr/bin/env python3
"""Writes the sample of the top's pins that the harness times, a wrapper for the top's model, and the
slice's parasitics as flat timing of the hierarchy reads them."""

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


def ground_port_coupling(source, target):
    """Copies a block's SPEF with each coupling capacitor at the node of the block's own port turned into a
    capacitor to ground at that node. The timer grounds every coupling capacitor, but under read_spef -path
    it finds the port node on the parent's net, takes both ends for another net's and drops the capacitor
    (0.88 fF on the slice's n_ld_data[200]). Its other end's net keeps its copy."""
    names = {}
    section = None
    port = None
    grounded = 0
    partial = target + ".part"
    with open(source) as inp, open(partial, "w") as out:
        for line in inp:
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                net = line.split()[1]
                port = names.get(net, net)
                section = "net"
            elif line.startswith("*CAP"):
                section = "caps"
            elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*PORTS"):
                section = "net"
            elif section == "names":
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif section == "caps":
                fields = line.split()
                if len(fields) == 4 and port in fields[1:3]:
                    out.write("%s %s %s\n" % (fields[0], port, fields[3]))
                    grounded += 1
                    continue
            out.write(line)
    if not names or grounded == 0:
        os.remove(partial)
        raise ValueError("%s: no name map or no coupling capacitor at a port node" % source)
    os.replace(partial, target)
    return grounded


def write_samples(arguments):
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="the top's netlist, for its ports")
    parser.add_argument("--wrapper")
    parser.add_argument("--samples")
    parser.add_argument("--slice-spef", help="the slice's extracted parasitics")
    parser.add_argument("--flat-spef", help="their copy for flat timing")
    arguments = parser.parse_args()
    sample_options = [arguments.netlist, arguments.wrapper, arguments.samples]
    spef_options = [arguments.slice_spef, arguments.flat_spef]
    if any(sample_options) and not all(sample_options):
        parser.error("--netlist, --wrapper and --samples go together")
    if any(spef_options) and not all(spef_options):
        parser.error("--slice-spef and --flat-spef go together")
    if not any(sample_options + spef_options):
        parser.error("nothing to write")

    if arguments.netlist:
        write_samples(arguments)
    if arguments.slice_spef:
        grounded = ground_port_coupling(arguments.slice_spef, arguments.flat_spef)
        print("harness: %d coupling capacitors at the slice's port nodes grounded in %s" % (grounded, arguments.flat_spef))
    return 0


if __name__ == "__main__":
    sys.exit(main())
