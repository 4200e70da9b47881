#!/usr/bin/env python3
"""Measure every listed clock crossing of a routed design against its own bound."""

import argparse
import bisect
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict, deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CROSSING_TABLE = os.path.join(ROOT, "constraints", "crossings.csv")
CLOCK_TABLE = os.path.join(ROOT, "constraints", "clock_table.csv")
KEPT_TABLE = os.path.join(ROOT, "constraints", "reset_kept.csv")
TABLE_COLUMNS = ["crossing", "from_clock", "to_clock", "launch", "capture", "bound_ns", "source"]
KEPT_COLUMNS = ["row", "sink", "reason"]

DEVICE_FLAGS = ["--85k", "--package", "CABGA756", "--speed", "8"]
NEXTPNR_TIMEOUT = 1200
RESULT_FILE = "crossings.json"

# A crossing fails above this share of its bound, as a clock fails under 1.10 times its target
LIMIT = 0.90

# Sources without a launch clock (pins, PLL lock, delay line flags)
ASYNC = "async"

# Path rule of each source. A synchronized crossing reaches its first flip-flop through
# routing or a one-source LUT, a reset assertion through an AND of named terms, and a
# held word through any logic. Any other source is judged on its bound alone.
PATH_RULES = {"Gray pointer": "synchronized", "level": "synchronized", "toggle": "synchronized",
              "stop": "synchronized", "handshake request": "synchronized",
              "handshake acknowledge": "synchronized", "asynchronous input": "synchronized",
              "restart step": "synchronized", "handshake word": "held", "held word": "held",
              "static copy": "held", "reset assertion": "reset"}

# A reset gate is judged on every value of its sources, so their number is kept small
MAXIMUM_TERMS = 8

# nextpnr's clock-pair figure and ours add the same floating point delays
PAIR_TOLERANCE_NS = 0.002

CASE = os.path.join(ROOT, "tests", "cases", "crossing")
SELF_TEST_BUILD = os.path.join(ROOT, "build", "crossing_self_test")
SYNCHRONIZERS = [os.path.join(ROOT, "rtl", "lib", "common", "tc_sync.sv"),
                 os.path.join(ROOT, "rtl", "lib", "common", "tc_reset_sync.sv")]
SELF_TEST_SOURCES = SYNCHRONIZERS + [os.path.join(ROOT, "rtl", "chip", "tc_cdc_handshake.sv"),
                                     os.path.join(CASE, "crossing_top.sv")]
GLITCH_SOURCES = SYNCHRONIZERS + [os.path.join(CASE, "glitch_top.sv")]
RESET_DOMAIN_SOURCES = SYNCHRONIZERS + [os.path.join(CASE, "reset_domain_top.sv")]


class CheckError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckError(message)


# nextpnr runs this file on the routed JSON with the context in ctx. It writes the SDF of
# the same design afterwards, which gives the cell delays that Python cannot reach.

def dump_design(context, path):
    cells = {}
    for name, cell in context.cells:
        clocks = {}
        for port_name, port in cell.ports:
            if "CLK" in port_name and port.net is not None:
                clocks[port_name] = port.net.name
        # LUT contents and mode, and the reset mode and polarity of a register
        # (nextpnr's iterators cannot feed a comprehension)
        params = {}
        if cell.type in ("TRELLIS_COMB", "TRELLIS_FF", "IOLOGIC", "SIOLOGIC"):
            for key, value in cell.params:
                params[key] = str(value)
        # RTL file and line of a register, for the reset domain report
        source = None
        for key, value in cell.attrs:
            if key == "src":
                source = str(value)
        cells[name] = {"type": cell.type, "bel": str(cell.bel) if cell.bel else None,
                       "clocks": clocks, "params": params, "source": source}
    nets = []
    for _, net in context.nets:
        if net.driver.cell is None:
            continue
        users = []
        for user in net.users:
            delay = context.getDelayNS(context.getNetinfoRouteDelay(net, user))
            users.append([user.cell.name, user.port, delay])
        nets.append([net.driver.cell.name, net.driver.port, users])
    with open(path, "w") as handle:
        json.dump({"cells": cells, "nets": nets}, handle)


# Tables

def clock_net(name):
    """A clock net as nextpnr names it, without its global buffer and I/O marks."""
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def read_clocks(path):
    require(os.path.exists(path), "missing clock table %s" % path)
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    require(rows and "clock" in rows[0] and "object" in rows[0],
            "%s has no clock and object columns" % path)
    return {row["clock"]: row["object"] for row in rows}


def glob_pattern(text):
    """fnmatch globs with * and ?, where brackets stand for themselves (array indices),
    and the names among them given in full."""
    parts = []
    for glob in text.split():
        parts.append("".join(".*" if c == "*" else "." if c == "?" else re.escape(c)
                             for c in glob))
    full = {glob for glob in text.split() if "*" not in glob and "?" not in glob}
    return re.compile("(?:%s)$" % "|".join(parts)), full


def read_csv(path, columns, kind):
    require(os.path.exists(path), "missing %s %s" % (kind, path))
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        require(reader.fieldnames == columns, "%s: header must be %s" % (path, ",".join(columns)))
        return list(reader)


def read_table(path, clocks, unresolved):
    rows = read_csv(path, TABLE_COLUMNS, "crossing table")
    require(rows, "%s lists no crossing" % path)
    seen = set()
    for number, row in enumerate(rows, start=2):
        where = "%s line %d" % (path, number)
        require(all(row.get(column) for column in TABLE_COLUMNS), "%s: empty field" % where)
        require(row["crossing"] not in seen, "%s: %s listed twice" % (where, row["crossing"]))
        seen.add(row["crossing"])
        # A clock that the clock table does not name must be a clock net of the design
        for side in ("from_clock", "to_clock"):
            if row[side] not in clocks and row[side] != ASYNC:
                clocks.setdefault(row[side], row[side])
                unresolved.setdefault(row[side], where)
        require(row["to_clock"] != ASYNC, "%s: a crossing cannot end on %s" % (where, ASYNC))
        require(row["from_clock"] != row["to_clock"], "%s: both sides on one clock" % where)
        if row["bound_ns"] == "none":
            row["bound"] = None
        else:
            try:
                row["bound"] = float(row["bound_ns"])
            except ValueError:
                raise CheckError("%s: bound %r is not a number or none" % (where, row["bound_ns"]))
            require(row["bound"] > 0, "%s: bound must be positive" % where)
        # Terms (globs marked with +) are named sources of a reset gate that start no path
        globs = row["launch"].split()
        terms = [glob[1:] for glob in globs if glob.startswith("+")]
        launches = [glob for glob in globs if not glob.startswith("+")]
        require(launches and all(terms), "%s: launch names no launch cell" % where)
        require(not terms or PATH_RULES.get(row["source"]) == "reset",
                "%s: terms (+) belong to reset assertions only" % where)
        row["launch_pattern"] = glob_pattern(" ".join(launches))
        row["term_pattern"] = glob_pattern(" ".join(terms)) if terms else None
        row["capture_pattern"] = glob_pattern(row["capture"])
        row["rule"] = PATH_RULES.get(row["source"])
    return rows


def read_kept(path):
    """Allowances of the reset domain rule: failing sinks whose safety is argued in words."""
    allowances = read_csv(path, KEPT_COLUMNS, "allowance table")
    for number, allowance in enumerate(allowances, start=2):
        where = "%s line %d" % (os.path.basename(path), number)
        require(None not in allowance and all(allowance.get(column) for column in KEPT_COLUMNS),
                "%s: every line needs a row, a sink and a reason" % where)
        allowance["where"] = where
        allowance["row_pattern"] = glob_pattern(allowance["row"])[0]
        allowance["sink_pattern"] = glob_pattern(allowance["sink"])[0]
    return allowances


# The routed design

