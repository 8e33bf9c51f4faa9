#!/usr/bin/env python3
# ============================================================================
# integration_figures.py : figure tables of the integration notes
# ============================================================================

"""Write doc/integration_figures.rst from one build. Any missing file,
missing report section or line that cannot be read stops the run with
exit status 1, and the output is then left as it was.

    scripts/integration_figures.py --run m6c --bank-run sq24_eco --commit 77b57d7 \\
        --top-views DIR --bank-views DIR --top-odb TOP.odb --checks DIR \\
        --top-report report.json --bank-report report.json \\
        --top-sdc vlsu_func.sdc --bank-sdc vlsu_bank_func.sdc \\
        --work DIR --output doc/integration_figures.rst
"""

import argparse
import collections
import hashlib
import json
import math
import os
import re
import shlex
import subprocess
import sys
import textwrap
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BANKS = 8
CHAINS = 48
STA_TIMEOUT_S = 900
CORNERS = ("ss", "tt", "ff")
TAGS = {"ss": "SS", "tt": "TT", "ff": "FF"}
NUMBER = r"[-+]?\d+(?:\.\d+)?"


class FigureError(Exception):
    pass


def fail(text):
    raise FigureError(text)


def log(text):
    print(f"integration_figures: {text}", flush=True)


# ----------------------------------------------------------------------------
# Formatting
# ----------------------------------------------------------------------------

def fixed(value, digits, sign=False):
    if value is None or isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"figure {value!r} is not a number")
    return f"{value:{'+' if sign else ''},.{digits}f}"


def count(value):
    if not isinstance(value, int) or isinstance(value, bool):
        fail(f"count {value!r} is not a whole number")
    return f"{value:,}"


def literal(text):
    if not text:
        fail("an empty name was to be written")
    return f"``{text}``"


def escape(text):
    """Plain text from a report, with RST's markup characters escaped."""
    return re.sub(r"([\\*_`|<>\[\]])", r"\\\1", text)


def table(lead, headers, rows):
    """A simple RST table, introduced by its sentence."""
    if not rows:
        fail(f"table '{lead[:40]}...' has no rows")
    for row in rows:
        if len(row) != len(headers) or any(not str(cell).strip() for cell in row):
            fail(f"table '{lead[:40]}...' has a blank or missing cell in {row}")
    widths = [max(len(str(row[i])) for row in [headers] + rows) for i in range(len(headers))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lead = textwrap.fill(lead, 100, break_long_words=False, break_on_hyphens=False)
    return "\n".join([lead, "", rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""])


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"input {path} is missing or empty")
    with open(path, errors="replace") as stream:
        return stream.read()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_inputs(arguments):
    views = {
        "top": [arguments.top_views, ["vlsu.lef", "vlsu.v", "vlsu.gds"]
                + [f"vlsu_{corner}.lib" for corner in CORNERS] + ["vlsu_ss.spef", "vlsu_ff.spef"]],
        "bank": [arguments.bank_views, ["vlsu_bank.lef", "vlsu_bank.v", "vlsu_bank.gds"]
                 + [f"vlsu_bank_{corner}.lib" for corner in CORNERS] + ["vlsu_bank_ss.spef", "vlsu_bank_ff.spef"]],
    }
    paths = [os.path.join(folder, name) for folder, names in views.values() for name in names]
    paths += [arguments.top_odb, arguments.top_report, arguments.bank_report, arguments.top_sdc, arguments.bank_sdc]
    paths += [os.path.join(arguments.checks, name) for name in CHECK_FILES.values()]
    missing = [path for path in paths if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for path in missing:
        print(f"FAIL  input {path} is missing or empty")
    if missing:
        fail(f"{len(missing)} inputs are missing or empty")


CHECK_FILES = {
    "func-ss": "flat_func-ss.log",
    "func-ff": "flat_func-ff.log",
    "shift-ss": "flat_shift-ss.log",
    "shift-ff": "flat_shift-ff.log",
    "ir": "logs/ir-checks.log",
    "scan": "logs/scan-shift-routed.log",
    "bist": "logs/bist-netlist.log",
}


# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------

class Report:
    def __init__(self, path, level):
        self.path = path
        self.level = level
        try:
            self.data = json.loads(read_text(path))
        except json.JSONDecodeError as error:
            fail(f"{path} is not JSON: {error}")
        for key in ("name", "verdict", "figures", "checks", "inputs", "version"):
            if key not in self.data:
                fail(f"{path} has no '{key}' section")
        if self.data["name"] != level:
            fail(f"{path} is the report of {self.data['name']}, not of {level}")

    def figure(self, name):
        figures = self.data["figures"]
        if name not in figures:
            fail(f"{self.path}: figure {name} is missing")
        value = figures[name]
        if value is None or isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{self.path}: figure {name} is {value!r}, not a number")
        return value

    def check(self, name):
        checks = self.data["checks"]
        if name not in checks or not isinstance(checks[name], dict) or "status" not in checks[name]:
            fail(f"{self.path}: check '{name}' is missing")
        return checks[name]

    def item(self, check, name, pattern):
        """Status and the groups of pattern matched on the item's text."""
        items = self.check(check).get("items")
        if not isinstance(items, list):
            fail(f"{self.path}: check '{check}' has no items")
        found = [item for item in items if item.get("name") == name]
        if len(found) != 1:
            fail(f"{self.path}: item {check}/{name} found {len(found)} times")
        text = found[0].get("text", "")
        match = re.fullmatch(pattern, text)
        if not match:
            fail(f"{self.path}: item {check}/{name} not understood: '{text}'")
        return found[0].get("status"), match.groups()

    def statuses(self):
        tally = collections.Counter()
        for name, check in self.data["checks"].items():
            if not isinstance(check, dict) or "status" not in check:
                fail(f"{self.path}: check '{name}' has no status")
            tally[check["status"]] += 1
        return tally

    def input_hash(self, pattern):
        keys = [key for key in self.data["inputs"] if re.search(pattern, key)]
        if len(keys) != 1:
            fail(f"{self.path}: {len(keys)} inputs match {pattern}, one expected")
        return keys[0], self.data["inputs"][keys[0]]


def check_provenance(arguments, top, bank):
    """Each database and view must be the file that sign-off judged."""
    pairs = [
        (top, r"/6_final\.odb$", arguments.top_odb),
        (top, r"/6_final\.gds$", os.path.join(arguments.top_views, "vlsu.gds")),
        (top, r"/vlsu_bank\.lef$", os.path.join(arguments.bank_views, "vlsu_bank.lef")),
        (bank, r"/6_final\.gds$", os.path.join(arguments.bank_views, "vlsu_bank.gds")),
    ]
    pairs += [(top, rf"/vlsu_bank_{corner}\.lib$", os.path.join(arguments.bank_views, f"vlsu_bank_{corner}.lib"))
              for corner in CORNERS]
    for report, pattern, path in pairs:
        key, expected = report.input_hash(pattern)
        if sha256(path) != expected:
            fail(f"{path} is not the {key} that {report.path} judged (SHA-256 differs)")
    log(f"{len(pairs)} views and databases match the sign-off reports' input hashes")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path):
    """Macro size and the signal and supply pins with their shapes."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        where = f"{path}:{number}"
        if in_obs:
            if keyword == "LAYER" or keyword == "RECT":
                continue
            if keyword == "END" and len(words) == 1:
                in_obs = False
                continue
            fail(f"{where}: not understood inside OBS: {raw.strip()}")
        if pin is not None:
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                layer = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None or len(words) != 6:
                    fail(f"{where}: rectangle not understood: {raw.strip()}")
                pin["shapes"].append((layer, *[float(word) for word in words[1:5]]))
            elif keyword == "END" and len(words) == 1:
                layer = None
            elif keyword == "END" and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
            else:
                fail(f"{where}: not understood inside PIN {pin['name']}: {raw.strip()}")
            continue
        if keyword == "SIZE":
            match = re.fullmatch(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", " ".join(words))
            if not match:
                fail(f"{where}: SIZE not understood: {raw.strip()}")
            size = (float(match.group(1)), float(match.group(2)))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
        elif keyword == "OBS":
            in_obs = True
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO",
                         "FOREIGN", "CLASS", "END"):
            if keyword == "DATABASE" and words[1:3] != ["MICRONS", "1000"]:
                fail(f"{where}: database units not understood: {raw.strip()}")
        else:
            fail(f"{where}: not understood: {raw.strip()}")
    if size is None:
        fail(f"{path} has no SIZE")
    if pin is not None:
        fail(f"{path} ends inside PIN {pin['name']}")
    for pin in pins.values():
        if not pin["shapes"] or pin["direction"] is None or pin["use"] is None:
            fail(f"{path}: pin {pin['name']} lacks a shape, direction or use")
    return size, pins


def pin_edge(shape, size):
    layer, x1, y1, x2, y2 = shape
    width, height = size
    edges = [edge for edge, test in (("west", x1 == 0.0), ("east", x2 == width),
                                     ("south", y1 == 0.0), ("north", y2 == height)) if test]
    if len(edges) != 1:
        fail(f"pin shape {shape} lies on {len(edges)} edges")
    return edges[0]


def bus_base(name):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?", name)
    if not match:
        fail(f"port name {name} not understood")
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def pin_figures(size, pins):
    signals = {}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {name} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge = pin_edge(shape, size)
        layer, x1, y1, x2, y2 = shape
        along = y1 if edge in ("west", "east") else x1
        across = (x2 - x1) if edge in ("west", "east") else (y2 - y1)
        width = (y2 - y1) if edge in ("west", "east") else (x2 - x1)
        base, index = bus_base(name)
        signals[name] = {"edge": edge, "layer": layer, "along": along, "depth": across, "width": width,
                         "base": base, "index": index, "direction": pin["direction"]}
    return signals


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def liberty_clock_pin(path, pin_name):
    """Capacitance and clock-tree path figures of one clock pin."""
    text = read_text(path)
    for unit, expected in (("time_unit", '"1ps"'), ("capacitive_load_unit", "(1,fF)")):
        match = re.search(rf"^\s*{unit}\s*:?\s*(\S+?)\s*;\s*$", text, re.MULTILINE)
        if not match or match.group(1).replace(" ", "") != expected:
            fail(f"{path}: {unit} is not {expected}")
    start = text.find(f'pin("{pin_name}") {{')
    if start < 0:
        fail(f"{path}: no pin {pin_name}")
    depth = 0
    lines = []
    for line in text[start:].splitlines():
        lines.append(line.strip())
        depth += line.count("{") - line.count("}")
        if depth == 0:
            break
    figures = {}
    timing = None
    table = None
    for line in lines[1:-1]:
        if line == "timing() {":
            timing = {}
        elif re.fullmatch(r"(cell_rise|cell_fall)\(scalar\) \{", line):
            table = line.split("(")[0]
        elif line == "}":
            if table is not None:
                table = None
            elif timing is not None:
                kind = timing.get("timing_type")
                if kind not in ("min_clock_tree_path", "max_clock_tree_path") or "cell_rise" not in timing:
                    fail(f"{path}: timing group of pin {pin_name} not understood: {timing}")
                figures[kind] = timing["cell_rise"]
                timing = None
        elif match := re.fullmatch(rf"capacitance : ({NUMBER});", line):
            figures["capacitance"] = float(match.group(1))
        elif re.fullmatch(r"(direction : input|clock : true);", line):
            continue
        elif timing is not None and (match := re.fullmatch(r"timing_(type|sense) : (\w+);", line)):
            timing[f"timing_{match.group(1)}"] = match.group(2)
        elif table is not None and (match := re.fullmatch(rf'values\("({NUMBER})"\);', line)):
            timing[table] = float(match.group(1))
        else:
            fail(f"{path}: line of pin {pin_name} not understood: {line}")
    for key in ("capacitance", "min_clock_tree_path", "max_clock_tree_path"):
        if key not in figures:
            fail(f"{path}: pin {pin_name} has no {key}")
    return figures


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def reference_pins(path):
    """Register clock pin that each clock's port budgets count from."""
    references = collections.defaultdict(set)
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        if "-reference_pin" not in line:
            if re.search(r"-clock \[get_clocks \{(clk|pclk)\}\]", line):
                fail(f"{path}:{number}: a port budget without a reference register")
            continue
        match = re.search(r"-clock \[get_clocks \{(\w+)\}\].* -reference_pin \[get_pins \{([^}]+)\}\]", line)
        if not match:
            fail(f"{path}:{number}: port budget not understood: {line[:120]}")
        references[match.group(1)].add(match.group(2))
    for clock, pins in references.items():
        if len(pins) != 1:
            fail(f"{path}: {len(pins)} reference registers for {clock}, one expected")
    if not references:
        fail(f"{path} names no reference register")
    return {clock: next(iter(pins)) for clock, pins in references.items()}


