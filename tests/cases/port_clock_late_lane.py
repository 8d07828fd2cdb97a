"""Writes a copy of a lane view whose clock tree inside the lane is 200 ps longer.

usage: port_clock_late_lane.py LIB LATE_LIB
"""

import re
import sys

PATH = re.compile(r'(timing_type : (?:min|max)_clock_tree_path;\s*cell_(?:rise|fall)\(scalar\)\s*\{\s*values\(")'
                  r'([-0-9.]+)("\)\s*;\s*\}\s*cell_(?:rise|fall)\(scalar\)\s*\{\s*values\(")([-0-9.]+)')


def main():
    source, target = sys.argv[1:3]
    with open(source) as file:
        text = file.read()
    late, count = PATH.subn(lambda found: f"{found.group(1)}{float(found.group(2)) + 200:.5f}"
                            f"{found.group(3)}{float(found.group(4)) + 200:.5f}", text)
    if count != 2:
        sys.exit(f"port_clock_late_lane: {count} clock tree paths in {source}, expected 2")
    with open(target, "w") as file:
        file.write(late)
    print("port_clock_late_lane: clock tree paths 200 ps longer")


if __name__ == "__main__":
    main()
