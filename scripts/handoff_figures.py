#!/usr/bin/env python3
# ============================================================================
# handoff_figures.py : figure tables of the hand-off notes
# ============================================================================

"""Write doc/handoff_figures.rst from one hand-off folder and the work
folder that make handoff and make check-gds-selftest left beside it. A
missing file, a missing figure or a line that cannot be read stops the run
with exit status 1, and the output is then left as it was.

    scripts/handoff_figures.py --run m6c --bank-run sq24_eco --commit 77b57d7 \\
        --handoff build/handoff --work build/handoff_work --output doc/handoff_figures.rst
"""

import argparse
import hashlib
import os
import re
import shlex
import sys
import textwrap
import time
from decimal import Decimal

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
LEVELS = ("vlsu", "vlsu_bank")
NUMBER = r"[-+]?\d+(?:\.\d+)?"

CONTENT = {
    "vlsu.gds": "top layout, partitions and standard cells",
    "vlsu.lef": "top abstract",
    "vlsu.v": "routed top netlist, partitions as instances",
    "vlsu_bank.lef": "partition abstract",
    "vlsu_bank.v": "routed partition netlist",
}
for level, name in (("vlsu", "top"), ("vlsu_bank", "partition")):
    for corner in CORNERS:
        CONTENT[f"{level}_{corner}.lib"] = f"{name} timing model, {corner.upper()}"
        CONTENT[f"{level}_{corner}.spef"] = f"{name} parasitics, {corner.upper()}"
    CONTENT[f"{level}_func.sdc"] = f"{name} constraints, functional mode"
    CONTENT[f"{level}_shift.sdc"] = f"{name} constraints, scan shift mode"

KINDS = ((".gds", "GDS"), (".lef", "LEF"), (".lib", "Liberty"), (".v", "netlists"),
         (".spef", "SPEF"), (".sdc", "SDC"))

FAULTS = {
    "empty": "``vlsu_bank`` emptied, placements kept",
    "unplaced": "the eight placements removed",
    "mirrored": "``g_bank[4]`` placed R0 over its own area",
}


class FigureError(Exception):
    pass


def fail(text):
    raise FigureError(text)


