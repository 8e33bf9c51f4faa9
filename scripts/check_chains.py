#!/usr/bin/env python3
# ============================================================================
# check_chains.py : scan chains of a placed database
# ============================================================================

"""Trace every scan chain of a database from its scan_in port to its
scan_out port and hold it to the chain rules. Any miss, or a chain that
cannot be traced, gives exit status 1.

    openroad -python -exit scripts/check_chains.py --odb 3_place.odb \\
        --config flow/vlsu_bank/config.mk [--selftest]
"""

import argparse
import re
import sys

import odb

CHAIN_LIMIT = 1000
SYNC_FIRST_STAGE = re.compile(r"sync/stage(\\?\[\d+\\?\])?\$")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
LOCKUP = re.compile(r"^DLL")


# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------


def read_spec(text):
    """{chain: domain} from 'clk:0-3 pclk:4'."""
    chains = {}
    for item in text.split():
        match = re.fullmatch(r"(\w+):(\d+)(?:-(\d+))?", item)
        if not match:
            sys.exit(f"check_chains: cannot read '{item}' in the chain list")
        first = int(match.group(2))
        last = int(match.group(3) or first)
        for chain in range(first, last + 1):
            chains[chain] = match.group(1)
    return chains


def spec_from_config(path):
    with open(path) as config:
        text = config.read()
    match = re.search(r"^export\s+SCAN_CHAINS\s*\??=\s*(.+?)\s*$", text, re.M)
    if not match:
        sys.exit(f"check_chains: no SCAN_CHAINS in {path}")
    return match.group(1).strip('"')


# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(net, cache, depth=0):
    """(port, inversions) behind a clock net, or (None, 0)."""
    if net is None or depth > 64:
        return (None, 0)
    name = net.getName()
    if name in cache:
        return cache[name]
    source = driver(net)
    root = (None, 0)
    if isinstance(source, odb.dbBTerm):
        root = (source.getName(), 0)
    elif source is not None:
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            root = clock_root(inst.findITerm("CLK").getNet(), cache, depth + 1)
        elif PASS_THROUGH.match(master):
            root = clock_root(inst.findITerm("A").getNet(), cache, depth + 1)
        elif INVERTING.match(master):
            port, inversions = clock_root(inst.findITerm("A").getNet(), cache, depth + 1)
            root = (port, inversions + 1)
    cache[name] = root
    return root


def scan_sinks(net, depth=0):
    """SI pins, lockup latch D pins and scan_out ports that a net reaches
    through buffers and inverters."""
    sinks = []
    if net is None or depth > 32:
        return sinks
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            sinks.append(bterm)
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("SDF") and pin == "SI":
            sinks.append(iterm)
        elif LOCKUP.match(master) and pin == "D":
            sinks.append(iterm)
        elif PASS_THROUGH.match(master) or INVERTING.match(master):
            for output in inst.getITerms():
                if output.isOutputSignal():
                    sinks.extend(scan_sinks(output.getNet(), depth + 1))
    return sinks


def rising(inst, cache):
    port, inversions = clock_root(inst.findITerm("CLK").getNet(), cache)
    falling = inst.getMaster().getName().startswith("SDFL") != (inversions % 2 == 1)
    return port, not falling


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


