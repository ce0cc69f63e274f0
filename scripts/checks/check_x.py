import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
CELL_VERILOG = sorted(glob.glob(os.path.join(PLATFORM, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
LIBERTY = os.path.join(PLATFORM, "lib", "NLDM")
SWITCHED = ("u_seg_hi", "u_bank_4", "u_bank_5", "u_bank_6", "u_bank_7")
NETLIST_BANKS = ("u_bank_0", "u_bank_1", "u_bank_2", "u_bank_3")


def fail(message):
    print(f"FAIL run: {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} did not finish within {timeout} s (see {log})")
    if result.returncode != 0:
        fail(f"{os.path.basename(command[0])} exited with {result.returncode} (see {log})")


# RTL FILES
def rtl_files(rtl):
    files = [os.path.join(rtl, "hrt_pkg.sv"), os.path.join(rtl, "top", "hrt_spine_pkg.sv")]
    files += sorted(glob.glob(os.path.join(rtl, "lib", "*.sv")))
    files += sorted(glob.glob(os.path.join(rtl, "bank", "*.sv")))
    files += sorted(f for f in glob.glob(os.path.join(rtl, "top", "*.sv")) if not f.endswith("_pkg.sv"))
    files.append(os.path.join(rtl, "hrt_top.sv"))
    return files


def bank_files(rtl):
    return ([os.path.join(rtl, "hrt_pkg.sv"), os.path.join(rtl, "lib", "hrt_sram_256x128.sv")]
            + sorted(glob.glob(os.path.join(rtl, "bank", "*.sv"))))


# FLOP LIST
# Yosys elaborates the RTL and names the variable behind every flip-flop. A bit with several
# names takes the innermost one, which is where the flop is written.
def flop_signals(rtl, work, prefixes_kept):
    script = os.path.join(work, "flops.ys")
    netlist = os.path.join(work, "flops.json")
    libraries = [os.path.join(LIBERTY, name) for name in (
        "fakeram_256x128.lib", "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
        "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz")]
    with open(script, "w") as output:
        output.write(f"read_liberty -lib {' '.join(libraries)}\n")
        output.write(f"read_slang --top hrt_top {' '.join(rtl_files(rtl))}\n")
        output.write("proc\n")
        output.write(f"write_json {netlist}\n")
    run(["yosys", "-q", script], os.path.join(work, "flops.log"), 300)

    module = json.load(open(netlist))["modules"]["hrt_top"]
    names = {}
    for name, wire in module["netnames"].items():
        if wire.get("hide_name") or "$" in name:
            continue
        for index, bit in enumerate(wire["bits"]):
            if not isinstance(bit, int):
                continue
            depth = name.count(".")
            best = names.get(bit)
            if best is None or depth > best[2] or (depth == best[2] and len(name) < len(best[0])):
                names[bit] = (name, index, depth)

    masks = {}
    for cell in module["cells"].values():
        if not re.match(r"^\$(a|s|al)?dffe?$|^\$(a|s)dffce$|^\$dffsre?$", cell["type"]):
            continue
        for bit in cell["connections"]["Q"]:
            if bit not in names:
                continue
            name, index, _ = names[bit]
            masks[name] = masks.get(name, 0) | (1 << index)

    kept = {}
    for name, mask in masks.items():
        scope = name.split(".")[0]
        if scope in SWITCHED:
            continue
        if prefixes_kept and scope not in prefixes_kept:
            continue
        kept[name] = mask
    return kept


def write_flops(flops, path):
    with open(path, "w") as output:
        for name, mask in sorted(flops.items()):
            output.write(f"x_bench.dut.{name} {mask:x}\n")


# CELL MODELS
# The kit gives Verilog for its RVT cells only. The LVT and SLVT cells that repair swaps in
# have the same function, so their models are the RVT ones renamed, written to the build
# folder. The shared primitives are guarded against a second definition.
# The models have no delays, so behind a clock tree a flop on a longer chain of buffers took
# data that a flop on a shorter chain launched at the same time: ten mismatches against the
# model on top-R27's final netlist, with the switched domain powered as well. Each flip-flop's
# output therefore changes 20 ps after its clock, while every buffer stays at zero.
FLOP_DELAY_NS = 0.02


def flop_delay(body):
    lines = []
    flop = False
    for line in body.splitlines(keepends=True):
        module = re.match(r"\s*module\s+(\w+)", line)
        if module:
            flop = module.group(1).startswith(("DFF", "SDF"))
        if flop:
            line = re.sub(r"^(\s*)buf \((QN?), ", rf"\g<1>buf #{FLOP_DELAY_NS} (\g<2>, ", line)
        lines.append(line)
    return "".join(lines)


def cell_models(netlist, work):
    text = open(netlist).read()
    models = []
    suffixes = [""] + [suffix for suffix in ("L", "SL") if re.search(rf"_ASAP7_75t_{suffix}\b", text)]
    for suffix in suffixes:
        for source in CELL_VERILOG:
            body = flop_delay(open(source).read())
            name = os.path.basename(source)
            if suffix:
                name = name.replace("_RVT_", f"_{suffix}VT_")
                body = re.sub(r"(\bmodule\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{suffix}", body)
            target = os.path.join(work, name)
            open(target, "w").write(body)
            models.append(target)
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--test", required=True, choices=["reset_x", "switched_x"])
    parser.add_argument("--design", required=True, choices=["rtl", "netlist"])
    parser.add_argument("--netlist", help="hrt_top netlist, banks stay RTL")
    parser.add_argument("--bank-netlist", help="hrt_bank netlist in place of its RTL")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--vpi", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    rtl = os.path.abspath(options.rtl)
    bench = os.path.join(ROOT, "scripts", "checks", "x_bench.sv")
    simulation_models = sorted(glob.glob(os.path.join(rtl, "sim", "*.sv")))
    for path in [options.vpi, bench] + simulation_models:
        if not os.path.exists(path):
            fail(f"{path} is missing")

    # SOURCES
    # The switched test also watches every flop on VDD, so it needs their names.
    flops_path = os.path.join(options.work, "flops.txt")
    watch = options.test == "switched_x"
    plusargs = [f"+test={options.test}"]
    if options.design == "rtl":
        if watch:
            write_flops(flop_signals(rtl, options.work, None), flops_path)
        sources = rtl_files(rtl) + simulation_models
    else:
        if not options.netlist or not os.path.exists(options.netlist):
            fail(f"the netlist {options.netlist} is missing")
        if options.bank_netlist:
            write_flops({}, flops_path)
            plusargs.append("+netlist_banks")
        elif watch:
            write_flops(flop_signals(rtl, options.work, NETLIST_BANKS), flops_path)
            plusargs.append("+netlist")
        fakeram = [path for path in simulation_models if os.path.basename(path).startswith("fakeram")]
        if options.bank_netlist:
            if not os.path.exists(options.bank_netlist):
                fail(f"the bank netlist {options.bank_netlist} is missing")
            banks = [os.path.join(rtl, "hrt_pkg.sv"), os.path.join(rtl, "lib", "hrt_sram_256x128.sv"),
                     options.bank_netlist]
        else:
            banks = bank_files(rtl)
        sources = cell_models(options.netlist, options.work) + banks + fakeram + [options.netlist]
    sources.append(bench)
    if watch:
        plusargs.append(f"+flops={flops_path}")

    # COMPILE
    image = os.path.join(options.work, "x_bench.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", "x_bench"] + sources,
        os.path.join(options.work, "compile.log"), 600)

    # RUNS
    # The switched test runs twice, once with the domain powered throughout as the reference.
    runs = [("run", [])]
    if watch:
        runs = [("reference", ["+reference"]), ("run", [])]
    for name, extra in runs:
        dump = os.path.join(options.work, f"{name}.dump")
        if os.path.exists(dump):
            os.remove(dump)
        simulate(options, image, plusargs + extra + ([f"+dump={dump}"] if watch else []),
                 os.path.join(options.work, f"{options.test}_{name}.log"))

    # VERDICT
    log = os.path.join(options.work, f"{options.test}_run.log")
    lines = open(log).read().splitlines()
    for line in lines:
        if re.match(r"^(PASS|FAIL) ", line):
            print(line)
        elif re.match(r"^(MISMATCH|X_ERROR) ", line):
            print(f"  {line}")
    failed = any(line.startswith(("FAIL ", "X_ERROR ")) for line in lines)
    ended = any(line.startswith(f"CHECK END {options.test}: 0 failed") for line in lines)
    if watch and not compare_flops(options.work):
        failed = True
    sys.exit(0 if ended and not failed else 1)


def simulate(options, image, plusargs, log):
    vpi_dir, vpi_name = os.path.split(os.path.abspath(options.vpi))
    command = ["vvp", "-n", "-M", vpi_dir, "-m", os.path.splitext(vpi_name)[0], image] + plusargs
    with open(log, "w") as output:
        try:
            subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the simulation did not finish within {options.timeout} s (see {log})")
    if not any(line.startswith("CHECK END") for line in open(log)):
        fail(f"the simulation ended without its summary (see {log})")


# FLOPS ON VDD
# A bit is charged to the switched domain when it is unknown at a checkpoint of the run but
# known at the same checkpoint of the reference, or turned unknown more often.
def read_dump(path):
    unknown = {}
    lost = {}
    if not os.path.exists(path):
        return None, None
    for line in open(path):
        label, name, bit, is_unknown, count = line.split()
        unknown.setdefault(label, set())
        if is_unknown == "1":
            unknown[label].add((name, int(bit)))
        lost[(name, int(bit))] = int(count)
    return unknown, lost


def compare_flops(work):
    reference_unknown, reference_lost = read_dump(os.path.join(work, "reference.dump"))
    run_unknown, run_lost = read_dump(os.path.join(work, "run.dump"))
    if reference_unknown is None or run_unknown is None:
        print("FAIL vdd_flops: a run wrote no checkpoints")
        return False
    labels = list(run_unknown) + [label for label in reference_unknown if label not in run_unknown]
    extra_unknown = {}
    for label in labels:
        for key in run_unknown.get(label, set()) - reference_unknown.get(label, set()):
            extra_unknown.setdefault(key, label)
    extra_lost = [key for key, count in run_lost.items() if count > reference_lost.get(key, 0)]
    for (name, bit), label in sorted(extra_unknown.items())[:10]:
        print(f"  {name} bit {bit} unknown at checkpoint {label}")
    for name, bit in sorted(extra_lost)[:10]:
        print(f"  {name} bit {bit} turned unknown {run_lost[(name, bit)]} times, "
              f"{reference_lost.get((name, bit), 0)} in the reference")
    signals = 0
    for line in open(os.path.join(work, "switched_x_run.log")):
        match = re.match(r"^X_INFO watching (\d+) ", line)
        if match:
            signals += int(match.group(1))
    reference_count = len(set().union(*reference_unknown.values())) if reference_unknown else 0
    ok = not extra_unknown and not extra_lost
    ok = ok and signals > 0
    print(f"{'PASS' if ok else 'FAIL'} vdd_flops: {signals} flops and flop signals on VDD watched "
          f"at {len(labels)} checkpoints, {len(extra_unknown)} bits unknown and {len(extra_lost)} "
          f"turned unknown more often than with the switched domain powered "
          f"({reference_count} bits unknown in the reference as well)")
    return ok


main()
