#!/usr/bin/env python3
"""Cells, area and workload power of one level by unit and by class, from the cell table of
scripts/breakdown.tcl and the instance power and pin activity of a sign-off power run."""

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

CLASSES = [
    "register", "clock_gate", "logic", "inverter", "port_buffer", "repair_buffer", "repair_inverter",
    "repair_remap", "tap_tie", "hold_scan_link", "hold_port_input", "hold_sram_input", "hold_block_input",
    "hold_other", "clock_tree", "scan_buffer", "flow_repeater", "spare", "macro", "block",
]
REPAIR = {"repair_buffer", "repair_inverter", "repair_remap"}
HOLD = {name for name in CLASSES if name.startswith("hold_")}
FLOW = REPAIR | HOLD | {"port_buffer", "tap_tie", "clock_tree", "scan_buffer", "flow_repeater", "spare"}
# columns of the unit tables
GROUPS = [
    ("registers", {"register"}), ("gates", {"clock_gate"}), ("logic", {"logic"}), ("inverters", {"inverter"}),
    ("repair", REPAIR), ("hold", HOLD), ("port buffers", {"port_buffer"}), ("clock tree", {"clock_tree"}),
    ("other", {"tap_tie", "scan_buffer", "flow_repeater"}), ("spares", {"spare"}), ("macros", {"macro", "block"}),
]
POWER_FIGURES = [
    "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
    "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw",
]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCK_PINS = ("CLK",)


def read_cells(path):
    cells = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        for line in file:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if row["class"] not in CLASSES:
                sys.exit(f"breakdown: {path}: unknown class {row['class']} of {row['instance']}")
            row["area_um2"] = float(row["area_um2"])
            cells.append(row)
    if not cells:
        sys.exit(f"breakdown: {path} lists no cells")
    return cells


def macro_power(config):
    """{master: mW} that sign-off adds to each instance of a macro (the configuration's
    power.macro_mw), and {master: mW} of each hardened block's own run"""
    added, blocks = {}, {}
    files = [config]
    while files:
        with open(files.pop(0), "rb") as file:
            table = tomllib.load(file)
        include = table.get("include", [])
        files += [include] if isinstance(include, str) else include
        added.update(table.get("power", {}).get("macro_mw", {}))
        for macro in table.get("macro", []):
            if "report" in macro:
                with open(macro["report"]) as file:
                    blocks[macro["name"]] = json.load(file)["figures"]["power_mw"]
    return added, blocks


