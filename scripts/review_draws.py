#!/usr/bin/env python3
"""Windows and mutants that sign-off runs drew, with their verdicts, as one CSV table."""
import argparse
import csv
import json
import pathlib
import sys

import klayout.db as db

# Layers that only the cells inside a window's clip carry; rails and the die outline run past it.
CELL_LAYERS = [(1, 0), (2, 0), (7, 0), (10, 0), (11, 0), (12, 0), (16, 0), (17, 0), (18, 0)]


def window_centre(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    box = db.Box()
    for layer, datatype in CELL_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            box += db.Region(top.begin_shapes_rec(index)).bbox()
    if box.empty():
        raise SystemExit(f"{path} holds no cell shapes")
    centre = box.to_dtype(layout.dbu).center()
    return f"{centre.x:.1f} {centre.y:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", nargs=3, metavar=("LEVEL", "SEED", "FOLDER"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    for level, seed, folder in args.run:
        folder = pathlib.Path(folder)
        report = json.loads((folder / "report.json").read_text())
        drc = report["checks"]["drc"]["status"]
        windows = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
        if not windows:
            raise SystemExit(f"{folder} has no DRC windows")
        for path in windows:
            rows.append([level, seed, "window", path.stem[6:], window_centre(path), drc])
        with open(folder / "mutants" / "mutants.csv") as table:
            for row in csv.DictReader(table):
                rows.append([level, seed, f"mutant ({row['draw']})", row["number"], row["change"], row["verdict"]])
    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["level", "seed", "kind", "number", "place", "verdict"])
        writer.writerows(rows)
    print(f"{len(rows)} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