def read_lines(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    with open(path, errors="replace") as stream:
        return stream.read().splitlines()


def table(lead, headers, rows):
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


def grouped(value):
    return f"{Decimal(value):,}"


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(folder):
    path = os.path.join(folder, "MANIFEST.txt")
    lines = read_lines(path)
    if len(lines) < 3 or lines[0] != "# MANIFEST.txt written by scripts/manifest.py" \
            or not re.fullmatch(r"#\s+file\s+bytes\s+sha256", lines[1]):
        fail(f"{path}: the two header lines are not those of scripts/manifest.py")
    entries = {}
    for number, line in enumerate(lines[2:], start=3):
        match = re.fullmatch(r"(\S+)\s+(\d+)\s+([0-9a-f]{64})", line)
        if not match:
            fail(f"{path}:{number}: line not understood: '{line}'")
        entries[match.group(1)] = (int(match.group(2)), match.group(3))

    # Listed files against the expected set and the folder itself
    if sorted(entries) != sorted(CONTENT):
        missing = sorted(set(CONTENT) - set(entries))
        extra = sorted(set(entries) - set(CONTENT))
        fail(f"{path} lists missing {missing or '-'} and unexpected {extra or '-'} files")
    present = sorted(name for name in os.listdir(folder) if name != "MANIFEST.txt")
    if present != sorted(CONTENT):
        fail(f"{folder} holds {present}, not the {len(CONTENT)} files of the manifest")
    for name, (size, digest) in sorted(entries.items()):
        file = os.path.join(folder, name)
        if os.path.getsize(file) != size or size == 0:
            fail(f"{path}: {name} is listed with {size} bytes, the file has {os.path.getsize(file)}")
        if sha256(file) != digest:
            fail(f"{path}: the SHA-256 listed for {name} is not that of the file")
    return entries


# ----------------------------------------------------------------------------
# Liberty area
# ----------------------------------------------------------------------------

def read_liberty_area(work, folder, level):
    path = os.path.join(work, f"liberty_area_{level}.log")
    lines = read_lines(path)
    outline = None
    views = {}
    for number, line in enumerate(lines, start=1):
        lef = re.fullmatch(r"(\S+)\.lef: (\S+) ([0-9.]+) x ([0-9.]+) um = ([0-9.]+) um2", line)
        area = re.fullmatch(r"\S+/([^/\s]+\.lib):\d+: 'area : ([-+0-9.eE]+)' -> "
                            r"'area : ([-+0-9.eE]+)'( \(unchanged\))?", line)
        if lef and outline is None and lef.group(2) == level:
            outline = lef.group(3, 4, 5)
        elif area and area.group(1) not in views:
            views[area.group(1)] = area.group(2, 3)
        else:
            fail(f"{path}:{number}: line not understood: '{line}'")
    expected = sorted(f"{level}_{corner}.lib" for corner in CORNERS)
    if outline is None or sorted(views) != expected:
        fail(f"{path} does not give the outline of {level} and the area of {', '.join(expected)}")
    width, height, product = outline
    if Decimal(width) * Decimal(height) != Decimal(product):
        fail(f"{path}: {width} x {height} is not {product}")

    # The folder's own files must say the same
    with open(os.path.join(folder, f"{level}.lef")) as stream:
        sizes = re.findall(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", stream.read(), re.MULTILINE)
    if sizes != [(width, height)]:
        fail(f"{level}.lef in {folder} has SIZE {sizes}, the log {width} by {height}")
    for name, (_, after) in views.items():
        with open(os.path.join(folder, name)) as stream:
            areas = re.findall(r"^\s*area\s*:\s*([-+0-9.eE]+)", stream.read(), re.MULTILINE)
        if len(areas) != 1 or Decimal(areas[0]) != Decimal(after) or Decimal(after) != Decimal(product):
            fail(f"{name} in {folder} has area {areas}, not the outline {product} that the log gives")
    return outline, views


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

SDC_COUNTS = ("set_input_delay", "set_output_delay", "set_case_analysis", "set_max_delay", "set_false_path")
SDC_OTHER = ("set_timing_derate", "set_driving_cell", "set_load")


def read_sdc_log(work, level, mode):
    path = os.path.join(work, f"sdc_{level}-{mode}.log")
    clocks = []
    counts = {}
    written = passed = False
    for number, line in enumerate(read_lines(path), start=1):
        clock = re.fullmatch(rf"clock\s+(\w+)\s+({NUMBER}) ps", line)
        command = re.fullmatch(r"(set_\w+)\s+(\d+) lines", line)
        if clock:
            clocks.append((clock.group(1), Decimal(clock.group(2))))
        elif command and command.group(1) in SDC_COUNTS + SDC_OTHER and command.group(1) not in counts:
            counts[command.group(1)] = int(command.group(2))
        elif re.fullmatch(r"reference pins\s+\d+", line):
            pass
        elif re.fullmatch(rf"written\s+\S+/{level}_{mode}\.sdc from \S+, mode {mode}", line):
            written = True
        elif line == "write_sdc: PASS":
            passed = True
        else:
            fail(f"{path}:{number}: line not understood: '{line}'")
    missing = [name for name in SDC_COUNTS if name not in counts]
    if not clocks or missing or not written or not passed:
        fail(f"{path} lacks its clocks, a command count, the written file or the PASS line")
    return clocks, counts


# ----------------------------------------------------------------------------
# GDS read-back check and its self-test
# ----------------------------------------------------------------------------

BOX = rf"\(({NUMBER}), ({NUMBER})\) to \(({NUMBER}), ({NUMBER})\) um"
GDS_LINES = {
    "platform": rf" {{6}}platform layers +(\d+) from .+",
    "layout": r" {6}layout +\S+, (\d+) cells, unit [0-9.]+ um",
    "database": r" {6}placements +vlsu in \S+",
    "top": r"PASS  top cell +vlsu \(expected vlsu alone\)",
    "extent": rf" {{6}}top extent +{BOX}, die {BOX}",
    "partition": r"PASS  partition cell +vlsu_bank: (\d+) own shapes on (\d+) layers, (\d+) cell placements",
    "partition_extent": rf" {{6}}partition extent +{BOX}",
    "instances": r"PASS  partition instances +(\d+) under vlsu, (\d+) of them in vlsu itself \(expected 8\)",
    "database_instances": r"PASS  database instances +(\d+) of vlsu_bank in the database: .+",
    "place": rf"PASS  place (\S+) +(R0|MX) +at \(({NUMBER}), ({NUMBER})\) um, GDS (\S+) (-?\d+,-?\d+)",
    "macros": r"PASS  macros +(\d+) fakeram_256x64 in vlsu_bank, (\d+) under vlsu \(expected 4 and 32\)",
    "macro_layout": r" {6}macro layout +(\d+) shapes, (.+)",
    "layers": r"PASS  platform layers +(\d+) layers carry shapes, (\d+) outside the platform's map",
    "layer_header": r" {6}layer +GDS +shapes +flat",
    "layer": r" {6}[MV]\d +\d+/\d+ +\d+ +\d+",
    "stack": r"PASS  stack layers +(\d+) of (\d+) of M1 to M9 and V0 to V8 carry shapes",
    "total": r"check_gds: (\d+) passed, (\d+) failed",
}


def read_check_gds(work):
    path = os.path.join(work, "handoff_check_gds.log")
    found = {}
    places = []
    for number, line in enumerate(read_lines(path), start=1):
        for key, pattern in GDS_LINES.items():
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            fail(f"{path}:{number}: line not understood: '{line}'")
        if key == "place":
            places.append(match.groups())
        elif key != "layer":
            if key in found:
                fail(f"{path}:{number}: '{key}' is given twice")
            found[key] = match.groups()
    missing = [key for key in GDS_LINES if key not in found and key not in ("place", "layer")]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    if found["total"][1] != "0" or len(places) != 8:
        fail(f"{path}: {found['total'][1]} checks failed and {len(places)} of 8 places are given")
    return found, places


def read_gds_selftest(work):
    path = os.path.join(work, "gds_selftest.log")
    names = ("top cell", "partition cell", "partition instances", "database instances", "place",
             "macros", "platform layers", "stack layers", "run")
    copies = []
    total = None
    for number, line in enumerate(read_lines(path), start=1):
        good = re.fullmatch(r"PASS  good layout accepted: check_gds: (\d+) passed, 0 failed", line)
        spoiled = re.fullmatch(r"PASS  (\w+) layout refused: (FAIL .+)", line)
        summary = re.fullmatch(r"check_gds selftest: (\d+) passed, (\d+) failed", line)
        if good:
            copies.append(("real", "none", f"{good.group(1)} passed, 0 failed"))
        elif spoiled and spoiled.group(1) in FAULTS:
            findings = []
            for entry in spoiled.group(2)[len("FAIL "):].split("; FAIL "):
                name = next((name for name in names if entry.startswith(name + " ")), None)
                if name is None:
                    fail(f"{path}:{number}: finding not understood: '{entry}'")
                if name == "place":
                    instance = re.match(r"place (g_bank\[\d\]\.u_bank|in GDS) ", entry)
                    if not instance:
                        fail(f"{path}:{number}: place finding not understood: '{entry}'")
                    name = f"place ``{instance.group(1)}``" if instance.group(1) != "in GDS" else \
                        "GDS placement without a database place"
                findings.append(name)
            places = [name for name in findings if name.startswith("place ``")]
            if len(places) > 2:
                findings = [name for name in findings if name not in places[1:]]
                findings[findings.index(places[0])] = f"place of {len(places)} instances"
            fault = spoiled.group(1)
            copies.append((f"``{fault}``", FAULTS[fault], ", ".join(findings)))
        elif summary and total is None:
            total = summary.groups()
        else:
            fail(f"{path}:{number}: line not understood: '{line}'")
    if total is None or total[1] != "0" or len(copies) != 4 or int(total[0]) != 4:
        fail(f"{path}: the self-test did not report the real layout and three spoiled copies all passing")
    return copies


# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------

def files_section(context):
    rows = []
    for name, (size, _) in sorted(context["manifest"].items()):
        content = CONTENT[name]
        if name.endswith(".lef"):
            width, height, _ = context["outline"][name[:-4]]
            content += f", {width} um by {height} um"
        rows.append([f"``{name}``", content, f"{size:,}"])
    rows.append(["``MANIFEST.txt``", "size in bytes and SHA-256 of every other file", f"{context['manifest_size']:,}"])
    return table(f"The folder made from run ``{context['run']}`` of the top and run ``{context['bank_run']}`` "
                 "of the partition holds the files below.", ["File", "Content", "Bytes"], rows)


def liberty_section(context):
    rows = []
    for level in LEVELS:
        width, height, product = context["outline"][level]
        for name, (before, after) in sorted(context["liberty"][level].items()):
            change = "unchanged" if Decimal(before) == Decimal(after) else "set to outline"
            rows.append([f"``{name}``", grouped(before), f"{width} by {height}", grouped(after), change])
    return table("The area line of each timing model as collected from its view folder and as handed off is "
                 "given below in um2, with the outline of the block's abstract in um.",
                 ["View", "Area before", "LEF outline", "Area after", "Change"], rows)


def sdc_section(context):
    rows = []
    for level in LEVELS:
        for mode in MODES:
            clocks, counts = context["sdc"][(level, mode)]
            rows.append([f"``{level}_{mode}.sdc``", ", ".join(f"{name} {period.normalize():f}" for name, period in clocks)]
                        + [f"{counts[name]:,}" for name in SDC_COUNTS])
    return table("The figures of the written SDC files are given below. Clock periods are in ps, and the "
                 "other columns count lines of each command.",
                 ["File", "Clocks (ps)", "Inputs", "Outputs", "Case analysis", "Max delays", "False paths"], rows)


def gds_section(context):
    found, places = context["gds"]
    top = [Decimal(value) for value in found["extent"][:4]]
    die = [Decimal(value) for value in found["extent"][4:]]
    extent = f"{top[2] - top[0]} um by {top[3] - top[1]} um, " + ("equal to the die" if top == die else
                                                                   f"die {die[2] - die[0]} um by {die[3] - die[1]} um")
    partition = [Decimal(value) for value in found["partition_extent"]]
    shapes, layers, cells = (int(value) for value in found["partition"])
    macros_layout = "empty cell" if found["macro_layout"][0] == "0" else f"{int(found['macro_layout'][0]):,} shapes"
    rows = [
        ["top cell", f"``vlsu`` alone, extent {extent}"],
        ["partition cell", f"{shapes:,} own shapes on {layers} layers, {cells:,} cell placements, "
                           f"extent {partition[2] - partition[0]} um by {partition[3] - partition[1]} um"],
        ["placements", f"{found['instances'][0]} under ``vlsu``, {found['database_instances'][0]} in the database"],
        ["macros", f"{found['macros'][0]} in ``vlsu_bank``, {found['macros'][1]} under ``vlsu``, {macros_layout}"],
        ["layers", f"{found['layers'][0]} with shapes, {found['layers'][1]} outside the platform's map "
                   f"of {found['platform'][0]}"],
        ["stack", f"M1 to M9 and V0 to V8, {found['stack'][0]} of {found['stack'][1]} with shapes"],
        ["result", f"{found['total'][0]} passed, {found['total'][1]} failed"],
    ]
    text = table(f"The check on ``vlsu.gds`` of run ``{context['run']}`` gave the figures below.",
                 ["Check", "Figure"], rows)
    place_rows = [[f"``{instance}``", orientation, x, y, f"{gds} {origin}"]
                  for instance, orientation, x, y, gds, origin in places]
    text += "\n" + table("The eight partition places in the database and the GDS placements found for them are "
                         "listed below. Coordinates are in um, and GDS origins in database units.",
                         ["Instance", "Orientation", "x (um)", "y (um)", "GDS placement"], place_rows)
    return text


def selftest_section(context):
    return table(f"``make check-gds-selftest`` on the ``vlsu.gds`` of run ``{context['run']}`` gave the "
                 "results below.", ["Copy", "Fault", "Findings"], context["selftest"])


def manifest_section(context):
    manifest = context["manifest"]
    rows = []
    for extension, kind in KINDS:
        sizes = [size for name, (size, _) in manifest.items() if name.endswith(extension)]
        if not sizes:
            fail(f"the manifest lists no {kind} file")
        rows.append([kind, f"{len(sizes)}", f"{sum(sizes):,}"])
    total = sum(size for size, _ in manifest.values())
    rows.append(["all, without ``MANIFEST.txt``", f"{len(manifest)}", f"{total:,}"])
    text = table(f"The manifest of run ``{context['run']}`` is summarized below by kind, in bytes.",
                 ["Files", "Count", "Bytes"], rows)
    text += f"\nThe SHA-256 of ``vlsu.gds`` is\n``{manifest['vlsu.gds'][1]}``.\n"
    return text


PARTS = [("files", files_section), ("liberty", liberty_section), ("sdc", sdc_section),
         ("gds", gds_section), ("gds-selftest", selftest_section), ("manifest", manifest_section)]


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
    if not os.path.isdir(arguments.handoff) or not os.path.isdir(arguments.work):
        fail(f"folder {arguments.handoff} or {arguments.work} is missing")

    context = {"run": arguments.run, "bank_run": arguments.bank_run}
    context["manifest"] = read_manifest(arguments.handoff)
    context["manifest_size"] = os.path.getsize(os.path.join(arguments.handoff, "MANIFEST.txt"))
    context["outline"] = {}
    context["liberty"] = {}
    for level in LEVELS:
        context["outline"][level], context["liberty"][level] = read_liberty_area(arguments.work, arguments.handoff, level)
    context["sdc"] = {(level, mode): read_sdc_log(arguments.work, level, mode) for level in LEVELS for mode in MODES}
    context["gds"] = read_check_gds(arguments.work)
    context["selftest"] = read_gds_selftest(arguments.work)

    parts = [f".. part: {name}\n\n{section(context)}" for name, section in PARTS]
    banner = "\n".join([
        ".. " + "=" * 76,
        ".. handoff_figures.rst : figure tables, generated",
        ".. " + "=" * 76,
        "",
        f".. Generated by make handoff-figures for run {arguments.run} (partition {arguments.bank_run}) at",
        f".. commit {arguments.commit}. Edit scripts/handoff_figures.py, never this file. Command:",
        "..",
    ] + [f"..   {line}" for line in command] + ["", ""])
    text = banner + "\n".join(parts) + "\n.. part: end\n"

    temporary = arguments.output + ".partial"
    with open(temporary, "w") as stream:
        stream.write(text)
    os.replace(temporary, arguments.output)
    print(f"handoff_figures: wrote {arguments.output} in {time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Figure tables of doc/handoff.rst from one hand-off folder")
    parser.add_argument("--run", required=True, help="name of the top's run")
    parser.add_argument("--bank-run", required=True, help="name of the partition's run")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--handoff", required=True, help="folder written by make handoff")
    parser.add_argument("--work", required=True, help="its work folder, with the logs")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    options = sys.argv[1:]
    command = ["scripts/handoff_figures.py"] + [
        "  " + " ".join(shlex.quote(option) for option in options[index:index + 2])
        for index in range(0, len(options), 2)]
    try:
        generate(arguments, command)
    except (FigureError, OSError) as error:
        print(f"FAIL  {error}")
        print("handoff_figures: FAIL, the output was not written")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
