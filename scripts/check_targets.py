#!/usr/bin/env python3
"""Table of the block's targets that sign-off does not judge, from the layout figures and reports."""

import argparse
import json
import re
import sys
from pathlib import Path

START_UTILIZATION_PCT = 46.0
START_UTILIZATION_TOLERANCE = 0.5
OUTLINE_RATIO = 3.0
OUTLINE_TOLERANCE = 0.15
CHANNEL_MAX_UM = 12.0
SLVT_MAX_PCT = 25.0
CLOCK_WINDOW_PS = 30.0
CLOCK_REFERENCE_EARLY_PS = 10.0
IR_SLICE_PCT = 1.0
IR_TOP_PCT = 2.0
IR_TOTAL_PCT = 3.0


class NotRun(Exception):
    pass


def read_figures(path):
    if not path.is_file():
        raise NotRun(str(path))
    figures = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition("\t")
        if not value:
            raise NotRun(f"{path}: unparsed line '{line}'")
        figures.setdefault(name, []).append(value)
    return figures


def number(figures, name, path):
    if name not in figures:
        raise NotRun(f"{name} in {path}")
    return float(figures[name][0])


def signoff_figure(report, name):
    if not report.is_file():
        raise NotRun(str(report))
    data = json.loads(report.read_text())
    value = data.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if value is None:
        status = data.get("checks", {}).get("ir", {}).get("status", "absent")
        raise NotRun(f"{name} in {report} (ir check: {status})")
    return float(value)


def check_utilization(checks):
    path = checks / "floorplan.figures"
    figures = read_figures(path)
    value = number(figures, "start_utilization_pct", path)
    ok = abs(value - START_UTILIZATION_PCT) <= START_UTILIZATION_TOLERANCE
    return f"{value:.2f} %", f"{START_UTILIZATION_PCT:.0f} +- {START_UTILIZATION_TOLERANCE} %", ok


def check_outline(checks):
    path = checks / "top.figures"
    figures = read_figures(path)
    width = number(figures, "die_width_um", path)
    height = number(figures, "die_height_um", path)
    ratio = width / height
    ok = abs(ratio - OUTLINE_RATIO) <= OUTLINE_TOLERANCE
    return (f"{ratio:.3f} ({width:.1f} x {height:.1f} um)",
            f"{OUTLINE_RATIO:.1f} +- {OUTLINE_TOLERANCE}", ok)


def check_channels(checks, slices):
    path = checks / "top.figures"
    figures = read_figures(path)
    count = int(number(figures, "slice_instances", path))
    if count != slices:
        return f"{count} slices placed", f"{slices} slices, <= {CHANNEL_MAX_UM} um", False
    widths = {}
    for entry in figures.get("channel_um", []):
        first, second, width = entry.split()
        widths[tuple(sorted((first, second)))] = float(width)
    if not widths:
        raise NotRun(f"channel_um in {path}")
    widest = max(widths, key=widths.get)
    value = widths[widest]
    return (f"{value:.2f} um ({widest[0]}, {widest[1]}); {len(widths)} channels",
            f"<= {CHANNEL_MAX_UM} um", value <= CHANNEL_MAX_UM)


def check_slvt(checks, level):
    path = checks / f"{level}.figures"
    figures = read_figures(path)
    logic = number(figures, "logic_cells", path)
    slvt = number(figures, "slvt_cells", path)
    if logic <= 0:
        raise NotRun(f"logic_cells in {path}")
    share = 100.0 * slvt / logic
    return f"{share:.2f} % ({slvt:.0f} of {logic:.0f})", f"<= {SLVT_MAX_PCT} %", share <= SLVT_MAX_PCT


def register_figures(figures, path):
    mean = number(figures, "register_arrival_mean_ps", path)
    low = number(figures, "register_arrival_min_ps", path)
    high = number(figures, "register_arrival_max_ps", path)
    count = number(figures, "registers", path)
    return mean, low, high, count


def check_clock_slice(checks):
    path = checks / "slice.figures"
    figures = read_figures(path)
    mean, low, high, count = register_figures(figures, path)
    spread = max(high - mean, mean - low)
    return (f"mean {mean:.1f}, min {low:.1f}, max {high:.1f} ps over {count:.0f} registers",
            f"every register within {CLOCK_WINDOW_PS:.0f} ps of the mean", spread <= CLOCK_WINDOW_PS)


