"""Writes a copy of a stitched top netlist in which chain 0 bypasses one lane.

usage: scan_shift_top_bad.py NETLIST BYPASSED_NETLIST

The lane after g_lane[2] takes its scan_in[0] from the scan_out[0] net of the lane before it,
and g_lane[2] gets a constant on scan_in[0], so that lane's chain 0 is on no chain.
"""

import re
import sys


def lane(text, index):
    found = re.search(r"\n\s*ibc_lane\s+\\g_lane\[" + str(index) + r"\]\.u_lane\s*\((.*?)\);", text, re.S)
    if not found:
        sys.exit(f"scan_shift_top_bad: no instance g_lane[{index}]")
    return found


def bus(found, pin):
    """Span and nets of a concatenated bus pin, lowest bit first."""
    connection = re.search(r"\." + pin + r"\(\{(.*?)\}\)", found.group(1), re.S)
    if not connection:
        sys.exit(f"scan_shift_top_bad: no concatenation on {pin}")
    nets = [net.strip() for net in re.findall(r"(\\\S+\s|[^\s,{}]+)", connection.group(1))]
    start = found.start(1) + connection.start(1)
    return start, found.start(1) + connection.end(1), nets[::-1]


def main():
    netlist, bypassed = sys.argv[1:3]
    with open(netlist) as file:
        text = file.read()

    _, _, before = bus(lane(text, 1), "scan_out")
    start, end, middle = bus(lane(text, 2), "scan_in")
    middle[0] = "1'b0"
    text = text[:start] + ", ".join(net + " " if net.startswith("\\") else net for net in middle[::-1]) + text[end:]

    start, end, after = bus(lane(text, 3), "scan_in")
    after[0] = before[0]
    text = text[:start] + ", ".join(net + " " if net.startswith("\\") else net for net in after[::-1]) + text[end:]

    with open(bypassed, "w") as file:
        file.write(text)
    print(f"scan_shift_top_bad: g_lane[3] scan_in[0] now on {before[0]}, g_lane[2] scan_in[0] on 1'b0")


if __name__ == "__main__":
    main()