# ----------------------------------------------------------------------------
# Logs of the flat check and the own checks
# ----------------------------------------------------------------------------

def parse_lines(path, rules, keys, lines=None):
    """Every line that starts with one of keys must match one rule. With
    lines, a list of (number, line), only those lines of path are read."""
    found = collections.defaultdict(list)
    if lines is None:
        lines = list(enumerate(read_text(path).splitlines(), 1))
    for number, line in lines:
        line = line.rstrip()
        if not line.startswith(keys):
            continue
        for name, pattern in rules.items():
            match = re.fullmatch(pattern, line)
            if match:
                found[name].append(match.groups())
                break
        else:
            fail(f"{path}:{number}: line not understood: {line}")
    return found


def one(found, name, path):
    if len(found.get(name, [])) != 1:
        fail(f"{path}: {len(found.get(name, []))} lines of '{name}', one expected")
    return found[name][0]


def flat_figures(checks):
    figures = {}
    rules = {
        "slack": rf"(PASS|FAIL)  (setup|hold)\s+(func|shift)\s+(ss|tt|ff)\s+slack\s+({NUMBER}) ps",
        "insertion": rf"(PASS|FAIL)  clock insertion (ss|tt|ff)\s+({NUMBER}) ps \(limit ({NUMBER})\)",
        "skew": rf"(PASS|FAIL)  clock skew (ss|tt|ff)\s+({NUMBER}) ps \(limit ({NUMBER})\)",
        "derated": rf"latest\s+({NUMBER}) ps\s+with the late derate",
        "latest": rf"latest\s+({NUMBER}) ps\s+(\S+)",
        "earliest": rf"earliest\s+({NUMBER}) ps\s+(\S+)",
        "sinks": r"clock sinks\s+(\d+) registers and macro pins of clk, (\d+) of them on (\d+) macros",
        "verdict": r"flat_timing: (PASS|\d+ failed)",
        "parasitics": r"parasitics\s+(top|bank) (\S+)(?: on each of (\d+) copies)?",
    }
    for run in ("func-ss", "func-ff", "shift-ss", "shift-ff"):
        mode, corner = run.split("-")
        path = os.path.join(checks, CHECK_FILES[run])
        found = parse_lines(path, rules, ("PASS", "FAIL", "latest", "earliest", "clock sinks", "flat_timing:",
                                          "parasitics"))
        verdict = one(found, "verdict", path)[0]
        if len(found["parasitics"]) != 2:
            fail(f"{path}: the flat check did not read parasitics for both levels")
        slacks = {(kind, line_mode, line_corner): (status, float(value))
                  for status, kind, line_mode, line_corner, value in found["slack"]}
        for kind in ("setup", "hold"):
            if (kind, mode, corner) not in slacks:
                fail(f"{path}: no {kind} slack of {mode} at {corner}")
            figures[(kind, mode, corner)] = slacks[(kind, mode, corner)]
        figures[("verdict", run)] = verdict
        if mode == "func":
            status, line_corner, value, limit = one(found, "insertion", path)
            figures[("insertion", corner)] = (status, float(value), float(limit))
            status, line_corner, value, limit = one(found, "skew", path)
            figures[("skew", corner)] = (status, float(value), float(limit))
            figures[("derated", corner)] = float(one(found, "derated", path)[0])
            figures[("latest", corner)] = float(one(found, "latest", path)[0])
            figures[("earliest", corner)] = float(one(found, "earliest", path)[0])
            figures[("sinks", corner)] = int(one(found, "sinks", path)[0])
    return figures


