#!/usr/bin/env python3
"""Read nextpnr and yosys results of the device flow and judge them."""

import argparse
import csv
import json
import os
import re
import sys

from spec_clocks import SpecError, read_targets, table_errors

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCK_TABLE = os.path.join(ROOT, "constraints", "clock_table.csv")

# Link data pairs, each with a DELAYF in the IOLOGIC of its IDDRX2F. LOADN restores 11 taps,
# which is what nextpnr programs for DEL_MODE "ECLK_CENTERED", the fixed delay of release 1.1.
LINK_PAIRS = 16
LOADED_TAPS = 11
DELAY_CONTROLS = ("LOADN", "MOVE", "DIRECTION")
CONSTANT_DRIVERS = {"$PACKER_GND": "0", "$PACKER_VCC": "1"}
SOURCE_NAMES = {None: "open", "0": "tied low", "1": "tied high", "logic": "driven by logic"}

# Allowed drivers of the delay controls: logic once the link trainer drives them, or
# constants with LOADN low while every delay sits at its loaded value
CONTROL_SOURCES = {
    "routed": {"LOADN": {"logic"}, "MOVE": {"logic"}, "DIRECTION": {"logic"}},
    "held": {"LOADN": {"0"}, "MOVE": {"0", "1"}, "DIRECTION": {"0", "1"}},
}

# SDRAM data pins, each read by the input register of its own I/O cell in the sdram clock
DQ_PORT = "sdram_dq"
DQ_PINS = 16
DQ_CLOCK = "sdram"
DQ_SELF_TEST_PINS = (5, 11)

# Every clock on every seed must clear its specification target by this factor
CLOSURE_FACTOR = 1.10

# Clocks that only drive PLLs or I/O cells have no register paths of their own
NO_PATH_CLOCKS = {"osc", "eth90", "link0_edge", "link1_edge", "link2_edge", "link3_edge"}

# Warnings that mean a constraint or a pin was not applied
BAD_WARNINGS = [r"does not exist", r"ignoring", r"unconstrained", r"not constrained",
                r"no clock constraint", r"Overriding derived constraint"]

# Units of the requirements' resource table: name, LUT4, EBR, MULT18X18D
UNITS = [
    ("link", "LVDS link receiver and speed bridge (4)", 5200, 12, 0),
    ("corner", "Corner turn and sample broadcast", 3000, 8, 0),
    ("lane", "Correlation lane (34)", 22100, 68, 102),
    ("stats", "Running statistics and flagging", 5000, 10, 8),
    ("merge", "Merge, integration buffer, readout", 2500, 34, 0),
    ("eth", "Ethernet MAC and packetizer", 2500, 4, 0),
    ("trace", "Trace capture and SDRAM controller", 3500, 8, 0),
    ("host", "Host SPI port, registers, clock wrappers", 1500, 0, 0),
]

# Module name to unit; None inherits the unit of the instantiating module
MODULE_UNITS = [
    (r"tc_link", "link"),
    (r"tc_bcast_stage", "corner"),
    (r"tc_corner_turn", "corner"),
    (r"tc_lane", "lane"),
    (r"tc_stats_merge$", "merge"),
    (r"tc_stats", "stats"),
    (r"tc_subint_ctrl|tc_merge|tc_readout", "merge"),
    (r"tc_pkt_fifo|tc_eth|tc_mdio", "eth"),
    (r"tc_trace|tc_sdram", "trace"),
    (r"tc_spi|tc_regs|tc_chip|tc_fpga_top|tc_pll|tc_reset_board", "host"),
    (r"tc_sram|tc_regfile|tc_sync|tc_reset_sync|tc_reset_stop|tc_clock|tc_cdc", None),
]


class Failure(Exception):
    pass


def read_clocks():
    """Clock table rows, each with its target from the specification."""
    with open(CLOCK_TABLE, newline="") as handle:
        clocks = list(csv.DictReader(handle))
    try:
        targets = read_targets()
    except SpecError as error:
        raise Failure("specification: %s" % error)
    errors = table_errors(clocks, targets)
    require(not errors, "; ".join(errors))
    for clock in clocks:
        clock["target"] = targets[clock["clock"]]
    return clocks