def check_block(block, spec, quiet=False):
    misses = []

    def check(condition, text):
        if not quiet:
            print(("pass  " if condition else "MISS  ") + text)
        if not condition:
            misses.append(text)

    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    cache = {}
    visits = {}
    lengths = {}

    for chain, domain in sorted(spec.items()):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            check(False, f"chain {chain}: no scan_in[{chain}] port or net")
            continue
        net = port.getNet()
        members = []
        domains = set()
        edge_misses = []
        previous_rising = None
        latched = False
        end = None
        while True:
            sinks = scan_sinks(net)
            if len(sinks) != 1:
                names = [s.getName() if isinstance(s, odb.dbBTerm)
                         else s.getInst().getName() for s in sinks]
                after = members[-1].getName() if members else f"scan_in[{chain}]"
                end = f"{len(sinks)} scan loads after {after} {names[:3]}"
                break
            sink = sinks[0]
            if isinstance(sink, odb.dbBTerm):
                end = sink.getName()
                break
            inst = sink.getInst()
            if LOCKUP.match(inst.getMaster().getName()):
                latched = True
                net = inst.findITerm("Q").getNet()
                continue
            name = inst.getName()
            if chain in visits.get(name, []):
                end = f"a loop at {name}"
                break
            visits.setdefault(name, []).append(chain)
            members.append(inst)
            root, is_rising = rising(inst, cache)
            domains.add(root)
            if previous_rising and not is_rising and not latched:
                edge_misses.append(name)
            previous_rising = is_rising
            latched = False
            if len(members) > CHAIN_LIMIT + 1:
                end = f"more than {CHAIN_LIMIT + 1} flip-flops"
                break
            net = inst.findITerm("QN").getNet()

        lengths[chain] = len(members)
        first = members[0].getName() if members else "-"
        last = members[-1].getName() if members else "-"
        print(f"chain {chain:2d} {domain:5s} {len(members):5d} flip-flops, "
              f"first {first}, last {last}, ends at {end}")
        check(end == f"scan_out[{chain}]", f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}]")
        check(0 < len(members) <= CHAIN_LIMIT, f"chain {chain} holds {len(members)} flip-flops, at most {CHAIN_LIMIT}")
        check(domains == {domain}, f"chain {chain} is clocked from {sorted(map(str, domains))}, expected {domain}")
        check(not edge_misses, f"chain {chain} has no rising-to-falling change without a lockup latch"
              + (f", first at {edge_misses[0]}" if edge_misses else ""))
        check(not members or not SYNC_FIRST_STAGE.search(last),
              f"chain {chain} does not end on a synchronizer's first stage")

    # Chain count and balance
    found = [chain for chain in spec if lengths.get(chain, 0) > 0]
    check(len(found) == len(spec), f"{len(found)} chains found, {len(spec)} expected")
    for domain in sorted(set(spec.values())):
        domain_lengths = [lengths.get(chain, 0) for chain in spec if spec[chain] == domain]
        check(max(domain_lengths) - min(domain_lengths) <= 1,
              f"{domain} chains balanced, {min(domain_lengths)} to {max(domain_lengths)} flip-flops")

    # Every scan flip-flop on exactly one chain
    missing = [inst.getName() for inst in flops if inst.getName() not in visits]
    repeated = [name for name, chains in visits.items() if len(chains) > 1]
    check(not missing, f"{len(flops) - len(missing)} of {len(flops)} scan flip-flops on a chain"
          + (f", first missing {missing[0]}" if missing else ""))
    check(not repeated, "no flip-flop on two chains" + (f", first {repeated[0]}" if repeated else ""))
    unlisted = {}
    for inst in flops:
        if inst.getName() not in visits:
            root = rising(inst, cache)[0]
            unlisted[root] = unlisted.get(root, 0) + 1
    if unlisted and not quiet:
        print(f"note  flip-flops off the chains by clock: {unlisted}")
    return misses


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------


def selftest(block, spec):
    """The database must pass, and a copy in memory with one SI tied back
    to its own QN must fail."""
    if check_block(block, spec, quiet=True):
        print("check_chains: selftest FAIL, the database itself fails")
        return 1
    chain = min(spec)
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    for _ in range(10):
        net = scan_sinks(net)[0].getInst().findITerm("QN").getNet()
    victim = scan_sinks(net)[0].getInst()
    victim.findITerm("SI").disconnect()
    victim.findITerm("SI").connect(victim.findITerm("QN").getNet())
    print(f"check_chains: spoiled SI of {victim.getName()} on chain {chain}")
    misses = check_block(block, spec)
    if not misses:
        print("check_chains: selftest FAIL, the spoiled database passes")
        return 1
    print(f"check_chains: selftest PASS, the spoiled database gives {len(misses)} misses")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", help="config.mk holding SCAN_CHAINS")
    parser.add_argument("--chains", help="chain list, as in SCAN_CHAINS")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if bool(args.config) == bool(args.chains):
        sys.exit("check_chains: give exactly one of --config and --chains")
    spec = read_spec(args.chains if args.chains else spec_from_config(args.config))

    database = odb.dbDatabase.create()
    if odb.read_db(database, args.odb) is None:
        sys.exit(f"check_chains: cannot read {args.odb}")
    block = database.getChip().getBlock()

    if args.selftest:
        sys.exit(selftest(block, spec))
    misses = check_block(block, spec)
    print(f"check_chains: {len(misses)} misses")
    sys.exit(1 if misses else 0)


main()