# The check runner's ir-checks log holds the instance analysis (make ir),
# then the whole-die analysis (make ir-die), each after the line of its make
# call.
IR_CALLS = ("make --no-print-directory ir", "make --no-print-directory ir-die")


def ir_log_lines(path, call):
    lines = list(enumerate(read_text(path).splitlines(), 1))
    starts = {}
    for number, line in lines:
        if line.rstrip() in IR_CALLS:
            if line.rstrip() in starts:
                fail(f"{path}:{number}: a second '{line.rstrip()}'")
            starts[line.rstrip()] = number
    if sorted(starts) != sorted(IR_CALLS) or starts[IR_CALLS[0]] > starts[IR_CALLS[1]]:
        fail(f"{path}: the calls {IR_CALLS[0]!r} and then {IR_CALLS[1]!r} are not found once each")
    if call == IR_CALLS[0]:
        return [(n, l) for n, l in lines if starts[IR_CALLS[0]] < n < starts[IR_CALLS[1]]]
    return [(n, l) for n, l in lines if n > starts[IR_CALLS[1]]]


def ir_figures(checks):
    path = os.path.join(checks, CHECK_FILES["ir"])
    found = parse_lines(path, {
        "row": rf"bank(\d) (VDD|VSS)\s+(pass|fail)\s+({NUMBER})\s+({NUMBER})%\s+({NUMBER}) mW, top\s+({NUMBER}) mW, "
               rf"(\d+) bumps, worst at \(({NUMBER}), ({NUMBER})\) (\S+)",
        "scale": rf"Static IR drop of the bank instances at ({NUMBER}) times the workload's peak power",
        "limit": rf"limit:\s+({NUMBER})% of ({NUMBER}) V per rail and instance",
        "verdict": r"IR (PASS|FAIL)",
    }, ("bank0", "bank1", "bank2", "bank3", "bank4", "bank5", "bank6", "bank7", "Static IR", "limit:", "IR "),
        ir_log_lines(path, IR_CALLS[0]))
    rows = found["row"]
    if sorted((int(row[0]), row[1]) for row in rows) != [(bank, rail) for bank in range(BANKS) for rail in ("VDD", "VSS")]:
        fail(f"{path}: the instance rows are not one per bank and rail")
    return {
        "path": path,
        "scale": float(one(found, "scale", path)[0]),
        "limit": float(one(found, "limit", path)[0]),
        "verdict": one(found, "verdict", path)[0],
        "rows": rows,
    }


def ir_die_figures(checks):
    path = os.path.join(checks, CHECK_FILES["ir"])
    found = parse_lines(path, {
        "worst": rf"(VDD|VSS)\s+worst\s+({NUMBER}) mV\s+({NUMBER})%\s+(pass|fail)",
        "row": rf"(VDD|VSS)\s+(top cells|bank\d)\s+({NUMBER})\s+({NUMBER})%\s+({NUMBER}) mW, worst at "
               rf"\(({NUMBER}), ({NUMBER})\) (\S+)",
        "scale": rf"Static IR drop of the whole die at ({NUMBER}) times the workload's peak power",
        "limit": rf"limit:\s+({NUMBER})% of ({NUMBER}) V per rail",
        "sources": r"sources:\s+(\d+) VDD and (\d+) VSS bumps, no other",
        "verdict": r"IR DIE (PASS|FAIL)",
    }, ("VDD ", "VSS ", "Static IR", "limit:", "sources:", "IR DIE"), ir_log_lines(path, IR_CALLS[1]))
    if len(found["row"]) != 2 * (BANKS + 1) or len(found["worst"]) != 2:
        fail(f"{path}: {len(found['row'])} group rows and {len(found['worst'])} worst rows, "
             f"{2 * (BANKS + 1)} and 2 expected")
    return {
        "path": path,
        "scale": float(one(found, "scale", path)[0]),
        "limit": float(one(found, "limit", path)[0]),
        "sources": one(found, "sources", path),
        "verdict": one(found, "verdict", path)[0],
        "rows": found["row"],
        "worst": {row[0]: row for row in found["worst"]},
    }


def scan_figures(checks):
    path = os.path.join(checks, CHECK_FILES["scan"])
    found = parse_lines(path, {
        "chain": r"(PASS|FAIL) chain (\d+) length (\d+)",
        "total": r"shift: (\d+) passed, (\d+) failed",
    }, ("PASS", "FAIL", "shift:"))
    chains = {int(chain): (status, int(length)) for status, chain, length in found["chain"]}
    if sorted(chains) != list(range(CHAINS)) or len(found["chain"]) != CHAINS:
        fail(f"{path}: chains {sorted(chains)} listed, 0 to {CHAINS - 1} expected once each")
    return {"path": path, "chains": chains, "total": one(found, "total", path)}


def bist_figures(checks):
    path = os.path.join(checks, CHECK_FILES["bist"])
    found = parse_lines(path, {
        "run": r"(bist|bist_fail): (.+) \((\d+) s, exit (\d+), BENCH cycles (\d+)\)",
        "verdict": r"bist_netlist: (PASS|FAIL.*)",
    }, ("bist:", "bist_fail:", "bist_netlist:"))
    runs = {name: (arguments, int(status), int(cycles)) for name, arguments, seconds, status, cycles in found["run"]}
    if sorted(runs) != ["bist", "bist_fail"] or len(found["run"]) != 2:
        fail(f"{path}: the bist and bist_fail runs are not listed once each")
    if not found["verdict"]:
        fail(f"{path}: no bist_netlist verdict")
    verdicts = {verdict for verdict, in found["verdict"]}
    return {"path": path, "runs": runs, "verdict": "PASS" if verdicts == {"PASS"} else "FAIL"}


# ----------------------------------------------------------------------------
# Database, read inside openroad -python
# ----------------------------------------------------------------------------

def dump_database(path, output):
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        print(f"FAIL  {path} cannot be read")
        sys.exit(1)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    record = {"design": block.getName(), "die": box(block.getDieArea()), "core": box(block.getCoreArea()),
              "partitions": [], "supply_pins": {}}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "vlsu_bank":
            # The database keeps the netlist's escapes in bus names
            record["partitions"].append({"name": inst.getName().replace("\\", ""), "orient": inst.getOrient(),
                                         "status": inst.getPlacementStatus(), "box": box(inst.getBBox())})
    for net in ("VDD", "VSS"):
        bterm = block.findBTerm(net)
        shapes = []
        if bterm is not None:
            for bpin in bterm.getBPins():
                for rect in bpin.getBoxes():
                    shapes.append([rect.getTechLayer().getName()] + box(rect))
        record["supply_pins"][net] = shapes
    with open(output, "w") as stream:
        json.dump(record, stream, indent=1)
    print(f"database: {len(record['partitions'])} partitions, "
          f"{sum(len(shapes) for shapes in record['supply_pins'].values())} supply pin shapes")


