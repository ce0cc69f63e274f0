import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELLS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
CELL_VERILOG = sorted(glob.glob(os.path.join(CELLS, "asap7sc7p5t_*_RVT_*.v")))
SCRIPTS = os.path.join(ROOT, "scripts", "checks")


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def run(command, log, timeout, environment=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} did not finish within {timeout} s (see {log})")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode} (see {log})")


# CELL MODELS
# The kit gives Verilog for its RVT cells only, so the LVT and SLVT models are
# the RVT ones renamed. Tap, fill and decap cells come from the kit's empty modules.
# Every flop's output is delayed by one step of the models' time precision (10 ps).
# The clock tree has no delay here, so without it a flop behind a deeper branch
# takes its edge some delta cycles after a flop behind a shallower one and samples
# that flop's new value, and bits skip a stage (chain 8 of top-R14's final netlist).
FLOP_OUTPUT = re.compile(r"^(\s*)buf(\s*\((?:Q|QN)\s*,)", re.M)


def delay_flop_outputs(body):
    modules = re.split(r"(?=^module\s)", body, flags=re.M)
    return "".join(FLOP_OUTPUT.sub(r"\1buf #0.01\2", module) if re.match(r"module\s+(DFF|SDF)", module)
                   else module for module in modules)


def cell_models(netlists, work):
    if not CELL_VERILOG:
        fail(f"no cell models in {CELLS}")
    text = "".join(open(path).read() for path in netlists)
    sources = CELL_VERILOG + [os.path.join(CELLS, "empty.v")]
    models = []
    for suffix in ("R", "L", "SL"):
        if suffix != "R" and not re.search(rf"_ASAP7_75t_{suffix}\b", text):
            continue
        for source in sources:
            name = os.path.basename(source)
            body = open(source).read()
            if suffix != "R":
                name = name.replace("_RVT_", f"_{suffix}VT_") if "_RVT_" in name else f"{suffix}VT_{name}"
                body = re.sub(r"(\bmodule\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{suffix}", body)
            if "_SEQ_" in name:
                body = delay_flop_outputs(body)
            elif suffix == "R":
                models.append(source)
                continue
            target = os.path.join(work, name)
            open(target, "w").write(body)
            models.append(target)
    return models


# SCAN FLOPS
# Counted through the hierarchy, so that a level holding hardened blocks counts
# the flops of each instance.
def scan_flops(netlists, top):
    modules = {}
    for path in netlists:
        for name, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", open(path).read(), re.M | re.S):
            modules[name] = re.findall(r"^\s*(\w+)\s+\S+\s*\(", body, re.M)

    def count(module):
        return sum(1 if re.match(r"SDF[HL]x", cell) else count(cell) if cell in modules else 0
                   for cell in modules[module])

    if top not in modules:
        fail(f"no module {top} in {' '.join(netlists)}")
    return count(top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", help="database of the level, written to a netlist in the work folder")
    parser.add_argument("--edit", help="script that changes the database before it is written")
    parser.add_argument("--block-odb", action="append", default=[],
                        help="database of a hardened block in the level, written to a netlist in the work folder")
    parser.add_argument("--netlist", action="append", default=[], help="netlist of the level or of a block in it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", default=[], help="clock port, driven at 100 MHz")
    parser.add_argument("--tie", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    netlists = list(options.netlist)
    databases = [(options.odb, options.edit, options.top)] if options.odb else []
    databases += [(path, None, f"block_{index}") for index, path in enumerate(options.block_odb)]
    for database, edit, name in databases:
        if not os.path.exists(database):
            fail(f"the database {database} is missing")
        netlist = os.path.join(options.work, f"{name}.v")
        if os.path.exists(netlist):
            os.remove(netlist)
        environment = dict(os.environ, SCAN_ODB=database, SCAN_EDIT=edit or "", SCAN_NETLIST=netlist)
        run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(SCRIPTS, "scan_shift.tcl")],
            os.path.join(options.work, f"{name}_netlist.log"), options.timeout, environment)
        netlists.append(netlist)
    fakeram = os.path.join(ROOT, "rtl", "sim", "fakeram_256x128.sv")
    for path in netlists + [fakeram]:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    if not options.clock:
        fail("no clock port given")

    flops = scan_flops(netlists, options.top)
    if flops == 0:
        fail(f"{options.top} holds no scan flops")
    ports = [f".{name}(clock)" for name in options.clock]
    for tie in options.tie:
        name, value = tie.split("=")
        ports.append(f".{name}(1'b{value})")

    # COMPILE
    image = os.path.join(options.work, "scan_shift.vvp")
    defines = [f"-DSCAN_TOP={options.top}", f"-DSCAN_PORTS={', '.join(ports)}",
               f"-DSCAN_CHAINS={options.chains}", f"-DSCAN_FLOPS={flops}"]
    run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_bench"] + defines
        + cell_models(netlists, options.work) + [fakeram] + netlists + [os.path.join(SCRIPTS, "scan_shift.sv")],
        os.path.join(options.work, "compile.log"), options.timeout)

    # SHIFT
    log = os.path.join(options.work, "shift.log")
    run(["vvp", "-n", image], log, options.timeout)
    lines = [line for line in open(log).read().splitlines() if re.match(r"^(PASS|FAIL) ", line)]
    for line in lines:
        print(line)
    if not any(line.startswith(("PASS scan_shift:", "FAIL scan_shift:")) for line in lines):
        fail(f"the simulation ended without its summary (see {log})")
    sys.exit(1 if any(line.startswith("FAIL ") for line in lines) else 0)


main()
