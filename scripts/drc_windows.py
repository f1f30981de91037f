#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC checked, run by run and together."""
import argparse
import json
import math
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

WINDOW_UM = 10.0            # nominal window; the die is cut into equal windows of at most this size
MIN_SHARE = 0.5             # least share of a window file's shapes that must fall in the window found
RAN_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
SEED_DIR = re.compile(r"drc_seed(\d+)$")


class CheckError(Exception):
    pass


def die_of(layout_def):
    if not os.path.isfile(layout_def):
        raise CheckError(f"{layout_def}: no such file")
    units = None
    with open(layout_def) as layout:
        for line in layout:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    raise CheckError(f"{layout_def}: DIEAREA before UNITS")
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise CheckError(f"{layout_def}: DIEAREA is not a rectangle: {line.strip()}")
                return [value / units for value in numbers]
            elif words[:1] == ["COMPONENTS"]:
                break
    raise CheckError(f"{layout_def}: no DIEAREA (cut short?)")


class Grid:
    def __init__(self, die):
        self.x0, self.y0, x1, y1 = die
        self.columns = math.ceil((x1 - self.x0) / WINDOW_UM - 1e-9)
        self.rows = math.ceil((y1 - self.y0) / WINDOW_UM - 1e-9)
        self.width = (x1 - self.x0) / self.columns
        self.height = (y1 - self.y0) / self.rows

    def all(self):
        return {(column, row) for column in range(self.columns) for row in range(self.rows)}

    def box(self, window):
        column, row = window
        return (self.x0 + column * self.width, self.y0 + row * self.height,
                self.x0 + (column + 1) * self.width, self.y0 + (row + 1) * self.height)


def name(window):
    return f"x{window[0]:02d}y{window[1]:02d}"


def place_window(job):
    """Column and row of the window that a window file was cut for."""
    path, top_name, grid = job
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return path, None, f"unreadable GDS ({error})"
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        return path, None, f"top cells {tops}, expected {top_name}"
    top = layout.top_cell()

    # Shapes wider or taller than a window (die outline, straps) say nothing
    # about where the window lies, so only the small ones vote by their centre.
    votes = {}
    counted = 0
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.dbbox()
            if box.width() > grid.width or box.height() > grid.height:
                continue
            centre = box.center()
            window = (math.floor((centre.x - grid.x0) / grid.width), math.floor((centre.y - grid.y0) / grid.height))
            votes[window] = votes.get(window, 0) + 1
            counted += 1
    if not counted:
        return path, None, "no shape smaller than a window"
    window, count = max(votes.items(), key=lambda item: item[1])
    share = count / counted
    if share < MIN_SHARE:
        return path, None, f"no clear window ({name(window)} holds {share:.0%} of {counted} shapes)"
    if not (0 <= window[0] < grid.columns and 0 <= window[1] < grid.rows):
        return path, None, f"window {window} lies outside the die"
    return path, window, f"{share:.0%} of {counted} shapes"


def read_run(folder):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise CheckError(f"{report_path}: no such file")
    try:
        with open(report_path) as report_file:
            report = json.load(report_file)
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise CheckError(f"{report_path}: not readable JSON ({error}; cut short?)")
    drc = report.get("checks", {}).get("drc") if isinstance(report.get("checks"), dict) else None
    if not isinstance(drc, dict) or "status" not in drc:
        raise CheckError(f"{report_path}: no drc check (was the run made with --only drc?)")
    ran = [RAN_NOTE.search(note) for note in drc.get("notes", [])]
    ran = [match for match in ran if match]
    if len(ran) != 1:
        raise CheckError(f"{report_path}: no note of the windows that the deck ran on")
    seed = SEED_DIR.search(os.path.normpath(folder))
    gds = [path for path in report.get("inputs", {}) if path.endswith(".gds")]
    if not gds:
        raise CheckError(f"{report_path}: no GDS among the inputs, so the layout is unknown")
    return {
        "folder": folder,
        "seed": int(seed.group(1)) if seed else None,
        "top": report.get("top"),
        "status": drc["status"],
        "seconds": drc.get("seconds"),
        "violations": drc.get("figures", {}).get("drc_violations", {}).get("value"),
        "failed_items": [f"{item.get('name')}: {item.get('text')}" for item in drc.get("items", [])
                         if item.get("status") != "pass"],
        "ran": int(ran[0].group(1)),
        "total": int(ran[0].group(2)),
        "layout": sorted((path, report["inputs"][path]) for path in gds),
        "die": die_of(os.path.join(folder, "layout", "final.def")),
    }


