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

# SDRAM pins on the sdram clock. Each DQ pin is read by the input register of its own I/O
# cell, and every output and DQ enable register of the controller sits in the IOLOGIC of its
# pin, as sdram_clk leaves the output DDR cell of its own. Every command keeps sdram_cs_n low.
DQ_PORT = "sdram_dq"
DQ_PINS = 16
DQ_CLOCK = "sdram"
SDRAM_OUTPUTS = ("sdram_cke", "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_ba", "sdram_a",
                 "sdram_dqm")
SDRAM_CLOCK_PIN = "sdram_clk"
SDRAM_TIED = {"sdram_cs_n": "0"}
IO_LOGIC = ("IOLOGIC", "SIOLOGIC")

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


def driving_ports(module):
    """Net bit to the cell and port that drive it."""
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = (name, port)
    return drivers


def output_drivers(module):
    """Net bit to the name of the cell that drives it."""
    return {bit: name for bit, (name, _) in driving_ports(module).items()}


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


def io_buffers(module):
    """Net bit of each pad to the name and cell of its I/O buffer."""
    pads = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_IO":
            for bit in cell["connections"].get("B", []):
                pads[bit] = (name, cell)
    return pads


def pin_bits(module, port):
    """Pin name and net bit of each bit of a port."""
    entry = module["ports"].get(port)
    require(entry is not None, "the netlist has no port %s" % port)
    bits = entry["bits"]
    if len(bits) == 1:
        return [(port, bits[0])]
    return [("%s[%d]" % (port, index), bit) for index, bit in enumerate(bits)]


def port_pins(module, port):
    """Pin name and I/O buffer of each bit of a port, None where a pin has none."""
    pads = io_buffers(module)
    return [(pin, pads.get(bit)) for pin, bit in pin_bits(module, port)]


def dq_pads(module):
    """I/O buffer name and cell of each DQ pin, None where the pin has none."""
    pins = port_pins(module, DQ_PORT)
    require(len(pins) == DQ_PINS, "%s has %d bits" % (DQ_PORT, len(pins)))
    return [pad for _, pad in pins]


def placement(cell):
    """The BEL of a cell: constrained ones carry BEL, placed ones NEXTPNR_BEL."""
    attributes = cell.get("attributes", {})
    return attributes.get("NEXTPNR_BEL", attributes.get("BEL"))


def clock_faults(iologic, pio, names, clock_net):
    """The clock names of an IOLOGIC, and faults in its clock and its site."""
    clock_bits = iologic["connections"].get("CLK", [])
    clock = sorted(names.get(clock_bits[0], {"open"})) if clock_bits else ["open"]
    faults = []
    if not any(name == clock_net or name.endswith("." + clock_net) for name in clock):
        faults.append("clocked by %s" % ", ".join(clock))
    bel, pio_bel = placement(iologic), placement(pio)
    if bel is None or pio_bel is None or bel.rsplit("/", 1)[0] != pio_bel.rsplit("/", 1)[0]:
        faults.append("IOLOGIC at %s, pin at %s" % (bel, pio_bel))
    return ", ".join(clock), faults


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
                 if module["cells"][name]["type"] in IO_LOGIC and port == "PADDI"]
        fabric = ["%s.%s" % (name, port) for name, port in users if name not in in_io]
        if fabric:
            problems.append("%s drives the fabric (%s)" % (pin, ", ".join(sorted(fabric))))
        if len(in_io) != 1:
            problems.append("%s reaches %d IOLOGIC cells" % (pin, len(in_io)))
            continue
        iologic = module["cells"][in_io[0]]
        parameters = iologic.get("parameters", {})
        register = parameters.get("FF.INREGMODE", "").strip()
        faults = []
        if parameters.get("MODE", "").strip() != "IREG_OREG" or register != "FF":
            faults.append("no input register (MODE %s, FF.INREGMODE %s)" %
                          (parameters.get("MODE", "-").strip(), register or "-"))
        clock, more = clock_faults(iologic, pio, names, clock_net)
        faults += more
        if not iologic["connections"].get("INFF"):
            faults.append("INFF unused")
        problems += ["%s: %s" % (pin, fault) for fault in faults]
        rows.append((pin, placement(iologic), register or "-", clock,
                     "FAIL" if faults else "PASS"))
    return rows, problems