def bumps(database):
    """Bumps as pads of M9 pin shapes over the straps of their net."""
    shapes = [(net, *shape[1:]) for net, pins in database["supply_pins"].items()
              for shape in pins if shape[0] == "M9"]
    if not shapes:
        fail("the database has no M9 supply pins")
    pad = max(shape[4] - shape[2] for shape in shapes)
    pads = [shape for shape in shapes if abs(shape[4] - shape[2] - pad) < 1e-6]

    # The database keeps only the strap pieces under each pad. The VDD and
    # VSS pairs of a column are centred on the pad, so the column's centre
    # is that of all its straps of both nets.
    columns = []
    for shape in sorted(pads, key=lambda shape: shape[1]):
        if columns and shape[1] - columns[-1][1] < pad:
            columns[-1][1] = max(columns[-1][1], shape[3])
        else:
            columns.append([shape[1], shape[3]])
    found = {}
    for net, x1, y1, x2, y2 in pads:
        column = next(index for index, (left, right) in enumerate(columns) if left <= x1 and x2 <= right)
        key = (column, y1, y2)
        if found.setdefault(key, {"net": net, "shapes": 0})["net"] != net:
            fail(f"the bump pad at column {column}, y {y1} to {y2} um holds pins of VDD and VSS")
        found[key]["shapes"] += 1
    result = [{"net": value["net"], "x": (columns[column][0] + columns[column][1]) / 2, "y": (y1 + y2) / 2,
               "shapes": value["shapes"]} for (column, y1, y2), value in found.items()]
    shape_counts = sorted({bump["shapes"] for bump in result})
    centres_x = sorted({round(bump["x"], 3) for bump in result})
    centres_y = sorted({round(bump["y"], 3) for bump in result})
    pitches = sorted({round(b - a, 3) for axis in (centres_x, centres_y) for a, b in zip(axis, axis[1:])})
    first = {net: min((bump for bump in result if bump["net"] == net), key=lambda bump: (bump["x"] + bump["y"], bump["x"]))
             for net in ("VDD", "VSS")}
    return {"bumps": result, "columns": centres_x, "rows": centres_y, "pitches": pitches, "pad": pad,
            "shapes": shape_counts, "first": first}


# ----------------------------------------------------------------------------
# Clock query sessions
# ----------------------------------------------------------------------------

def run_tool(command, environment, log_path, timeout, what):
    started = time.time()
    with open(log_path, "w") as stream:
        try:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            fail(f"{what} ran past {timeout} s, see {log_path}")
    if result.returncode != 0:
        with open(log_path, errors="replace") as stream:
            tail = [line.rstrip() for line in stream if line.startswith("FAIL")]
        fail(f"{what} exited {result.returncode}, see {log_path}" + (f": {tail[0]}" if tail else ""))
    log(f"{what} took {time.time() - started:.0f} s")


def clock_session(arguments, view, corner, references):
    output = os.path.join(arguments.work, f"arrivals_{view}_{corner}.txt")
    environment = dict(os.environ)
    environment.update({
        "ARRIVAL_VIEW": view,
        "ARRIVAL_CORNER": corner,
        "ARRIVAL_TOP_NETLIST": os.path.abspath(os.path.join(arguments.top_views, "vlsu.v")),
        "ARRIVAL_TOP_SPEF": os.path.abspath(os.path.join(arguments.top_views, f"vlsu_{corner}.spef")),
        "ARRIVAL_OUTPUT": os.path.abspath(output),
    })
    if view == "flat":
        environment["ARRIVAL_BANK_NETLIST"] = os.path.abspath(os.path.join(arguments.bank_views, "vlsu_bank.v"))
        environment["ARRIVAL_BANK_SPEF"] = os.path.abspath(os.path.join(arguments.bank_views, f"vlsu_bank_{corner}.spef"))
        environment["ARRIVAL_REFERENCES"] = " ".join("{" + pin + "}" for pin in references)
    else:
        environment["ARRIVAL_BANK_LIB"] = os.path.abspath(os.path.join(arguments.bank_views, f"vlsu_bank_{corner}.lib"))
    if os.path.exists(output):
        os.remove(output)
    run_tool(["sta", "-no_splash", "-threads", str(arguments.threads), "-exit",
              os.path.join(ROOT, "scripts", "clock_arrivals.tcl")],
             environment, os.path.join(arguments.work, f"arrivals_{view}_{corner}.log"), STA_TIMEOUT_S,
             f"clock query {view} {corner}")
    return read_arrivals(output, view, corner)


def read_arrivals(path, view, corner):
    """Midway arrival of each sink, less that of its clock's port, in ps."""
    lines = read_text(path).splitlines()
    if lines[:2] != [f"view {view}", f"corner {corner}"] or lines[-1] != "end":
        fail(f"{path} is not a whole {view} {corner} listing")
    ports = {}
    entries = []
    for number, line in enumerate(lines[2:-1], 3):
        match = re.fullmatch(rf"(port|sink|reference|pin) (\S+(?: \S+)?) (\S+) ({NUMBER}) ({NUMBER})", line)
        if not match:
            fail(f"{path}:{number}: line not understood: {line}")
        kind, label, name, early, late = match.groups()
        midway = (float(early) + float(late)) / 2
        if kind == "port":
            ports[label] = midway
        else:
            entries.append((kind, label, name, midway))
    for clock in ("clk", "pclk"):
        if clock not in ports:
            fail(f"{path}: no arrival at the {clock} port")
    result = collections.defaultdict(list)
    for clock, midway in ports.items():
        result[("port", clock)] = midway
    for kind, label, name, midway in entries:
        clock = "pclk" if label.startswith("pclk") else "clk"
        if kind == "reference":
            result[("reference", name)].append((midway, name))
            continue
        result[(kind, label)].append((midway - ports[clock], name))
    return result


def statistics(entries, what):
    if not entries:
        fail(f"no arrivals for {what}")
    values = sorted(entries)
    return {"count": len(values), "earliest": values[0][0], "mean": sum(value for value, _ in values) / len(values),
            "latest": values[-1][0], "first": values[0][1], "last": values[-1][1]}


# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------

def inputs_section(context):
    a = context["arguments"]
    top, bank = context["top"], context["bank"]
    lead = (f"The figures come from run {literal(a.run)} of the top and run {literal(a.bank_run)} of the partition, "
            f"at commit {literal(a.commit)}. Each table below names the input it was read from, as listed here. "
            f"The databases and views were checked against the input hashes of both sign-off reports.")
    rows = [
        ["top views", f"``vlsu.lef``, ``vlsu.v``, ``vlsu_*.lib``, ``vlsu_*.spef`` ({a.run})", "make top-handoff"],
        ["partition views", f"``vlsu_bank.lef``, ``vlsu_bank.v``, ``vlsu_bank_*.lib``, ``vlsu_bank_*.spef`` "
                            f"({a.bank_run})", "make bank-handoff"],
        ["top database", f"``{os.path.basename(a.top_odb)}`` ({a.run})", "make eco-top"],
        ["hand-off SDC", f"``{os.path.basename(a.top_sdc)}``, ``{os.path.basename(a.bank_sdc)}``", "make handoff"],
        ["flat check", f"``flat_*.log`` ({a.run} with {a.bank_run})", "make flat-timing"],
        ["own checks", "``ir-checks.log``, ``scan-shift-routed.log``, ``bist-netlist.log``",
         "make signoff-checks"],
        ["top sign-off", f"``report.json`` of ``vlsu`` ({a.run}), signoff {top.data['version']}",
         "signoff run signoff/vlsu.toml"],
        ["partition sign-off", f"``report.json`` of ``vlsu_bank`` ({a.bank_run}), signoff {bank.data['version']}",
         "signoff run signoff/vlsu_bank.toml"],
        ["clock query", f"``scripts/clock_arrivals.tcl`` on the top and partition views ({a.run}, {a.bank_run})",
         "make integration-figures"],
    ]
    return table(lead, ["Input", "Files and run", "Made by"], rows)


