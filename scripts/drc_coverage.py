#!/usr/bin/env python3
"""Windows covered and markers by rule over several DRC draws of one layout.

Each draw is the folder of a sign-off run with --only drc (its report.json and drc/ with the
window<N>.gds clips and violations.txt). The die is cut into a grid of windows; a clip holds the
shapes that touch its window, so long straps reach beyond it. A clip is placed on the grid by the
median of its layers' box centres, and the grid is the factor pair of the window count whose cells
those centres fit best. Neighbouring windows can merge, so the count is a lower bound.

Prints the windows of each draw, the new ones it adds, the union, and the distinct markers of each
rule over all draws. Stops on a draw whose report or clips cannot be read.

Usage: drc_coverage.py DRAW_FOLDER...   (run with a Python that has the klayout module)
"""
import json
import re
import statistics
import sys
from pathlib import Path

import klayout.db as db

BOUNDARY_LAYER = (235, 0)


def fail(message):
    sys.exit(f"drc_coverage: {message}")


def read_draw(folder):
    report = folder / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    data = json.loads(report.read_text())
    drc = data.get("checks", {}).get("drc")
    if not drc or drc.get("status") != "pass":
        fail(f"{report}: no passing drc check")
    total = drawn = None
    for note in drc.get("notes", []):
        match = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if match:
            drawn, total = int(match.group(1)), int(match.group(2))
    if total is None:
        fail(f"{report}: no window count in the drc notes")
    clips = sorted((folder / "drc").glob("window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.stem)))
    if len(clips) != drawn:
        fail(f"{folder}: {len(clips)} clips where the report names {drawn} windows")
    violations = folder / "drc" / "violations.txt"
    if not violations.is_file():
        fail(f"{violations} is missing")
    markers = set()
    for line in violations.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            fail(f"{violations}: unread line {line!r}")
        markers.add((fields[0], *(round(float(value), 4) for value in fields[1:])))
    return total, clips, markers


def clip_centre(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = None
    xs, ys = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            die = box
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if die is None or not xs:
        fail(f"{path}: no die boundary or no shapes")
    return die, statistics.median(xs), statistics.median(ys)


def main(folders):
    if not folders:
        fail("no draw given")
    draws = []
    total = die = None
    for folder in map(Path, folders):
        count, clips, markers = read_draw(folder)
        if total is not None and count != total:
            fail(f"{folder}: {count} windows where the first draw has {total}")
        total = count
        centres = []
        for clip in clips:
            box, x, y = clip_centre(clip)
            if die is not None and (box.width(), box.height()) != (die.width(), die.height()):
                fail(f"{clip}: another die than the first draw's")
            die = box
            centres.append((x - box.left, y - box.bottom))
        draws.append((folder, centres, markers))

    # the grid whose cell centres lie nearest the clips' centres
    best = None
    for nx in range(1, total + 1):
        if total % nx:
            continue
        ny = total // nx
        px, py = die.width() / nx, die.height() / ny
        error = sum(abs((x / px) % 1 - 0.5) + abs((y / py) % 1 - 0.5)
                    for _, centres, _ in draws for x, y in centres)
        if best is None or error < best[0]:
            best = (error, nx, ny, px, py)
    _, nx, ny, px, py = best
    print(f"die {die.width():.3f} x {die.height():.3f} um, {total} windows as {nx} x {ny} of "
          f"{px:.3f} x {py:.3f} um")

    covered = set()
    rules = {}
    for folder, centres, markers in draws:
        windows = {(min(int(x // px), nx - 1), min(int(y // py), ny - 1)) for x, y in centres}
        new = windows - covered
        covered |= windows
        print(f"{folder}: {len(centres)} clips, {len(windows)} windows, {len(new)} new, "
              f"{len(covered)} of {total} so far")
        for marker in markers:
            rules.setdefault(marker[0], set()).add(marker)
    print(f"covered at least {len(covered)} of {total} windows ({100.0 * len(covered) / total:.0f}%)")
    print("distinct markers by rule over all draws: " +
          ", ".join(f"{rule} {len(found):,}" for rule, found in sorted(rules.items(), key=lambda item: -len(item[1]))))


if __name__ == "__main__":
    main(sys.argv[1:])