def output_faults(module, pio, registers, drivers):
    """Faults in the drive of one output pin, and its IOLOGIC when a single one drives it."""
    faults = []
    connections = pio["connections"]
    for port in ("I", "T"):
        if connections.get(port):
            cell, pin = drivers.get(connections[port][0], ("nothing", "-"))
            faults.append("%s driven from the fabric by %s.%s" % (port, cell, pin))
    driving = set()
    for port in ("IOLDO", "IOLTO") if "TSREG" in registers else ("IOLDO",):
        bits = connections.get(port, [])
        cell, pin = drivers.get(bits[0], (None, None)) if len(bits) == 1 else (None, None)
        if cell is None or pin != port or module["cells"][cell]["type"] not in IO_LOGIC:
            faults.append("%s not driven by an IOLOGIC" % port)
        else:
            driving.add(cell)
    if len(driving) != 1:
        return faults, None
    iologic = module["cells"][driving.pop()]
    parameters = {key: value.strip() for key, value in iologic.get("parameters", {}).items()}
    mode = parameters.get("MODE", "-")
    if registers == "ODDRX1":
        if mode != "IDDRX1_ODDRX1":
            faults.append("no output DDR cell (MODE %s)" % mode)
        return faults, iologic
    if mode != "IREG_OREG" or parameters.get("OUTREG.OUTREGMODE") != "FF":
        faults.append("no output register (MODE %s, OUTREG.OUTREGMODE %s)" %
                      (mode, parameters.get("OUTREG.OUTREGMODE", "-")))
    if "TSREG" in registers and parameters.get("TSREG.OUTREGMODE") != "FF":
        faults.append("no enable register (TSREG.OUTREGMODE %s)" %
                      parameters.get("TSREG.OUTREGMODE", "-"))
    if iologic["connections"].get("CE"):
        faults.append("clock enable on the I/O cell")
    return faults, iologic


def sdram_outputs(module, clock_net):
    """Find the output register of every SDRAM pin and the enable register of every DQ pin:
    one row per pin and a line per fault."""
    names = net_names(module)
    drivers = driving_ports(module)
    pins = [(pin, pad, "OUTREG") for port in SDRAM_OUTPUTS for pin, pad in port_pins(module, port)]
    pins += [(pin, pad, "OUTREG TSREG") for pin, pad in port_pins(module, DQ_PORT)]
    pins += [(pin, pad, "ODDRX1") for pin, pad in port_pins(module, SDRAM_CLOCK_PIN)]
    rows, problems = [], []
    for pin, pad, registers in pins:
        if pad is None:
            problems.append("%s has no I/O buffer" % pin)
            continue
        faults, iologic = output_faults(module, pad[1], registers, drivers)
        bel, clock = None, "-"
        if iologic is not None:
            bel = placement(iologic)
            clock, more = clock_faults(iologic, pad[1], names, clock_net)
            faults += more
        problems += ["%s: %s" % (pin, fault) for fault in faults]
        rows.append((pin, bel, registers, clock, "FAIL" if faults else "PASS"))

    # Pins without a register, driven by a constant
    constants = output_drivers(module)
    for port, value in sorted(SDRAM_TIED.items()):
        for pin, pad in port_pins(module, port):
            source = None if pad is None else \
                control_source(pad[1]["connections"].get("I"), constants)
            if source != value:
                problems.append("%s: %s, should be %s" % (pin, SOURCE_NAMES[source],
                                                          SOURCE_NAMES[value]))
            rows.append((pin, None, SOURCE_NAMES[source], "-",
                         "PASS" if source == value else "FAIL"))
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


def check_sdram_outputs(json_path, clocks, failures):
    clock_net = clock_object(clocks, DQ_CLOCK)
    rows, problems = sdram_outputs(top_module(json_path), clock_net)
    driven = [row for row in rows if row[0] not in SDRAM_TIED]
    passed = sum(1 for row in driven if row[-1] == "PASS")
    print("SDRAM output pins driven by their IOLOGIC on %s: %d, expected %d" %
          (clock_net, passed, len(driven)))
    for pin, bel, registers, clock, status in rows:
        print("  %-12s %-20s %-12s CLK %-12s %s" % (pin, bel or "-", registers, clock, status))
    for problem in problems:
        print("  " + problem)
    if problems or passed != len(driven):
        failures.append("%d of %d SDRAM output pins driven by their IOLOGIC, %d faults" %
                        (passed, len(driven), len(problems)))
        return False
    return True


def sdram_problems(module, clock_net):
    return dq_captures(module, clock_net)[1] + sdram_outputs(module, clock_net)[1]


def pin_faults(problems, pin):
    return [p for p in problems if p.startswith(pin + " ") or p.startswith(pin + ":")]


