#!/usr/bin/env python3
# ============================================================================
# port_budgets.py : port path slack of two budget readings compared
# ============================================================================
"""Usage: port_budgets.py REFERENCE.ends.tsv OTHER.ends.tsv

Each endpoint of a port path is matched by scene, check and direction, and the
slack difference (other minus reference) is summed up for each group.
"""
import collections
import sys


def read_ends(path):
    ends = {}
    with open(path) as file:
        for line in file:
            scene, side, direction, start, end, slack = line.rstrip("\n").split("\t")
            ends[(scene, side, direction, end)] = (start, float(slack))
    return ends


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    reference = read_ends(sys.argv[1])
    other = read_ends(sys.argv[2])
    groups = collections.defaultdict(list)
    for key, (start, slack) in reference.items():
        if key not in other:
            sys.exit(f"port_budgets: {' '.join(key)} is missing from {sys.argv[2]}")
        groups[key[:3]].append((other[key][1] - slack, key[3], start))
    print(f"{'group':<12} {'ends':>5} {'mean':>8} {'largest':>8} {'worst ref':>10} {'worst':>8}  largest at")
    for group in sorted(groups):
        differences = groups[group]
        largest = max(differences, key=lambda item: abs(item[0]))
        mean = sum(item[0] for item in differences) / len(differences)
        worst_reference = min(slack for key, (_, slack) in reference.items() if key[:3] == group)
        worst_other = min(slack for key, (_, slack) in other.items() if key[:3] == group)
        print(f"{' '.join(group):<12} {len(differences):>5} {mean:>8.2f} {largest[0]:>8.2f} "
              f"{worst_reference:>10.2f} {worst_other:>8.2f}  {largest[1]} from {largest[2]}")


if __name__ == "__main__":
    main()