def verdicts_section(context):
    a = context["arguments"]
    top, bank = context["top"], context["bank"]
    text = []
    rows = []
    for report, run in ((top, a.run), (bank, a.bank_run)):
        tally = report.statuses()
        unknown = set(tally) - {"pass", "fail", "open", "n/a"}
        if unknown:
            fail(f"{report.path}: check status {sorted(unknown)} not understood")
        rows.append([literal(report.level), literal(run), f"SIGNOFF {report.data['verdict']}", count(tally["pass"]),
                     count(tally["open"] + tally["fail"]), count(tally["n/a"])])
    text.append(table("The verdicts of the sign-off command on these databases are given below.",
                      ["Level", "Run", "Verdict", "Passed", "Open or failed", "Not applicable"], rows))

    rows = []
    for report, run in ((top, a.run), (bank, a.bank_run)):
        for name, check in report.data["checks"].items():
            for item in check.get("items", []):
                if item.get("status") not in ("pass", "n/a"):
                    rows.append([literal(report.level), literal(f"{name}/{item['name']}"), item["status"],
                                 escape(item["text"])])
    if rows:
        text.append(table(f"The sign-off items that do not pass on runs {literal(a.run)} and {literal(a.bank_run)} "
                          f"are listed below, as the reports give them.", ["Level", "Item", "Status", "Report text"],
                          rows))
    else:
        text.append(f"Every sign-off item passes on runs {literal(a.run)} and {literal(a.bank_run)}.\n")

    rows = []
    for report in (top, bank):
        for name in ("slack", "power", "ir", "drc", "lvs"):
            for note in report.check(name).get("notes", []):
                rows.append([literal(report.level), literal(name), escape(note)])
    text.append(table(f"The sign-off reports of runs {literal(a.run)} and {literal(a.bank_run)} note the following "
                      f"limits of their checks.",
                      ["Level", "Check", "Note"], rows))
    return "\n".join(text)


def outline_section(context):
    a = context["arguments"]
    width, height = context["top_size"]
    bank_width, bank_height = context["bank_size"]
    database = context["database"]
    die, core = database["die"], database["core"]
    if abs(die[2] - die[0] - width) > 1e-3 or abs(die[3] - die[1] - height) > 1e-3:
        fail(f"the abstract's outline {width} x {height} differs from the database's die {die}")
    insets = {round(core[0] - die[0], 3), round(core[1] - die[1], 3), round(die[2] - core[2], 3),
              round(die[3] - core[3], 3)}
    inset = (f"{fixed(min(insets), 3)} um on every side" if len(insets) == 1 else
             f"{fixed(min(insets), 3)} to {fixed(max(insets), 3)} um")
    rows = [
        ["width", f"{fixed(width, 3)} um", f"top views ({a.run})"],
        ["height", f"{fixed(height, 3)} um", f"top views ({a.run})"],
        ["area", f"{fixed(width * height, 1)} um2", f"top views ({a.run})"],
        ["aspect ratio", f"{fixed(width / height, 4)}:1", f"top views ({a.run})"],
        ["core inset", inset, f"top database ({a.run})"],
        ["partition outline", f"{fixed(bank_width, 3)} um by {fixed(bank_height, 3)} um",
         f"partition views ({a.bank_run})"],
    ]
    text = [table("The outline of the block and of one partition is given below, from the abstracts and the routed "
                  "top database.", ["Item", "Value", "Input"], rows)]

    partitions = sorted(database["partitions"], key=lambda place: bus_base(place["name"].split(".")[0])[1])
    if len(partitions) != BANKS:
        fail(f"the database holds {len(partitions)} partitions, {BANKS} expected")
    rows = []
    for place in partitions:
        x1, y1, x2, y2 = place["box"]
        if abs(x2 - x1 - bank_width) > 1e-3 or abs(y2 - y1 - bank_height) > 1e-3:
            fail(f"{place['name']} is {x2 - x1} x {y2 - y1} um in the database, not the abstract's outline")
        if place["status"] not in ("FIRM", "LOCKED", "PLACED", "COVER"):
            fail(f"{place['name']} is {place['status']}")
        rows.append([literal(place["name"]), place["orient"], fixed(x1, 3), fixed(y1, 3), fixed(x2, 3), fixed(y2, 3)])
    text.append(table(f"The partitions are placed as follows in the top database of run {literal(a.run)}. "
                      f"Coordinates are the lower-left and upper-right corners of each outline, from the block's "
                      f"lower-left corner.",
                      ["Instance", "Orientation", "x1 (um)", "y1 (um)", "x2 (um)", "y2 (um)"], rows))

    top, bank = context["top"], context["bank"]
    rows = []
    for report, run, name in ((top, a.run, "top"), (bank, a.bank_run, "one partition")):
        rows.append([name, count(int(report.figure("placed_cells"))), fixed(report.figure("cell_area_um2"), 1),
                     count(int(report.figure("registers"))), count(int(report.figure("synth_cells"))),
                     f"{report.level} sign-off ({run})"])
    text.append(table("The cell counts are given below, from the sign-off reports. Placed cells leave out taps, fill "
                      "and macros, and the top's figures leave out the partitions.",
                      ["Level", "Placed cells", "Cell area (um2)", "Registers", "Cells at synthesis", "Input"], rows))
    return "\n".join(text)


def pins_section(context):
    a = context["arguments"]
    signals = context["signals"]
    edge_order = {"west": 0, "north": 1, "south": 2, "east": 3}

    tally = collections.Counter((pin["edge"], pin["layer"], pin["direction"]) for pin in signals.values())
    rows = []
    for edge, layer in sorted({(edge, layer) for edge, layer, _ in tally}, key=lambda key: (edge_order[key[0]], key[1])):
        inputs, outputs = tally[(edge, layer, "INPUT")], tally[(edge, layer, "OUTPUT")]
        other = sum(value for (e, l, d), value in tally.items() if (e, l) == (edge, layer) and d not in ("INPUT", "OUTPUT"))
        if other:
            fail(f"{other} pins on the {edge} edge are neither inputs nor outputs")
        rows.append([edge, layer, count(inputs), count(outputs), count(inputs + outputs)])
    inputs = sum(1 for pin in signals.values() if pin["direction"] == "INPUT")
    rows.append(["all", "all", count(inputs), count(len(signals) - inputs), count(len(signals))])
    text = [table(f"The signal pins of the abstract ``vlsu.lef`` (top views, run {literal(a.run)}) are counted below "
                  f"by edge and layer.", ["Edge", "Layer", "Inputs", "Outputs", "Pins"], rows)]

    shapes = collections.defaultdict(set)
    for pin in signals.values():
        shapes[pin["layer"]].add((round(pin["width"], 3), round(pin["depth"], 3)))
    rows = [[layer, ", ".join(fixed(width, 3) for width, _ in sorted(sizes)),
             ", ".join(fixed(depth, 3) for _, depth in sorted(sizes))] for layer, sizes in sorted(shapes.items())]
    text.append(table(f"The pin shapes are given below, from the same abstract ({literal(a.run)}).",
                      ["Layer", "Width (um)", "Depth (um)"], rows))

    groups = collections.defaultdict(list)
    for name, pin in signals.items():
        groups[(pin["edge"], pin["layer"], pin["base"])].append(pin)
    rows = []
    for (edge, layer, base), pins in sorted(groups.items(), key=lambda item: (edge_order[item[0][0]],
                                                                             min(p["along"] for p in item[1]))):
        indices = [pin["index"] for pin in pins if pin["index"] is not None]
        name = f"{base}[{max(indices)}:{min(indices)}]" if indices else base
        rows.append([edge, layer, literal(name), count(len(pins)), fixed(min(p["along"] for p in pins), 3),
                     fixed(max(p["along"] for p in pins), 3)])
    text.append(table(f"The pin map by port is given below, from the same abstract ({literal(a.run)}). Positions are "
                      f"those of the pins' lower-left corners along the edge, from the block's south-west corner.",
                      ["Edge", "Layer", "Port", "Pins", "First (um)", "Last (um)"], rows))

    rows = []
    for lane in range(16):
        bands = []
        for base, width in (("lane_data", 36), ("load_data", 32)):
            pins = [signals.get(f"{base}[{width * lane + bit}]") for bit in range(width)]
            if any(pin is None or pin["edge"] != "west" for pin in pins):
                fail(f"{base} of lane {lane} is not wholly on the west edge")
            bands += [fixed(min(p["along"] for p in pins), 3), fixed(max(p["along"] for p in pins), 3)]
        rows.append([str(lane)] + bands)
    text.append(table(f"Each lane's pins on the west edge lie in one band, as given below (same abstract, "
                      f"{literal(a.run)}).",
                      ["Lane", "``lane_data`` first (um)", "``lane_data`` last (um)",
                       "``load_data`` first (um)", "``load_data`` last (um)"], rows))
    return "\n".join(text)