def require(condition, message):
    if not condition:
        raise Failure(message)


def read_text(path):
    require(os.path.exists(path), "missing file %s" % path)
    with open(path, errors="replace") as handle:
        return handle.read()


def bad_warnings(log):
    found = []
    for line in log.splitlines():
        if line.startswith("Warning:") and any(re.search(p, line) for p in BAD_WARNINGS):
            found.append(line.strip())
    return found


def base_module(name):
    match = re.search(r"(tc_\w+)", name)
    return match.group(1) if match else name


def unit_of_module(name):
    base = base_module(name)
    for pattern, unit in MODULE_UNITS:
        if re.match(pattern, base):
            return unit, True
    return None, False


def unit_usage(stat_path):
    """Add up LUT4, FF, EBR and multipliers per unit over the kept hierarchy."""
    data = json.loads(read_text(stat_path))
    modules = data.get("modules")
    require(modules, "%s has no modules section" % stat_path)
    top = [m for m in modules if base_module(m) == "tc_fpga_top"]
    require(len(top) == 1, "%s has no tc_fpga_top" % stat_path)
    totals = {unit[0]: {"lut": 0, "ff": 0, "ebr": 0, "mult": 0} for unit in UNITS}
    unknown = set()

    def walk(module, unit, count):
        cells = modules[module].get("num_cells_by_type")
        require(cells is not None, "module %s has no cell counts" % module)
        for cell_type, number in cells.items():
            number *= count
            if "\\" + cell_type in modules:
                cell_type = "\\" + cell_type
            if cell_type in modules:
                sub_unit, known = unit_of_module(cell_type)
                if not known:
                    unknown.add(base_module(cell_type))
                walk(cell_type, sub_unit or unit, number)
            elif cell_type == "LUT4":
                totals[unit]["lut"] += number
            elif cell_type == "CCU2C":
                totals[unit]["lut"] += 2 * number
            elif cell_type == "TRELLIS_DPR16X4":
                totals[unit]["lut"] += 6 * number
            elif cell_type == "TRELLIS_FF":
                totals[unit]["ff"] += number
            elif cell_type == "DP16KD":
                totals[unit]["ebr"] += number
            elif cell_type == "MULT18X18D":
                totals[unit]["mult"] += number

    walk(top[0], "host", 1)
    require(not unknown, "modules without a unit: %s" % ", ".join(sorted(unknown)))
    return totals


def parameter_value(text):
    """A nextpnr JSON parameter as an integer; strings carry a trailing space."""
    try:
        if text.endswith(" "):
            return int(text.strip())
        if re.fullmatch(r"[01]+", text):
            return int(text, 2)
        return int(text)
    except ValueError:
        raise Failure("parameter value not understood: %r" % text)


def output_drivers(module):
    """Net bit to the name of the cell that drives it."""
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = name
    return drivers


def control_source(bits, drivers):
    """'logic', '0' or '1' for the driver of an IOLOGIC input, None when open."""
    if not bits or len(bits) != 1:
        return None
    bit = bits[0]
    if bit in ("0", "1"):
        return bit
    driver = drivers.get(bit)
    if driver is None:
        return None
    return CONSTANT_DRIVERS.get(driver, "logic")


def link_delays(json_path, controls):
    """Judge the input delay in every IDDRX2 IOLOGIC, a line of text for each fault."""
    design = json.loads(read_text(json_path))
    modules = list(design.get("modules", {}).values())
    require(len(modules) == 1, "%s has no single top module" % json_path)
    drivers = output_drivers(modules[0])
    geared, problems = 0, []
    for name, cell in sorted(modules[0]["cells"].items()):
        parameters = cell.get("parameters", {})
        if cell["type"] != "IOLOGIC" or parameters.get("IDDRXN.MODE", "").strip() != "IDDRX2":
            continue
        geared += 1
        value = parameters.get("DELAY.DEL_VALUE")
        require(value is not None, "%s: %s has no DELAY.DEL_VALUE" % (json_path, name))
        if parameter_value(value) != LOADED_TAPS:
            problems.append("%s loads %d taps" % (name, parameter_value(value)))
        for port in DELAY_CONTROLS:
            source = control_source(cell.get("connections", {}).get(port), drivers)
            if source not in CONTROL_SOURCES[controls][port]:
                problems.append("%s %s is %s" % (name, port, SOURCE_NAMES[source]))
    return geared, problems