SDF_INSTANCE = re.compile(r"\(INSTANCE\s*(.*?)\)\s*$")
SDF_IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) \((\d+):(\d+):(\d+)\)(?: \((\d+):(\d+):(\d+)\))?\)")
SDF_CHECK = re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) "
                       r"\((\d+):(\d+):(\d+)\)")


def sdf_name(text):
    return re.sub(r"\\(.)", r"\1", text.strip())


class Design:
    """Cells, routed connections and cell delays of one routed design."""

    def __init__(self, dump_path, sdf_path):
        with open(dump_path) as handle:
            dump = json.load(handle)
        self.cells = dump["cells"]
        self.driver = {}
        self.inputs = defaultdict(list)
        self.users = defaultdict(list)
        self.outputs = defaultdict(list)
        for cell, port, users in dump["nets"]:
            self.outputs[cell].append(port)
            for user, user_port, delay in users:
                self.driver[(user, user_port)] = (cell, port, delay)
                self.inputs[user].append(user_port)
                self.users[(cell, port)].append((user, user_port))

        # Clocked outputs and checks, and combinational arcs by output
        self.clocked = defaultdict(dict)
        self.arcs = defaultdict(lambda: defaultdict(list))
        self.checks = defaultdict(dict)
        instance = None
        with open(sdf_path) as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("(INSTANCE"):
                    instance = sdf_name(SDF_INSTANCE.match(text).group(1))
                elif text.startswith("(IOPATH"):
                    match = SDF_IOPATH.match(text)
                    require(match, "SDF line not understood: %s" % text)
                    source, sink = match.group(1), match.group(2)
                    delay = max(int(v) for v in match.groups()[2:] if v is not None) / 1000.0
                    if "CLK" in source:
                        self.clocked[instance][sink] = (source, delay)
                    else:
                        self.arcs[instance][sink].append((source, delay))
                elif text.startswith("(SETUPHOLD"):
                    match = SDF_CHECK.match(text)
                    require(match, "SDF line not understood: %s" % text)
                    port, clock = match.group(1), match.group(2)
                    setup = int(match.group(5)) / 1000.0
                    if port not in self.checks[instance] or self.checks[instance][port][1] < setup:
                        self.checks[instance][port] = (clock, setup)
                elif text.startswith(("(SETUP ", "(HOLD ", "(RECOVERY", "(REMOVAL")):
                    raise CheckError("SDF check not understood: %s" % text)
        require(self.clocked, "the SDF has no clocked cell")

        # Combinational arcs by input, for paths followed forwards
        self.onward = defaultdict(list)
        for cell, outputs in self.arcs.items():
            for output, sources in outputs.items():
                for source, _ in sources:
                    self.onward[(cell, source)].append(output)

    def clock_of(self, cell, pin):
        net = self.cells[cell]["clocks"].get(pin)
        return clock_net(net) if net else None

    def launch_clocks(self, cell):
        return {self.clock_of(cell, pin) for pin, _ in self.clocked.get(cell, {}).values()}

    def capture_clocks(self, cell):
        return {self.clock_of(cell, pin) for pin, _ in self.checks.get(cell, {}).values()}

    def location(self, cell):
        bel = self.cells[cell]["bel"] or ""
        match = re.match(r"X(\d+)/Y(\d+)", bel)
        return [int(match.group(1)), int(match.group(2))] if match else None

    def data_inputs(self, cell):
        """Input pins of a capture cell with a driver, clock pins left out."""
        return [port for port in self.inputs[cell]
                if port not in self.cells[cell]["clocks"] and "CLK" not in port]

    def setup(self, cell, port):
        return self.checks.get(cell, {}).get(port, (None, 0.0))[1]

    def is_lut(self, cell, port):
        """A LUT output in logic mode (not a carry, RAM or wide-function mux)."""
        info = self.cells[cell]
        return info["type"] == "TRELLIS_COMB" and port == "F" and \
            info["params"].get("MODE", "LOGIC") == "LOGIC"

    def lut_inputs(self, cell):
        return [pin for pin in "ABCD" if (cell, pin) in self.driver]

    def is_constant(self, cell, port):
        return self.is_lut(cell, port) and not self.lut_inputs(cell)

    def lut_output(self, cell, values):
        """Output of a LUT for input values by pin. An unconnected input must not matter."""
        text = self.cells[cell]["params"].get("INITVAL", "")
        require(re.fullmatch(r"[01]{16}", text), "LUT %s has INITVAL %r" % (cell, text))
        table = int(text, 2)
        outputs = set()
        for spare in range(16):
            index = 0
            for bit, pin in enumerate("ABCD"):
                value = values[pin] if pin in values else (spare >> bit) & 1
                index |= value << bit
            outputs.add((table >> index) & 1)
        require(len(outputs) == 1, "LUT %s depends on an unconnected input" % cell)
        return outputs.pop()

    def arrival(self, cell, port, start, memo):
        """Latest arrival at an output pin from the launch pins that start() times, or None.
        The pin it came through is kept for the path report."""
        key = (cell, port)
        if key in memo:
            return memo[key]
        memo[key] = None
        best = start(cell, port)
        if best is None:
            for source, delay in self.arcs.get(cell, {}).get(port, []):
                driver = self.driver.get((cell, source))
                if driver is None:
                    continue
                earlier = self.arrival(driver[0], driver[1], start, memo)
                if earlier is not None and (best is None or earlier[0] + driver[2] + delay > best[0]):
                    best = (earlier[0] + driver[2] + delay, source, driver[2], delay)
        memo[key] = best
        return best

    def trace(self, cell, port, memo):
        """Launch cell and the routing and logic shares of the path that arrival() kept."""
        routing = logic = 0.0
        while True:
            step = memo[(cell, port)]
            if step[1] is None:
                return cell, step[0], routing, logic
            source, route, delay = step[1], step[2], step[3]
            routing += route
            logic += delay
            cell, port = self.driver[(cell, source)][:2]

    def cone(self, cell, port, wanted, found, seen):
        """Cells for which wanted() holds at the start of any path into an output pin."""
        if (cell, port) in seen:
            return
        seen.add((cell, port))
        if wanted(cell, port):
            found.add(cell)
            return
        for source, _ in self.arcs.get(cell, {}).get(port, []):
            driver = self.driver.get((cell, source))
            if driver is not None:
                self.cone(driver[0], driver[1], wanted, found, seen)


# Path rules

def describe(design, cell):
    info = design.cells[cell]
    if info["type"] == "TRELLIS_COMB":
        return "%s (%s)" % (cell, info["params"].get("MODE", "LOGIC"))
    clock = design.clock_of(cell, "CLK") if info["type"] == "TRELLIS_FF" else None
    return "%s (%s%s)" % (cell, info["type"], ", " + clock if clock else "")


def glitch_fault(design, cell, port, is_launch):
    """Why a first synchronizer input reached from the launch cells can glitch, or None.
    It must be driven by one launch cell through routing alone, or through one LUT whose
    other inputs are constant (a buffer or an inverter)."""
    source = design.driver[(cell, port)][:2]
    if is_launch(*source):
        return None
    if not design.is_lut(*source):
        return "%s.%s is driven by %s, not by a launch cell" % \
            (cell, port, describe(design, source[0]))
    lut = source[0]
    sources = []
    for pin in design.lut_inputs(lut):
        driver = design.driver[(lut, pin)][:2]
        if not design.is_constant(*driver) and driver not in sources:
            sources.append(driver)
    others = [driver for driver in sources if not is_launch(*driver)]
    launches = [driver for driver in sources if is_launch(*driver)]
    if others:
        kind = "a further cell" if design.cells[others[0][0]]["type"] == "TRELLIS_COMB" \
            else "a second source"
        return "%s.%s takes LUT %s with %s %s" % \
            (cell, port, lut, kind, describe(design, others[0][0]))
    if len({driver[0] for driver in launches}) > 1:
        return "%s.%s takes LUT %s with a second launch cell %s beside %s" % \
            (cell, port, lut, launches[1][0], launches[0][0])
    return None


