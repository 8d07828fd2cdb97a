"""Writes spoiled copies of a stitched netlist for the scan shift check.

usage: scan_shift_bad.py NETLIST OUT_DIR

swapped.v    two scan flops exchange their SI nets
cut.v        one scan flop's SI is tied low, which cuts its chain
enable.v     one scan flop's SE is tied low, so it captures D during the shift
"""

import re
import sys


def main():
    netlist, out = sys.argv[1:3]
    with open(netlist) as file:
        text = file.read()

    flops = list(re.finditer(r"\n\s*SDFH\w+\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S))
    inner = []
    for flop in flops:
        si = re.search(r"\.SI\(([^()]*?)\)", flop.group(2))
        if si and "scan_in" not in si.group(1):
            inner.append((flop, si))
    if len(inner) < 3:
        sys.exit("scan_shift_bad: fewer than three scan flops with an internal SI net")

    def replace(source, edits):
        result = source
        for start, end, new in sorted(edits, reverse=True):
            result = result[:start] + new + result[end:]
        return result

    def si_span(entry):
        flop, si = entry
        base = flop.start(2)
        return base + si.start(1), base + si.end(1), si.group(1)

    first = si_span(inner[0])
    second = si_span(inner[len(inner) // 2])
    swapped = replace(text, [(first[0], first[1], second[2]), (second[0], second[1], first[2])])
    cut = replace(text, [(first[0], first[1], "1'b0")])

    flop = inner[1][0]
    se = re.search(r"\.SE\(([^()]*?)\)", flop.group(2))
    if not se:
        sys.exit("scan_shift_bad: no SE pin")
    base = flop.start(2)
    enable = replace(text, [(base + se.start(1), base + se.end(1), "1'b0")])

    for name, content in (("swapped", swapped), ("cut", cut), ("enable", enable)):
        if content == text:
            sys.exit(f"scan_shift_bad: {name} left the netlist unchanged")
        with open(f"{out}/{name}.v", "w") as file:
            file.write(content)
        print(f"scan_shift_bad: wrote {out}/{name}.v")


if __name__ == "__main__":
    main()