def check_link_delays(json_path, controls, failures):
    geared, problems = link_delays(json_path, controls)
    expected = {"routed": "LOADN, MOVE and DIRECTION driven by logic",
                "held": "LOADN tied low, MOVE and DIRECTION tied"}[controls]
    print("link pairs geared in IOLOGIC: %d, expected %d taps loaded and %s" %
          (geared, LOADED_TAPS, expected))
    for problem in problems:
        print("  " + problem)
    if geared != LINK_PAIRS or problems:
        failures.append("%d link pairs geared in IOLOGIC, %d faults in their input delays" %
                        (geared, len(problems)))


def net_names(module):
    """Net bit to its names, with the global buffer prefix taken off."""
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, set()).add(name.replace("$glbnet$", ""))
    return names


def top_module(json_path):
    design = json.loads(read_text(json_path))
    modules = list(design.get("modules", {}).values())
    require(len(modules) == 1, "%s has no single top module" % json_path)
    return modules[0]


def dq_pads(module):
    """I/O buffer name and cell of each DQ pin, None where the pin has none."""
    port = module["ports"].get(DQ_PORT)
    require(port is not None, "the netlist has no port %s" % DQ_PORT)
    require(len(port["bits"]) == DQ_PINS, "%s has %d bits" % (DQ_PORT, len(port["bits"])))
    pads = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_IO":
            for bit in cell["connections"].get("B", []):
                pads[bit] = (name, cell)
    return [pads.get(bit) for bit in port["bits"]]


def placement(cell):
    """The BEL of a cell: constrained ones carry BEL, placed ones NEXTPNR_BEL."""
    attributes = cell.get("attributes", {})
    return attributes.get("NEXTPNR_BEL", attributes.get("BEL"))


def dq_captures(module, clock_net):
    """Find the input register of every DQ pin: one row per pin and a line per fault."""
    names = net_names(module)

    # Every cell input on each net
    loads = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(pin) == "input":
                for bit in bits:
                    loads.setdefault(bit, []).append((name, pin))

    rows, problems = [], []
    for index, pad in enumerate(dq_pads(module)):
        pin = "%s[%d]" % (DQ_PORT, index)
        if pad is None:
            problems.append("%s has no I/O buffer" % pin)
            continue
        pio = pad[1]
        output = pio["connections"].get("O", [])
        if len(output) != 1:
            problems.append("%s: input buffer output is open" % pin)
            continue
        users = loads.get(output[0], [])
        in_io = [name for name, port in users
                 if module["cells"][name]["type"] in ("IOLOGIC", "SIOLOGIC") and port == "PADDI"]
        fabric = ["%s.%s" % (name, port) for name, port in users if name not in in_io]
        if fabric:
            problems.append("%s drives the fabric (%s)" % (pin, ", ".join(sorted(fabric))))
        if len(in_io) != 1:
            problems.append("%s reaches %d IOLOGIC cells" % (pin, len(in_io)))
            continue
        iologic = module["cells"][in_io[0]]
        parameters = iologic.get("parameters", {})
        bel, pio_bel = placement(iologic), placement(pio)
        clock_bits = iologic["connections"].get("CLK", [])
        clock = sorted(names.get(clock_bits[0], {"open"})) if clock_bits else ["open"]
        register = parameters.get("FF.INREGMODE", "").strip()
        faults = []
        if parameters.get("MODE", "").strip() != "IREG_OREG" or register != "FF":
            faults.append("no input register (MODE %s, FF.INREGMODE %s)" %
                          (parameters.get("MODE", "-").strip(), register or "-"))
        if not any(name == clock_net or name.endswith("." + clock_net) for name in clock):
            faults.append("clocked by %s" % ", ".join(clock))
        if not iologic["connections"].get("INFF"):
            faults.append("INFF unused")
        if bel is None or pio_bel is None or bel.rsplit("/", 1)[0] != pio_bel.rsplit("/", 1)[0]:
            faults.append("IOLOGIC at %s, pin at %s" % (bel, pio_bel))
        problems += ["%s: %s" % (pin, fault) for fault in faults]
        rows.append((pin, bel, register or "-", ", ".join(clock),
                     "FAIL" if faults else "PASS"))
    return rows, problems