def reset_fault(design, cell, port, named):
    """Why a reset input reached from the launch cells could assert on its own, or None.
    It must be the asynchronous reset of a flip-flop, driven through routing or a tree of
    LUTs from sources that the row names, and released for exactly one value of them, so
    its function is an AND of one literal per source."""
    info = design.cells[cell]
    if info["type"] != "TRELLIS_FF" or port != "LSR" or \
            info["params"].get("SRMODE") != "ASYNC":
        return "the launch cells reach %s.%s, which is not an asynchronous reset" % (cell, port)

    # LUT tree and its sources
    luts, sources, stack = {}, [], [(cell, port)]
    while stack:
        driver = design.driver[stack.pop()][:2]
        if design.is_lut(*driver):
            if driver[0] not in luts:
                luts[driver[0]] = design.lut_inputs(driver[0])
                stack += [(driver[0], pin) for pin in luts[driver[0]]]
        elif design.cells[driver[0]]["type"] == "TRELLIS_COMB":
            return "%s.%s takes %s on its reset path" % (cell, port, describe(design, driver[0]))
        elif not named(driver[0]):
            return "%s.%s takes %s, which the row does not name" % \
                (cell, port, describe(design, driver[0]))
        elif driver not in sources:
            sources.append(driver)
    if len(sources) > MAXIMUM_TERMS:
        return "%s.%s has %d sources, more than %d" % (cell, port, len(sources), MAXIMUM_TERMS)

    # LSRMUX INV makes the pin active low
    asserted = 0 if info["params"].get("LSRMUX") == "INV" else 1
    released = 0
    for number in range(2 ** len(sources)):
        values = {source: (number >> bit) & 1 for bit, source in enumerate(sources)}

        def value(pin_cell, pin):
            driver = design.driver[(pin_cell, pin)][:2]
            if driver not in values:
                values[driver] = design.lut_output(
                    driver[0], {lut_pin: value(driver[0], lut_pin) for lut_pin in luts[driver[0]]})
            return values[driver]

        released += value(cell, port) != asserted
    if released != 1:
        return "%s.%s is not an AND of one term per source: %d of %d values of %s release it" % \
            (cell, port, released, 2 ** len(sources), " ".join(source[0] for source in sources))
    return None


def measure(design, row, clocks):
    """Figure of one crossing: cells on its paths, the worst path and why it failed.

    The figure adds what nextpnr adds for a clock pair: clock-to-out of the launch cell
    (nothing for an asynchronous source), routed delays, LUT and carry delays, and the
    setup or recovery time of the capture pin. Clock insertion delay and skew are left out.
    """
    from_net = None if row["from_clock"] == ASYNC else clock_net(clocks[row["from_clock"]])
    to_net = clock_net(clocks[row["to_clock"]])

    # Launch: cells with a clocked output on the launch clock. An asynchronous source (pin,
    # PLL, delay line) must be named in full, so a wildcard cannot pull in flip-flops.
    pattern, full = row["launch_pattern"]
    launch = set()
    for cell, info in design.cells.items():
        if info["type"] == "TRELLIS_COMB" or not pattern.match(cell):
            continue
        if (cell in full) if from_net is None else from_net in design.launch_clocks(cell):
            launch.add(cell)

    # Capture: cells checked against the capture clock, and cells with no check at all
    # (clock buffers and dividers) where they are named in full
    pattern, full = row["capture_pattern"]
    capture = set()
    for cell, info in design.cells.items():
        if info["type"] == "TRELLIS_COMB" or not pattern.match(cell):
            continue
        checked = design.capture_clocks(cell)
        if to_net in checked or (not checked and cell in full):
            capture.add(cell)

    def start(cell, port):
        if cell not in launch:
            return None
        if from_net is None:
            return (0.0, None)
        clocked = design.clocked.get(cell, {}).get(port)
        if clocked and design.clock_of(cell, clocked[0]) == from_net:
            return (clocked[1], None)
        return None

    memo = {}
    worst = None
    launched, captured, reached = set(), set(), []
    for cell in sorted(capture):
        for port in design.data_inputs(cell):
            driver = design.driver[(cell, port)]
            arrival = design.arrival(driver[0], driver[1], start, memo)
            if arrival is None:
                continue
            captured.add(cell)
            reached.append((cell, port))
            design.cone(driver[0], driver[1], lambda c, p: start(c, p) is not None, launched,
                        set())
            setup = design.setup(cell, port)
            total = arrival[0] + driver[2] + setup
            if worst is None or total > worst["delay_ns"]:
                source, clock_to_out, routing, logic = design.trace(driver[0], driver[1], memo)
                worst = {"delay_ns": round(total, 4), "launch": source,
                         "launch_at": design.location(source), "capture": cell,
                         "capture_pin": port, "capture_at": design.location(cell),
                         "clock_to_out_ns": round(clock_to_out, 4),
                         "routing_ns": round(routing + driver[2], 4),
                         "logic_ns": round(logic, 4), "setup_ns": round(setup, 4)}

    result = {"crossing": row["crossing"], "from_clock": row["from_clock"],
              "to_clock": row["to_clock"], "bound_ns": row["bound"], "source": row["source"],
              "rule": row["rule"] or "bound only",
              "launch_matched": len(launch), "capture_matched": len(capture),
              "launch_cells": len(launched), "capture_cells": len(captured),
              "worst": worst, "percent": None, "status": "pass", "reasons": [],
              "captured": sorted(captured)}
    reasons = result["reasons"]
    if not launch or not capture:
        reasons.append("%s pattern matches no cell on clock %s" %
                       (("launch", row["from_clock"]) if not launch else
                        ("capture", row["to_clock"])))
    elif worst is None:
        reasons.append("no connected path from launch to capture")
    else:
        # A capture pattern must not pass by also matching cells off the crossing
        unreached = sorted(capture - captured)
        if unreached:
            reasons.append("capture pattern matches %d cells that no launch cell reaches, "
                           "for example %s" % (len(unreached), unreached[0]))

        # Path rule on every input that a launch cell reaches
        if row["rule"] == "synchronized":
            faults = [glitch_fault(design, cell, port, lambda c, p: start(c, p) is not None)
                      for cell, port in reached]
        elif row["rule"] == "reset":
            terms = row["term_pattern"]

            def named(cell):
                return cell in launch or bool(terms and terms[0].match(cell))

            faults = [reset_fault(design, cell, port, named) for cell, port in reached]
        else:
            faults = []
        faults = [fault for fault in faults if fault]
        if faults:
            reasons.append(faults[0] + ("" if len(faults) == 1 else
                                        " (and %d more inputs)" % (len(faults) - 1)))

        if row["bound"] is not None:
            result["percent"] = round(100.0 * worst["delay_ns"] / row["bound"], 1)
            if worst["delay_ns"] > LIMIT * row["bound"]:
                reasons.append("%.2f ns is above %d %% of its bound of %.2f ns" %
                               (worst["delay_ns"], round(100 * LIMIT), row["bound"]))
    if reasons:
        result["status"] = "FAIL"
    elif row["bound"] is None:
        result["status"] = "no bound"
    return result, launch, capture


# Reset domains

def reset_sources(design, cell, port):
    """Flip-flops, pins and hard cells behind an input pin, through combinational cells."""
    found = set()
    driver = design.driver[(cell, port)]
    design.cone(driver[0], driver[1], lambda c, p: not design.arcs.get(c, {}).get(p), found,
                set())
    return sorted(found)