def window_files(run):
    drc_dir = os.path.join(run["folder"], "drc")
    files = []
    for index in range(run["ran"]):
        gds = os.path.join(drc_dir, f"window{index}.gds")
        markers = os.path.join(drc_dir, f"window{index}.lyrdb")
        for path in (gds, markers):
            if not os.path.isfile(path):
                raise CheckError(f"{path}: no such file")
        files.append(gds)
    extra = [entry for entry in os.listdir(drc_dir)
             if re.fullmatch(r"window(\d+)\.gds", entry) and int(entry[6:-4]) >= run["ran"]]
    if extra:
        raise CheckError(f"{drc_dir}: {len(extra)} window files beyond the {run['ran']} that the report counts")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="output folders of signoff run --only drc")
    parser.add_argument("--json", help="write the windows of every run and the union here")
    parser.add_argument("-j", "--jobs", type=int, default=min(8, os.cpu_count() or 1))
    args = parser.parse_args()

    # READ REPORTS
    try:
        runs = [read_run(folder) for folder in args.runs]
        if len({tuple(run["layout"]) for run in runs}) != 1:
            raise CheckError("the runs judged different layouts: " +
                             ", ".join(f"{run['folder']} {run['layout']}" for run in runs))
        if len({tuple(run["die"]) for run in runs}) != 1:
            raise CheckError("the runs have different dies")
        grid = Grid(runs[0]["die"])
        for run in runs:
            if run["total"] != grid.columns * grid.rows:
                raise CheckError(f"{run['folder']}: the report counts {run['total']} windows, "
                                 f"the die gives {grid.columns} x {grid.rows}")
        jobs = [(path, run["top"], grid) for run in runs for path in window_files(run)]
    except CheckError as error:
        print(f"drc_windows: cannot check: {error}")
        return 2

    # PLACE WINDOWS
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        placed = {path: (window, how) for path, window, how in pool.map(place_window, jobs, chunksize=4)}
    unplaced = [f"{path}: {how}" for path, (window, how) in placed.items() if window is None]
    if unplaced:
        print("drc_windows: cannot check: window files not placed on the die:")
        for line in unplaced:
            print(f"  {line}")
        return 2
    for run in runs:
        files = [path for path, _, _ in jobs if path.startswith(os.path.join(run["folder"], "drc") + os.sep)]
        run["windows"] = sorted(placed[path][0] for path in files)
        if len(set(run["windows"])) != len(files):
            print(f"drc_windows: cannot check: {run['folder']} has two window files on one window")
            return 2

    # REPORT
    print(f"die {grid.columns} x {grid.rows} windows of {grid.width:.3f} x {grid.height:.3f} um, "
          f"named xCCyRR by column from the west and row from the south")
    faults = []
    covered = set()
    for run in runs:
        seed = "-" if run["seed"] is None else run["seed"]
        seconds = "-" if run["seconds"] is None else f"{run['seconds']:.0f} s"
        print(f"seed {seed}: drc {run['status']}, {run['violations']} violations, {seconds}, "
              f"{len(run['windows'])} windows, {len(set(run['windows']) - covered)} new ({run['folder']})")
        print("  " + " ".join(name(window) for window in run["windows"]))
        covered |= set(run["windows"])
        if run["status"] != "pass":
            faults.append(f"seed {seed}: drc {run['status']}" +
                          "".join(f"\n  {item}" for item in run["failed_items"]))
    missing = sorted(grid.all() - covered)
    print(f"union: {len(covered)} of {grid.columns * grid.rows} windows checked")
    if missing:
        faults.append(f"{len(missing)} windows never checked: " + " ".join(name(window) for window in missing))
    for fault in faults:
        print(f"FAIL: {fault}")

    if args.json:
        record = {
            "die_um": runs[0]["die"], "columns": grid.columns, "rows": grid.rows,
            "window_um": [round(grid.width, 4), round(grid.height, 4)],
            "runs": [{key: run[key] for key in ("folder", "seed", "status", "violations", "seconds")} |
                     {"windows": [name(window) for window in run["windows"]]} for run in runs],
            "unchecked": [name(window) for window in missing],
        }
        with open(args.json, "w") as out:
            json.dump(record, out, indent=1)
    print("DRC WINDOWS " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
