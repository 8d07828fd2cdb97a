import re
import sys

import klayout.db as db

gds, lef, netlist, level = sys.argv[1:5]
failures = []

# stream: one top cell, the level
layout = db.Layout()
layout.read(gds)
names = [cell.name for cell in layout.top_cells()]
if names != [level]:
    sys.exit(f"ERROR {gds}: top cells {names}, expected {level}")

# abstract: outline against the drawn extent
with open(lef) as stream:
    text = stream.read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
if not size:
    sys.exit(f"ERROR {lef}: no SIZE")
box = layout.top_cell().dbbox()
width, height = float(size.group(1)), float(size.group(2))
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    failures.append(f"{gds}: {box.width():.3f} x {box.height():.3f} um drawn, outline {width} x {height} um")

# abstract: one pin for each port of the netlist, and the supplies
with open(netlist) as stream:
    source = stream.read()
module = re.search(rf"^module {level}\b(.*?)^endmodule", source, re.MULTILINE | re.DOTALL)
if not module:
    sys.exit(f"ERROR {netlist}: no module {level}")
ports = set()
for high, low, name in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                  module.group(1), re.MULTILINE):
    if high:
        step = 1 if int(high) >= int(low) else -1
        ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
    else:
        ports.add(name)
pins = set(re.findall(r"^\s*PIN\s+(\S+)", text, re.MULTILINE))
for name in sorted(ports - pins)[:10]:
    failures.append(f"{lef}: no pin for port {name}")
for name in sorted(pins - ports - {"VDD", "VSS"})[:10]:
    failures.append(f"{lef}: pin {name} is no port of {netlist}")

for failure in failures:
    print(f"ERROR {failure}")
if failures:
    sys.exit(1)
print(f"views: top cell {level}, {width} x {height} um, {len(ports)} ports and "
      f"{len(pins - ports)} supply pins in the abstract")