def source_line(design, cell):
    """File and line of the RTL behind a cell as yosys noted them, or its instance where
    only yosys's own cell library is named."""
    for entry in (design.cells[cell].get("source") or "").split("|"):
        match = re.match(r"(.*):(\d+)", entry)
        if match and "/share/yosys/" not in match.group(1):
            return "%s:%s" % (os.path.basename(match.group(1)), match.group(2))
    return "instance %s" % re.sub(r"\[\d+\]", "[*]", cell.rsplit(".", 1)[0] if "." in cell
                                  else "top")


def storage_kind(design, cell):
    info = design.cells[cell]
    if info["type"] == "TRELLIS_COMB":
        return "distributed RAM" if info["params"].get("MODE") == "DPRAM" else \
            info["params"].get("MODE", "LOGIC")
    return "block RAM" if info["type"] == "DP16KD" else \
        "I/O register" if "IOLOGIC" in info["type"] else info["type"]


def reset_domain(design, row, launch, clocks, synchronized):
    """Flip-flops of the capture clock that a reset assertion clears, and the clocked inputs
    of that clock which take their outputs without being cleared with them.

    A flip-flop is cleared when its asynchronous reset is reached through combinational
    cells from a launch cell or from a flip-flop already cleared, so a reset synchronizer
    passes the assertion on. Outputs are followed along the SDF's combinational arcs (LUTs,
    carry cells, wide-function muxes, distributed RAM reads and the RAM write cell) to the
    first input with a setup check. An output pin or a hard cell input without a check ends
    a path unjudged.
    """
    from_net = None if row["from_clock"] == ASYNC else clock_net(clocks[row["from_clock"]])
    to_net = clock_net(clocks[row["to_clock"]])
    result = {"crossing": row["crossing"], "from_clock": row["from_clock"],
              "to_clock": row["to_clock"], "cleared": 0, "cleared_cells": [], "failing": [],
              "argued": [], "unjudged": [], "synchronized": [], "other_clock": 0,
              "unclocked_ends": 0, "reasons": []}

    # Flip-flops and I/O registers in asynchronous reset mode
    def asynchronous(cell):
        return design.cells[cell]["params"].get("SRMODE") == "ASYNC"

    def reset_driven(cell):
        driver = design.driver.get((cell, "LSR"))
        return driver is not None and not design.is_constant(*driver[:2])

    if not launch:
        result["reasons"].append("reset domain: the launch pattern matches no cell")
        return result

    # Launch outputs: clocked ones on the launch clock, every output of a pin or PLL
    if from_net is None:
        starts = [(cell, port) for cell in sorted(launch) for port in design.outputs[cell]]
    else:
        starts = [(cell, port) for cell in sorted(launch)
                  for port, (pin, _) in sorted(design.clocked.get(cell, {}).items())
                  if design.clock_of(cell, pin) == from_net]

    # Cleared flip-flops, to a fixed point through the reset synchronizers
    cleared = set()
    seen = set(starts)
    queue = deque(starts)
    while queue:
        for user, pin in design.users.get(queue.popleft(), []):
            if "CLK" in pin:
                continue
            following = list(design.onward.get((user, pin), []))
            if pin == "LSR" and asynchronous(user) and user not in cleared and \
                    design.clock_of(user, "CLK") == to_net:
                cleared.add(user)
                following += list(design.clocked.get(user, {}))
            for output in following:
                if (user, output) not in seen:
                    seen.add((user, output))
                    queue.append((user, output))
    result["cleared"] = len(cleared)
    result["cleared_cells"] = sorted(cleared)
    if not cleared:
        result["reasons"].append("reset domain: the launch cells clear no flip-flop of clock %s"
                                 % row["to_clock"])
        return result

    # First clocked inputs after the cleared flip-flops, with one shortest path to each
    before = {}
    for cell in sorted(cleared):
        for port in design.clocked.get(cell, {}):
            before[(cell, port)] = None
    queue = deque(before)
    reached = {}
    while queue:
        cell, port = queue.popleft()
        for user, pin in design.users.get((cell, port), []):
            if "CLK" in pin:
                continue
            following = design.onward.get((user, pin), [])
            for output in following:
                if (user, output) not in before:
                    before[(user, output)] = ((cell, port), pin)
                    queue.append((user, output))
            if design.cells[user]["type"] == "TRELLIS_FF" or pin in design.checks.get(user, {}):
                reached.setdefault(user, (pin, (cell, port)))
            elif not following:
                result["unclocked_ends"] += 1

    def path(sink):
        pin, (cell, port) = reached[sink]
        steps = ["%s.%s" % (sink, pin)]
        while before[(cell, port)] is not None:
            previous, through = before[(cell, port)]
            steps.append("%s.%s>%s" % (cell, through, port))
            cell, port = previous
        steps.append("%s.%s" % (cell, port))
        return " -> ".join(reversed(steps))

    # A sink that keeps an asynchronous reset of its own holds state through this one
    for sink, (pin, _) in sorted(reached.items()):
        if sink in cleared:
            continue
        flop = design.cells[sink]["type"] == "TRELLIS_FF"
        clock = design.clock_of(sink, "CLK" if flop else design.checks[sink][pin][0])
        if clock != to_net:
            result["other_clock"] += 1
        elif sink in synchronized:
            result["synchronized"].append(sink)
        elif asynchronous(sink) and reset_driven(sink):
            result["failing"].append({"sink": sink, "source": source_line(design, sink),
                                      "reset": reset_sources(design, sink, "LSR"),
                                      "path": path(sink)})
        else:
            kind = ("synchronous reset" if reset_driven(sink) else "no reset") if flop else \
                storage_kind(design, sink)
            result["unjudged"].append({"sink": sink, "source": source_line(design, sink),
                                       "kind": kind, "path": path(sink)})
    return result


def argue(domain, allowances):
    """Take the failing sinks that an allowance of this row matches, by RTL line or by cell
    name, off the fail list. The first allowance that matches a sink argues it, and an
    allowance of this row that argues no sink is stale."""
    mine = [allowance for allowance in allowances
            if allowance["row_pattern"].match(domain["crossing"])]
    used = set()
    failing = []
    for sink in domain["failing"]:
        allowance = next((allowance for allowance in mine
                          if allowance["sink_pattern"].match(sink["source"]) or
                          allowance["sink_pattern"].match(sink["sink"])), None)
        if allowance is None:
            failing.append(sink)
            continue
        used.add(allowance["where"])
        domain["argued"].append(dict(sink, reason=allowance["reason"],
                                     allowance=allowance["where"]))
    domain["failing"] = failing
    for allowance in mine:
        if allowance["where"] not in used:
            domain["reasons"].append("reset domain: the allowance for %s on %s matches no "
                                     "failing sink, so it is stale" %
                                     (allowance["sink"], allowance["where"]))
    if failing:
        domain["reasons"].append(
            "reset domain: %d flip-flop%s of clock %s with an asynchronous reset from another "
            "source take%s the output of a flip-flop that this reset clears, for example %s" %
            (len(failing), "s" if len(failing) > 1 else "", domain["to_clock"],
             "" if len(failing) > 1 else "s", failing[0]["path"]))


