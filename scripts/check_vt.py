#!/usr/bin/env python3
# ============================================================================
# check_vt.py : SLVT share of the standard cells
# ============================================================================

"""Count standard cells by threshold flavour and fail when SLVT cells make up
more than 28% of them. Fill, decap and tap cells are not counted, because
they have no logic function and their number follows the free area. Macros
and hardened blocks are not cells. A hardened block is counted by its own
contents when its netlist or database is given as well, once for every
instance, or else left out by name with --skip. Any other cell fails.

    check_vt.py --netlist TOP.v [--netlist BANK.v ...] [--skip vlsu_bank]
    openroad -python -exit scripts/check_vt.py --odb TOP.odb [--odb BANK.odb ...]
    check_vt.py --selftest
"""

import argparse
import os
import re
import sys
import tempfile
from collections import Counter

LIMIT_PCT = 28.0
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER\w*|DECAPx\d+|TAPCELL\w*)_ASAP7_75t_\w+$")
MACROS = re.compile(r"^fakeram\w*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam",
            "specify", "endspecify", "defparam"}


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------


def read_netlists(paths):
    """{module: Counter(cell type: instances)} over all given files."""
    modules = {}
    for path in paths:
        with open(path) as netlist:
            text = netlist.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
            name = match.group(1).lstrip("\\")
            body = match.group(2)
            cells = Counter()
            header, _, statements = body.partition(";")
            for statement in statements.split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                words = statement.split(None, 1)
                if words[0] in KEYWORDS or words[0].startswith("`"):
                    continue
                if len(words) < 2 or "(" not in words[1]:
                    raise ValueError(f"{path}: module {name}: cannot read statement '{statement[:60]}'")
                cells[words[0].lstrip("\\")] += 1
            modules[name] = cells
    return modules


def top_of(modules, first_path):
    """The first module of the file that no other module of the file instantiates."""
    with open(first_path) as netlist:
        names = [name.lstrip("\\") for name in re.findall(r"\bmodule\s+(\\\S+|\w+)", netlist.read())]
    used = {cell for name in names for cell in modules[name]}
    roots = [name for name in names if name not in used]
    if not roots:
        raise ValueError(f"{first_path}: no top module")
    return roots[0]


# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------


def read_databases(paths):
    import odb

    modules = {}
    first = None
    for path in paths:
        database = odb.dbDatabase.create()
        if odb.read_db(database, path) is None:
            raise ValueError(f"{path}: cannot read the database")
        block = database.getChip().getBlock()
        cells = Counter()
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
                cells["(physical only)"] += 1
            else:
                cells[master.getName()] += 1
        modules[block.getName()] = cells
        first = first or block.getName()
    return modules, first


# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------


def flatten(modules, name, counts, skipped, path=()):
    if name in path:
        raise ValueError(f"module {name} instantiates itself")
    for cell, number in modules[name].items():
        if cell in modules:
            inner = Counter()
            flatten(modules, cell, inner, skipped, path + (name,))
            for key, value in inner.items():
                counts[key] += value * number
            counts[("block", cell)] += number
        elif cell == "(physical only)" or PHYSICAL_ONLY.match(cell):
            counts["physical"] += number
        elif CELL_NAME.match(cell):
            counts[("vt", CELL_NAME.match(cell).group(1))] += number
        elif MACROS.match(cell):
            counts["macro"] += number
        elif cell in skipped:
            counts[("skipped", cell)] += number
        else:
            counts[("unknown", cell)] += number


def report(modules, top, skipped=(), given=()):
    counts = Counter()
    flatten(modules, top, counts, skipped)
    flavours = {key[1]: value for key, value in counts.items() if isinstance(key, tuple) and key[0] == "vt"}
    blocks = {key[1]: value for key, value in counts.items() if isinstance(key, tuple) and key[0] == "block"}
    unknown = {key[1]: value for key, value in counts.items() if isinstance(key, tuple) and key[0] == "unknown"}
    left_out = {key[1]: value for key, value in counts.items() if isinstance(key, tuple) and key[0] == "skipped"}
    cells = sum(flavours.values())

    print(f"top           {top}")
    for name, number in sorted(blocks.items()):
        if name in given:
            print(f"expanded      {name} x {number}")
    for name, number in sorted(left_out.items()):
        print(f"left out      {name} x {number}")
    for flavour in ("L", "R", "SL", "SRAM"):
        if flavour in flavours:
            print(f"cells_{flavour:<7} {flavours[flavour]:9d}")
    print(f"cells         {cells:9d}")
    print(f"not counted   {counts['physical']:9d} fill, decap and tap, {counts['macro']} macros")

    failed = False
    if unknown:
        for name, number in sorted(unknown.items()):
            print(f"FAIL  unknown cell {name} x {number}: neither a standard cell, a macro nor a given netlist")
        failed = True
    if cells == 0:
        print("FAIL  no standard cells found")
        return 1
    share = 100.0 * flavours.get("SL", 0) / cells
    passed = share <= LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'}  slvt_pct {share:.1f} (limit {LIMIT_PCT:.0f})")
    return 0 if passed and not failed else 1


# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------

# A block with 3 SLVT cells of 10 and a top with 1 of 4, which two blocks
# bring to 7 of 24 (29.2%). Fill, decap and tap cells must not count. The
# top alone, with the block left out, passes at 25%.
SELFTEST_BLOCK = """
module block (a, y);
  input a;
  output y;
  wire n1, n2;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(y));
  INVx1_ASAP7_75t_R u4 (.A(a), .Y());
  INVx1_ASAP7_75t_R u5 (.A(a), .Y());
  INVx1_ASAP7_75t_R u6 (.A(a), .Y());
  INVx1_ASAP7_75t_L u7 (.A(a), .Y());
  INVx1_ASAP7_75t_L u8 (.A(a), .Y());
  INVx1_ASAP7_75t_L u9 (.A(a), .Y());
  \\DFFHQNx1_ASAP7_75t_R  u10 (.D(a), .CLK(a), .QN());
  FILLER_ASAP7_75t_SL f1 ();
  TAPCELL_ASAP7_75t_SL t1 ();
  DECAPx2_ASAP7_75t_SL d1 ();
endmodule
"""

SELFTEST_TOP = """
module top (a, y);
  input a;
  output y;
  wire n1, n2, n3;
  (* keep *)
  BUFx2_ASAP7_75t_SL b1 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R b2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R b3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R b4 (.A(n3), .Y(y));
  block \\g[0].u_block  (.a(a), .y());
  block \\g[1].u_block  (.a(a), .y());
  fakeram_256x64 u_ram (.clk(a));
endmodule
"""


def selftest():
    with tempfile.TemporaryDirectory() as folder:
        top_path = os.path.join(folder, "top.v")
        block_path = os.path.join(folder, "block.v")
        with open(top_path, "w") as netlist:
            netlist.write(SELFTEST_TOP)
        with open(block_path, "w") as netlist:
            netlist.write(SELFTEST_BLOCK)
        cases = [
            ("top and two blocks, 7 of 24 SLVT", [top_path, block_path], (), 1),
            ("top alone, 1 of 4 SLVT", [top_path], ("block",), 0),
            ("top without the block's netlist", [top_path], (), 1),
            ("block alone, 3 of 10 SLVT", [block_path], (), 1),
        ]
        with open(os.path.join(folder, "light.v"), "w") as netlist:
            netlist.write(SELFTEST_BLOCK.replace("BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_R"))
        cases.append(("block with 2 of 10 SLVT", [os.path.join(folder, "light.v")], (), 0))
        with open(os.path.join(folder, "odd.v"), "w") as netlist:
            netlist.write(SELFTEST_BLOCK.replace("INVx1_ASAP7_75t_L u9", "mystery u9"))
        cases.append(("unknown cell", [os.path.join(folder, "odd.v")], (), 1))

        wrong = 0
        for title, paths, skipped, expected in cases:
            print(f"--- {title}")
            modules = read_netlists(paths)
            status = report(modules, top_of(modules, paths[0]), set(skipped), {"block"})
            if status != expected:
                print(f"selftest: '{title}' gave {status}, expected {expected}")
                wrong += 1
    print(f"selftest: {len(cases) - wrong} of {len(cases)} cases as expected")
    return 1 if wrong else 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--odb", action="append", default=[])
    parser.add_argument("--skip", action="append", default=[])
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    if arguments.selftest:
        return selftest()
    if bool(arguments.netlist) == bool(arguments.odb):
        print("FAIL  give netlists or databases, not both or neither")
        return 1
    for path in arguments.netlist + arguments.odb:
        if not os.path.isfile(path):
            print(f"FAIL  {path} is missing")
            return 1
    try:
        if arguments.netlist:
            modules = read_netlists(arguments.netlist)
            top = top_of(modules, arguments.netlist[0])
            given = {top_of(modules, path) for path in arguments.netlist}
        else:
            modules, top = read_databases(arguments.odb)
            given = set(modules)
        return report(modules, top, set(arguments.skip), given)
    except ValueError as error:
        print(f"FAIL  {error}")
        return 1


sys.exit(main())
