import argparse
import json
import os
import re
import sys
from pathlib import Path

# The import below leaves no cache folder in the repository.
sys.dont_write_bytecode = True
from scan_shift import Failure, module_ports, other_lines, simulate, write_cell_library

USAGE = """\
The simulator command comes from --sim or DFT_SIM, with {files} standing for
the file list and {top} for the testbench module. Runs from the top of the
repository:

  reset_sim.py --design core --out build/dftsim/reset_core
  reset_sim.py --design tile --out build/dftsim/reset_tile
  reset_sim.py --design tile --netlist build/layout/rast_tile/6_final.v --out build/dftsim/reset_tile_routed

--swap ORIGINAL=COPY runs with COPY in place of one source file.

--known names a register of the design's top level, and --tile-known one
inside the tile, which the top checks in every tile instance. Each must be
found and must hold no unknown bit from the first output check to the end.
In RTL a name is a path of instances ending in a signal (u_ctrl.tone), and
in a netlist it stands for the flops whose instance names begin with it.
"""

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
FLOP = re.compile(r"^\s*((?:DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
MODELS = ["tb/rast_sim_pkg.sv", "models/fakeregfile_128x64.sv", "models/fakeram_256x128.sv"]
MEMORY = ["rtl/common/rast_regfile.sv", "rtl/top/rast_tile_mem.sv"]
TILES = 8

# Signals of each testbench: name, width and the value held on an input.
CORE_SIGNALS = [
    ("rst_core_n", 1, None), ("rst_fab_n", 1, None), ("scan_en", 1, "1'b0"),
    ("fab_tdata", 128, "'0"), ("fab_tdest", 3, "'0"), ("fab_tuser", 1, "1'b0"), ("fab_tlast", 1, "1'b0"),
    ("fab_tvalid", 1, "1'b0"), ("fab_tready", 1, None),
    ("ser_tdata", 256, None), ("ser_tlast", 1, None), ("ser_tvalid", 1, None), ("ser_tready", 1, "1'b1"),
]
TILE_SIGNALS = [
    ("rst_n", 1, None), ("scan_en", 1, "1'b0"),
    ("chain_in_data", 136, "'0"), ("chain_in_valid", 1, "1'b0"), ("chain_in_ready", 1, None),
    ("chain_out_data", 136, None), ("chain_out_valid", 1, None), ("chain_out_ready", 1, "1'b1"),
    ("mem_ren", 4, None), ("mem_raddr", 28, None), ("mem_wen", 4, None), ("mem_waddr", 28, None),
    ("mem_wmask", 16, None), ("mem_wdata", 256, None), ("mem_rdata", 256, None),
    ("gray_data", 32, None), ("gray_valid", 1, None), ("gray_ready", 1, "1'b1"),
]


def declarations(signals):
    return [f"  logic {f'[{width - 1}:0] ' if width > 1 else ''}{name};" for name, width, _ in signals]


def always_known(name):
    return f"    if ($isunknown({name})) unknown(\"{name}\");"


def known_while(name, valid):
    return f"    if ({valid} !== 1'b0 && $isunknown({name})) unknown(\"{name} while {valid}\");"


def tile_checks(prefix=""):
    checks = [always_known(f"{prefix}{name}") for name in ("chain_in_ready", "chain_out_valid", "gray_valid")]
    checks.append(known_while(f"{prefix}chain_out_data", f"{prefix}chain_out_valid"))
    checks.append(known_while(f"{prefix}gray_data", f"{prefix}gray_valid"))
    checks += [always_known(f"{prefix}mem_ren"), always_known(f"{prefix}mem_wen")]
    for port in range(4):
        read = f"{prefix}mem_ren[{port}]"
        write = f"{prefix}mem_wen[{port}]"
        checks.append(known_while(f"{prefix}mem_raddr[{7 * port + 6}:{7 * port}]", read))
        checks.append(known_while(f"{prefix}mem_waddr[{7 * port + 6}:{7 * port}]", write))
        checks.append(known_while(f"{prefix}mem_wmask[{4 * port + 3}:{4 * port}]", write))
        checks.append(known_while(f"{prefix}mem_wdata[{64 * port + 63}:{64 * port}]", write))
    return checks


def core_fields(source):
    scan_width = rtl_port_width(source / "rtl" / "top" / "rast_core.sv", "scan_in")
    signals = CORE_SIGNALS + [("scan_in", scan_width, "'0"), ("scan_out", scan_width, None)]
    checks = [always_known("fab_tready"), always_known("ser_tvalid"), always_known("ser_tlast"),
              known_while("ser_tdata", "ser_tvalid")]
    enables = []
    for tile in range(TILES):
        checks += tile_checks(f"dut.u_tile{tile}.")
        enables.append(f"dut.u_tile{tile}.mem_wen")
    design = declarations(signals) + ["", "  rast_core dut (.*);"]

    # Both pins are low for the minimum of 8 ns. The core side enters reset only after its synchronizer and four
    # more cycles, so the outputs are judged from 8 cycles after the release.
    return {
        "LABEL": "rast_core",
        "DESIGN": "\n".join(design),
        "HELD": "\n".join(f"    {name} = {value};" for name, _, value in signals if value),
        "RESET_LOW": "    rst_core_n = 1'b0;\n    rst_fab_n = 1'b0;",
        "RESET_HIGH": "    rst_core_n = 1'b1;\n    rst_fab_n = 1'b1;",
        "RESET_TIME": "8.0",
        "SETTLE_CYCLES": "8",
        "OPEN_LIMIT": "400",
        "OPEN": "fab_tready === 1'b1",
        "OPEN_NAME": "fab_tready",
        "WRITE_PORTS": str(4 * TILES),
        "WRITE_ENABLES": ", ".join(reversed(enables)),
        "CHECKS": "\n".join(checks),
    }


def rtl_port_width(path, name):
    match = re.search(rf"^\s*(?:input|output)\s+logic\s+\[(\d+):(\d+)\]\s+{name}\b", Path(path).read_text(), re.M)
    if match is None:
        raise Failure(f"{path}: no port {name}")
    return abs(int(match[1]) - int(match[2])) + 1


def tile_fields(scan_width, routed):
    signals = list(TILE_SIGNALS) + [("scan_in", scan_width, "'0"), ("scan_out", scan_width, None)]
    checks = tile_checks()
    design = declarations(signals) + ["", "  rast_tile dut (.*);", "", "  rast_tile_mem memory (.clk (clk_core), .*);"]

    # rst_n is low for the minimum of two cycles.
    return {
        "LABEL": "rast_tile " + ("routed netlist" if routed else "RTL"),
        "DESIGN": "\n".join(design),
        "HELD": "\n".join(f"    {name} = {value};" for name, _, value in signals if value),
        "RESET_LOW": "    rst_n = 1'b0;",
        "RESET_HIGH": "    rst_n = 1'b1;",
        "RESET_TIME": "2.0",
        "SETTLE_CYCLES": "4",
        "OPEN_LIMIT": "200",
        "OPEN": "chain_in_ready === 1'b1",
        "OPEN_NAME": "chain_in_ready",
        "WRITE_PORTS": "4",
        "WRITE_ENABLES": "mem_wen",
        "CHECKS": "\n".join(checks),
    }


# NAMED REGISTERS

def rtl_modules(sources):
    modules = {}
    for path in sources:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            modules[match[1]] = match[2]
    return modules


# An instance is its module name, an optional parameter list and its name.
def rtl_instance(body, name):
    parameters = r"(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)\s*)?"
    match = re.search(rf"\b(\w+)\s*{parameters}\b{re.escape(name)}\s*\(", body, re.S)
    return match[1] if match else None


def rtl_signal(body, name):
    return re.search(rf"\b(?:logic|reg|bit)\b[^;()]*?\b{re.escape(name)}\b", body) is not None


def rtl_registers(known, sources, top):
    modules = rtl_modules(sources)
    found = {}
    missing = []
    for label, names in known.items():
        for name in names:
            *path, signal = name.split(".")
            module = top
            for instance in path:
                module = rtl_instance(modules.get(module, ""), instance)
                if module is None:
                    break
            if module is None or module not in modules or not rtl_signal(modules[module], signal):
                missing.append(name)
        found[label] = [f"dut.{name}" for name in names]
    if missing:
        raise Failure(f"registers not found in the RTL of {top}: {' '.join(missing)}")
    return found


def netlist_registers(known, netlist, top):
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{top}\b", text, re.M)
    if start is None:
        raise Failure(f"{netlist}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    flops = []
    for master, instance, pins in FLOP.findall(body):
        outputs = [pin for pin in ("QN", "Q") if re.search(rf"\.{pin}\s*\(", pins)]
        if not outputs:
            raise Failure(f"{netlist}: flop {instance} has no output pin")
        flops.append((instance.lstrip("\\"), outputs[0]))
    found = {}
    missing = []
    for label, names in known.items():
        found[label] = []
        for name in names:
            matches = [(instance, pin) for instance, pin in flops
                       if instance.startswith(name) and not re.match(r"\w", instance[len(name):len(name) + 1])]
            if not matches:
                missing.append(name)
            found[label] += [f"dut.\\{instance} .{pin}" for instance, pin in matches]
    if missing:
        raise Failure(f"registers not found among the flops of {netlist}: {' '.join(missing)}")
    return found


def register_fields(registers, kind):
    checks = []
    reports = []
    for index, (name, signals) in enumerate(registers.items()):
        checks += [f"    if ($isunknown({signal})) register_unknown({index});" for signal in signals]
        label = f"{name} ({len(signals)} {kind}{'' if len(signals) == 1 else 's'})"
        reports += [
            f"    if (register_unknowns[{index}] != 0) begin",
            f"      $display(\"register {label} unknown in %0d samples, first at %.3f ns\", "
            f"register_unknowns[{index}], register_first[{index}]);",
            "      failed++;",
            "    end else begin",
            f"      $display(\"register {label} known after reset\");",
            "    end",
        ]
    if not registers:
        return {"REGISTERS": "", "REGISTER_SAMPLE": "", "REGISTER_REPORT": ""}
    declarations = f"""  // NAMED REGISTERS
  int register_unknowns [{len(registers)}];
  realtime register_first [{len(registers)}];

  function automatic void register_unknown(int index);
    if (register_unknowns[index] == 0) register_first[index] = $realtime;
    register_unknowns[index]++;
  endfunction

  function automatic void check_registers();
{chr(10).join(checks)}
  endfunction
"""
    return {
        "REGISTERS": declarations,
        "REGISTER_SAMPLE": "    if (checking) check_registers();",
        "REGISTER_REPORT": "\n".join(reports),
    }


def fill_testbench(fields, target):
    text = (SCRIPTS / "reset_sim_tb.sv.in").read_text()
    for key, value in fields.items():
        if not value:
            text = re.sub(rf"^@{key}@\n", "", text, flags=re.M)
        text = text.replace(f"@{key}@", value)
    leftover = re.findall(r"@[A-Z_]+@", text)
    if leftover:
        raise Failure(f"template fields left unfilled: {' '.join(sorted(set(leftover)))}")
    Path(target).write_text(text)


def design_files(path):
    return json.loads(Path(path).read_text())["files"]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation from an unknown start.",
                                     epilog=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", choices=("core", "tile"), required=True)
    parser.add_argument("--netlist", help="routed tile in place of its RTL")
    parser.add_argument("--files", help="design description whose file list is simulated, designs/rast_DESIGN.json by default")
    parser.add_argument("--source", default=str(ROOT), help="folder holding the rtl, tb and models that the run adds")
    parser.add_argument("--known", action="append", default=[], metavar="NAME", help="register of the design's top level")
    parser.add_argument("--tile-known", action="append", default=[], metavar="NAME", help="register inside the tile")
    parser.add_argument("--swap", action="append", default=[], metavar="ORIGINAL=COPY")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", default=os.environ.get("DFT_SIM"))
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    folder = Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    source = Path(options.source)
    added = [str(source / path) if source != ROOT else path for path in MODELS]
    memory = [str(source / path) if source != ROOT else path for path in MEMORY]
    design = f"rast_{options.design}"
    try:
        if options.netlist and options.files:
            raise Failure("a netlist run takes no design file list")
        description = options.files or ROOT / "designs" / f"{design}.json"
        if options.design == "core":
            if options.netlist:
                raise Failure("the top runs from its RTL only")
            sources = design_files(description) + added
            fields = core_fields(source)
            known = {name: [name] for name in options.known}
            for name in options.tile_known:
                known[f"{name} of each tile"] = [f"u_tile{tile}.{name}" for tile in range(TILES)]
        elif options.netlist:
            widths = {name: width for _, width, name in module_ports(options.netlist, "rast_tile")}
            if not widths.get("scan_in"):
                raise Failure(f"{options.netlist} has no scan ports")
            sources = [options.netlist] + memory + added
            fields = tile_fields(widths["scan_in"], True)
            known = {name: [name] for name in options.known + options.tile_known}
        else:
            sources = design_files(description) + memory + added
            fields = tile_fields(rtl_port_width(source / "rtl" / "tile" / "rast_tile.sv", "scan_in"), False)
            known = {name: [name] for name in options.known + options.tile_known}

        for swap in options.swap:
            original, _, copy = swap.partition("=")
            if original not in sources or not copy:
                raise Failure(f"--swap {swap}: {original} is not a source of this run")
            sources[sources.index(original)] = copy
        sources = [path if Path(path).is_absolute() or Path(path).exists() else ROOT / path for path in sources]
        for path in sources:
            if not Path(path).is_file():
                raise Failure(f"no file {path}")

        if options.netlist:
            registers = netlist_registers(known, options.netlist, design)
        else:
            registers = rtl_registers(known, sources, design)
        fields.update(register_fields(registers, "flop" if options.netlist else "signal"))

        write_cell_library(sources, options.kit, folder / "cells.v")
        fill_testbench(fields, folder / "reset_sim_tb.sv")
        files = [folder / "cells.v", *sources, folder / "reset_sim_tb.sv"]
        status, seconds, log = simulate(options.sim, files, "reset_sim_tb", folder, options.timeout)
    except (Failure, OSError) as error:
        print(f"reset_sim: {error}")
        print("RESET FAIL")
        return 1

    start = log.find(f"{fields['LABEL']}: ")
    report = []
    for line in log[start:].splitlines() if start >= 0 else []:
        report.append(line)
        if line.startswith("RESET "):
            break
    for line in report:
        if not line.startswith("RESET "):
            print(line)
    faults = []
    if re.findall(r"^RESET (PASS|FAIL)", log, re.M) != ["PASS"]:
        faults.append("the testbench gave no pass")
    verdicts = [line for line in report if re.match(r"register .* (known after reset|unknown in \d+ samples)", line)]
    if len(verdicts) != len(registers):
        faults.append(f"{len(verdicts)} register reports for {len(registers)} named registers")
    if status != 0:
        faults.append(f"simulator exit status {status}")
    print(f"run time {seconds:.0f} s")
    if status != 0:
        for line in other_lines(log, report):
            print(f"  {line}")
    for fault in faults:
        print(f"reset_sim: {fault}, see {folder / 'sim.log'}")
    print("RESET FAIL" if faults else "RESET PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
