#!/usr/bin/env python3
# ============================================================================
# slew_correlation.py : extracted against estimated slew of the top's nets
# ============================================================================
"""Compare two dumps of scripts/net_slews.tcl on one routed database, one
with the extraction's wires and one with the placement estimate, and say
for each repeater target which nets over the slew limit an estimate at
that target would have flagged.

    scripts/slew_correlation.py --extraction ext.txt --estimate est.txt \
        [--after-tree cts.txt] --limit 320 --targets 150,170,250

With --after-tree (a placement-estimate dump of the database after the
clock tree step, where the repeater step runs), it also counts the nets
that each target flags there. Exits 1 on a missing or unparsed file, on
dumps of different nets, or on no net over 100 ps.
"""

import argparse
import statistics
import sys


def read_dump(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"slew_correlation: {error}")
    nets = {}
    for number, line in enumerate(lines, 1):
        if line.startswith('# net_slews:'):
            continue
        fields = line.split()
        try:
            name, cell, loads, slew, distance = fields
            nets[name] = (cell, int(loads), float(slew), float(distance))
        except ValueError:
            sys.exit(f"slew_correlation: {path} line {number} unparsed: {line!r}")
    if not nets:
        sys.exit(f"slew_correlation: {path} holds no net")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--extraction', required=True)
    parser.add_argument('--estimate', required=True)
    parser.add_argument('--after-tree')
    parser.add_argument('--limit', type=float, required=True)
    parser.add_argument('--targets', required=True)
    parser.add_argument('--top', type=int, default=10)
    args = parser.parse_args()
    targets = [float(t) for t in args.targets.split(',')]

    extraction = read_dump(args.extraction)
    estimate = read_dump(args.estimate)
    if set(extraction) != set(estimate):
        sys.exit('slew_correlation: the two dumps hold different nets '
                 f'({len(set(extraction) ^ set(estimate))} differ)')

    rows = []
    for name, (cell, loads, slew, distance) in extraction.items():
        rows.append((slew, estimate[name][2], distance, loads, cell, name))
    rows.sort(reverse=True)

    print(f'{len(rows)} nets; worst extracted slews against the estimate (ps):')
    for slew, guess, distance, loads, cell, name in rows[:args.top]:
        ratio = slew / guess if guess > 0 else float('inf')
        print(f'  {name:28s} {cell:22s} {loads:3d} loads {distance:6.1f} um  '
              f'extracted {slew:6.1f}  estimate {guess:6.1f}  ratio {ratio:4.2f}')
    slow = [r for r in rows if r[1] > 100.0]
    if not slow:
        sys.exit('slew_correlation: no net estimated over 100 ps')
    ratios = [r[0] / r[1] for r in slow]
    print(f'nets estimated over 100 ps: {len(slow)}, ratio median '
          f'{statistics.median(ratios):.2f}, largest {max(ratios):.2f}')

    over = [r for r in rows if r[0] > args.limit]
    print(f'nets over the {args.limit:.0f} ps limit: {len(over)}')
    tree = read_dump(args.after_tree) if args.after_tree else None
    for target in targets:
        missed = [r[5] for r in over if r[1] <= target]
        line = (f'target {target:.0f} ps: {len(over) - len(missed)} of {len(over)} '
                f'over the limit estimated above it')
        if missed:
            line += ' (missed: ' + ', '.join(missed) + ')'
        if tree is not None:
            flagged = sum(1 for v in tree.values() if v[2] > target)
            line += f'; {flagged} nets over it after the tree'
        print(line)


if __name__ == '__main__':
    main()
