import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

USAGE = """\
The simulator command comes from --sim or DFT_SIM, with {files} standing for
the file list and {top} for the testbench module. Runs from the top of the
repository:

  scan_shift.py --netlist build/layout/rast_tile/6_final.v \\
      --chains build/layout/rast_tile/scan_chains.txt --out build/dftsim/scan_tile

  scan_shift.py --netlist build/layout/rast_core/5_1_grt.v \\
      --chains build/layout/rast_core/scan_chains.txt \\
      --tile-chains build/layout/rast_core/tile_chains.txt \\
      --tile-netlist build/layout/rast_tile/6_final.v \\
      --tile-order build/layout/rast_tile/scan_chains.txt \\
      --extra tb/rast_sim_pkg.sv --extra models/fakeregfile_128x64.sv \\
      --extra models/fakeram_256x128.sv --out build/dftsim/scan_core

The top takes the tile's routed netlist by default, or a shift-register model
of each tile chain with --tile-model shift.
"""

SCRIPTS = Path(__file__).resolve().parent
PERIOD_NS = 10.0
PATTERN_BITS = 96
MARGIN = 8

# The clock trees have no delay without the timing views, so every flop
# output in the simulation copy of the cells leaves 10 ps after the edge, and
# a flop late in a tree still takes its neighbour's old value.
CLOCK_TO_OUTPUT_NS = 0.01

CELL = re.compile(r"^\s*(\w+?)_ASAP7_75t_(R|L|SL)\s+(\\\S+|\w+)\s*\((\s*\))?", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


class Failure(Exception):
    pass


# KIT CELLS

def kit_models(kit):
    folder = Path(kit) / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        raise Failure(f"no cell models under {folder}")
    modules = {}
    primitives = {}
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match[1], match[0])
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules.setdefault(match[1], match[0])
    return modules, primitives


def cells_in(netlists):
    used = {}
    for path in netlists:
        for match in CELL.finditer(Path(path).read_text()):
            name = f"{match[1]}_ASAP7_75t_{match[2]}"
            empty = match[4] is not None
            used[name] = used.get(name, True) and empty
    return used


def write_cell_library(netlists, kit, target):
    modules, primitives = kit_models(kit)
    used = cells_in(netlists)
    lines = ["`timescale 1ns/1ps", ""]
    lines += list(primitives.values())
    for name in sorted(used):
        model = modules.get(re.fullmatch(r"(\w+?)_ASAP7_75t_(R|L|SL)", name)[1])
        if model is None:
            # Tap, filler and decap cells have no function, and none of their pins is connected.
            if not used[name]:
                raise Failure(f"{name} is used with pins but has no model in the kit")
            lines += ["`celldefine", f"module {name};", "endmodule", "`endcelldefine"]
            continue
        model = re.sub(r"^module\s+\w+", f"module {name}", model, count=1)
        if "altos_dff" in model:
            model, outputs = re.subn(r"\bbuf\s*\((QN?),", rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1,", model)
            if outputs != 1:
                raise Failure(f"{name}: {outputs} flop outputs found in the model")
        lines += ["`celldefine", model, "`endcelldefine"]
    Path(target).write_text("\n".join(lines) + "\n")
    return len(used)


# NETLIST AND CHAIN FILES

def module_ports(path, module):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{module}\s*\(", text, re.M)
    if start is None:
        raise Failure(f"{path}: no module {module}")
    end = text.index("endmodule", start.end())
    ports = []
    for match in PORT.finditer(text, start.end(), end):
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 0
        ports.append((direction, width, name))
    if not ports:
        raise Failure(f"{path}: module {module} declares no ports")
    return ports


def scan_flops(path):
    names = set()
    for match in CELL.finditer(Path(path).read_text()):
        if match[1].startswith("SDF"):
            names.add(match[3].replace("\\", ""))
    return names


def check_coverage(path, chains):
    flops = scan_flops(path)
    stages = [name.replace("\\", "") for chain in chains.values() for name in chain["stages"]]
    if len(stages) != len(set(stages)):
        raise Failure(f"a flop stands twice in the chains of {path}")
    missing = flops - set(stages)
    unknown = set(stages) - flops
    if missing or unknown:
        example = sorted(missing or unknown)[0]
        raise Failure(f"{path}: {len(missing)} scan flops on no chain and {len(unknown)} chain stages not in the "
                      f"netlist, such as {example}")
    return len(flops)


def module_names(path):
    return re.findall(r"^module\s+(\w+)", Path(path).read_text(), re.M)


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            match = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)", " ".join(fields))
            if match is None or len({match[1], match[2], match[3]}) != 1:
                raise Failure(f"{path}:{number}: unparsed chain line")
            current = int(match[1])
            if current in chains:
                raise Failure(f"{path}:{number}: chain {current} given twice")
            chains[current] = {"length": int(match[4]), "stages": []}
        elif current is None or len(fields) != 1:
            raise Failure(f"{path}:{number}: unparsed line")
        else:
            chains[current]["stages"].append(fields[0])
    if not chains:
        raise Failure(f"{path}: no chains")
    for index, chain in chains.items():
        if len(chain["stages"]) != chain["length"]:
            raise Failure(f"{path}: chain {index} gives {chain['length']} stages and lists {len(chain['stages'])}")
    return chains


def read_tile_chains(path):
    joins = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"chain (\d+) (\w+) scan_in\[(\d+)\] scan_out\[(\d+)\]", line.strip())
        if match is None or match[3] != match[4]:
            raise Failure(f"{path}:{number}: unparsed line")
        joins[int(match[1])] = (match[2], int(match[3]))
    return joins