def cross_clock_paths(design):
    """Every path between clocked cells of two clocks: the worst figure of each clock pair
    and the launch cells behind each capture pin."""

    # Latest arrival per launch clock, kept apart so each pair gets its own worst
    domains = {}

    def reach(cell, port):
        key = (cell, port)
        if key in domains:
            return domains[key]
        domains[key] = {}
        found = {}
        clocked = design.clocked.get(cell, {}).get(port)
        if clocked:
            found[design.clock_of(cell, clocked[0])] = clocked[1]
        else:
            for source, delay in design.arcs.get(cell, {}).get(port, []):
                driver = design.driver.get((cell, source))
                if driver is None:
                    continue
                for clock, time in reach(driver[0], driver[1]).items():
                    found[clock] = max(found.get(clock, 0.0), time + driver[2] + delay)
        domains[key] = found
        return found

    def launched_by(clock):
        def wanted(cell, port):
            clocked = design.clocked.get(cell, {}).get(port)
            return clocked is not None and design.clock_of(cell, clocked[0]) == clock
        return wanted

    pairs = {}
    paths = []
    for cell in design.checks:
        if cell not in design.cells:
            continue
        for port, (pin, setup) in design.checks[cell].items():
            driver = design.driver.get((cell, port))
            if driver is None:
                continue
            capture_clock = design.clock_of(cell, pin)
            for clock, time in reach(driver[0], driver[1]).items():
                if clock == capture_clock or clock is None or capture_clock is None:
                    continue
                total = time + driver[2] + setup
                pairs[(clock, capture_clock)] = max(pairs.get((clock, capture_clock), 0.0), total)
                launched = set()
                design.cone(driver[0], driver[1], launched_by(clock), launched, set())
                paths += [(source, clock, cell, port, capture_clock) for source in launched]
    return pairs, paths


def nextpnr_pairs(seed_dir):
    """nextpnr's worst path of every pair of two clocks, from its JSON report."""
    path = os.path.join(seed_dir, "report.json")
    require(os.path.exists(path), "missing %s, so nextpnr's clock-pair figures are unknown" % path)
    with open(path) as handle:
        report = json.load(handle)
    require("critical_paths" in report, "%s has no critical_paths section" % path)
    pairs = {}
    for entry in report["critical_paths"]:
        ends = []
        for side in (entry["from"], entry["to"]):
            match = re.fullmatch(r"(posedge|negedge) (\S+)", side)
            ends.append(match and (match.group(1), clock_net(match.group(2))))
        if not ends[0] or not ends[1] or ends[0][1] == ends[1][1]:
            continue
        require(ends[0][0] == ends[1][0] == "posedge",
                "%s: falling-edge pair %s -> %s is not handled" % (path, entry["from"], entry["to"]))
        pairs[(ends[0][1], ends[1][1])] = sum(step["delay"] for step in entry["path"])
    return pairs


def figure(value):
    return "none" if value is None else "%.3f ns" % value


def design_clocks(design):
    return {clock_net(net) for cell in design.cells.values() for net in cell["clocks"].values()}


def resolve_clocks(design, unresolved):
    found = design_clocks(design)
    for name, where in sorted(unresolved.items()):
        require(clock_net(name) in found,
                "%s: unknown clock %s, neither in the clock table nor a clock net of the "
                "design" % (where, name))


def evaluate(design, rows, clocks, nextpnr, allowances=()):
    """Judge every listed crossing, the clock pairs and the paths that no row lists."""
    failures = []
    results = []
    members = []
    for row in rows:
        result, launch, capture = measure(design, row, clocks)
        results.append(result)
        members.append((launch, capture))

    # Reset domains, where every reset assertion comes from another clock or from outside
    synchronized = {cell for row, result in zip(rows, results) if row["rule"] == "synchronized"
                    for cell in result["captured"]}
    domains = []
    for row, result, (launch, _) in zip(rows, results, members):
        if row["rule"] == "reset":
            domain = reset_domain(design, row, launch, clocks, synchronized)
            argue(domain, allowances)
            domains.append(domain)
            result["reasons"] += domain["reasons"]
            if domain["reasons"]:
                result["status"] = "FAIL"
        failures += [(row["crossing"], reason) for reason in result["reasons"]]
    for allowance in allowances:
        if not any(allowance["row_pattern"].match(domain["crossing"]) for domain in domains):
            failures.append(("reset allowances", "%s names %s, which matches no reset "
                             "assertion of the table" % (allowance["where"], allowance["row"])))

    # Every path between two clocks must belong to a listed crossing
    names = {clock_net(net): name for name, net in clocks.items()}
    pairs, paths = cross_clock_paths(design)
    unlisted = defaultdict(set)
    for source, source_clock, cell, port, clock in paths:
        if not any(source in launch and cell in capture for launch, capture in members):
            unlisted[(names.get(source_clock, source_clock),
                      names.get(clock, clock))].add((source, cell, port))
    for (source_clock, clock), found in sorted(unlisted.items()):
        failures.append(("unlisted", "%d paths from %s to %s, for example %s -> %s.%s" %
                         ((len(found), source_clock, clock) + sorted(found)[0])))

    # The worst path of each clock pair must be nextpnr's own figure
    pair_rows = []
    for key in sorted(set(pairs) | set(nextpnr)):
        ours, theirs = pairs.get(key), nextpnr.get(key)
        agree = ours is not None and theirs is not None and abs(ours - theirs) <= PAIR_TOLERANCE_NS
        pair = [names.get(key[0], key[0]), names.get(key[1], key[1])]
        pair_rows.append({"from": pair[0], "to": pair[1], "measured_ns": ours,
                          "nextpnr_ns": theirs, "agree": agree})
        if not agree:
            failures.append(("clock pair", "%s -> %s: measured %s, nextpnr %s" %
                             (pair[0], pair[1], figure(ours), figure(theirs))))
    return {"crossings": results, "clock_pairs": pair_rows, "reset_domains": domains,
            "unlisted": {"%s -> %s" % key: sorted("%s -> %s.%s" % path for path in found)
                         for key, found in unlisted.items()},
            "failures": [{"where": where, "reason": reason} for where, reason in failures]}