def read_flat_clock(flat, corner, slices):
    """The clock report of flat timing at a corner: the reference register's arrival and the mean of
    the top's registers, and {group: (count, min, mean, max)} for the top, each slice, all slices and
    the registers on the die pins' paths."""
    path = flat / f"func.{corner}.clock.rpt"
    if not path.is_file():
        raise NotRun(str(path))
    reference = None
    untimed = None
    groups = {}
    for line in path.read_text().splitlines():
        match = re.match(r"reference pin (\S+) arrival (-?[\d.]+) ps, mean of the top's (\d+) registers (-?[\d.]+) ps$", line)
        if match:
            reference = (match.group(1), float(match.group(2)), float(match.group(4)))
            continue
        match = re.match(r"(\S+)\s+(\d+) registers, clock arrival min\s+(-?[\d.]+), mean\s+(-?[\d.]+), max\s+(-?[\d.]+) ps$", line)
        if match:
            groups[match.group(1)] = (int(match.group(2)), *(float(value) for value in match.groups()[2:]))
            continue
        match = re.match(r"without a rising clock arrival: (\d+) of (\d+) registers$", line)
        if match:
            untimed = int(match.group(1))
            continue
        if not re.match(r"u_slice\d+\s+clock pin driven at", line):
            raise NotRun(f"{path}: unparsed line '{line}'")
    names = [name for name in groups if re.fullmatch(r"u_slice\d+", name)]
    if reference is None or untimed is None or any(name not in groups for name in ("top", "slices", "ports")):
        raise NotRun(f"{path}: no reference, no count of registers without a clock, or no top, slices or ports group")
    if untimed:
        raise NotRun(f"{path}: {untimed} registers without a rising clock arrival")
    if len(names) != slices:
        raise NotRun(f"{path}: {len(names)} slices, where the configuration has {slices}")
    return reference, groups, names


def check_clock_top(flat, corner, slices):
    """The top's own registers are clocked at the slices' register arrival, and each slice's mean
    lies within the same window, at each corner, all read in flat timing."""
    _, groups, names = read_flat_clock(flat, corner, slices)
    count, low, mean, high = groups["top"]
    target = groups["slices"][2]
    slice_means = [groups[name][2] for name in names]
    spread = max(abs(high - target), abs(low - target), *(abs(value - target) for value in slice_means))
    return (f"top mean {mean:.1f}, min {low:.1f}, max {high:.1f} ps ({count} registers); "
            f"slice means {min(slice_means):.1f} to {max(slice_means):.1f} ps",
            f"within {CLOCK_WINDOW_PS:.0f} ps of the slices' mean {target:.1f} ps", spread <= CLOCK_WINDOW_PS)


def check_port_registers(flat, corner, slices, target, late):
    """The reference that the port budgets count from, the mean of the top's own registers, lies at
    most 10 ps before the figure that the neighbours are clocked at and at most the late limit after
    it, and the registers on the die pins' paths, in the slices and in the top's stations, lie near
    the reference, all read in flat timing. A later reference makes the neighbours early and takes
    the die pins' input hold, so the late limit is the neighbours' early window less a margin."""
    (_, _, reference), groups, _ = read_flat_clock(flat, corner, slices)
    count, low, _, high = groups["ports"]
    worst = max(low, high, key=lambda value: abs(value - reference))
    # The reports give arrivals to 0.1 ps, so the distance is judged at that resolution.
    distance = round(reference - target, 1) + 0.0
    reference_ok = -CLOCK_REFERENCE_EARLY_PS <= distance <= late
    registers_ok = abs(worst - reference) <= CLOCK_WINDOW_PS
    return (f"reference {reference:.1f} ps, {distance:+.1f} from {target:.1f} "
            f"({'PASS' if reference_ok else 'FAIL'}); {low:.1f} to {high:.1f} ps over {count} registers "
            f"(worst {worst - reference:+.1f})",
            f"reference {CLOCK_REFERENCE_EARLY_PS:.0f} ps before to {late:.1f} ps after {target:.1f}, "
            f"registers within {CLOCK_WINDOW_PS:.0f} ps of the reference", reference_ok and registers_ok)


def parse_corners(text, name):
    """{corner: ps} from a figure of the configuration at each corner, such as the clock reference
    'slow 717.4 typical 548.3 fast 451.8'."""
    words = text.split()
    if len(words) % 2:
        raise ValueError(f"{name} '{text}' is not pairs of corner and figure")
    figures = {corner: float(value) for corner, value in zip(words[::2], words[1::2])}
    missing = {"slow", "typical", "fast"} - set(figures)
    if missing:
        raise ValueError(f"{name} '{text}' has no figure for {', '.join(sorted(missing))}")
    return figures


def check_ir(slice_report, top_report):
    slice_drop = signoff_figure(slice_report, "ir_drop_pct")
    top_drop = signoff_figure(top_report, "ir_drop_pct")
    total = slice_drop + top_drop
    return (f"{slice_drop:.2f} + {top_drop:.2f} = {total:.2f} %",
            f"<= {IR_TOTAL_PCT} % ({IR_SLICE_PCT} + {IR_TOP_PCT})", total <= IR_TOTAL_PCT)


