#!/usr/bin/env python3
"""usage: eco_count_moved.py LIST OUT

Copies an instance list of instances.tcl with every fifth instance that is not a tap, fill or decap
moved by one site, more than 2% of a routed top's instances.
"""
import re
import sys

logic = 0
with open(sys.argv[1]) as stream, open(sys.argv[2], "w") as out:
    for line in stream:
        name, master, x, y = line.split()
        if not re.match(r"(TAPCELL|FILLER|DECAP)", master):
            logic += 1
            if logic % 5 == 0:
                x = str(int(x) + 54)
        out.write(f"{name} {master} {x} {y}\n")