def clock_object(clocks, label):
    objects = [c["object"] for c in clocks if c["clock"] == label]
    require(len(objects) == 1, "the clock table has no %s clock" % label)
    return objects[0]


def check_dq_captures(json_path, clocks, failures):
    clock_net = clock_object(clocks, DQ_CLOCK)
    rows, problems = dq_captures(top_module(json_path), clock_net)
    captured = sum(1 for row in rows if row[-1] == "PASS")
    print("SDRAM DQ pins read by an IOLOGIC input register on %s: %d, expected %d" %
          (clock_net, captured, DQ_PINS))
    for pin, bel, register, clock, status in rows:
        print("  %-12s %-20s INREGMODE %-4s CLK %-12s %s" % (pin, bel or "-", register, clock,
                                                              status))
    for problem in problems:
        print("  " + problem)
    if captured != DQ_PINS or problems:
        failures.append("%d of %d DQ pins captured in their IOLOGIC, %d faults" %
                        (captured, DQ_PINS, len(problems)))
        return False
    return True


def pin_faults(problems, index):
    pin = "%s[%d]" % (DQ_PORT, index)
    return [p for p in problems if p.startswith(pin + " ") or p.startswith(pin + ":")]


def dq_iologic(module, index):
    """Name and cell of the IOLOGIC that reads DQ pin index."""
    pad = dq_pads(module)[index]
    require(pad is not None, "%s[%d] has no I/O buffer" % (DQ_PORT, index))
    output = pad[1]["connections"]["O"]
    for name, cell in module["cells"].items():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC") and cell["connections"].get("PADDI") == output:
            return name, cell
    raise Failure("%s[%d] has no IOLOGIC to mutate" % (DQ_PORT, index))


def dq_self_test(json_path, clocks):
    """Run the DQ check on two faulty copies of the packed netlist, which it must reject."""
    clock_net = clock_object(clocks, DQ_CLOCK)
    other_net = clock_object(clocks, "eth")
    results = []

    # One register left in the fabric, as nextpnr leaves a flop it cannot pack: the
    # IOLOGIC goes and a TRELLIS_FF reads the input buffer
    module = top_module(json_path)
    name, iologic = dq_iologic(module, DQ_SELF_TEST_PINS[0])
    connections = iologic["connections"]
    del module["cells"][name]
    module["cells"]["self_test_capture"] = {
        "type": "TRELLIS_FF",
        "port_directions": {"DI": "input", "CLK": "input", "Q": "output"},
        "connections": {"DI": connections["PADDI"], "CLK": connections["CLK"],
                        "Q": connections["INFF"]},
    }
    results.append(("register in the fabric", DQ_SELF_TEST_PINS[0], module))

    # One register on the Ethernet clock
    module = top_module(json_path)
    name, iologic = dq_iologic(module, DQ_SELF_TEST_PINS[1])
    bits = [net["bits"] for net_name, net in module["netnames"].items()
            if net_name.replace("$glbnet$", "") == other_net]
    require(bits, "the netlist has no net %s" % other_net)
    iologic["connections"]["CLK"] = bits[0]
    results.append(("register on %s" % other_net, DQ_SELF_TEST_PINS[1], module))

    failures = []
    for fault, index, module in results:
        rows, problems = dq_captures(module, clock_net)
        caught = pin_faults(problems, index)
        pin = "%s[%d]" % (DQ_PORT, index)
        print("self-test, %s at %s: %s" % (fault, pin, "; ".join(caught) or "not caught"))
        if not caught or len(caught) != len(problems):
            failures.append("self-test: %s at %s %s" %
                            (fault, pin, "not caught" if not caught else "also faulted others"))
    return failures