def pin_iologic(module, pin):
    """I/O buffer and IOLOGIC, each as name and cell, of the SDRAM pin named pin."""
    port = pin.split("[")[0]
    pads = dict(port_pins(module, port))
    require(pads.get(pin) is not None, "%s has no I/O buffer" % pin)
    pio = pads[pin][1]["connections"]
    for name, cell in module["cells"].items():
        connections = cell["connections"]
        if cell["type"] in IO_LOGIC and (
                (pio.get("IOLDO") and connections.get("IOLDO") == pio["IOLDO"]) or
                (pio.get("O") and connections.get("PADDI") == pio["O"])):
            return pads[pin], (name, cell)
    raise Failure("%s has no IOLOGIC to mutate" % pin)


def new_bit(module):
    """A net bit that the netlist does not use yet."""
    return 1 + max(bit for net in module["netnames"].values() for bit in net["bits"]
                   if isinstance(bit, int))


def fabric_flop(module, name, data, clock, output):
    module["cells"][name] = {
        "type": "TRELLIS_FF",
        "port_directions": {"DI": "input", "CLK": "input", "Q": "output"},
        "connections": {"DI": data, "CLK": clock, "Q": output},
    }


def sdram_self_test(json_path, clocks):
    """Run the SDRAM pin checks on faulty copies of the packed netlist, which they must reject
    at the pin changed and nowhere else."""
    clock_net = clock_object(clocks, DQ_CLOCK)
    other_net = clock_object(clocks, "eth")
    other_bits = [net["bits"] for net_name, net in top_module(json_path)["netnames"].items()
                  if net_name.replace("$glbnet$", "") == other_net]
    require(other_bits, "the netlist has no net %s" % other_net)
    results = []

    # A capture register left in the fabric, as nextpnr leaves a flop it cannot pack: the
    # IOLOGIC goes and a TRELLIS_FF reads the input buffer
    module = top_module(json_path)
    pin = "%s[5]" % DQ_PORT
    _, (name, iologic) = pin_iologic(module, pin)
    connections = iologic["connections"]
    del module["cells"][name]
    fabric_flop(module, "self_test_capture", connections["PADDI"], connections["CLK"],
                connections["INFF"])
    results.append(("capture register in the fabric", pin, module))

    # A capture register on the Ethernet clock
    module = top_module(json_path)
    pin = "%s[11]" % DQ_PORT
    _, (name, iologic) = pin_iologic(module, pin)
    iologic["connections"]["CLK"] = other_bits[0]
    results.append(("capture register on %s" % other_net, pin, module))

    # An address register left in the fabric, driving the I input of its buffer
    module = top_module(json_path)
    pin = "sdram_a[7]"
    (_, pio), (name, iologic) = pin_iologic(module, pin)
    connections = iologic["connections"]
    del module["cells"][name]
    del pio["connections"]["IOLDO"]
    pio["connections"]["I"] = [new_bit(module)]
    fabric_flop(module, "self_test_output", connections["TXDATA0"], connections["CLK"],
                pio["connections"]["I"])
    results.append(("output register in the fabric", pin, module))

    # A bank register on the Ethernet clock
    module = top_module(json_path)
    pin = "sdram_ba[1]"
    _, (name, iologic) = pin_iologic(module, pin)
    iologic["connections"]["CLK"] = other_bits[0]
    results.append(("output register on %s" % other_net, pin, module))

    # A DQ enable register left in the fabric, driving the T input of its buffer
    module = top_module(json_path)
    pin = "%s[9]" % DQ_PORT
    (_, pio), (name, iologic) = pin_iologic(module, pin)
    connections = iologic["connections"]
    for parameter in [key for key in iologic["parameters"] if key.startswith("TSREG.")]:
        del iologic["parameters"][parameter]
    del pio["connections"]["IOLTO"]
    del connections["IOLTO"]
    pio["connections"]["T"] = [new_bit(module)]
    fabric_flop(module, "self_test_enable", connections["TSDATA0"], connections["CLK"],
                pio["connections"]["T"])
    results.append(("enable register in the fabric", pin, module))

    # A clock enable on a DQ cell, as nextpnr packs one flop's enable for all three
    module = top_module(json_path)
    pin = "%s[3]" % DQ_PORT
    _, (name, iologic) = pin_iologic(module, pin)
    iologic["connections"]["CE"] = iologic["connections"]["TSDATA0"]
    iologic["parameters"]["CEMUX"] = "CE"
    iologic["parameters"]["CEOMUX"] = "CEMUX"
    results.append(("clock enable on the I/O cell", pin, module))

    failures = []
    for fault, pin, module in results:
        problems = sdram_problems(module, clock_net)
        caught = pin_faults(problems, pin)
        print("self-test, %s at %s: %s" % (fault, pin, "; ".join(caught) or "not caught"))
        if not caught or len(caught) != len(problems):
            failures.append("self-test: %s at %s %s" %
                            (fault, pin, "not caught" if not caught else "also faulted others"))
    return failures