def check_port_budgets(flat):
    """Every slice's port paths in the flat run, both rows, meet the top's budgets at both corners."""
    slacks = []
    missing = []
    for corner in ("slow", "fast"):
        report = flat / f"func.{corner}.far_row.rpt"
        summary = flat / f"func.{corner}.summary"
        for path in (report, summary):
            if not path.is_file():
                raise NotRun(str(path))
        for line in report.read_text().splitlines():
            match = re.match(r"(\S+)\s+(max|min)\s+(from|to)\s+die pins (\w): (worst slack (\S+) ps|no path)", line)
            if not match:
                raise NotRun(f"{report}: unparsed line '{line}'")
            if match.group(6) is None:
                missing.append(f"{match.group(1)} {match.group(2)} {match.group(3)} {corner}")
            else:
                slacks.append((float(match.group(6)), f"{match.group(1)} {match.group(2)} {match.group(3)} {corner}"))
    if not slacks:
        raise NotRun(f"slack lines in {flat}")
    worst = min(slacks)
    ok = worst[0] >= 0 and not missing
    text = f"worst slack {worst[0]:.1f} ps ({worst[1]})"
    if missing:
        text += f"; no path: {', '.join(missing)}"
    return text, "slack >= 0 in every slice", ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checks", type=Path, required=True)
    parser.add_argument("--slices", type=int, required=True, help="slice count of the configuration")
    parser.add_argument("--slice-signoff", type=Path, required=True, help="the slice's sign-off report.json")
    parser.add_argument("--top-signoff", type=Path, required=True, help="the top's sign-off report.json")
    parser.add_argument("--flat", type=Path, required=True, help="the flat timing folder")
    parser.add_argument("--reference", required=True,
                        help="the clock reference that the neighbours are clocked at, e.g. 'slow 717.4 typical 548.3 fast 451.8'")
    parser.add_argument("--late-limit", required=True,
                        help="how far (ps) the reference may lie after that figure, e.g. 'slow 20.0 typical 13.8 fast 4.3'")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    checks = arguments.checks
    flat = arguments.flat
    slices = arguments.slices
    reference = parse_corners(arguments.reference, "clock reference")

    # A late limit that can't be read leaves the three reference rows not run, and the rest stand.
    def late():
        return parse_corners(arguments.late_limit, "clock late limit")

    rows = [
        ("slice starting utilization", lambda: check_utilization(checks)),
        ("outline ratio", lambda: check_outline(checks)),
        ("channel width between slices", lambda: check_channels(checks, slices)),
        ("SLVT share, slice", lambda: check_slvt(checks, "slice")),
        ("SLVT share, top", lambda: check_slvt(checks, "top")),
        ("clock insertion and skew, slice", lambda: check_clock_slice(checks)),
        ("clock insertion and skew, top, SS", lambda: check_clock_top(flat, "slow", slices)),
        ("clock insertion and skew, top, TT", lambda: check_clock_top(flat, "typical", slices)),
        ("clock insertion and skew, top, FF", lambda: check_clock_top(flat, "fast", slices)),
        ("clock reference and port registers, SS", lambda: check_port_registers(flat, "slow", slices, reference["slow"], late()["slow"])),
        ("clock reference and port registers, TT", lambda: check_port_registers(flat, "typical", slices, reference["typical"], late()["typical"])),
        ("clock reference and port registers, FF", lambda: check_port_registers(flat, "fast", slices, reference["fast"], late()["fast"])),
        ("static IR drop, slice + top", lambda: check_ir(arguments.slice_signoff, arguments.top_signoff)),
        ("slice port budgets, flat", lambda: check_port_budgets(flat)),
    ]

    sources = []
    for level in ("floorplan", "slice", "top"):
        path = checks / f"{level}.figures"
        if path.is_file():
            first = path.read_text().splitlines()[:1]
            sources.append(f"{level}: {first[0].partition(chr(9))[2] if first else 'empty'}")
    sources.append(f"clock of both levels: {flat}/func.CORNER.clock.rpt")

    lines = []
    failures = 0
    for target, check in rows:
        try:
            measured, limit, ok = check()
        except NotRun as missing:
            measured, limit, ok = f"not run: {missing}", "", False
        except (ValueError, KeyError, ZeroDivisionError) as error:
            measured, limit, ok = f"not run: {type(error).__name__} {error}", "", False
        failures += not ok
        lines.append((target, measured, limit, "PASS" if ok else "FAIL"))

    widths = [max(len(row[column]) for row in lines + [("target", "measured", "limit", "result")]) for column in range(4)]
    text = []
    for row in [("target", "measured", "limit", "result")] + lines:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    text += [f"databases: {source}" for source in sources]
    text.append(f"targets: {len(lines) - failures} of {len(lines)} pass")
    report = "\n".join(text) + "\n"
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(report)
    sys.stdout.write(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
