import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")

# DOMAIN AND CLAMPS
SWITCHED_INSTANCES = ("u_bank_4", "u_bank_5", "u_bank_6", "u_bank_7")
SWITCHED_SCOPE = "u_seg_hi"
CLAMP_SCOPE = "u_clamp"
# The RTL places AND2x2 cells of the RVT flavour. Timing repair may swap a clamp to
# another flavour or drive (16 to SLVT in top-R14's tree stage), which keeps its
# function and its rail.
CLAMP_CELL = re.compile(r"^AND2x\d+_ASAP7_75t_(R|L|SL)$")
CLAMP_SYNC_SCOPE = "u_clamp_sync"
CLAMP_PIN = "pwr_clamp"
SWITCHED_SCAN_OUTPUTS = (4, 5, 6, 7, 9)
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF)")

passed = 0
failed = 0


def verdict(ok, name, figure):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} {name}: {figure}")


def stop(message):
    print(f"FAIL run: {message}")
    sys.exit(1)


# NETLIST
# Yosys reads the netlist over the kit's cells and a black box of the bank, taken from the
# bank's RTL, and flattens it. A hierarchical netlist then names its cells u_seg_hi.X, a flat
# one u_seg_hi/X.
def read_netlist(netlist, work):
    libraries = [path for path in sorted(glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_*_TT_*")))
                 if re.search(r"_(RVT|LVT|SLVT)_", path)]
    rtl = os.path.join(ROOT, "rtl")
    bank = ([os.path.join(rtl, "hrt_pkg.sv"), os.path.join(rtl, "lib", "hrt_sram_256x128.sv")]
            + sorted(glob.glob(os.path.join(rtl, "bank", "*.sv"))))
    output = os.path.join(work, "netlist.json")
    script = os.path.join(work, "read.ys")
    with open(script, "w") as text:
        text.write(f"read_liberty -lib {' '.join(libraries)}\n")
        text.write(f"read_liberty -lib {os.path.join(LIBERTY, 'fakeram_256x128.lib')}\n")
        text.write(f"read_slang --top hrt_bank {' '.join(bank)}\n")
        text.write("blackbox hrt_bank\n")
        text.write(f"read_verilog -defer {netlist}\n")
        text.write("hierarchy -top hrt_top\n")
        text.write("setattr -mod -unset keep_hierarchy *\n")
        text.write("flatten\n")
        text.write(f"write_json {output}\n")
    log = os.path.join(work, "read.log")
    with open(log, "w") as text:
        try:
            result = subprocess.run(["yosys", "-q", script], stdout=text, stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            stop(f"yosys did not read {netlist} within 600 s")
    if result.returncode != 0:
        stop(f"yosys could not read {netlist} (see {log})")
    return json.load(open(output))["modules"]["hrt_top"]


def scope_of(name):
    return re.split(r"[./]", name.lstrip("\\"), maxsplit=1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--switched-cells", help="every instance on VDD_SW, one name a line")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    if not os.path.exists(options.netlist):
        stop(f"the netlist {options.netlist} is missing")

    module = read_netlist(options.netlist, options.work)
    cells = {name: cell for name, cell in module["cells"].items() if not cell["type"].startswith("$scopeinfo")}
    unmapped = sorted({cell["type"] for cell in cells.values() if cell["type"].startswith("$")})
    if unmapped:
        stop(f"the netlist holds generic cells {', '.join(unmapped[:5])}")

    # A list from the placed design names the domain's cells exactly. Without one, the domain
    # is the banks and every cell under the segment's name.
    members = None
    if options.switched_cells:
        if not os.path.exists(options.switched_cells):
            stop(f"the list {options.switched_cells} is missing")
        # The database escapes brackets in names, which the netlist does not.
        members = {line.strip().replace("\\", "") for line in open(options.switched_cells) if line.strip()}

    def switched(name):
        if name in SWITCHED_INSTANCES:
            return True
        if members is not None:
            return name in members
        return scope_of(name) == SWITCHED_SCOPE

    # CONNECTIVITY
    drivers = {}
    loads = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            direction = directions.get(pin)
            if direction is None:
                stop(f"no direction for pin {pin} of {name} ({cell['type']})")
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    drivers.setdefault(bit, []).append((name, pin))
                else:
                    loads.setdefault(bit, []).append((name, pin))
    port_bits = {}
    for port, info in module["ports"].items():
        for index, bit in enumerate(info["bits"]):
            if not isinstance(bit, int):
                continue
            label = f"{port}[{index}]" if len(info["bits"]) > 1 else port
            if info["direction"] == "output":
                loads.setdefault(bit, []).append((None, label))
            else:
                drivers.setdefault(bit, []).append((None, label))
            port_bits[label] = bit

    bit_names = {}
    for name, wire in module["netnames"].items():
        for index, bit in enumerate(wire["bits"]):
            if isinstance(bit, int) and (bit not in bit_names or wire.get("hide_name") == 0):
                bit_names[bit] = f"{name}[{index}]" if len(wire["bits"]) > 1 else name

    def is_clamp(name):
        return (name is not None and scope_of(name) == CLAMP_SCOPE
                and CLAMP_CELL.match(cells[name]["type"]) is not None)

    # DOMAIN
    present = [name for name in SWITCHED_INSTANCES if name in cells]
    scope_cells = sum(1 for name in cells if switched(name) and name not in SWITCHED_INSTANCES)
    listed = "" if members is None else f" of {len(members)} listed"
    verdict(len(present) == len(SWITCHED_INSTANCES) and scope_cells > 0, "switched_domain",
            f"{len(cells)} cells, {len(present)} of {len(SWITCHED_INSTANCES)} switched banks, "
            f"{scope_cells} more switched cells{listed}")

    # SWITCHED NETS
    # A net that a switched cell drives may reach switched cells and, outside the domain,
    # only the A input of a clamp.
    leaving = 0
    clamped_loads = 0
    bad = []
    for bit, sources in drivers.items():
        if not any(name is not None and switched(name) for name, _ in sources):
            continue
        outside = [(name, pin) for name, pin in loads.get(bit, []) if name is None or not switched(name)]
        if not outside:
            continue
        leaving += 1
        for name, pin in outside:
            if is_clamp(name) and pin == "A":
                clamped_loads += 1
            else:
                where = f"port {pin}" if name is None else f"{name}.{pin} ({cells[name]['type']})"
                bad.append(f"{bit_names.get(bit, bit)} reaches {where}")
    for line in bad[:10]:
        print(f"  {line}")
    verdict(leaving > 0 and not bad, "switched_outputs",
            f"{leaving} nets leave the switched domain, {clamped_loads} loads are clamp A inputs, "
            f"{len(bad)} loads are not")

    # CLAMP ENABLE
    # Each clamp's B input must come, through buffers and inverters only, from a flop of the
    # clamp synchronizer whose data comes from the synchronizer's first flop, which samples
    # pwr_clamp. The polarity is left to the simulations.
    def source_through_buffers(bit):
        seen = 0
        while seen < 64:
            sources = drivers.get(bit, [])
            if len(sources) != 1 or sources[0][0] is None:
                return sources[0] if len(sources) == 1 else None
            name, _ = sources[0]
            if not PASSING.match(cells[name]["type"]):
                return sources[0]
            inputs = [bits for pin, bits in cells[name]["connections"].items()
                      if cells[name]["port_directions"][pin] == "input"]
            bit = inputs[0][0]
            seen += 1
        return None

    def fan_in(name):
        # flops and ports that reach the data input of a flop through logic
        found = set()
        pending = [bits[0] for pin, bits in cells[name]["connections"].items()
                   if cells[name]["port_directions"][pin] == "input" and pin not in ("CLK", "CK")
                   and isinstance(bits[0], int)]
        visited = set()
        while pending:
            bit = pending.pop()
            if bit in visited:
                continue
            visited.add(bit)
            for source, pin in drivers.get(bit, []):
                if source is None:
                    found.add(pin)
                elif FLOP.match(cells[source]["type"]):
                    found.add(source)
                else:
                    pending.extend(bits[0] for input_pin, bits in cells[source]["connections"].items()
                                   if cells[source]["port_directions"][input_pin] == "input"
                                   and isinstance(bits[0], int))
        return found

    clamps = sorted(name for name in cells if is_clamp(name))
    stage_two = set()
    enables_bad = []
    for name in clamps:
        enable = cells[name]["connections"]["B"][0]
        source = source_through_buffers(enable) if isinstance(enable, int) else None
        ok = False
        if source and source[0] and scope_of(source[0]) == CLAMP_SYNC_SCOPE and FLOP.match(cells[source[0]]["type"]):
            firsts = [flop for flop in fan_in(source[0])
                      if flop in cells and flop != source[0] and scope_of(flop) == CLAMP_SYNC_SCOPE]
            ok = (len(firsts) == 1 and CLAMP_PIN not in fan_in(source[0])
                  and CLAMP_PIN in fan_in(firsts[0]))
            stage_two.add(source[0])
        if not ok:
            described = "a constant" if not isinstance(enable, int) else (
                f"port {source[1]}" if source and source[0] is None else
                f"{source[0]} ({cells[source[0]]['type']})" if source else "no single driver")
            enables_bad.append(f"{name}.B comes from {described}")
    for line in enables_bad[:10]:
        print(f"  {line}")
    verdict(bool(clamps) and not enables_bad and len(stage_two) == 1, "clamp_enable",
            f"{len(clamps)} clamps, {len(clamps) - len(enables_bad)} enabled by the second flop of "
            f"{CLAMP_SYNC_SCOPE}, {len(enables_bad)} by anything else")

    # SCAN OUTPUTS
    scan_bad = []
    for index in SWITCHED_SCAN_OUTPUTS:
        label = f"scan_out[{index}]"
        source = source_through_buffers(port_bits[label]) if label in port_bits else None
        if not source or not is_clamp(source[0]):
            scan_bad.append(f"{label} is not driven by a clamp")
            continue
        data = cells[source[0]]["connections"]["A"][0]
        origin = source_through_buffers(data) if isinstance(data, int) else None
        if not origin or origin[0] is None or not switched(origin[0]):
            scan_bad.append(f"{label} passes {source[0]}, whose A input is not from the switched domain")
    for line in scan_bad:
        print(f"  {line}")
    verdict(not scan_bad, "scan_outputs",
            f"{len(SWITCHED_SCAN_OUTPUTS) - len(scan_bad)} of {len(SWITCHED_SCAN_OUTPUTS)} switched "
            f"chain outputs pass a clamp")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