def unmark(source, target, pin):
    """Copy a synthesized netlist with the I/O register mark taken off every flop of a pin."""
    design = json.loads(read_text(source))
    module = design["modules"].get("tc_fpga_top")
    require(module is not None, "%s has no module tc_fpga_top" % source)
    bits = dict(pin_bits(module, pin.split("[")[0]))
    require(pin in bits, "%s is not a pin of %s" % (pin, source))

    # Flops that drive the port, or the buffer of a DQ pin, or read that buffer
    outputs, inputs = [[bits[pin]]], []
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_IO" and cell["connections"].get("B") == [bits[pin]]:
            outputs += [cell["connections"].get(port, []) for port in ("I", "T")]
            inputs.append(cell["connections"].get("O", []))
    flops = [cell for cell in module["cells"].values() if cell["type"] == "TRELLIS_FF" and
             "syn_useioff" in cell["attributes"] and
             (cell["connections"].get("Q") in outputs or cell["connections"].get("DI") in inputs)]
    require(flops, "no marked flop drives or reads %s in %s" % (pin, source))
    for flop in flops:
        del flop["attributes"]["syn_useioff"]
        flop["attributes"].pop("ioff_dir", None)
    with open(target, "w") as handle:
        json.dump(design, handle)
    print("%s: %s written, syn_useioff taken off %d flops" % (pin, target, len(flops)))
    return 0


def pack_self_test(build, pin):
    """The SDRAM checks on a packed netlist with the flops of one pin unmarked must fault
    that pin alone."""
    exit_code = read_text(os.path.join(build, "pack.exit_code")).strip()
    require(exit_code == "0", "nextpnr exit code %s on the unmarked netlist" % exit_code)
    clocks = read_clocks()
    problems = sdram_problems(top_module(os.path.join(build, "packed.json")),
                              clock_object(clocks, DQ_CLOCK))
    caught = pin_faults(problems, pin)
    for problem in problems:
        print(("caught " if problem in caught else "unexpected ") + problem)
    good = bool(caught) and len(caught) == len(problems)
    print("pack self-test at %s: %d passed, %d failed" % (pin, 1 if good else 0,
                                                          0 if good else 1))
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
    check_sdram_outputs(os.path.join(run_dir, "routed.json"), clocks, failures)
    print_clock_to_output(cross, report, clock_object(clocks, DQ_CLOCK))
    exit_code = read_text(os.path.join(run_dir, "exit_code")).strip() \
        if os.path.exists(os.path.join(run_dir, "exit_code")) else "?"
    if exit_code != "0":
        failures.append("nextpnr exit code %s" % exit_code)
    return rows, hold_count, cross, report["utilization"], failures


def print_clock_to_output(cross, report, clock_net):
    """nextpnr's figures from an sdram clock edge to a pin: the largest delay to an unclocked
    end point, and the path behind it. nextpnr does not time the step from an IOLOGIC
    register or an output DDR cell to the pad, so the SDRAM pins have no figure of their own."""
    launch = [(edge, delay) for edge, end, delay in cross
              if end == "<async>" and edge.replace("$glbnet$", "").endswith(clock_net)]
    for edge, delay in launch:
        print("clock to output, %s -> <async>: %s ns" % (edge, delay))
    if not launch:
        print("clock to output: no path from %s to an unclocked end point" % clock_net)
    for path in report.get("critical_paths", []):
        if path["to"] == "<async>" and path["from"].replace("$glbnet$", "").endswith(clock_net):
            steps = path["path"]
            end = steps[-1]["to"] if steps else {"cell": "-", "port": "-"}
            print("  worst path %.2f ns, from %s to %s.%s" %
                  (sum(step["delay"] for step in steps),
                   steps[0]["from"]["cell"] if steps else "-", end["cell"], end["port"]))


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
    packed = os.path.join(build, "packed.json")
    captures = check_dq_captures(packed, clocks, failures)
    if check_sdram_outputs(packed, clocks, failures) and captures:
        failures += sdram_self_test(packed, clocks)
    else:
        print("self-test not run, the netlist itself fails the SDRAM pin checks")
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
    unmark_pin = sub.add_parser("unmark")
    unmark_pin.add_argument("--pin", required=True)
    unmark_pin.add_argument("source")
    unmark_pin.add_argument("target")
    self_test = sub.add_parser("pack-self-test")
    self_test.add_argument("--pin", required=True)
    self_test.add_argument("build")
    sub.add_parser("closure-self-test")
    args = parser.parse_args()
    try:
        if args.command == "pack":
            return pack_check(args.build, args.delay_controls)
        if args.command == "unmark":
            return unmark(args.source, args.target, args.pin)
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