def read_power(folder, cells, config):
    """Each instance's power in mW from sign-off's table and the macros' own figures, checked
    against its report"""
    power = {}
    with open(f"{folder}/power/instances.tsv") as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            sys.exit(f"breakdown: {folder}/power/instances.tsv has an unknown header")
        for line in file:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            power[row["instance"]] = {key[:-2]: float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")}
    with open(f"{folder}/report.json") as file:
        report = json.load(file)
    figures = find_figures(report)
    missing = [figures_key for figures_key in ("power_mw",) if figures_key not in figures]
    if missing:
        sys.exit(f"breakdown: {folder}/report.json gives no {', '.join(missing)}")
    names = {cell["instance"] for cell in cells}
    # Fill and decap cells, which the cell table leaves out, must draw nothing here. Any other
    # instance that one side lacks means that the two are not of the same layout.
    unknown = sorted(name for name in set(power) - names if power[name]["total"] != 0)
    absent = sorted(cell["instance"] for cell in cells if cell["instance"] not in power)
    if unknown or absent:
        sys.exit(f"breakdown: sign-off's instances and the layout differ: {len(unknown)} not in the layout "
                 f"({unknown[:3]}), {len(absent)} not in sign-off's table ({absent[:3]})")
    # A hardened block counts at its own run's power only in a whole run of the level, where the
    # levels check reads that run. A power run alone counts it at its Liberty's, which is nothing.
    added, blocks = macro_power(config)
    for cell in cells:
        if cell["class"] == "macro":
            if cell["master"] not in added:
                sys.exit(f"breakdown: {config} gives no power of macro {cell['master']}")
            power[cell["instance"]]["added"] = added[cell["master"]]
            power[cell["instance"]]["total"] += added[cell["master"]]
        elif cell["class"] == "block" and cell["master"] not in blocks:
            sys.exit(f"breakdown: {config} names no run of block {cell['master']}")
    total = sum(item["total"] for item in power.values())
    tolerance = 0.005 * figures["power_mw"]
    if abs(total - figures["power_mw"]) > tolerance:
        # In a whole run each hardened block counts at its own run's power, which its instance's
        # row leaves out.
        block_cells = [cell for cell in cells if cell["class"] == "block"]
        with_blocks = total + sum(blocks[cell["master"]] for cell in block_cells)
        if not block_cells or abs(with_blocks - figures["power_mw"]) > tolerance:
            sys.exit(f"breakdown: instance power adds up to {total:.2f} mW ({with_blocks:.2f} with the hardened "
                     f"blocks' own runs), sign-off's figure is {figures['power_mw']:.2f} mW")
        for cell in block_cells:
            power[cell["instance"]]["added"] = blocks[cell["master"]]
            power[cell["instance"]]["total"] += blocks[cell["master"]]
    return power, figures, blocks


def find_figures(report):
    """power figures of the report, wherever its power check keeps them"""
    found = {}

    def walk(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key in POWER_FIGURES and isinstance(value, (int, float)):
                    found.setdefault(key, value)
                elif key in ("workload_ns", "workload_energy_nj") and isinstance(value, (int, float)):
                    found.setdefault(key, value)
                else:
                    walk(value)
        elif isinstance(node, list):
            for value in node:
                walk(value)

    walk(report)
    return found


def read_activity(folder):
    """{pin: (transitions a second, duty)} of the workload"""
    activity = {}
    with open(f"{folder}/activity/activity.tcl") as file:
        for line in file:
            match = ACTIVITY.match(line.strip())
            if match:
                # names as Tcl reads them within double quotes
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        sys.exit(f"breakdown: {folder}/activity/activity.tcl gives no activity of the clock port")
    return activity


def clock_pin(activity, instance):
    for pin in CLOCK_PINS:
        if f"{instance}.{pin}" in activity:
            return activity[f"{instance}.{pin}"][0]
    sys.exit(f"breakdown: the workload's activity has no clock pin of register {instance}")


def rst_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(item)) for item in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(item).ljust(width) for item, width in zip(header, widths)), rule]
    for row in rows:
        lines.append(" ".join(str(item).ljust(width) if index == 0 else str(item).rjust(width)
                              for index, (item, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}" if value < 10 else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--cells", required=True, help="cell table of scripts/breakdown.tcl")
    parser.add_argument("--power", help="folder of a sign-off power run of the same layout")
    parser.add_argument("--config", help="sign-off configuration of the level, for the macros' power")
    parser.add_argument("--out", required=True, help="stem of the .txt and .json written")
    args = parser.parse_args()

    cells = read_cells(args.cells)
    if args.power and not os.path.isfile(f"{args.power}/power/instances.tsv"):
        sys.exit(f"breakdown: {args.power} holds no sign-off power run (power/instances.tsv)")
    power, figures, activity, blocks = {}, {}, {}, {}
    if args.power:
        if not args.config:
            sys.exit("breakdown: --power needs --config")
        power, figures, blocks = read_power(args.power, cells, args.config)
        activity = read_activity(args.power)
    zero = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "added": 0.0, "total": 0.0}
    for cell in cells:
        cell["power"] = power.get(cell["instance"], zero)

    totals = defaultdict(lambda: {"cells": 0, "area": 0.0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "added": 0.0, "total": 0.0})

    def add(key, cell):
        item = totals[key]
        item["cells"] += 1
        item["area"] += cell["area_um2"]
        for part in ("internal", "switching", "leakage", "added", "total"):
            item[part] += cell["power"].get(part, 0.0)

    for cell in cells:
        add(("class", cell["class"]), cell)
        add(("unit", cell["unit"]), cell)
        add(("unit_class", cell["unit"], cell["class"]), cell)
        add(("all",), cell)
        add(("unit_from", cell["unit_from"]), cell)
        add(("part", cell["part"]), cell)
        add(("part_class", cell["part"], cell["class"]), cell)
        if cell["class"] == "inverter" and cell["detail"] == "register_output":
            add(("register_output_inverters",), cell)
    whole = totals[("all",)]
    units = sorted({cell["unit"] for cell in cells}, key=lambda unit: (unit == "flow", -totals[("unit", unit)]["cells"]))

    # gating on the workload: clock edges that reach the registers' clock pins, against the port's
    gating = {}
    if activity:
        port_rate = activity["clk"][0]
        by_unit = defaultdict(lambda: [0, 0.0, 0])
        gates = defaultdict(lambda: [0, 0.0])
        for cell in cells:
            if cell["class"] != "register":
                continue
            rate = clock_pin(activity, cell["instance"])
            gate = cell["detail"][len("gate="):] if cell["detail"].startswith("gate=") else "none"
            for key in (cell["unit"], "all"):
                by_unit[key][0] += 1
                by_unit[key][1] += rate / port_rate
                by_unit[key][2] += gate != "none"
            gates[gate][0] += 1
            gates[gate][1] += rate / port_rate
        for key, (registers, clocked, gated) in by_unit.items():
            gating[key] = {"registers": registers, "behind_gate": gated, "clocked_share": clocked / registers,
                           "closed_share": 1 - clocked / registers}
        gating["gates"] = {gate: {"registers": count, "open_share": clocked / count} for gate, (count, clocked) in gates.items()}

    text = [f"Breakdown of {args.level}: {whole['cells']} cells ({args.cells})"]
    if power:
        text.append(f"power from {args.power}: {whole['total']:.2f} mW by instance, sign-off's power_mw {figures['power_mw']:.2f} mW")
    block_cells = [cell for cell in cells if cell["class"] == "block"]
    if power and block_cells:
        block_power = sum(blocks[cell["master"]] for cell in block_cells)
        text.append(f"hardened blocks at their own runs' power: {len(block_cells)} instances, {block_power:.2f} mW; "
                    f"with them {whole['total'] + block_power:.2f} mW")
    text.append("")

    # by class
    rows = []
    for name in CLASSES:
        item = totals.get(("class", name))
        if not item:
            continue
        row = [name, item["cells"], f"{item['area']:.1f}"]
        if power:
            row += [mw(item["total"]), mw(item["switching"]), mw(item["leakage"]), f"{100 * item['total'] / whole['total']:.1f}"]
        rows.append(row)
    row = ["all", whole["cells"], f"{whole['area']:.1f}"]
    if power:
        row += [mw(whole["total"]), mw(whole["switching"]), mw(whole["leakage"]), "100.0"]
    rows.append(row)
    header = ["class", "cells", "area (um2)"] + (["power (mW)", "switching", "leakage", "share (%)"] if power else [])
    text += ["By class", "", rst_table(header, rows), ""]

    # by unit and group of classes
    for measure, title in (("cells", "Cells by unit"), ("area", "Area by unit (um2)"), ("total", "Power by unit (mW)")):
        if measure == "total" and not power:
            continue
        rows = []
        for unit in units + ["all"]:
            row = [unit]
            for _, members in GROUPS:
                value = sum(totals[("unit_class", unit, name)][measure] if unit != "all" else totals[("class", name)][measure]
                            for name in members if (("unit_class", unit, name) in totals or unit == "all") and ("class", name) in totals)
                row.append(value)
            row.append(totals[("unit", unit)][measure] if unit != "all" else whole[measure])
            if measure == "cells":
                row = [row[0]] + [str(value) for value in row[1:]]
            elif measure == "area":
                row = [row[0]] + [f"{value:.1f}" for value in row[1:]]
            else:
                row = [row[0]] + [mw(value) for value in row[1:]]
            rows.append(row)
        text += [title, "", rst_table(["unit"] + [name for name, _ in GROUPS] + ["all"], rows), ""]

    # by part of a unit
    parts = sorted({cell["part"] for cell in cells}, key=lambda part: (part == "flow", -totals[("part", part)]["cells"]))
    rows = []
    for part in parts:
        item = totals[("part", part)]
        row = [part, item["cells"]]
        for _, members in GROUPS[:6]:
            row.append(sum(totals[("part_class", part, name)]["cells"] for name in members if ("part_class", part, name) in totals))
        row.append(f"{item['area']:.1f}")
        if power:
            row.append(mw(item["total"]))
        rows.append(row)
    header = ["part", "cells"] + [name for name, _ in GROUPS[:6]] + ["area (um2)"] + (["power (mW)"] if power else [])
    text += ["By part of a unit (the register or SRAM that the cells feed)", "", rst_table(header, rows), ""]

    # how units were found
    rows = [[key[1], item["cells"]] for key, item in sorted(totals.items()) if key[0] == "unit_from"]
    text += ["Unit found by", "", rst_table(["rule", "cells"], rows), ""]

    # power groups of sign-off
    if power:
        rows = [[key, mw(figures[key])] for key in POWER_FIGURES if key in figures]
        text += ["Sign-off's power figures", "", rst_table(["figure", "mW"], rows), ""]

    # register polarity
    inverters = totals.get(("register_output_inverters",))
    if inverters:
        row = ["inverters on register outputs", inverters["cells"], f"{inverters['area']:.1f}"]
        if power:
            row += [mw(inverters["total"])]
        text += ["Register polarity", "", rst_table(["cells", "count", "area (um2)"] + (["power (mW)"] if power else []), [row]), ""]

    # gating
    if gating:
        rows = []
        for unit in units + ["all"]:
            if unit not in gating:
                continue
            item = gating[unit]
            rows.append([unit, item["registers"], item["behind_gate"], f"{100 * item['closed_share']:.1f}"])
        text += ["Clock gating on the workload (share of register clock edges that a closed gate stopped)", "",
                 rst_table(["unit", "registers", "behind a gate", "edges stopped (%)"], rows), ""]

    # clock network: tree cells above every gate, and below one
    if power:
        rows = []
        for title, test in (("tree above the gates", lambda cell: cell["class"] == "clock_tree" and cell["detail"] == "gate=none"),
                            ("tree below a gate", lambda cell: cell["class"] == "clock_tree" and cell["detail"] != "gate=none"),
                            ("clock gates", lambda cell: cell["class"] == "clock_gate"),
                            ("registers, internal", lambda cell: cell["class"] == "register")):
            chosen = [cell for cell in cells if test(cell)]
            part = "internal" if title.startswith("registers") else "total"
            rows.append([title, len(chosen), mw(sum(cell["power"][part] for cell in chosen))])
        text += ["Clock network", "", rst_table(["cells", "count", "power (mW)"], rows), ""]

    # flow cells' share
    if power:
        rows = []
        for title, members in (("repair", REPAIR), ("hold", HOLD), ("port buffers", {"port_buffer"}),
                               ("clock tree and gates", {"clock_tree", "clock_gate"}), ("spares", {"spare"}),
                               ("all flow cells", FLOW)):
            cells_sum = sum(totals[("class", name)]["cells"] for name in members if ("class", name) in totals)
            power_sum = sum(totals[("class", name)]["total"] for name in members if ("class", name) in totals)
            rows.append([title, cells_sum, mw(power_sum), f"{100 * power_sum / whole['total']:.1f}"])
        text += ["Flow cells' share of power", "", rst_table(["cells", "count", "power (mW)", "share (%)"], rows), ""]

    with open(f"{args.out}.txt", "w") as file:
        file.write("\n".join(text))
    summary = {
        "level": args.level, "cells_table": args.cells, "power_run": args.power,
        "classes": {key[1]: item for key, item in totals.items() if key[0] == "class"},
        "units": {key[1]: item for key, item in totals.items() if key[0] == "unit"},
        "unit_classes": {f"{key[1]}/{key[2]}": item for key, item in totals.items() if key[0] == "unit_class"},
        "parts": {key[1]: item for key, item in totals.items() if key[0] == "part"},
        "part_classes": {f"{key[1]}/{key[2]}": item for key, item in totals.items() if key[0] == "part_class"},
        "all": whole, "signoff_figures": figures, "gating": gating,
        "register_output_inverters": inverters,
        "blocks": {cell["instance"]: blocks[cell["master"]] for cell in block_cells} if power else {},
    }
    with open(f"{args.out}.json", "w") as file:
        json.dump(summary, file, indent=1, sort_keys=True)
    print("\n".join(text))


if __name__ == "__main__":
    main()
