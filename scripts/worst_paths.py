#!/usr/bin/env python3
import re
import sys

PATHS = 5
UNITS = [
    ("u_merge", "merge"), ("u_front.g_quad", "evaluators"), ("u_front.g_lin", "evaluators"),
    ("u_front.u_prefix", "prefix"), ("u_front.u_stepper", "stepper"), ("u_front.u_setup", "setup"),
    ("u_front", "front"), ("u_chain_port", "chain port"), ("u_drain", "drain"),
    ("u_record_fifo", "record FIFO"), ("u_ctrl", "control"), ("u_reset_tree", "reset tree"),
    ("u_gate_", "clock gates"),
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


def unit(instance):
    for prefix, name in UNITS:
        if instance.startswith(prefix):
            return name
    return instance


# Each end of a path is a port, a hardened tile, a memory or a register of
# some unit. The tiles keep the names u_tile0 and up in every top.
def path_end(pin, direction):
    if "/" not in pin:
        return "port", direction
    instance = pin.rsplit("/", 1)[0]
    tile = re.fullmatch(r"u_tile(\d+)", instance)
    if tile:
        return "tile", f"tile {tile.group(1)}"
    if instance.endswith("u_macro"):
        return "memory", "bin SRAM" if instance.startswith("u_bank") else "register file"
    return "register", unit(instance)


def read_timing(path):
    clocks = {}
    paths = []
    try:
        report = open(path)
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    with report:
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


# Returns the class and the ends that the table names with it.
def path_class(start, end, clocks):
    start_kind, start_name = path_end(start, "input")
    end_kind, end_name = path_end(end, "output")
    ends = f"{start_name} to {end_name}"
    kinds = {start_kind, end_kind}
    if "port" in kinds:
        return "port", ends
    if "memory" in kinds:
        return "memory", ends
    if "tile" in kinds:
        return "tile", ends
    launch = clocks.get(start.rsplit("/", 1)[0])
    capture = clocks.get(end.rsplit("/", 1)[0])
    if launch and capture and launch != capture:
        return "crossing", ends
    # The timer checks every scan flop's SI pin in both modes.
    if end.endswith("/SI"):
        return "scan shift", ends
    return "register to register", ends


def print_check(name, title, clocks, paths):
    heading = f"{name}, {title}"
    print(f"{heading}\n{'~' * len(heading)}\n")
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Slack (ps)\n     - Class\n     - Start\n     - End")
    for slack, start, end in paths[:PATHS]:
        kind, ends = path_class(start, end, clocks)
        print(f"   * - {slack:+.1f}\n     - {kind} ({ends})\n     - ``{start or '-'}``\n     - ``{end}``")

    worst = {}
    for slack, start, end in paths:
        worst.setdefault(path_class(start, end, clocks)[0], slack)
    print("\nWorst of each class: " + ", ".join(f"{kind} {slack:+.1f} ps" for kind, slack in worst.items()) + ".\n")


def main(name, run_folder):
    for mode, corner, side, title in CHECKS:
        clocks, paths = read_timing(f"{run_folder}/timing/{mode}/{corner}/sta.tsv")
        paths = sorted((path[1:] for path in paths if path[0] == side), key=lambda path: path[0])
        print_check(name, title, clocks, paths)


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: worst_paths.py CONFIGURATION [SIGNOFF_RUN_FOLDER]")
    configuration = sys.argv[1]
    main(configuration, sys.argv[2] if len(sys.argv) == 3 else f"build/signoff/{configuration}")