def clock_section(context):
    a = context["arguments"]
    arrivals = context["arrivals"]
    flat = context["flat"]
    source = f"clock query ({a.run}, {a.bank_run})"

    classes = [("all sinks", None), ("top registers", "clk top"), ("partition registers", "clk partition"),
               ("macro clock pins", "clk macro")]
    stats = {}
    for corner in ("ss", "ff"):
        for label, key in classes:
            if key is None:
                entries = [entry for name, kind in classes[1:] for entry in arrivals[("flat", corner)][("sink", kind)]]
            else:
                entries = arrivals[("flat", corner)][("sink", key)]
            stats[(label, corner)] = statistics(entries, f"{label} at {corner}")
        for clock_figure in ("latest", "earliest"):
            queried = stats[("all sinks", corner)][clock_figure]
            checked = flat[(clock_figure, corner)]
            if abs(queried - checked) > 0.1:
                fail(f"the {clock_figure} clk sink at {corner} is {queried:.1f} ps in the clock query and "
                     f"{checked:.1f} ps in the flat check, so the two read different runs")
        if stats[("all sinks", corner)]["count"] != flat[("sinks", corner)]:
            fail(f"the clock query counts {stats[('all sinks', corner)]['count']} sinks at {corner}, "
                 f"the flat check {flat[('sinks', corner)]}")
    rows = []
    for label, _ in classes:
        for figure in ("earliest", "mean", "latest"):
            rows.append([f"{label}, {figure}", fixed(stats[(label, 'ss')][figure], 1),
                         fixed(stats[(label, 'ff')][figure], 1)])
        if label == "all sinks":
            rows.append(["all sinks, skew", fixed(stats[(label, 'ss')]["latest"] - stats[(label, 'ss')]["earliest"], 1),
                         fixed(stats[(label, 'ff')]["latest"] - stats[(label, 'ff')]["earliest"], 1)])
    counts = ", ".join(f"{count(stats[(label, 'ss')]['count'])} {label}" for label, _ in classes[1:])
    text = [table(f"The arrivals of ``clk`` are given below in ps from the ``clk`` pin, midway between the early and "
                  f"the late analysis, over {count(stats[('all sinks', 'ss')]['count'])} sinks ({counts}). They come "
                  f"from the clock query on the netlists and parasitics of both levels of runs {literal(a.run)} and "
                  f"{literal(a.bank_run)}.", ["Sinks", "SS (ps)", "FF (ps)"], rows)]

    rows = []
    for figure, label in (("earliest", "earliest sink"), ("insertion", "latest sink, the insertion"),
                          ("derated", "latest sink with the 5% late derate"), ("skew", "skew")):
        cells = []
        for corner in ("ss", "ff"):
            value = flat[(figure, corner)]
            if isinstance(value, tuple):
                status, value, limit = value
                label_limit = f"{label} (limit {fixed(limit, 0)} ps)"
                cells.append(f"{fixed(value, 1)} {status}")
            else:
                label_limit = label
                cells.append(fixed(value, 1))
        rows.append([label_limit, *cells])
    text.append(table(f"The flat check (``scripts/flat_timing.tcl``, ``make flat-timing``) on runs {literal(a.run)} "
                      f"and {literal(a.bank_run)} gives the figures below, with its verdict against the "
                      f"specification's limits.", ["Figure", "SS (ps)", "FF (ps)"], rows))

    rows = []
    for corner in ("ss", "ff"):
        if len(arrivals[("pins", corner)][("pin", "clk")]) != BANKS:
            fail(f"the pin query at {corner} gives {len(arrivals[('pins', corner)][('pin', 'clk')])} partition pins")
    pins = {corner: dict((name, value) for value, name in arrivals[("pins", corner)][("pin", "clk")])
            for corner in ("ss", "ff")}
    for name in sorted(pins["ss"], key=lambda pin: bus_base(pin.split(".")[0])[1]):
        if name not in pins["ff"]:
            fail(f"partition pin {name} is missing at FF")
        rows.append([literal(name), fixed(pins["ss"][name], 1), fixed(pins["ff"][name], 1)])
    text.append(table(f"The arrivals of ``clk`` at the partitions' clock pins are given below in ps from the ``clk`` "
                      f"pin, midway between early and late. They come from the clock query on the top's netlist and "
                      f"parasitics ({literal(a.run)}) with the partitions' Liberty view of each corner "
                      f"({literal(a.bank_run)}).", ["Pin", "SS (ps)", "FF (ps)"], rows))

    pclk = {corner: statistics(arrivals[("flat", corner)][("sink", "pclk top")], f"pclk at {corner}")
            for corner in ("ss", "ff")}
    rows = [[figure, fixed(pclk["ss"][figure], 1), fixed(pclk["ff"][figure], 1)]
            for figure in ("earliest", "mean", "latest")]
    text.append(table(f"The arrivals of ``pclk`` over its {count(pclk['ss']['count'])} registers are given below in ps "
                      f"from the ``pclk`` pin, from the same flat clock query ({literal(a.run)}).",
                      ["Registers", "SS (ps)", "FF (ps)"], rows))

    return "\n".join(text)


def clock_load_section(context):
    a = context["arguments"]
    rows = [[literal(pin)] + [fixed(context["liberty"][corner][pin]["capacitance"], 2) for corner in CORNERS]
            for pin in ("clk", "pclk")]
    text = [table(f"The input capacitance of the clock pins is given below in fF, from the top's Liberty views of run "
                  f"{literal(a.run)}.", ["Pin", "SS (fF)", "TT (fF)", "FF (fF)"], rows)]

    rows = []
    for report, run, level in ((context["top"], a.run, "top"), (context["bank"], a.bank_run, "partition")):
        status, (value, limit, pin, over, total) = report.item(
            "clocks", "slew/func/TT", rf"({NUMBER}) ps \(at most ({NUMBER})\), (\S+); (\d+) of (\d+) pins over")
        if abs(float(value) - report.figure("clock_slew_ps")) > 0.01:
            fail(f"{report.path}: the clock slew item and figure differ")
        rows.append([literal(report.level), literal(run), fixed(report.figure("clock_slew_ps"), 1), f"{limit} ps",
                     f"{count(int(over))} of {count(int(total))}", status, literal(pin)])
    text.append(table("The worst clock slew at a register clock pin at TT is given below from the sign-off reports.",
                      ["Level", "Run", "Slew (ps)", "Limit", "Pins over", "Status", "Worst pin"], rows))
    return "\n".join(text)


def references_section(context):
    a = context["arguments"]
    rows = []
    for level, path, references in (("vlsu", a.top_sdc, context["top_references"]),
                                    ("vlsu_bank", a.bank_sdc, context["bank_references"])):
        for clock, pin in sorted(references.items()):
            rows.append([literal(level), literal(clock), literal(pin), literal(os.path.basename(path))])
    text = [table(f"The port budgets of each level count from the clock pin of one register, which the hand-off "
                  f"constraints name as the register nearest the mean clock arrival at SS. The registers are given "
                  f"below, read from the hand-off SDC of runs {literal(a.run)} and {literal(a.bank_run)}.",
                  ["Level", "Clock", "Reference register pin", "File"], rows)]

    rows = []
    for clock, pin in sorted(context["top_references"].items()):
        cells = []
        for corner in ("ss", "ff"):
            found = context["arrivals"][("flat", corner)].get(("reference", pin))
            if not found or len(found) != 1:
                fail(f"the clock query gives no arrival for {pin} at {corner}")
            port = context["arrivals"][("flat", corner)][("port", clock)]
            cells.append(fixed(found[0][0] - port, 1))
        rows.append([literal(clock), literal(pin), *cells])
    text.append(table(f"The arrivals of the top's reference registers are given below in ps from their clock pin, "
                      f"midway between early and late, from the flat clock query ({literal(a.run)}, "
                      f"{literal(a.bank_run)}).", ["Clock", "Reference register pin", "SS (ps)", "FF (ps)"], rows))

    return "\n".join(text)


