"""Placed cells of a routed level by origin, from its DEF and its synthesized netlist."""
import argparse
import re
import sys

MACROS = ("rast_tile", "fakeregfile_128x64", "fakeram_256x128")

# Cells that the layout flow adds, by the prefix of the names that it gives them.
ADDED = [
    ("hold", r"hold\d"),
    ("clock tree", r"(clkbuf_|clkload|trunk_|regfile_clock_|bank_clock|clock_delay_)"),
    ("scan", r"scan_"),
    ("repair", r"(rebuffer|load_slew|max_length|max_cap|input|output|remap|split|wire|place)\d"),
]

# Repair cells by the step that added them.
REPAIR_CLASSES = [
    ("port", r"(input|output)\d"),
    ("slew", r"(load_slew|max_cap)\d"),
    ("length", r"(max_length|wire)\d"),
    ("timing", r"(rebuffer|split|remap|place)\d"),
]

# Output pins of the kit's cells and of the blocks and macros that a top holds.
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out", "rd_out"}
TILE_OUTPUTS = r"(chain_in_ready|chain_out_|mem_(ren|raddr|wen|waddr|wmask|wdata)|gray_data|gray_valid|scan_out)"


def components(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and (match := re.match(r"\s*-\s+(\S+)\s+(\S+)", line)):
            cells[match.group(1).replace("\\", "")] = match.group(2)
    return cells


def instances(path):
    text = open(path).read()
    names = re.findall(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[\w$.\[\]]+)\s*\(", text, re.M)
    return {name.lstrip("\\").replace("\\", "") for name in names} - {"module"}


def connections(path):
    """Each instance's master and pins, and each net's driver and loads, of a flat netlist."""
    text = open(path).read()
    cells = {}
    drivers = {}
    loads = {}
    ports = set()
    for high, low, port in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if high:
            ports.update(f"{port}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            ports.add(port)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\").replace("\\", "")
        pins = {pin: net.strip().replace("\\", "") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            output = pin in OUTPUT_PINS or (master == "rast_tile" and re.match(TILE_OUTPUTS, pin))
            # A bus pin is joined to a list of nets, one a bit.
            for bit in (net.strip("{}").split(",") if net.startswith("{") else [net]):
                bit = bit.strip()
                if output:
                    drivers[bit] = (name, pin)
                else:
                    loads.setdefault(bit, []).append((name, pin))
    return cells, drivers, loads, ports


def endpoint_class(master, pin):
    if master.startswith("SDF"):
        return {"SI": "scan shift", "SE": "scan enable"}.get(pin, "register data")
    if master.startswith("DFF"):
        return "register data"
    if master.startswith("ICG"):
        return "clock gate enable"
    if master == "rast_tile":
        return "tile input"
    if master in MACROS:
        return "macro input"
    return None


def hold_classes(netlist, hold_names):
    """Hold buffers by the kind of endpoint that they delay, and those whose path starts at an input port."""
    cells, drivers, loads, ports = connections(netlist)
    buffer_names = set(hold_names)
    counts = {}
    from_ports = 0
    for name in hold_names:
        if name not in cells:
            continue
        kinds = set()
        pending = [cells[name][1].get("Y")]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            if not loads.get(net) and net not in ports and net in drivers:
                kinds.add("output port")
            for load, pin in loads.get(net, []):
                master, pins = cells[load]
                kind = endpoint_class(master, pin)
                if kind:
                    kinds.add(kind)
                elif "Y" in pins:
                    pending.append(pins["Y"])
        net = cells[name][1].get("A")
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                from_ports += net in ports
                break
            master, pins = cells[driver[0]]
            if driver[0] in buffer_names or re.match(r"(BUF|HB)", master):
                net = pins.get("A")
                continue
            break
        for kind in kinds or {"other"}:
            counts[kind] = counts.get(kind, 0) + 1
    return counts, from_ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth", required=True, nargs="+", help="the synthesized netlists whose cells the layout holds")
    parser.add_argument("--netlist", help="the routed netlist, to sort the hold buffers by their endpoints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = components(args.def_file)
    synthesized = set().union(*(instances(path) for path in args.synth))
    kinds = ["synthesized logic", "scan", "clock tree", "repair", "hold", "tap", "fill and decap", "macro"]
    counts = {key: 0 for key in kinds}
    repair = {key: 0 for key, _ in REPAIR_CLASSES}
    repair["tie"] = 0
    holds = []
    unknown = []
    for name, master in cells.items():
        if master.startswith("TAPCELL"):
            kind = "tap"
        elif master.startswith(("FILLER", "DECAP")):
            kind = "fill and decap"
        elif master in MACROS:
            kind = "macro"
        elif name in synthesized:
            kind = "synthesized logic"
        elif master.startswith("TIE"):
            kind = "repair"
            repair["tie"] += 1
        else:
            kind = next((key for key, pattern in ADDED if re.match(pattern, name)), None)
            if kind == "repair":
                repair[next(key for key, pattern in REPAIR_CLASSES if re.match(pattern, name))] += 1
            elif kind == "hold":
                holds.append(name)
        if kind is None:
            unknown.append(f"{name} ({master})")
            continue
        counts[kind] += 1
    if unknown:
        print(f"{len(unknown)} cells of unknown origin: {', '.join(unknown[:10])}")
        return 1

    placed = sum(counts[key] for key in kinds if key not in ("tap", "fill and decap", "macro"))
    with open(args.out, "w") as out:
        sources = " ".join([args.def_file, *args.synth] + ([args.netlist] if args.netlist else []))
        out.write(f"# Generated by flow/handoff/cells.py from {sources}.\n")
        for key, count in counts.items():
            out.write(f"{key.replace(' ', '_')} {count}\n")
        out.write(f"placed_without_taps {placed}\n")
        out.write(f"placed_with_taps {placed + counts['tap']}\n")
        for key, count in repair.items():
            out.write(f"repair_{key} {count}\n")
        if args.netlist:
            classes, from_ports = hold_classes(args.netlist, holds)
            for key in sorted(classes):
                out.write(f"hold_{key.replace(' ', '_')} {classes[key]}\n")
            out.write(f"hold_from_input_ports {from_ports}\n")
    print(f"{placed} placed cells, {counts['tap']} taps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