def unmark_dq(source, target, index):
    """Copy a synthesized netlist with the I/O register mark taken off one DQ flop."""
    design = json.loads(read_text(source))
    module = design["modules"].get("tc_fpga_top")
    require(module is not None, "%s has no module tc_fpga_top" % source)
    bit = module["ports"][DQ_PORT]["bits"][index]
    flops = [cell for cell in module["cells"].values() if cell["type"] == "TRELLIS_FF" and
             cell["connections"].get("DI") == [bit] and "syn_useioff" in cell["attributes"]]
    require(len(flops) == 1, "%d marked flops read %s[%d] in %s" %
            (len(flops), DQ_PORT, index, source))
    del flops[0]["attributes"]["syn_useioff"]
    flops[0]["attributes"].pop("ioff_dir", None)
    with open(target, "w") as handle:
        json.dump(design, handle)
    print("%s[%d]: %s written without syn_useioff" % (DQ_PORT, index, target))
    return 0


def pack_self_test(build, index):
    """The DQ check on a packed netlist with one unmarked flop must fault that pin alone."""
    exit_code = read_text(os.path.join(build, "pack.exit_code")).strip()
    require(exit_code == "0", "nextpnr exit code %s on the unmarked netlist" % exit_code)
    clocks = read_clocks()
    rows, problems = dq_captures(top_module(os.path.join(build, "packed.json")),
                                 clock_object(clocks, DQ_CLOCK))
    caught = pin_faults(problems, index)
    for problem in problems:
        print(("caught " if problem in caught else "unexpected ") + problem)
    passed = sum(1 for row in rows if row[-1] == "PASS")
    print("DQ pins still in their IOLOGIC: %d of %d" % (passed, DQ_PINS))
    good = bool(caught) and len(caught) == len(problems) and passed == DQ_PINS - 1
    print("pack self-test: %d passed, %d failed" % (1 if good else 0, 0 if good else 1))
    return 0 if good else 1


def closure_miss(seed, clock, achieved, target):
    """Why a clock misses the closure bar, or None when it clears it."""
    bar = CLOSURE_FACTOR * target
    if achieved >= bar:
        return None
    return "%s, clock %s: %.2f MHz is below the bar of %.2f MHz (%.2f x %.2f MHz)" % \
        (seed, clock, achieved, bar, CLOSURE_FACTOR, target)


def judge_clocks(seed, fmax, clocks):
    """A row per clock net of the nextpnr report, and the failures among them."""
    rows, failures = [], []
    matched = set()
    for net, values in sorted(fmax.items()):
        name = net.replace("$glbnet$", "")
        clock = [c for c in clocks if c["object"] == name or name.endswith("." + c["object"])]
        label = clock[0]["clock"] if clock else None
        target = clock[0]["target"] if clock else values["constraint"]
        if label is None:
            failures.append("clock net %s is not in the clock table" % net)
        else:
            matched.add(label)
        achieved = values["achieved"]
        status = "PASS"
        if abs(values["constraint"] - target) >= 0.1:
            status = "FAIL"
            failures.append("%s is constrained to %.2f MHz, the specification says %.2f" %
                            (label or net, values["constraint"], target))
        miss = closure_miss(seed, label or net, achieved, target)
        if miss:
            status = "FAIL"
            failures.append(miss)
        rows.append((label or net, target, values["constraint"], achieved, status))
    for clock in clocks:
        if clock["clock"] not in matched and clock["clock"] not in NO_PATH_CLOCKS:
            failures.append("clock %s has no timing result" % clock["clock"])
    return rows, failures


