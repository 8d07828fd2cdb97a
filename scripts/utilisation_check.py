"""Routed lane utilisation, from the log of flow/ibc_lane/utilisation.tcl, against 46%.

usage: utilisation_check.py LOG

The target is stated in whole percent, so a lane that rounds to 46% meets it: 45.5 up to, but
not including, 46.5. The figure is recomputed from the areas in the log, since the printed
percentage is rounded to 0.1.
"""

import re
import sys

TARGET = 46.0
TOLERANCE = 0.5
LINE = re.compile(r"^utilisation (\d+\.\d)%: cells (\d+\.\d), taps (\d+\.\d), macros (\d+\.\d) um2 "
                  r"over (\d+\.\d+) x (\d+\.\d+) um of core$")


def main():
    try:
        with open(sys.argv[1]) as file:
            lines = [line.rstrip("\n") for line in file if line.startswith("utilisation")]
    except OSError as error:
        print(f"FAIL utilisation: {error}")
        return 1
    if len(lines) != 1:
        print(f"FAIL utilisation: {len(lines)} utilisation lines in {sys.argv[1]}, expected one")
        return 1
    found = LINE.match(lines[0])
    if not found:
        print(f"FAIL utilisation: unparsed line '{lines[0]}'")
        return 1

    printed, cells, taps, macros, width, height = (float(value) for value in found.groups())
    used = cells + taps + macros
    utilisation = 100 * used / (width * height)
    if abs(utilisation - printed) > 0.06:
        print(f"FAIL utilisation: the log prints {printed}% but its areas give {utilisation:.3f}%")
        return 1

    verdict = "PASS" if TARGET - TOLERANCE <= utilisation < TARGET + TOLERANCE else "FAIL"
    print(f"{verdict} utilisation: {utilisation:.2f}% ({used:.1f} um2 over {width:.3f} x {height:.3f} um of core), "
          f"target {TARGET:g}%, {TARGET - TOLERANCE:g} to below {TARGET + TOLERANCE:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
