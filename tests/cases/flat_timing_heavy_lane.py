"""Writes a copy of the lane's SPEF with every capacitance ten times as large.

usage: flat_timing_heavy_lane.py SPEF HEAVY_SPEF

The lane's own paths then miss setup, which only a run that reads the lane's parasitics into
each copy can see.
"""

import sys

FACTOR = 10.0


def main():
    source, target = sys.argv[1:3]
    section = None
    scaled = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*"):
                section = line.split()[0]
                if section == "*D_NET":
                    name, total = line.split()[1:3]
                    line = f"*D_NET {name} {float(total) * FACTOR:.6g}\n"
            elif section == "*CAP" and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * FACTOR:.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            writer.write(line)
    if not scaled:
        sys.exit(f"flat_timing_heavy_lane: no capacitance found in {source}")
    print(f"flat_timing_heavy_lane: {scaled} capacitances scaled by {FACTOR:g}")


if __name__ == "__main__":
    main()