def slack_section(context):
    a = context["arguments"]
    top, bank = context["top"], context["bank"]
    text = []
    rows = []
    for report, run in ((top, a.run), (bank, a.bank_run)):
        for mode in ("func", "shift"):
            cells = []
            for kind in ("setup", "hold"):
                for corner in CORNERS:
                    cells.append(fixed(report.figure(f"{kind}_slack_{mode}_{TAGS[corner]}_ns") * 1000, 2, sign=True))
            rows.append([literal(report.level), literal(run), mode, *cells])
    text.append(table("The worst slack of every path, port budgets included, is given below in ps from the sign-off "
                      "reports. The top's sign-off times each partition through its Liberty view.",
                      ["Level", "Run", "Mode", "Setup SS", "Setup TT", "Setup FF", "Hold SS", "Hold TT", "Hold FF"],
                      rows))

    flat = context["flat"]
    rows = []
    for mode in ("func", "shift"):
        cells = []
        for kind, corner in (("setup", "ss"), ("setup", "ff"), ("hold", "ss"), ("hold", "ff")):
            status, value = flat[(kind, mode, corner)]
            cells.append(f"{fixed(value, 1, sign=True)} {status}")
        rows.append([mode, *cells])
    text.append(table(f"The flat check over both netlists of runs {literal(a.run)} and {literal(a.bank_run)} gives the "
                      f"worst slack below in ps, for paths that cross the partition pins as well.",
                      ["Mode", "Setup SS", "Setup FF", "Hold SS", "Hold FF"], rows))

    rows = []
    for report, run, clocks in ((top, a.run, ("clk", "pclk")), (bank, a.bank_run, ("clk",))):
        for clock in clocks:
            for corner in CORNERS:
                status, (value, limit, pin, arrival, mean, over, total) = report.item(
                    "clocks", f"port_skew/func/{TAGS[corner]}/{clock}",
                    rf"({NUMBER}) ns \(at most ({NUMBER})\), (\S+) at ({NUMBER}), mean ({NUMBER}); "
                    rf"(\d+) of (\d+) port registers over")
                rows.append([literal(report.level), literal(clock), TAGS[corner], fixed(float(value) * 1000, 1),
                             fixed(float(limit) * 1000, 1), status, count(int(total))])
    text.append(table(f"The port skew, the largest difference between a port register's clock arrival and the mean, "
                      f"is given below in ps for the functional mode, from the sign-off reports ({literal(a.run)}, "
                      f"{literal(a.bank_run)}).",
                      ["Level", "Clock", "Corner", "Skew", "Limit", "Status", "Port registers"], rows))

    rows = []
    for report, run in ((top, a.run), (bank, a.bank_run)):
        for corner in CORNERS:
            slew_status, (over, pin, slew, slew_limit) = report.item(
                "electrical", f"slew/func/{TAGS[corner]}",
                rf"(\d+) pins over; worst (\S+) ({NUMBER}) ns \(at most ({NUMBER})\)"
                rf"(?:, \S+ {NUMBER} ns \(at most {NUMBER}\))*")
            cap_status, (cap_over, cap_pin, cap, cap_limit) = report.item(
                "electrical", f"capacitance/func/{TAGS[corner]}",
                rf"(\d+) pins over; worst (\S+) ({NUMBER}) fF \(at most ({NUMBER})\)"
                rf"(?:, \S+ {NUMBER} fF \(at most {NUMBER}\))*")
            rows.append([literal(report.level), TAGS[corner], fixed(float(slew) * 1000, 1),
                         fixed(float(slew_limit) * 1000, 0), slew_status, fixed(float(cap), 2),
                         fixed(float(cap_limit), 2), cap_status])
    text.append(table(f"The worst slew and capacitance of any pin in the functional mode are given below, from the "
                      f"sign-off reports ({literal(a.run)}, {literal(a.bank_run)}).",
                      ["Level", "Corner", "Slew (ps)", "Limit (ps)", "Status", "Load (fF)", "Limit (fF)", "Status"],
                      rows))
    return "\n".join(text)


def scan_section(context):
    a = context["arguments"]
    scan = context["scan"]
    passed, failed = scan["total"]
    groups = [("0 to 31", "bank ``b``, chain ``c``", "``clk``", range(0, 32)),
              ("32 to 46", "top", "``clk``", range(32, 47)),
              ("47", "top", "``pclk``", range(47, 48))]
    rows = []
    for label, place, clock, chains in groups:
        lengths = [scan["chains"][chain][1] for chain in chains]
        statuses = {scan["chains"][chain][0] for chain in chains}
        rows.append([label, place, clock, count(min(lengths)), count(max(lengths)), count(sum(lengths)),
                     "PASS" if statuses == {"PASS"} else "FAIL"])
    return table(f"The scan chains are given below with their lengths in flip-flops, from the shift simulation "
                 f"through every chain of the routed netlists of runs {literal(a.run)} and {literal(a.bank_run)} "
                 f"(``make scan-shift-routed``, {passed} passed, {failed} failed).",
                 ["Chains", "Place", "Clock", "Shortest", "Longest", "Flip-flops", "Shift"], rows)


def bist_section(context):
    a = context["arguments"]
    bist = context["bist"]
    rows = []
    for name in ("bist", "bist_fail"):
        arguments, status, cycles = bist["runs"][name]
        rows.append([literal(name), count(cycles), "PASS" if status == 0 else f"exit {status}",
                     literal(arguments.split()[0] + " " + arguments.split()[1])])
    return table(f"The testbench's BIST runs on the routed netlists of runs {literal(a.run)} and {literal(a.bank_run)} "
                 f"(``make bist-netlist``, verdict {bist['verdict']}) take the cycles below, each counted over the "
                 f"whole run.", ["Run", "Cycles", "Result", "Bench arguments"], rows)


def bumps_section(context):
    a = context["arguments"]
    bump = context["bumps"]
    vdd = [b for b in bump["bumps"] if b["net"] == "VDD"]
    vss = [b for b in bump["bumps"] if b["net"] == "VSS"]
    pitch = bump["pitches"]
    rows = [
        ["bumps", count(len(bump["bumps"]))],
        ["columns", count(len(bump["columns"]))],
        ["rows", count(len(bump["rows"]))],
        ["VDD bumps", count(len(vdd))],
        ["VSS bumps", count(len(vss))],
        ["first VDD bump centre", f"({fixed(bump['first']['VDD']['x'], 3)}, {fixed(bump['first']['VDD']['y'], 3)}) um"],
        ["first VSS bump centre", f"({fixed(bump['first']['VSS']['x'], 3)}, {fixed(bump['first']['VSS']['y'], 3)}) um"],
        ["bump pitch", " and ".join(f"{fixed(value, 3)} um" for value in pitch)],
        ["pad", f"{fixed(bump['pad'], 3)} um"],
        ["M9 pin shapes under each pad", " or ".join(count(value) for value in bump["shapes"])],
    ]
    return table(f"The bumps are counted below from the VDD and VSS pins on M9 of the top database of run "
                 f"{literal(a.run)}, one bump for each pad.", ["Item", "Value"], rows)


