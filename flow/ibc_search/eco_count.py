#!/usr/bin/env python3
"""usage: eco_count.py BASE_LIST ECO_LIST [PERCENT]

Counts the instances that an ECO added or moved, from the lists that instances.tcl writes, against
PERCENT (2 by default) of all the base's instances. Taps, fill and decaps are left out of the
count but not out of the total. Exits 1 above the limit.
"""
import re
import sys


def read(path):
    instances = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 4:
                sys.exit(f"eco_count: {path}:{number} is not 'name master x y'")
            instances[words[0]] = (words[1], words[2], words[3])
    if not instances:
        sys.exit(f"eco_count: {path} lists no instance")
    return instances


def physical(master):
    return re.match(r"(TAPCELL|FILLER|DECAP)", master) is not None


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    base = read(sys.argv[1])
    eco = read(sys.argv[2])
    percent = float(sys.argv[3]) if len(sys.argv) == 4 else 2.0
    added = moved = resized = removed = 0
    for name, (master, x, y) in eco.items():
        if physical(master):
            continue
        if name not in base:
            added += 1
            continue
        if base[name][1:] != (x, y):
            moved += 1
        if base[name][0] != master:
            resized += 1
    for name, (master, _, _) in base.items():
        if not physical(master) and name not in eco:
            removed += 1
    changed = added + moved
    share = 100.0 * changed / len(base)
    print(f"eco count: {added} added, {moved} moved, {resized} resized, {removed} removed; "
          f"added or moved {changed} of {len(base)} instances ({share:.2f}%), limit {percent:g}%")
    if share > percent:
        print(f"eco count: more than {percent:g}% of the instances added or moved")
        sys.exit(1)


if __name__ == "__main__":
    main()
