import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STDCELL = Path("libs.ref/sg13g2_stdcell")
SRAM = Path("libs.ref/sg13g2_sram")
FLOP_DELAY_NS = 0.1


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def require_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{what} {path} is missing or empty")
    return path


def require_tool(name):
    if shutil.which(name) is None:
        fail(f"{name} is not installed")
    return name


def kit_file(relative):
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    return require_file(Path(root, "ihp-sg13g2", relative), "kit file")


def design_top():
    design = json.loads(require_file(ROOT / "design.json", "design description").read_text())
    return design["top"]


def run(command, log, timeout, cwd=None):
    log = Path(log)
    with log.open("w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        tail = "\n".join(log.read_text(errors="replace").splitlines()[-15:])
        fail(f"{command[0]} exited with {result.returncode} (log {log})\n{tail}")
    return log.read_text(errors="replace")


# CELL MODELS
# Icarus rejects the timing blocks of the kit's models ("ifnone with an
# edge-sensitive path"), so each run writes a copy without them, in which the
# delayed_* nets that the timing checks drove follow their pins directly.
# Flop outputs get a small delay: with zero delays a flop behind a clock gate
# or clock buffers can see its neighbour's new value in the same time step.
def cell_models(work):
    source = kit_file(STDCELL / "verilog/sg13g2_stdcell.v").read_text()
    specify_blocks = len(re.findall(r"\bspecify\b", source))
    source = re.sub(r"\bspecify\b.*?\bendspecify\b", "", source, flags=re.S)
    flops = 0
    delayed_flops = 0

    def rewrite(module):
        nonlocal flops, delayed_flops
        body = module.group(0)
        ports = set(re.findall(r"\w+", module.group(1)))
        delayed = sorted(set(re.findall(r"\bdelayed_(\w+)\b", body)) & ports)
        if re.search(r"\bihp_dff", body):
            body, outputs = re.subn(r"\bbuf \((Q|Q_N),", rf"buf #({FLOP_DELAY_NS}) (\1,", body)
            flops += 1
            delayed_flops += outputs > 0
        links = "".join(f"  assign delayed_{port} = {port};\n" for port in delayed)
        return body[: -len("endmodule")] + links + "endmodule"

    source = re.sub(r"module\s+\w+\s*\((.*?)\);.*?endmodule", rewrite, source, flags=re.S)
    if specify_blocks == 0 or flops == 0 or delayed_flops != flops:
        fail(f"kit cell models not in the expected form ({specify_blocks} timing blocks, "
             f"{delayed_flops} of {flops} flops with a delay)")
    models = Path(work, "sg13g2_stdcell_icarus.v")
    models.write_text(source)
    return [models, kit_file(STDCELL / "verilog/sg13g2_udp.v")]


def sram_models(netlist_text):
    masters = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_text, flags=re.M)))
    if not masters:
        fail("the netlist instantiates no SRAM master (RM_IHPSG13_*)")
    files = [kit_file(SRAM / f"verilog/{master}.v") for master in masters]
    files.append(kit_file(SRAM / "verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    return masters, files


# NETLIST GRAPH
def read_netlist(netlist, work, top):
    netlist = require_file(netlist, "netlist")
    text = netlist.read_text(errors="replace")
    masters, _ = sram_models(text)
    libraries = [kit_file(STDCELL / "lib/sg13g2_stdcell_typ_1p20V_25C.lib")]
    libraries += [kit_file(SRAM / f"lib/{master}_typ_1p20V_25C.lib") for master in masters]
    graph = Path(work, "netlist.json")
    script = Path(work, "netlist.ys")
    script.write_text(
        "".join(f"read_liberty -lib {library}\n" for library in libraries)
        + f"read_verilog {netlist.resolve()}\n"
        + f"hierarchy -check -top {top}\n"
        + "flatten\n"
        + f"write_json {graph}\n"
    )
    run([require_tool("yosys"), "-q", "-s", str(script)], Path(work, "netlist_yosys.log"), 1200)
    design = json.loads(require_file(graph, "netlist graph").read_text())
    if top not in design["modules"]:
        fail(f"netlist {netlist} has no module {top}")
    return design["modules"][top]


def top_ports(module):
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def instance_ports(ports):
    declarations = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "reg" if direction == "input" else "wire"
        declarations.append(f"  {kind} {vector}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    return "\n".join(declarations), connections


def icarus(testbench, netlist, work, defines=(), timeout=3600):
    netlist = require_file(netlist, "netlist")
    _, memories = sram_models(netlist.read_text(errors="replace"))
    binary = Path(work, "simulation.vvp")
    command = [require_tool("iverilog"), "-g2012", "-o", str(binary), "-s", testbench.stem]
    command += [f"-D{define}" for define in defines]
    command += [str(testbench)] + [str(path) for path in cell_models(work) + memories] + [str(netlist.resolve())]
    # The compiler's exit code is its error count modulo 256, so the log is read too.
    binary.unlink(missing_ok=True)
    log = run(command, Path(work, "compile.log"), timeout)
    if not binary.is_file() or re.search(r"\berror\b", log, flags=re.I):
        fail(f"iverilog could not build the simulation (log {Path(work, 'compile.log')})")
    return run([require_tool("vvp"), "-n", str(binary)], Path(work, "simulation.log"), timeout)


# VERILATOR CELL MODELS
# Yosys writes each cell from its Liberty function. The clock gate has no
# function there, so its model is written here: a latch open while CLK is low
# and an AND, as in the cell's Liberty description (latch_posedge_precontrol).
# Only the pins of a cell are traced, so that a dump holds one entry per pin.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input CLK;
  input GATE;
  input SCE;
  /*verilator tracing_off*/
  reg enable_latched;
  always @(*)
    if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
  /*verilator tracing_on*/
endmodule
"""


def verilator_cell_models(work, used):
    library = kit_file(STDCELL / "lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    raw = Path(work, "cells_liberty.v")
    script = Path(work, "cells.ys")
    script.write_text(f"read_liberty -ignore_miss_func -ignore_miss_dir {library}\nwrite_verilog -noattr {raw}\n")
    run([require_tool("yosys"), "-q", "-s", str(script)], Path(work, "cells_yosys.log"), 600)
    modules = {}
    text = require_file(raw, "cell models").read_text()
    for match in re.finditer(r"^module (\w+)\((.*?)\);\n(.*?)^endmodule\n", text, flags=re.S | re.M):
        name, header, body = match.groups()
        ports = set(re.findall(r"\w+", header))
        lines = body.splitlines()
        declarations = [line for line in lines if re.match(r"\s*(input|output|inout|wire|reg)\b", line)]
        statements = [line for line in lines if line not in declarations]
        outer = [line for line in declarations if line.split()[-1].rstrip(";") in ports]
        inner = [line for line in declarations if line not in outer]
        outputs = [port for port in ports if re.search(rf"^\s*output\s+(\[.*?\]\s*)?{port};", body, flags=re.M)]
        undriven = [port for port in outputs if not re.search(rf"\bassign {port} =|\b{port} <?=", body)]
        if undriven:
            continue
        modules[name] = "\n".join([f"module {name}({header});"] + outer + ["  /*verilator tracing_off*/"] + inner
                                  + statements + ["  /*verilator tracing_on*/", "endmodule", ""])
    modules["sg13g2_slgcp_1"] = CLOCK_GATE_MODEL.lstrip()
    missing = sorted(set(used) - set(modules))
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")
    models = Path(work, "cells.v")
    models.write_text("`timescale 1ns/1ps\n" + "\n".join(modules[name] for name in sorted(used)))
    return models
