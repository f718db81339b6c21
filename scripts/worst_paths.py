#!/usr/bin/env python3
"""Five worst paths of a sign-off run, by mode and check, as reStructuredText tables."""
import re
import sys

UNITS = [
    ("u_merge", "merge"), ("u_front.g_quad", "evaluators"), ("u_front.g_lin", "evaluators"),
    ("u_front.u_prefix", "prefix"), ("u_front.u_stepper", "stepper"), ("u_front.u_setup", "setup"),
    ("u_front", "front"), ("u_chain_port", "chain port"), ("u_drain", "drain"),
    ("u_record_fifo", "record FIFO"), ("u_ctrl", "control"), ("u_reset_tree", "reset tree"),
    ("u_collector.u_join", "join"), ("u_collector", "collector lanes"), ("u_broadcaster", "broadcaster"),
    ("u_loader", "loader"), ("u_fifo", "FIFO"), ("u_fab_rx", "fabric receiver"),
    ("u_bank", "bank wrapper"), ("u_tile_mem", "memory wrapper"), ("u_reset_ctrl", "reset control"),
]
CHECKS = [
    ("func", "SS", "max", "setup at SS, functional mode"),
    ("shift", "SS", "max", "setup at SS, shift mode"),
    ("func", "SS", "min", "hold at SS, functional mode"),
    ("shift", "SS", "min", "hold at SS, shift mode"),
    ("func", "FF", "min", "hold at FF, functional mode"),
    ("shift", "FF", "min", "hold at FF, shift mode"),
]


def unit(pin):
    instance = pin.split("/")[0]
    for prefix, name in UNITS:
        if instance.startswith(prefix):
            return name
    return instance


def read_timing(path):
    clocks = {}
    paths = []
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[0] == "slack":
                start = fields[6] if len(fields) > 6 else ""
                paths.append((fields[1], float(fields[4]) * 1000, start, fields[5]))
    if not paths:
        sys.exit(f"{path}: no slack lines")
    return clocks, paths


def path_class(start, end, clocks):
    def kind(pin):
        if "/" not in pin:
            return "port"
        instance = pin.rsplit("/", 1)[0]
        if "u_macro" in instance:
            return "SRAM"
        if re.fullmatch(r"u_tile\d", instance):
            return "tile"
        return "register"

    kinds = {kind(start), kind(end)}
    if "port" in kinds:
        return "port"
    if "SRAM" in kinds:
        return "macro (SRAM)"
    if "tile" in kinds:
        return "macro (tile)"
    launch = clocks.get(start.rsplit("/", 1)[0])
    capture = clocks.get(end.rsplit("/", 1)[0])
    if launch and capture and launch != capture:
        return "crossing"
    return f"register to register ({unit(start)} to {unit(end)})"


def main(run_folder, level):
    for mode, corner, side, title in CHECKS:
        clocks, paths = read_timing(f"{run_folder}/timing/{mode}/{corner}/sta.tsv")
        paths = sorted((path for path in paths if path[0] == side), key=lambda path: path[1])
        heading = f"{level}, {title}"
        print(f"{heading}\n{'~' * len(heading)}\n")
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - Slack (ps)\n     - Class\n     - Start\n     - End")
        for _, slack, start, end in paths[:5]:
            print(f"   * - {slack:+.1f}\n     - {path_class(start, end, clocks)}\n     - ``{start or '-'}``\n     - ``{end}``")
        worst = {}
        for _, slack, start, end in paths:
            name = path_class(start, end, clocks)
            worst.setdefault("register to register" if name.startswith("register") else name, slack)
        print("\nWorst of each class: " + "; ".join(f"{name} {slack:+.1f} ps" for name, slack in worst.items()) + ".\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: worst_paths.py SIGNOFF_RUN_FOLDER LEVEL")
    main(sys.argv[1], sys.argv[2])