def closure_self_test():
    """Every clock at 1.05 times its target must fail the bar, and at 1.12 times pass it."""
    clocks = read_clocks()
    timed = [c for c in clocks if c["clock"] not in NO_PATH_CLOCKS]
    passed = failed = 0
    for factor, should_fail in ((1.05, True), (1.12, False)):
        for clock in timed:
            fmax = {c["object"]: {"achieved": c["target"] * (factor if c is clock else 1.2),
                                  "constraint": c["target"]} for c in timed}
            _, failures = judge_clocks("self-test", fmax, clocks)
            print("%s at %.2f x %.2f MHz: %s" % (clock["clock"], factor, clock["target"],
                                                  "; ".join(failures) or "passes"))
            named = [f for f in failures if "clock %s:" % clock["clock"] in f]
            good = (len(failures) == len(named) == 1) if should_fail else not failures
            passed += good
            failed += not good
    print("closure bar self-test: %d of %d cases as expected" % (passed, passed + failed))
    print("selftest: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def timing(run_dir, clocks, controls):
    log = read_text(os.path.join(run_dir, "nextpnr.log"))
    report = json.loads(read_text(os.path.join(run_dir, "report.json")))
    for section in ("fmax", "utilization"):
        require(section in report, "%s/report.json has no %s section" % (run_dir, section))
    require("Info: Routing complete." in log or "Router2 time" in log or
            "Routing complete" in log, "%s: routing did not complete" % run_dir)
    final = log.rfind("Info: Max frequency for clock")
    require(final >= 0, "%s: no final timing summary in the log" % run_dir)

    rows, failures = judge_clocks(os.path.basename(os.path.normpath(run_dir)), report["fmax"],
                                  clocks)

    hold = re.findall(r"(\d+) Hold/min time violations", log)
    hold_count = sum(int(h) for h in hold)
    if hold_count:
        failures.append("%d hold violations" % hold_count)
    cross = re.findall(r"Info: Max delay (\S+ \S+|<async>)\s+-> (\S+ \S+|<async>)\s*: ([0-9.]+) ns",
                       log[final:])
    for line in bad_warnings(log):
        failures.append(line)
    check_link_delays(os.path.join(run_dir, "routed.json"), controls, failures)
    check_dq_captures(os.path.join(run_dir, "routed.json"), clocks, failures)
    exit_code = read_text(os.path.join(run_dir, "exit_code")).strip() \
        if os.path.exists(os.path.join(run_dir, "exit_code")) else "?"
    if exit_code != "0":
        failures.append("nextpnr exit code %s" % exit_code)
    return rows, hold_count, cross, report["utilization"], failures


def pack_check(build, controls):
    log = read_text(os.path.join(build, "pack.log"))
    exit_code = read_text(os.path.join(build, "pack.exit_code")).strip()
    failures = [line.strip() for line in log.splitlines() if line.startswith("ERROR")]
    failures += bad_warnings(log)
    if exit_code != "0":
        failures.append("nextpnr exit code %s" % exit_code)
    require("Logic utilisation before packing" in log or "Device utilisation" in log,
            "pack log has no utilisation section")
    for line in log.splitlines():
        if re.search(r"Promoted '.*' to bank \d+ ECLK\d", line):
            print(line.replace("Info: ", ""))
    netlist = json.loads(read_text(os.path.join(build, "tc_fpga_top.json")))
    cells = [(name, cell["type"]) for module in netlist["modules"].values()
             for name, cell in module.get("cells", {}).items()]
    delay_cells = {name for name, kind in cells if kind == "DELAYF"}
    fixed_cells = {name for name, kind in cells if kind == "DELAYG"}
    packed = set(re.findall(r"IOLOGIC component (\S+) connected to PIO Bel", log))
    print("DELAYF cells in the netlist: %d, packed into an IOLOGIC: %d, DELAYG cells: %d" %
          (len(delay_cells), len(delay_cells & packed), len(fixed_cells)))
    if len(delay_cells) != LINK_PAIRS or not delay_cells <= packed or fixed_cells:
        failures.append("%d DELAYF cells, %d of them packed into an IOLOGIC, and %d DELAYG "
                        "cells for %d link pairs" % (len(delay_cells), len(delay_cells & packed),
                                                     len(fixed_cells), LINK_PAIRS))
    check_link_delays(os.path.join(build, "packed.json"), controls, failures)
    # The self-test mutates a netlist that passes, so it waits for one
    clocks = read_clocks()
    if check_dq_captures(os.path.join(build, "packed.json"), clocks, failures):
        failures += dq_self_test(os.path.join(build, "packed.json"), clocks)
    else:
        print("self-test not run, the netlist itself fails the DQ check")
    usage = re.search(r"Device utilisation:(.*?)\n\n", log, re.S)
    require(usage is not None, "pack log has no device utilisation table")
    print(usage.group(0).rstrip())
    for failure in failures:
        print("FAIL " + failure)
    print("pack: %d passed, %d failed" % (0 if failures else 1, len(failures)))
    return 1 if failures else 0


def run_report(args):
    clocks = read_clocks()
    failed = 0
    for run_dir in args.runs:
        print("== %s" % run_dir)
        try:
            rows, hold_count, cross, utilization, failures = timing(run_dir, clocks,
                                                                    args.delay_controls)
        except Failure as error:
            print("FAIL %s" % error)
            failed += 1
            continue
        print("%-12s %10s %10s %10s %10s  %s" % ("clock", "target", "bar", "constraint",
                                                  "achieved", ""))
        for label, target, constraint, achieved, status in rows:
            print("%-12s %10.2f %10.2f %10.2f %10.2f  %s" %
                  (label, target, CLOSURE_FACTOR * target, constraint, achieved, status))
        print("hold violations: %d" % hold_count)
        for launch, capture, delay in cross:
            print("crossing %s -> %s: %s ns" % (launch, capture, delay))
        for bel in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL",
                    "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "CLKDIVF", "ECLKSYNCB", "DCCA"):
            if bel in utilization:
                print("%-12s %6d / %6d" % (bel, utilization[bel]["used"],
                                           utilization[bel]["available"]))
        for failure in failures:
            print("FAIL %s: %s" % (run_dir, failure))
        if failures:
            failed += 1
    if args.units:
        print("== utilization per unit (hierarchy kept)")
        try:
            totals = unit_usage(args.units)
        except Failure as error:
            print("FAIL %s" % error)
            failed += 1
        else:
            print("%-42s %7s %7s %6s %5s %5s %5s %5s" %
                  ("unit", "LUT4", "budget", "FF", "EBR", "bgt", "MULT", "bgt"))
            for key, name, lut, ebr, mult in UNITS:
                use = totals[key]
                print("%-42s %7d %7d %6d %5d %5d %5d %5d" %
                      (name, use["lut"], lut, use["ff"], use["ebr"], ebr, use["mult"], mult))
            print("%-42s %7d %7d %6d %5d %5d %5d %5d" %
                  ("total", sum(t["lut"] for t in totals.values()), 45300,
                   sum(t["ff"] for t in totals.values()),
                   sum(t["ebr"] for t in totals.values()), 144,
                   sum(t["mult"] for t in totals.values()), 110))
    passed = len(args.runs) + (1 if args.units else 0) - failed
    print("report: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    pack = sub.add_parser("pack")
    pack.add_argument("build")
    run = sub.add_parser("run")
    for command in (pack, run):
        command.add_argument("--delay-controls", choices=("held", "routed"), required=True,
                             help="held: the link input delays sit in load, routed: logic "
                                  "drives LOADN, MOVE and DIRECTION")
    run.add_argument("--units")
    run.add_argument("runs", nargs="+")
    unmark = sub.add_parser("unmark-dq")
    unmark.add_argument("--pin", type=int, required=True)
    unmark.add_argument("source")
    unmark.add_argument("target")
    self_test = sub.add_parser("pack-self-test")
    self_test.add_argument("--pin", type=int, required=True)
    self_test.add_argument("build")
    sub.add_parser("closure-self-test")
    args = parser.parse_args()
    try:
        if args.command == "pack":
            return pack_check(args.build, args.delay_controls)
        if args.command == "unmark-dq":
            return unmark_dq(args.source, args.target, args.pin)
        if args.command == "pack-self-test":
            return pack_self_test(args.build, args.pin)
        if args.command == "closure-self-test":
            return closure_self_test()
        return run_report(args)
    except Failure as error:
        print("FAIL %s" % error)
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