def load_design(seed_dir):
    """Run nextpnr on a routed design to read its net delays and write its SDF."""
    path = os.path.join(seed_dir, "routed.json")
    require(os.path.exists(path), "missing %s" % path)
    require(shutil.which("nextpnr-ecp5"), "nextpnr-ecp5 is not installed")
    log = os.path.join(seed_dir, "crossing_nextpnr.log")
    with tempfile.TemporaryDirectory() as folder:
        dump = os.path.join(folder, "nets.json")
        sdf = os.path.join(folder, "routed.sdf")
        command = ["nextpnr-ecp5"] + DEVICE_FLAGS + ["--json", path, "--run",
                                                     os.path.abspath(__file__), "--sdf", sdf,
                                                     "-l", log]
        try:
            completed = subprocess.run(command, env=dict(os.environ, CROSSING_DUMP=dump),
                                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                                       timeout=NEXTPNR_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise CheckError("nextpnr did not finish reading %s in %d s" % (path, NEXTPNR_TIMEOUT))
        require(completed.returncode == 0 and os.path.exists(dump) and os.path.exists(sdf),
                "nextpnr exit code %d reading %s, see %s" % (completed.returncode, path, log))
        return Design(dump, sdf)


def print_result(result):
    print("%-30s %-6s %-6s %6s %7s %8s %8s %8s  %s" %
          ("crossing", "from", "to", "launch", "capture", "worst", "bound", "of bound", "status"))
    for row in result["crossings"]:
        worst = row["worst"]
        print("%-30s %-6s %-6s %6d %7d %8s %8s %8s  %s" %
              (row["crossing"], row["from_clock"], row["to_clock"], row["launch_cells"],
               row["capture_cells"], "%.2f ns" % worst["delay_ns"] if worst else "-",
               "%.2f ns" % row["bound_ns"] if row["bound_ns"] else "none",
               "%.1f %%" % row["percent"] if row["percent"] is not None else "-", row["status"]))
    for row in result["crossings"]:
        if row["rule"] == "bound only":
            print("note %s: source %r has no path rule, so only its bound is checked" %
                  (row["crossing"], row["source"]))
    for row in result["crossings"]:
        worst = row["worst"]
        if row["status"] == "FAIL" and worst:
            print("  %s: %s at %s -> %s.%s at %s (clock-to-out %.3f, routing %.3f, logic %.3f, "
                  "setup %.3f ns)" % (row["crossing"], worst["launch"], worst["launch_at"],
                                      worst["capture"], worst["capture_pin"], worst["capture_at"],
                                      worst["clock_to_out_ns"], worst["routing_ns"],
                                      worst["logic_ns"], worst["setup_ns"]))
    print_domains(result["reset_domains"])
    for pair in result["clock_pairs"]:
        print("clock pair %s -> %s: measured %s, nextpnr %s" %
              (pair["from"], pair["to"], figure(pair["measured_ns"]), figure(pair["nextpnr_ns"])))
    for failure in result["failures"]:
        print("FAIL %s: %s" % (failure["where"], failure["reason"]))


def print_domains(domains):
    """One line per row, then its failing and unjudged sinks by RTL line, each group with
    one example path. Every sink and its path is in the JSON result."""
    for domain in domains:
        kinds = defaultdict(int)
        for sink in domain["unjudged"]:
            kinds[sink["kind"]] += 1
        status = "FAIL" if domain["failing"] else "ERROR" if domain["reasons"] else "pass"
        print("reset domain %s (%s -> %s): %d cleared, %d failing, %d argued, %d unjudged%s, "
              "%d synchronizer inputs, %d inputs on other clocks, %d ends at pins or hard "
              "cells, %s" %
              (domain["crossing"], domain["from_clock"], domain["to_clock"], domain["cleared"],
               len(domain["failing"]), len(domain["argued"]), len(domain["unjudged"]),
               " (%s)" % ", ".join("%s %d" % item for item in sorted(kinds.items()))
               if kinds else "", len(domain["synchronized"]), domain["other_clock"],
               domain["unclocked_ends"], status))
        if status == "ERROR":
            for reason in domain["reasons"]:
                print("  error: %s" % reason)
        argued = defaultdict(list)
        for sink in domain["argued"]:
            argued[(sink["allowance"], sink["source"])].append(sink)
        for (allowance, source), members in sorted(argued.items()):
            print("  argued, not checked: %d at %s (%s): %s" %
                  (len(members), source, allowance, members[0]["reason"]))
        for label, sinks in (("fail", domain["failing"]), ("unjudged", domain["unjudged"])):
            groups = defaultdict(list)
            for sink in sinks:
                groups[(sink["source"], sink.get("kind", ""))].append(sink)
            for (source, kind), members in sorted(groups.items()):
                example = members[0]
                reset = " with its own reset from %s" % " ".join(example["reset"]) \
                    if "reset" in example else ""
                print("  %s %d at %s%s%s: %s" % (label, len(members), source,
                                                 " (%s)" % kind if kind else "", reset,
                                                 example["path"]))
    if any(domain["unjudged"] for domain in domains):
        print("note: the reset domain rule does not judge a flip-flop without an asynchronous "
              "reset, or a RAM, that takes the output of a cleared flip-flop, so such sinks "
              "are listed as unjudged and never fail it")


def routed_check(args):
    clocks = read_clocks(args.clocks)
    unresolved = {}
    rows = read_table(args.table, clocks, unresolved)

    # The allowances belong to the device table
    kept = args.kept or (KEPT_TABLE if os.path.abspath(args.table) == CROSSING_TABLE else None)
    allowances = read_kept(kept) if kept else []
    failed = 0
    for seed_dir in args.seeds:
        print("== %s" % seed_dir)
        try:
            design = load_design(seed_dir)
            resolve_clocks(design, unresolved)
            result = evaluate(design, rows, clocks, nextpnr_pairs(seed_dir), allowances)
        except CheckError as error:
            print("FAIL %s" % error)
            failed += 1
            continue
        print_result(result)
        result["table"] = os.path.relpath(args.table, ROOT)
        result["kept"] = os.path.relpath(kept, ROOT) if kept else None
        with open(os.path.join(seed_dir, RESULT_FILE), "w") as handle:
            json.dump(result, handle, indent=1)
        if result["failures"]:
            failed += 1
    print("crossings: %d passed, %d failed" % (len(args.seeds) - failed, failed))
    return 1 if failed else 0


# Capture names of held words

def register_globs(names, others):
    """Globs that match every name and none of the others: a register's stem (its name
    without the bit number) with *, or the full name where the stem is shared."""
    others = sorted(others)
    globs = set()
    for name in names:
        stem = re.sub(r"_\d+$", "", name)
        index = bisect.bisect_left(others, stem)
        shared = index < len(others) and others[index].startswith(stem)
        globs.add(name if shared else stem + "*")
    return sorted(globs)


def capture_globs(design, row, clocks):
    """Globs on the cells that a row's launch cells reach on its capture clock."""
    result, _, candidates = measure(design, dict(row, capture_pattern=glob_pattern("*")), clocks)
    reached = set(result["captured"])
    require(reached, "%s: its launch cells reach no cell on clock %s" %
            (row["crossing"], row["to_clock"]))
    return register_globs(reached, candidates - reached)


def write_captures(args):
    """Rewrite the capture field of every held word (or of the rows chosen) with the cells
    that its launch cells reach in one routed or packed design."""
    clocks = read_clocks(args.clocks)
    unresolved = {}
    rows = read_table(args.table, clocks, unresolved)
    design = load_design(args.seed)
    resolve_clocks(design, unresolved)
    with open(args.table, newline="") as handle:
        table = list(csv.DictReader(handle))
    chosen = re.compile(args.rows) if args.rows else None
    for row, text in zip(rows, table):
        if not (chosen.search(row["crossing"]) if chosen else row["rule"] == "held"):
            continue
        text["capture"] = " ".join(capture_globs(design, row, clocks))
        print("%s: %s" % (row["crossing"], text["capture"][:200]))
    with open(args.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=TABLE_COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(table)
    print("wrote %s" % args.output)
    return 0


# Self-test on a small routed design

def route_case(build, top, sources, parameters=""):
    require(shutil.which("yosys"), "yosys is not installed")
    os.makedirs(build, exist_ok=True)
    for name in (top + ".json", "routed.json", "report.json"):
        if os.path.exists(os.path.join(build, name)):
            os.remove(os.path.join(build, name))
    script = "read_slang %s --top %s %s; synth_ecp5 -top %s; write_json %s.json" % \
        (" ".join(sources), top, parameters, top, top)
    completed = subprocess.run(["yosys", "-q", "-l", "synth.log", "-p", script], cwd=build,
                               stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                               timeout=300)
    require(completed.returncode == 0, "yosys failed on the self-test design, see %s/synth.log"
            % build)
    completed = subprocess.run(["nextpnr-ecp5"] + DEVICE_FLAGS +
                               ["--json", top + ".json",
                                "--lpf", os.path.join(CASE, top + ".lpf"), "--seed", "1",
                                "--write", "routed.json", "--report", "report.json",
                                "-l", "nextpnr.log"], cwd=build, stdout=subprocess.DEVNULL,
                               stderr=subprocess.DEVNULL, timeout=600)
    require(completed.returncode == 0, "nextpnr failed on the self-test design, see %s/nextpnr.log"
            % build)


def edited_table(source, target, edit):
    with open(source, newline="") as handle:
        rows = list(csv.DictReader(handle))
    rows = edit(rows)
    with open(target, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=TABLE_COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def self_test():
    table = os.path.join(CASE, "crossings.csv")
    clocks = read_clocks(os.path.join(CASE, "clock_table.csv"))
    route_case(SELF_TEST_BUILD, "crossing_top", SELF_TEST_SOURCES)
    design = load_design(SELF_TEST_BUILD)
    nextpnr = nextpnr_pairs(SELF_TEST_BUILD)
    outcomes = []

    def record(label, good):
        print("self-test %s: %s" % (label, "as expected" if good else "NOT as expected"))
        outcomes.append(good)

    def case(label, path, expected, pairs=nextpnr):
        """expected: None for a clean pass, else (where, words) of the only failure."""
        print("== %s" % label)
        unresolved = {}
        rows = read_table(path, clocks, unresolved)
        resolve_clocks(design, unresolved)
        result = evaluate(design, rows, clocks, pairs)
        print_result(result)
        found = [(f["where"], f["reason"]) for f in result["failures"]]
        if expected is None:
            good = not found
        else:
            good = len(found) == 1 and found[0][0] == expected[0] and expected[1] in found[0][1]
        record(label, good)
        return result

    def refused(label, path, words):
        """A table that must be refused before any crossing is measured."""
        print("== %s" % label)
        unresolved = {}
        try:
            read_table(path, dict(clocks), unresolved)
            resolve_clocks(design, unresolved)
            message = "accepted"
        except CheckError as error:
            message = str(error)
        print(message)
        record(label + " fails", words in message)

    result = case("committed table passes", table, None)
    figures = {row["crossing"]: row["worst"]["delay_ns"] for row in result["crossings"]
               if row["worst"]}

    # The acknowledge is the only path from b to a, so nextpnr's pair figure is its own
    print("== single path from b to a")
    backward = (clock_net(clocks["b"]), clock_net(clocks["a"]))
    paths = [path for path in cross_clock_paths(design)[1] if (path[1], path[4]) == backward]
    pair = nextpnr.get(backward)
    ours = figures.get("word_acknowledge")
    good = len(paths) == 1 and pair is not None and ours is not None and \
        abs(pair - ours) <= PAIR_TOLERANCE_NS
    print("%d path from b to a, word_acknowledge %s ns, nextpnr b -> a %s ns" %
          (len(paths), ours, pair))
    record("single path from b to a", good)

    # A clock-pair figure that nextpnr did not report must stop the check
    shifted = {key: value + (0.1 if key[1] == clock_net(clocks["b"]) else 0.0)
               for key, value in nextpnr.items()}
    case("nextpnr pair figure 0.1 ns away fails", table, ("clock pair", "a -> b"), shifted)

    def bound_at(share):
        def edit(rows):
            for row in rows:
                if row["crossing"] == "gray_pointer":
                    row["bound_ns"] = "%.4f" % (figures["gray_pointer"] / share)
            return rows
        return edit

    def missing(rows):
        return rows + [{"crossing": "missing_pointer", "from_clock": "a", "to_clock": "b",
                        "launch": "u_missing.gray_*", "capture": "u_gray_sync.meta_*",
                        "bound_ns": "8.33", "source": "Gray pointer"}]

    def unconnected(rows):
        return rows + [{"crossing": "crossed_wires", "from_clock": "a", "to_clock": "b",
                        "launch": "gray_a_TRELLIS_FF_Q*",
                        "capture": "u_word_cross.u_req_sync.meta_*",
                        "bound_ns": "8.33", "source": "Gray pointer"}]

    def without_data(rows):
        return [row for row in rows if row["crossing"] != "word_data"]

    def word_captured_by(text):
        def edit(rows):
            for row in rows:
                if row["crossing"] == "word_data":
                    row["capture"] = text
            return rows
        return edit

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "crossings.csv")
        if "gray_pointer" in figures:
            edited_table(table, path, bound_at(0.95))
            case("Gray pointer at 95 % of its bound fails", path,
                 ("gray_pointer", "above 90 %"))
            edited_table(table, path, bound_at(0.85))
            case("Gray pointer at 85 % of its bound passes", path, None)
        else:
            print("self-test: no Gray pointer figure to tighten")
            outcomes += [False, False]
        edited_table(table, path, missing)
        case("crossing missing from the design fails", path,
             ("missing_pointer", "matches no cell"))
        edited_table(table, path, unconnected)
        case("crossing with no path between its cells fails", path,
             ("crossed_wires", "no connected path"))
        edited_table(table, path, without_data)
        case("handshake word left out of the table fails", path, ("unlisted", "from a to b"))
        edited_table(table, path, word_captured_by("*"))
        case("handshake word captured by * fails", path, ("word_data", "no launch cell reaches"))

        # The capture globs that the captures command would write
        word = [row for row in read_table(table, dict(clocks), {})
                if row["crossing"] == "word_data"][0]
        globs = " ".join(capture_globs(design, word, clocks))
        print("captures writes %s" % globs)
        edited_table(table, path, word_captured_by(globs))
        case("handshake word as the captures command writes it passes", path, None)

        # A clock name that is neither in the clock table nor a clock net of the design
        def misnamed(rows):
            rows[0]["to_clock"] = "clk_b_typo"
            return rows

        edited_table(table, path, misnamed)
        refused("unknown clock name", path, "unknown clock clk_b_typo")

    # Logic ahead of synchronizers, in a second design whose table lists three faults
    glitch_build = os.path.join(SELF_TEST_BUILD, "glitch")
    route_case(glitch_build, "glitch_top", GLITCH_SOURCES)
    glitch_table = os.path.join(CASE, "glitch_crossings.csv")
    print("== logic ahead of synchronizers")
    rows = read_table(glitch_table, clocks, {})
    result = evaluate(load_design(glitch_build), rows, clocks, nextpnr_pairs(glitch_build))
    print_result(result)
    found = {}
    for failure in result["failures"]:
        found.setdefault(failure["where"], []).append(failure["reason"])
    expected = {"or_stop": "second launch cell", "data_reset": "does not name",
                "xor_reset": "not an AND of one term per source"}
    for label, where in (("OR of two flip-flops ahead of a synchronizer fails", "or_stop"),
                         ("data term ahead of a reset synchronizer fails", "data_reset"),
                         ("XOR ahead of a reset synchronizer fails", "xor_reset")):
        record(label, len(found.get(where, [])) == 1 and expected[where] in found[where][0])
    record("AND of named active-low terms and an inverter pass", set(found) == set(expected))

    # Terms name reset sources only
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "crossings.csv")

        def term_on_stop(rows):
            rows[0]["launch"] += " +hold_*"
            return rows

        edited_table(glitch_table, path, term_on_stop)
        refused("term on a synchronized row", path, "belong to reset assertions only")

    # Reset domains, in a third design built once for each form of the count
    reset_table = os.path.join(CASE, "reset_domain_crossings.csv")
    designs = {}
    synchronizer_row = {"crossing": "linked_level", "from_clock": ASYNC, "to_clock": "b",
                        "launch": "linked_TRELLIS_FF_Q",
                        "capture": "g_synchronized.u_linked_sync.meta_TRELLIS_FF_Q",
                        "bound_ns": "none", "source": "level"}

    def domain_case(label, sink, expected, edit=None, others=(), kept=(), failing="side_reset"):
        """expected: the reason words of the only failure, at the row or place failing,
        besides the failures named in others, or None for a clean pass. kept holds the
        lines of an allowance table. Returns the reset domain of side_reset."""
        build = os.path.join(SELF_TEST_BUILD, "reset_" + sink)
        if sink not in designs:
            route_case(build, "reset_domain_top", RESET_DOMAIN_SOURCES, '-G SINK="%s"' % sink)
            designs[sink] = load_design(build)
        print("== %s" % label)
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "crossings.csv")
            edited_table(reset_table, path, edit or (lambda rows: rows))
            rows = read_table(path, clocks, {})
            path = os.path.join(folder, "reset_kept.csv")
            with open(path, "w", newline="") as handle:
                writer = csv.writer(handle, lineterminator="\n")
                writer.writerow(KEPT_COLUMNS)
                writer.writerows(kept)
            allowances = read_kept(path)
        result = evaluate(designs[sink], rows, clocks, nextpnr_pairs(build), allowances)
        print_result(result)
        found = [(f["where"], f["reason"]) for f in result["failures"]]
        if expected is None:
            good = not found
        else:
            good = {where for where, _ in found} - set(others) == {failing} and \
                any(expected in reason for _, reason in found)
        record(label, good)
        return [domain for domain in result["reset_domains"]
                if domain["crossing"] == "side_reset"][0]

    domain = domain_case("count with its own asynchronous reset fails", "async",
                         "asynchronous reset from another source")
    record("failing count named with its path from the flag",
           sorted(sink["sink"] for sink in domain["failing"]) ==
           ["count_TRELLIS_FF_Q%s" % suffix for suffix in ("", "_1", "_2", "_3")] and
           all(sink["path"].startswith("linked_TRELLIS_FF_Q.Q -> ") for sink in domain["failing"]))

    # Allowances, by the RTL line that the failing count gives and by cell name
    count_line = domain["failing"][0]["source"] if domain["failing"] else "no failing count"
    reason = "The count is argued here."
    domain = domain_case("count argued by its RTL line passes", "async", None,
                         kept=[("side_*", count_line, reason)])
    record("argued count listed with its reason",
           len(domain["argued"]) == 4 and not domain["failing"] and
           all(sink["reason"] == reason for sink in domain["argued"]))
    domain_case("count argued by its cell names passes", "async", None,
                kept=[("side_reset", "count_TRELLIS_FF_Q*", reason)])
    domain_case("allowance on a row without failing sinks fails", "cleared", "is stale",
                kept=[("side_reset", count_line, reason)])
    domain_case("allowance beside the one that argues the count fails", "async", "is stale",
                kept=[("side_reset", count_line, reason),
                      ("side_reset", "reset_domain_top.sv:1", reason)])
    domain_case("allowance on no reset assertion fails", "async", "matches no reset assertion",
                kept=[("side_reset", count_line, reason), ("missing_reset", count_line, reason)],
                failing="reset allowances")
    domain = domain_case("count cleared with the flag passes", "cleared", None)
    record("count cleared with the flag",
           any(name.startswith("count_") for name in domain["cleared_cells"]))
    domain = domain_case("count with a synchronous reset passes", "sync", None)
    record("count with a synchronous reset listed as unjudged",
           len(domain["unjudged"]) == 4 and
           all(sink["kind"] == "synchronous reset" for sink in domain["unjudged"]))
    domain_case("unlisted synchronizer on the flag fails", "synchronizer",
                "asynchronous reset from another source")
    domain = domain_case("listed synchronizer on the flag passes", "synchronizer", None,
                         lambda rows: rows + [synchronizer_row])
    record("synchronizer input allowed",
           domain["synchronized"] == ["g_synchronized.u_linked_sync.meta_TRELLIS_FF_Q"])

    def launch_of_side_reset(text):
        def edit(rows):
            rows[0]["launch"] = text
            return rows
        return edit

    # The reset gate's path is then unlisted too
    domain_case("reset that clears nothing fails", "async", "clear no flip-flop",
                launch_of_side_reset("u_a_reset.chain_TRELLIS_FF_Q"), ["unlisted"])
    domain_case("reset launch that matches nothing fails", "async",
                "reset domain: the launch pattern matches no cell",
                launch_of_side_reset("u_missing.chain_*"), ["unlisted"])

    # Every row of the device table has a path rule
    with open(CROSSING_TABLE, newline="") as handle:
        unruled = [row["crossing"] for row in csv.DictReader(handle)
                   if row["source"] not in PATH_RULES]
    print("== path rules of %s" % os.path.relpath(CROSSING_TABLE, ROOT))
    print("rows without a path rule: %s" % (" ".join(unruled) or "none"))
    record("every device row has a path rule", not unruled)

    # Every allowance of the device names reset assertions of its table
    resets = [row["crossing"] for row in read_table(CROSSING_TABLE, read_clocks(CLOCK_TABLE), {})
              if row["rule"] == "reset"]
    unmatched = [allowance["where"] for allowance in read_kept(KEPT_TABLE)
                 if not any(allowance["row_pattern"].match(name) for name in resets)]
    print("== allowances of %s" % os.path.relpath(KEPT_TABLE, ROOT))
    print("allowances on no reset assertion: %s" % (" ".join(unmatched) or "none"))
    record("every device allowance names a reset assertion", not unmatched)

    passed = sum(outcomes)
    print("crossing self-test: %d of %d cases as expected" % (passed, len(outcomes)))
    print("selftest: %d passed, %d failed" % (passed, len(outcomes) - passed))
    return 0 if passed == len(outcomes) else 1