def ir_section(context):
    a = context["arguments"]
    text = []
    rows = []
    for report, run in ((context["top"], a.run), (context["bank"], a.bank_run)):
        for rail in ("VDD", "VSS"):
            status, (percent, limit, millivolts, place) = report.item(
                "ir", f"drop/{rail}", rf"({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (.+)")
            rows.append([literal(report.level), literal(run), rail, fixed(float(millivolts), 2), fixed(float(percent), 3),
                         f"{limit}%", status])
    text.append(table("The static IR drop at the workload's peak power is given below from the sign-off reports, for "
                      "the top from the bumps to the partition pins and its own cells, and for the partition from its "
                      "pins to its cells.", ["Level", "Run", "Rail", "Drop (mV)", "Drop (%)", "Limit", "Status"], rows))

    die = context["ir_die"]
    instances = context["ir"]
    rows = []
    for rail in ("VDD", "VSS"):
        _, millivolts, percent, status = die["worst"][rail]
        top_cells = [row for row in die["rows"] if row[0] == rail and row[1] == "top cells"]
        if len(top_cells) != 1:
            fail(f"{die['path']}: no single top cells row for {rail}")
        worst = max((row for row in instances["rows"] if row[1] == rail), key=lambda row: float(row[3]))
        rows.append([rail, f"{millivolts} ({percent}%)", f"{top_cells[0][2]} ({top_cells[0][3]}%)",
                     f"{worst[3]} ({worst[4]}%), bank {worst[0]}", f"{fixed(die['limit'], 1)}%"])
    if die["scale"] != instances["scale"]:
        fail("the whole-die and instance analyses use different power scales")
    text.append(table(f"The static IR drop at {fixed(die['scale'], 2)} times the workload's peak power is given below "
                      f"in mV, from the whole-die analysis of runs {literal(a.run)} and {literal(a.bank_run)} "
                      f"(``make ir-die``, {die['sources'][0]} VDD and {die['sources'][1]} VSS bumps as the only "
                      f"sources, verdict {die['verdict']}) and from the analysis of each partition instance under the "
                      f"top grid (``make ir``, verdict {instances['verdict']}).",
                      ["Rail", "Whole die, worst", "Whole die, top cells", "Worst instance", "Limit"], rows))

    return "\n".join(text)


def power_section(context):
    a = context["arguments"]
    top, bank = context["top"], context["bank"]
    status, (total, workload, mode, corner) = top.item(
        "power", "total", rf"({NUMBER}) mW on the run (\S+), mode (\w+), corner (\w+)")
    bank_status, (bank_total, bank_workload, bank_mode, bank_corner) = bank.item(
        "power", "total", rf"({NUMBER}) mW on the run (\S+), mode (\w+), corner (\w+)")
    rows = []
    for report, run, level in ((top, a.run, "top"), (bank, a.bank_run, "one partition")):
        macros = "the eight partitions" if level == "top" else "the four SRAM macros"
        for figure, label in (("power_mw", "total"), ("macro_power_mw", macros), ("clock_power_mw", "clock network"),
                              ("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
                              ("leakage_power_mw", "leakage")):
            rows.append([f"{level}, {label}", fixed(report.figure(figure), 2), f"{report.level} sign-off ({run})"])
    return table(f"The power of the workload run (``{workload}``, mode {mode}, corner {corner}) is given below in "
                      f"mW, from the sign-off reports. The top counts each partition as a macro with the power of the "
                      f"partition's own report, and the partition counts its four SRAM macros as macros.",
                 ["Part", "Power (mW)", "Input"], rows)


def views_section(context):
    a = context["arguments"]
    rows = []
    for corner in CORNERS:
        figures = context["liberty"][corner]["clk"]
        rows.append([TAGS[corner], fixed(figures["min_clock_tree_path"], 1), fixed(figures["max_clock_tree_path"], 1)])
    return table(f"The clock-tree path figures that the top's Liberty views give for ``clk`` (rise) are given below "
                 f"in ps, from the top views of run {literal(a.run)}.",
                 ["View", "Min clock-tree path (ps)", "Max clock-tree path (ps)"], rows)


PARTS = [("inputs", inputs_section), ("verdicts", verdicts_section), ("outline", outline_section),
         ("pins", pins_section), ("clock", clock_section), ("clock-load", clock_load_section),
         ("references", references_section), ("slack", slack_section), ("scan", scan_section),
         ("bist", bist_section), ("bumps", bumps_section), ("ir", ir_section), ("power", power_section),
         ("views", views_section)]
TIMED_PARTS = ("clock", "references")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def generate(arguments, command):
    started = time.time()
    if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
        fail(f"commit '{arguments.commit}' is not a hash")
    for name in (arguments.run, arguments.bank_run):
        if not re.fullmatch(r"[A-Za-z0-9_.-]+", name):
            fail(f"run name '{name}' is not a plain name")
    if not 1 <= arguments.threads <= 4:
        fail("--threads must be 1 to 4")
    os.makedirs(arguments.work, exist_ok=True)

    # Files first, so that a bad input stops the run before the timer starts
    check_inputs(arguments)
    context = {"arguments": arguments}
    context["top"] = Report(arguments.top_report, "vlsu")
    context["bank"] = Report(arguments.bank_report, "vlsu_bank")
    check_provenance(arguments, context["top"], context["bank"])
    context["top_size"], top_pins = read_lef(os.path.join(arguments.top_views, "vlsu.lef"))
    context["bank_size"], _ = read_lef(os.path.join(arguments.bank_views, "vlsu_bank.lef"))
    context["signals"] = pin_figures(context["top_size"], top_pins)
    context["liberty"] = {corner: {pin: liberty_clock_pin(os.path.join(arguments.top_views, f"vlsu_{corner}.lib"), pin)
                                   for pin in ("clk", "pclk")} for corner in CORNERS}
    context["top_references"] = reference_pins(arguments.top_sdc)
    context["bank_references"] = reference_pins(arguments.bank_sdc)
    if sorted(context["top_references"]) != ["clk", "pclk"] or sorted(context["bank_references"]) != ["clk"]:
        fail("the hand-off SDC files do not name one reference register for each clock")
    context["flat"] = flat_figures(arguments.checks)
    context["ir"] = ir_figures(arguments.checks)
    context["ir_die"] = ir_die_figures(arguments.checks)
    context["scan"] = scan_figures(arguments.checks)
    context["bist"] = bist_figures(arguments.checks)

    # Every table but those of the clock query is made once before the timer
    # runs, so that a missing report section fails at once.
    dump = os.path.join(arguments.work, "database.json")
    run_tool(["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__), "--dump-database",
              os.path.abspath(arguments.top_odb), os.path.abspath(dump)],
             dict(os.environ), os.path.join(arguments.work, "database.log"), STA_TIMEOUT_S, "database read")
    context["database"] = json.loads(read_text(dump))
    context["bumps"] = bumps(context["database"])
    for name, section in PARTS:
        if name not in TIMED_PARTS:
            section(context)

    arrivals = {}
    references = list(context["top_references"].values())
    for view, corner in (("pins", "ss"), ("pins", "ff"), ("flat", "ss"), ("flat", "ff")):
        arrivals[(view, corner)] = clock_session(arguments, view, corner, references)
    context["arrivals"] = arrivals

    parts = []
    for name, section in PARTS:
        parts.append(f".. part: {name}\n\n{section(context)}")
    banner = "\n".join([
        ".. " + "=" * 76,
        ".. integration_figures.rst : figure tables, generated",
        ".. " + "=" * 76,
        "",
        f".. Generated by make integration-figures for run {arguments.run} (partition {arguments.bank_run}) at",
        f".. commit {arguments.commit}. Edit scripts/integration_figures.py, never this file. Command:",
        "..",
    ] + [f"..   {line}" for line in command] + ["", ""])
    text = banner + "\n".join(parts) + "\n.. part: end\n"

    temporary = arguments.output + ".partial"
    with open(temporary, "w") as stream:
        stream.write(text)
    os.replace(temporary, arguments.output)
    log(f"wrote {arguments.output} in {time.time() - started:.0f} s")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump-database":
        dump_database(sys.argv[2], sys.argv[3])
        return 0
    parser = argparse.ArgumentParser(description="Figure tables of doc/integration.rst from one build")
    parser.add_argument("--run", required=True, help="name of the top's run")
    parser.add_argument("--bank-run", required=True, help="name of the partition's run")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--top-views", required=True)
    parser.add_argument("--bank-views", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--checks", required=True, help="folder of the flat check and the own checks' logs")
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--bank-report", required=True)
    parser.add_argument("--top-sdc", required=True, help="hand-off SDC of the top, functional mode")
    parser.add_argument("--bank-sdc", required=True, help="hand-off SDC of the partition, functional mode")
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    options = sys.argv[1:]
    command = ["scripts/integration_figures.py"] + [
        "  " + " ".join(shlex.quote(option) for option in options[index:index + 2])
        for index in range(0, len(options), 2)]
    try:
        generate(arguments, command)
    except FigureError as error:
        print(f"FAIL  {error}")
        print("integration_figures: FAIL, the output was not written")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
