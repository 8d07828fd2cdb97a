"""Writes a copy of the lane's SPEF without the first net that a cell drives into a load.

usage: flat_timing_dropped_net.py SPEF DROPPED_SPEF

Each of the eight copies then has one driver with a load and no parasitics.
"""

import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as reader:
        lines = reader.readlines()

    names = {}
    dropped = None
    start = None
    for number, line in enumerate(lines):
        fields = line.split()
        if not fields:
            continue
        if start is None and fields[0].startswith("*") and fields[0][1:].isdigit() and len(fields) == 2:
            names[fields[0]] = fields[1]
        elif fields[0] == "*D_NET":
            start = number
            driven = loaded = False
        elif start is not None and fields[0] == "*I" and len(fields) >= 3:
            driven |= fields[2] == "O"
            loaded |= fields[2] == "I"
        elif start is not None and fields[0] == "*END":
            if driven and loaded:
                dropped = (start, number, lines[start].split()[1])
                break
            start = None
    if dropped is None:
        sys.exit(f"flat_timing_dropped_net: no driven and loaded net in {source}")

    first, last, net = dropped
    with open(target, "w") as writer:
        writer.writelines(lines[:first] + lines[last + 1:])
    print(f"flat_timing_dropped_net: {names.get(net, net)} dropped ({last - first + 1} lines)")


if __name__ == "__main__":
    main()