TABLE_HELP = """\
The crossing table has the columns crossing, from_clock, to_clock, launch, capture,
bound_ns and source. launch and capture hold cell-name globs separated by spaces, with
* and ? as the only wildcards (brackets are array indices). A launch glob that starts
with + names a term of a reset assertion: a source that may feed its reset gate without
starting a measured path, such as a PLL lock or a flip-flop of another clock. source
selects the path rule:

  Gray pointer, level, toggle, stop, handshake request, handshake acknowledge,
  asynchronous input, restart step
      every input of a capture cell that a launch cell reaches is driven by one launch
      cell, through routing alone or through one LUT whose other inputs are constant
  reset assertion
      that input is the asynchronous reset of a flip-flop, every source of the LUTs ahead
      of it is a launch cell or a term, and it is released for exactly one value of
      those sources (an AND of one literal per source)
  handshake word, held word, static copy
      any logic
  any other text
      the bound alone

Every row fails when its capture globs also match a cell that no launch cell reaches.
The captures command writes the capture cells of the held words as one design has them.

A reset assertion also has a reset domain on its to_clock: the flip-flops whose
asynchronous reset its launch cells reach through combinational cells, directly or
through the output of a flip-flop already in the domain. The row fails when the domain
is empty, or when a flip-flop in it reaches, through combinational cells, a flip-flop of
the same clock outside it that has an asynchronous reset from another source, unless
that flip-flop is the capture of a synchronized row. A flip-flop with no reset or a
synchronous one, and a RAM, are listed as unjudged and never fail the row.

The allowance table (--kept) has the columns row, sink and reason. row is a glob on
crossing names, and sink a glob on the RTL file and line by which the rule groups the
failing flip-flops (tc_link_counters.sv:35) or on their cell names. A failing flip-flop
that an allowance matches is printed as argued with that reason, and it does not fail
the row. The first matching allowance takes it. An allowance that matches no failing
flip-flop of one of its rows, or no reset assertion at all, fails the seed.
"""