# TILE SHIFT MODEL

def tile_shift_model(ports, tile_chains, target):
    lines = [f"module rast_tile ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
    lines.append("")
    for index, chain in sorted(tile_chains.items()):
        length = chain["length"]
        lines += [
            f"  logic [{length - 1}:0] chain_{index};",
            f"  always @(posedge clk_core) if (scan_en) chain_{index} <= ~{{chain_{index}[{length - 2}:0], scan_in[{index}]}};",
            f"  assign scan_out[{index}] = chain_{index}[{length - 1}];",
        ]
    lines.append("endmodule")
    Path(target).write_text("\n".join(lines) + "\n")


# TESTBENCH

def escaped(path):
    return ".".join(part if re.fullmatch(r"\w+", part) else f"\\{part} " for part in path)


def stream_of(chain, seed):
    draw = random.Random(seed * 1000 + chain)
    walking = [1] + [0] * 15
    alternating = [0, 1] * 8
    word = [draw.getrandbits(1) for _ in range(64)]
    return walking + alternating + word


def fill_testbench(design, ports, chains, cycles, seed, target):
    clocks = [name for direction, _, name in ports if direction == "input" and name.startswith("clk")]
    if not clocks:
        raise Failure(f"{design} has no clock input")
    count = max(chains) + 1
    declarations = []
    connections = []
    held = []
    for direction, width, name in ports:
        declarations.append(f"  logic {f'[{width - 1}:0] ' if width else ''}{name};")
        connections.append(f"    .{name} ({name})")
        if direction != "input" or name in clocks or name == "scan_in":
            continue
        value = 1 if name == "scan_en" or re.fullmatch(r"rst\w*_n", name) else 0
        held.append(f"    {name} = '{value};")
    streams = []
    for index in range(count):
        bits = stream_of(index, seed) + [0] * (cycles - PATTERN_BITS)
        streams.append(f"{cycles}'h{int(''.join(map(str, reversed(bits))), 2):0{(cycles + 3) // 4}x}")
    taps = []
    for index, chain in sorted(chains.items()):
        for stage, path in enumerate(chain["taps"]):
            taps.append(f"  assign tap[{index}][{stage}] = dut.{escaped(path)}.QN;")
    widest = max(len(chain["taps"]) for chain in chains.values())
    fields = {
        "DESIGN": design,
        "CHAINS": str(count),
        "CYCLES": str(cycles),
        "PERIOD": str(PERIOD_NS),
        "LENGTHS": ", ".join(str(chains[index]["length"]) for index in range(count)),
        "TAP_COUNTS": ", ".join(str(len(chains[index]["taps"])) for index in range(count)),
        "TAP_WIDTH": str(max(widest, 1)),
        "STREAMS": ",\n    ".join(streams),
        "DECLARATIONS": "\n".join(declarations),
        "CONNECTIONS": ",\n".join(connections),
        "CLOCKS": "\n".join(f"  assign {name} = clock;" for name in clocks),
        "HELD": "\n".join(held),
        "TAPS": "\n".join(taps),
    }
    text = (SCRIPTS / "scan_shift_tb.sv.in").read_text()
    for key, value in fields.items():
        text = text.replace(f"@{key}@", value)
    leftover = re.findall(r"@[A-Z_]+@", text)
    if leftover:
        raise Failure(f"template fields left unfilled: {' '.join(sorted(set(leftover)))}")
    Path(target).write_text(text)


# SIMULATION

def simulate(command, files, top, folder, timeout):
    if not command:
        raise Failure("no simulator command: give --sim or set DFT_SIM")
    file_list = Path(folder) / "files.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    words = [word.replace("{files}", str(file_list)).replace("{top}", top) for word in shlex.split(command)]
    log = Path(folder) / "sim.log"
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run(words, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"simulation ran past {timeout} s, see {log}")
        except OSError as error:
            raise Failure(f"simulator did not start: {error}")
    return status, time.monotonic() - start, log.read_text()


def other_lines(log, report, limit=8):
    lines = [line for line in log.splitlines() if line.strip() and line not in report]
    return lines[:limit]


# CHAINS OF EACH LEVEL

def tile_chains_of(options):
    chains = read_chains(options.chains)
    for chain in chains.values():
        chain["taps"] = [[name] for name in chain["stages"]]
    return chains, [options.netlist], check_coverage(options.netlist, chains)


def core_chains_of(options, folder):
    for needed in ("tile_chains", "tile_netlist", "tile_order"):
        if getattr(options, needed) is None:
            raise Failure(f"the top needs --{needed.replace('_', '-')}")
    chains = read_chains(options.chains)
    for chain in chains.values():
        chain["taps"] = [[name] for name in chain["stages"]]
    flops = check_coverage(options.netlist, chains)
    tile_chains = read_chains(options.tile_order)
    joins = read_tile_chains(options.tile_chains)
    for index, (tile, tile_index) in joins.items():
        if index in chains:
            raise Failure(f"chain {index} is both a chain of the top and a tile chain")
        if tile_index not in tile_chains:
            raise Failure(f"chain {index} joins chain {tile_index} of {tile}, which the tile does not have")
        inner = tile_chains[tile_index]
        taps = [[tile, name] for name in inner["stages"]] if options.tile_model == "netlist" else []
        chains[index] = {"length": inner["length"], "taps": taps}
    for tile in sorted({tile for tile, _ in joins.values()}):
        brought_out = sorted(index for name, index in joins.values() if name == tile)
        if brought_out != sorted(tile_chains):
            raise Failure(f"{tile} has chains {sorted(tile_chains)} and the top brings out {brought_out}")
    tile_flops = check_coverage(options.tile_netlist, tile_chains)
    flops += tile_flops * len({tile for tile, _ in joins.values()})
    if options.tile_model == "netlist":
        tile = options.tile_netlist
    else:
        tile = Path(folder) / "rast_tile_shift.v"
        tile_shift_model(module_ports(options.tile_netlist, "rast_tile"), tile_chains, tile)
    return chains, [options.netlist, tile], flops


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.",
                                     epilog=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the layout flow")
    parser.add_argument("--top", help="design module, if the netlist holds several")
    parser.add_argument("--tile-chains", help="tile chains brought out by the top")
    parser.add_argument("--tile-netlist", help="routed tile, for its ports and as its model")
    parser.add_argument("--tile-order", help="chain order of the tile")
    parser.add_argument("--tile-model", choices=("netlist", "shift"), default="netlist")
    parser.add_argument("--extra", action="append", default=[], help="further source, such as macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", default=os.environ.get("DFT_SIM"))
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()

    folder = Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    try:
        names = module_names(options.netlist)
        design = options.top or (names[0] if len(names) == 1 else None)
        if design is None:
            raise Failure(f"{options.netlist} holds {len(names)} modules, give --top")
        ports = module_ports(options.netlist, design)
        if options.tile_chains or design == "rast_core":
            chains, netlists, flops = core_chains_of(options, folder)
        else:
            chains, netlists, flops = tile_chains_of(options)
        widths = {name: width for _, width, name in ports}
        if sorted(chains) != list(range(widths.get("scan_in", 0))) or widths.get("scan_out") != widths.get("scan_in"):
            raise Failure(f"{design} has {widths.get('scan_in', 0)} scan inputs and the chain files give "
                          f"chains {min(chains)} to {max(chains)} ({len(chains)})")

        cycles = max(chain["length"] for chain in chains.values()) + PATTERN_BITS + MARGIN
        cell_count = write_cell_library(netlists, options.kit, folder / "cells.v")
        fill_testbench(design, ports, chains, cycles, options.seed, folder / "scan_shift_tb.sv")
        files = [folder / "cells.v", *options.extra, *netlists, folder / "scan_shift_tb.sv"]
        status, seconds, log = simulate(options.sim, files, "scan_shift_tb", folder, options.timeout)
    except (Failure, OSError) as error:
        print(f"scan_shift: {error}")
        print("SCAN FAIL")
        return 1

    report = re.findall(r"^(?:chain \d+ .*|SCAN .*)$", log, re.M)
    chain_lines = [line for line in report if line.startswith("chain ")]
    for line in chain_lines:
        bad = re.search(r"^chain (\d+) .*first bad stage (\d+)", line)
        if bad:
            line += f" ({'.'.join(chains[int(bad[1])]['taps'][int(bad[2]) - 1])})"
        print(line)
    verdicts = re.findall(r"^SCAN (PASS|FAIL)", log, re.M)
    faults = []
    if sorted(int(line.split()[1]) for line in chain_lines) != sorted(chains):
        faults.append(f"{len(chain_lines)} chain reports for {len(chains)} chains")
    if verdicts != ["PASS"]:
        faults.append("the testbench gave no pass")
    if status != 0:
        faults.append(f"simulator exit status {status}")
    tile_note = ""
    if options.tile_chains:
        tile_note = f", tiles as {'routed netlists' if options.tile_model == 'netlist' else 'shift models'}"
    lengths = [chain["length"] for chain in chains.values()]
    print(f"{design}: {flops} scan flops in {len(chains)} chains of {min(lengths)} to {max(lengths)} stages, "
          f"{cycles} shift cycles, {cell_count} cell types{tile_note}, {seconds:.0f} s")
    if status != 0:
        for line in other_lines(log, report):
            print(f"  {line}")
    for fault in faults:
        print(f"scan_shift: {fault}, see {folder / 'sim.log'}")
    print("SCAN FAIL" if faults else "SCAN PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
