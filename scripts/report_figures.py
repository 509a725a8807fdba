#!/usr/bin/env python3
# Figures for the plan's risk, clocking and scan sections, from the final layouts, the flat timing
# reports and the bench logs of the top's sign-off. Any missing or unreadable input stops the script.
import argparse
import json
import re
import statistics
import sys
from pathlib import Path

M7_PITCH = 64
M7_OFFSET = 16
# A 32 nm M7 wire needs 32 nm of space, so a track is lost when its centre is within this
# distance of a power stripe's edge.
M7_CLEARANCE = 16 + 32

CORNERS = ("slow", "typical", "fast")
SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

REGISTER_CELL = re.compile(r"^(SDF|DFF)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
CLOCK_PASS_CELL = re.compile(r"^(BUF|INV|HB)")


def fail(message):
    sys.exit(f"report_figures: {message}")


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing input {path}")
    return path


def read_def(path, routes=False):
    """Die, components, pins, net connections, and with routes the M7 segments of signal nets and
    the M7 power stripes."""
    layout = {"components": {}, "pins": {}, "nets": {}, "clock_nets": set(), "m7": [], "m7_power": []}
    section = None
    net = None
    in_connections = False
    pin = None
    for line in open(need(path)):
        text = line.strip()
        if text.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", text)]
            layout["die"] = numbers
            continue
        if text.startswith("END "):
            section = None
            continue
        if re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) \d+", text):
            section = text.split()[0]
            continue

        if section == "COMPONENTS" and text.startswith("- "):
            fields = text.split()
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            layout["components"][fields[1]] = (fields[2], placed.groups() if placed else None)
        elif section == "PINS":
            if text.startswith("- "):
                pin = {"name": text.split()[1]}
                layout["pins"][pin["name"]] = pin
            layer = re.search(r"\+ LAYER (\w+)", text)
            if layer and pin is not None and "layer" not in pin:
                pin["layer"] = layer.group(1)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if placed and pin is not None:
                pin["x"], pin["y"] = int(placed.group(1)), int(placed.group(2))
        elif section == "SPECIALNETS" and routes:
            stripe = re.search(r"M7 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", text)
            if stripe:
                width, x = int(stripe.group(1)), int(stripe.group(2))
                layout["m7_power"].append((x - width // 2, x + width // 2))
        elif section == "NETS":
            if text.startswith("- "):
                net = text.split()[1]
                layout["nets"][net] = []
                in_connections = True
            if net is None:
                continue
            if in_connections:
                head = text.split("+")[0]
                for instance, pin_name in re.findall(r"\( (\S+) (\S+) \)", head):
                    layout["nets"][net].append((instance, pin_name))
                if "+" in text:
                    in_connections = False
            if "+ USE CLOCK" in text:
                layout["clock_nets"].add(net)
            if routes:
                for x, y, y_end in re.findall(r"M7 \( (\d+) (\d+)(?: \d+)? \) \( \* (\d+)", text):
                    layout["m7"].append((net, int(x), min(int(y), int(y_end)), max(int(y), int(y_end))))
    for key in ("die",):
        if key not in layout:
            fail(f"{path}: no {key}")
    if not layout["components"] or not layout["nets"]:
        fail(f"{path}: no components or nets read")
    return layout


def read_lef_size(path, macro):
    text = need(path).read_text()
    match = re.search(rf"MACRO {macro}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not match:
        fail(f"{path}: no size of {macro}")
    return float(match.group(1)), float(match.group(2))


def read_chains(path):
    chains = {}
    for line in open(need(path)):
        if line.startswith("#") or line.startswith("chain"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            fail(f"{path}: unreadable line {line!r}")
        chains.setdefault(int(fields[0]), []).append(fields[3])
    if not chains:
        fail(f"{path}: no chains")
    return chains


def defname(name):
    return name.replace("\\", "")


# Clock gating and scan of one level: each register's clock net is followed back through buffers,
# inverters and delay cells until a clock gate, a port or another driver.
def gating_and_scan(layout, chains, level):
    components = layout["components"]
    driver_of = {}
    input_net = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                driver_of.setdefault(net, None)
            elif pin in ("Y", "GCLK"):
                driver_of[net] = instance
            elif pin in ("A", "CLK"):
                input_net[(instance, pin)] = net

    registers = [name for name, (cell, _) in components.items() if REGISTER_CELL.match(cell)]
    gated = 0
    for register in registers:
        net = input_net.get((register, "CLK"))
        if net is None:
            fail(f"{level}: no clock net at {register}")
        for _ in range(64):
            driver = driver_of.get(net)
            cell = components[driver][0] if driver else ""
            if CLOCK_GATE_CELL.match(cell):
                gated += 1
            if not CLOCK_PASS_CELL.match(cell):
                break
            net = input_net.get((driver, "A"))
        else:
            fail(f"{level}: clock of {register} not traced in 64 cells")

    on_chain = {defname(name) for members in chains.values() for name in members}
    names = {defname(name) for name in registers}
    missing = sorted(on_chain - names)
    if missing:
        fail(f"{level}: {len(missing)} chain members not in the layout, first {missing[0]}")
    classes = {}
    for name in sorted(names - on_chain):
        key = re.sub(r"\[\d+\]", "[*]", name)
        classes[key] = classes.get(key, 0) + 1
    lengths = [len(members) for members in chains.values()]
    return {
        "registers": len(registers),
        "gated": gated,
        "gates": sum(1 for cell, _ in components.values() if CLOCK_GATE_CELL.match(cell)),
        "srams": sum(1 for cell, _ in components.values() if cell.startswith("fakeram")),
        "chains": len(chains),
        "lengths": lengths,
        "off_chain": classes,
    }


# Far-row crossing: the nets whose M7 wires span the whole other row, and the M7 tracks that they
# and every other top wire take over each slice and in the spine
def far_row(layout, slice_size):
    slices = {name: (int(place[0]), int(place[1])) for name, (cell, place) in layout["components"].items()
              if cell == "sbc_slice"}
    if not slices:
        fail("top: no slice placed")
    width, height = (round(value * 1000) for value in slice_size)
    rows = sorted({y for _, y in slices.values()})
    if len(rows) != 2:
        fail(f"top: {len(rows)} rows of slices")
    south, north = rows
    spine = (south + height, north)

    def span_covered(segments, low, high):
        reach = low
        for start, end in sorted(segments):
            if start > reach:
                break
            reach = max(reach, end)
        return reach >= high

    by_net = {}
    for net, x, y0, y1 in layout["m7"]:
        by_net.setdefault(net, []).append((x, y0, y1))

    def free_tracks(x0, x1):
        tracks = [x for x in range(M7_OFFSET + ((x0 - M7_OFFSET + M7_PITCH - 1) // M7_PITCH) * M7_PITCH, x1, M7_PITCH)]
        return [x for x in tracks
                if not any(low - M7_CLEARANCE < x < high + M7_CLEARANCE for low, high in layout["m7_power"])]

    rows_out = []
    for name in sorted(slices):
        x0, y0 = slices[name]
        other_y = north if y0 == south else south
        crossing = set()
        for net, segments in by_net.items():
            inside = [(y_low, y_high) for x, y_low, y_high in segments if x0 <= x < x0 + width]
            if inside and span_covered(inside, other_y, other_y + height):
                crossing.add(net)
        tracks_used = {x for net in crossing for x, _, _ in by_net[net] if x0 <= x < x0 + width}
        free = free_tracks(x0, x0 + width)
        other = next(other for other, (ox, oy) in slices.items() if ox == x0 and oy == other_y)
        clocks = len(crossing & layout["clock_nets"])
        rows_out.append((name, other, len(crossing) - clocks, clocks, len(tracks_used), len(free)))

    spine_rows = []
    columns = sorted({x for x, _ in slices.values()})
    for column, x0 in enumerate(columns):
        used = {x for _, x, y_low, y_high in layout["m7"]
                if x0 <= x < x0 + width and y_low < spine[1] and y_high > spine[0]}
        free = free_tracks(x0, x0 + width)
        spine_rows.append((column, len(used), len(free)))
    die_free = free_tracks(0, layout["die"][2])
    die_used = {x for _, x, y_low, y_high in layout["m7"] if y_low < spine[1] and y_high > spine[0]}
    spine_rows.append(("die", len(die_used), len(die_free)))
    return rows_out, spine_rows


def read_far_row_report(path):
    worst = {}
    for line in open(need(path)):
        match = re.match(r"(\S+)\s+(max|min)\s+(from|to)\s+die pins (\w): worst slack (-?[\d.]+) ps", line)
        if match:
            worst[(match.group(1), match.group(2), match.group(3))] = float(match.group(5))
        elif line.strip():
            fail(f"{path}: unreadable line {line!r}")
    if not worst:
        fail(f"{path}: no paths")
    return worst


def read_risks(path):
    rows = []
    for line in open(need(path)):
        match = re.match(r"(u_slice\d+) (.+?)\s+(max|min) slack\s+(-?[\d.]+) ps from (\S+) to (\S+)", line)
        if match:
            rows.append(match.groups())
            continue
        match = re.match(r"(u_slice\d+) (.+?)\s+(max|min) no path", line)
        if match:
            rows.append(match.groups() + (None, None, None))
            continue
        fail(f"{path}: unreadable line {line!r}")
    if not rows:
        fail(f"{path}: no paths")
    return rows


def read_flow_clock(path):
    figures = {}
    corner = None
    for line in open(need(path)):
        match = re.match(r"corner (\w+)", line)
        if match:
            corner = match.group(1)
        match = re.search(r"slices' registers mean\s+(-?[\d.]+) ps", line)
        if match and corner:
            figures[(corner, "slices")] = float(match.group(1))
        match = re.search(r"top's \d+ registers min\s+(-?[\d.]+), mean\s+(-?[\d.]+), max\s+(-?[\d.]+) ps", line)
        if match and corner:
            figures[(corner, "top")] = float(match.group(2))
    if any((corner, group) not in figures for corner in CORNERS for group in ("slices", "top")):
        fail(f"{path}: no means at every corner")
    return figures


REFERENCE = re.compile(r"reference pin (\S+) arrival (-?[\d.]+) ps, mean of the top's (\d+) registers (-?[\d.]+) ps$")


def read_flat_clock(path):
    """The reference register and the top's mean, and {group: (count, min, mean, max)}."""
    reference = None
    groups = {}
    for line in open(need(path)):
        match = REFERENCE.match(line.rstrip("\n"))
        if match:
            reference = (match.group(1), float(match.group(2)), float(match.group(4)))
            continue
        match = re.match(r"(\S+)\s+(\d+) registers, clock arrival min\s+(-?[\d.]+), mean\s+(-?[\d.]+), max\s+(-?[\d.]+) ps", line)
        if match:
            groups[match.group(1)] = [int(match.group(2))] + [float(value) for value in match.groups()[2:]]
        elif re.match(r"without a rising clock arrival: (\d+) of", line):
            if not line.startswith("without a rising clock arrival: 0 of"):
                fail(f"{path}: {line.strip()}")
        elif not re.match(r"u_slice\d+\s+clock pin driven at", line):
            fail(f"{path}: unreadable line {line!r}")
    if reference is None or any(group not in groups for group in ("top", "slices", "ports")):
        fail(f"{path}: no reference, or no top, slices or ports group")
    return reference, groups


def read_ports(path):
    reference = None
    worst = {}
    for line in open(need(path)):
        match = REFERENCE.match(line.rstrip("\n"))
        if match:
            reference = (match.group(1), float(match.group(2)), float(match.group(4)))
            continue
        match = re.match(r"(n|s) (inputs|outputs)\s+(max|min) slack\s+(-?[\d.]+) ps", line)
        if not match:
            fail(f"{path}: unreadable line {line!r}")
        worst[(match.group(1), match.group(2), match.group(3))] = float(match.group(4))
    if reference is None or len(worst) != 8:
        fail(f"{path}: no reference or not every edge")
    return reference, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--flow-clock", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--slices", type=int, required=True, help="slice count of the configuration")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    flat = Path(args.flat)

    # Clock reference of the port budgets at each corner: sign-off's, and flat timing's, which counts
    # from the register nearest the mean of the top's own registers as sign-off does; the top's and the
    # slices' registers in flat timing; and the flow's own figures, whose slices' mean comes through
    # the slices' timing models.
    report = json.loads(need(args.signoff_report).read_text())
    flow = read_flow_clock(args.flow_clock)
    lines = ["corner   signoff_reference_ps  flat_reference_ps  flat_top_min_ps  flat_top_max_ps  flat_slices_mean_ps  "
             "flat_port_registers_ps  flow_top_mean_ps  flow_slices_mean_ps"]
    for corner in CORNERS:
        value = report.get("figures", {}).get(f"clock_arrival_clk_func_{SIGNOFF_CORNERS[corner]}_ns")
        if value is None:
            fail(f"{args.signoff_report}: no clock arrival at {SIGNOFF_CORNERS[corner]}")
        (_, _, mean), groups = read_flat_clock(flat / f"func.{corner}.clock.rpt")
        top, slices, ports = groups["top"], groups["slices"], groups["ports"]
        lines.append(f"{corner:<8} {1000 * value:>20.1f}  {mean:>17.1f}  {top[1]:>15.1f}  {top[3]:>15.1f}  "
                     f"{slices[2]:>19.1f}  {f'{ports[1]:.1f} to {ports[3]:.1f}':>22}  "
                     f"{flow[(corner, 'top')]:>16.1f}  {flow[(corner, 'slices')]:>19.1f}")

    # How far the neighbours' registers may sit from the reference, later positive: a later launch
    # eats input setup slack and a later capture eats output hold slack.
    lines.append("")
    lines.append("corner   reference_register_ps  edge   in_setup_ps  in_hold_ps  out_setup_ps  out_hold_ps  window_ps")
    for corner in CORNERS:
        (pin, arrival, _), worst = read_ports(flat / f"func.{corner}.ports.rpt")
        for edge in ("n", "s"):
            early = max(-worst[(edge, "inputs", "min")], -worst[(edge, "outputs", "max")])
            late = min(worst[(edge, "inputs", "max")], worst[(edge, "outputs", "min")])
            lines.append(f"{corner:<8} {arrival:>21.1f}  {'north' if edge == 'n' else 'south':<5} "
                         f"{worst[(edge, 'inputs', 'max')]:>12.1f}  {worst[(edge, 'inputs', 'min')]:>10.1f}  "
                         f"{worst[(edge, 'outputs', 'max')]:>12.1f}  {worst[(edge, 'outputs', 'min')]:>11.1f}  "
                         f"{f'{early:+.1f} to {late:+.1f}':>17}")
    (out / "clock_reference.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # latency per slice from the sustained workload
    workload = need(Path(args.bench) / "run.test=workload.log")
    latency = {}
    for line in open(workload):
        match = re.match(r"slice (\d+): store latency (\d+), load latency (\d+)", line)
        if match:
            latency[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if sorted(latency) != list(range(args.slices)):
        fail(f"{workload}: latency of slices {sorted(latency)}, where the configuration has {args.slices}")
    far = {corner: read_far_row_report(flat / f"func.{corner}.far_row.rpt") for corner in ("slow", "fast")}
    lines = ["slice  store_cycles  load_cycles  far_row_in_setup_slow_ps  far_row_out_setup_slow_ps  "
             "far_row_in_hold_fast_ps  far_row_out_hold_fast_ps"]
    for index in sorted(latency):
        name = f"u_slice{index}"
        lines.append(f"{index:<6} {latency[index][0]:>12}  {latency[index][1]:>11}  "
                     f"{far['slow'][(name, 'max', 'from')]:>24.1f}  {far['slow'][(name, 'max', 'to')]:>25.1f}  "
                     f"{far['fast'][(name, 'min', 'from')]:>23.1f}  {far['fast'][(name, 'min', 'to')]:>24.1f}")
    (out / "latency.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # far-row crossing
    top = read_def(args.top_def, routes=True)
    if not top["m7"] or not top["m7_power"]:
        fail(f"{args.top_def}: no M7 wires or no M7 power stripes")
    placed = sum(1 for cell, _ in top["components"].values() if cell == "sbc_slice")
    if placed != args.slices:
        fail(f"{args.top_def}: {placed} slices placed, where the configuration has {args.slices}")
    crossing, spine = far_row(top, read_lef_size(args.slice_lef, "sbc_slice"))
    lines = ["slice     crosses   bits  clock_nets  m7_tracks_used  m7_tracks_free  share_pct  "
             "setup_slow_in_ps  setup_slow_out_ps  hold_fast_in_ps  hold_fast_out_ps"]
    for name, other, bits, clocks, used, free in crossing:
        lines.append(f"{name:<9} {other:<9} {bits:>4}  {clocks:>10}  {used:>14}  {free:>14}  {100.0 * used / free:>9.1f}  "
                     f"{far['slow'][(name, 'max', 'from')]:>16.1f}  {far['slow'][(name, 'max', 'to')]:>17.1f}  "
                     f"{far['fast'][(name, 'min', 'from')]:>15.1f}  {far['fast'][(name, 'min', 'to')]:>16.1f}")
    lines.append("")
    lines.append("spine     m7_tracks_used  m7_tracks_free  share_pct")
    for column, used, free in spine:
        label = f"column {column}" if column != "die" else "whole die"
        lines.append(f"{label:<9} {used:>14}  {free:>14}  {100.0 * used / free:>9.1f}")
    (out / "far_row.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # worst paths across the boundary, from the SRAM reads and through the scatter
    lines = ["corner  check  path                     worst_slice  slack_ps  startpoint  endpoint"]
    for corner, delay in (("slow", "max"), ("fast", "min")):
        rows = [row for row in read_risks(flat / f"func.{corner}.risks.rpt") if row[2] == delay]
        for label in dict.fromkeys(row[1] for row in rows):
            found = [row for row in rows if row[1] == label and row[3] is not None]
            if not found:
                lines.append(f"{corner:<7} {'setup' if delay == 'max' else 'hold':<6} {label:<24} no path")
                continue
            worst = min(found, key=lambda row: float(row[3]))
            lines.append(f"{corner:<7} {'setup' if delay == 'max' else 'hold':<6} {label:<24} {worst[0]:<11}  "
                         f"{float(worst[3]):>8.1f}  {worst[4]}  {worst[5]}")
    (out / "risk_paths.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # clock gating and scan per level
    slice_figures = gating_and_scan(read_def(args.slice_def), read_chains(args.slice_chains), "slice")
    top_figures = gating_and_scan(top, read_chains(args.top_chains), "top")

    # A slice chain reaches the die's scan ports through one register beside the scan input and
    # one beside the scan output, so at the top it is two flops longer.
    die_chains = sum(1 for pin in top["pins"] if pin.startswith("scan_in["))
    slice_longest = max(slice_figures["lengths"])
    top_longest = max(slice_longest + 2, max(top_figures["lengths"]))
    lines = ["level  registers  gated  gated_pct  clock_gates  chains  longest  shift_us_100MHz  registers_on_no_chain"]
    for level, figures, chains, longest in (("slice", slice_figures, slice_figures["chains"], slice_longest),
                                            ("top", top_figures, die_chains, top_longest)):
        lines.append(f"{level:<6} {figures['registers']:>9}  {figures['gated']:>5}  "
                     f"{100.0 * figures['gated'] / figures['registers']:>9.1f}  {figures['gates']:>11}  "
                     f"{chains:>6}  {longest:>7}  {longest * 10 / 1000:>15.2f}  {sum(figures['off_chain'].values()):>21}")
    lines.append("")
    lines.append(f"slice: chain lengths {min(slice_figures['lengths'])} to {slice_longest}, "
                 f"{slice_figures['srams']} SRAMs not scanned")
    lines.append(f"top: own chains {top_figures['chains']}, lengths {min(top_figures['lengths'])} to "
                 f"{max(top_figures['lengths'])}; slice chains at the die {slice_longest + 2}")
    for level, figures in (("slice", slice_figures), ("top", top_figures)):
        for name, count in sorted(figures["off_chain"].items()):
            lines.append(f"{level}: on no chain: {count} x {name}")
    (out / "scan_gating.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