def main():
    parser = argparse.ArgumentParser(epilog=TABLE_HELP,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    routed = sub.add_parser("routed", help="measure the crossings of routed seed folders",
                            epilog=TABLE_HELP,
                            formatter_class=argparse.RawDescriptionHelpFormatter)
    routed.add_argument("--table", default=CROSSING_TABLE)
    routed.add_argument("--clocks", default=CLOCK_TABLE)
    routed.add_argument("--kept", help="allowance table of the reset domain rule (default: "
                        "constraints/reset_kept.csv with the device table, none with another)")
    routed.add_argument("seeds", nargs="+")
    sub.add_parser("self-test", help="route a small design and check the check on it")
    captures = sub.add_parser("captures", help="write the capture cells of every held word "
                              "as one design has them into a copy of the table")
    captures.add_argument("--table", default=CROSSING_TABLE)
    captures.add_argument("--clocks", default=CLOCK_TABLE)
    captures.add_argument("--output", required=True)
    captures.add_argument("--rows", help="regular expression on the crossing names to rewrite "
                          "(default: every held word)")
    captures.add_argument("seed")
    args = parser.parse_args()
    try:
        if args.command == "self-test":
            return self_test()
        if args.command == "captures":
            return write_captures(args)
        return routed_check(args)
    except CheckError as error:
        print("FAIL %s" % error)
        print("0 passed, 1 failed")
        return 1


if "ctx" in globals():
    dump_design(ctx, os.environ["CROSSING_DUMP"])  # noqa: F821 (nextpnr's context)
elif __name__ == "__main__":
    sys.exit(main())
