"""Static IR drop of the lane and of the top, each against its share and added per rail.

usage: ir_sum.py LANE_REPORT TOP_REPORT

Each report is the report.json of a whole signoff run. The drop of every supply net is read from
the items drop/NET of its check ir.
"""

import json
import re
import sys

SHARES = {"ibc_lane": 0.5, "ibc_search": 2.5}
RAIL_LIMIT = 3.0
DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\)")


def read_drops(path, level, failures):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        failures.append(f"{level}: {error}")
        return {}
    if report.get("name") != level:
        failures.append(f"{level}: {path} is the report of {report.get('name')}")
        return {}
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        if not item.get("name", "").startswith("drop/"):
            continue
        found = DROP.match(item.get("text", ""))
        if not found:
            failures.append(f"{level}: unparsed item {item.get('name')} '{item.get('text', '')[:60]}'")
            continue
        drops[item["name"][len("drop/"):]] = float(found.group(1))
    if not drops:
        failures.append(f"{level}: {path} has no drop figure of any supply net")
    return drops


def main():
    paths = dict(zip(SHARES, sys.argv[1:3]))
    failures = []
    drops = {level: read_drops(path, level, failures) for level, path in paths.items()}
    for text in failures:
        print(f"FAIL ir_sum {text}")

    passed = not failures
    lane, top = drops["ibc_lane"], drops["ibc_search"]
    for net in sorted(set(lane) | set(top)):
        if net not in lane or net not in top:
            print(f"FAIL ir_sum {net}: a drop at only one level (lane {lane.get(net)}, top {top.get(net)})")
            passed = False
            continue
        total = lane[net] + top[net]
        ok = lane[net] <= SHARES["ibc_lane"] and top[net] <= SHARES["ibc_search"] and total <= RAIL_LIMIT
        passed = passed and ok
        print(f"{'PASS' if ok else 'FAIL'} ir_sum {net}: lane {lane[net]:.3f}% (at most {SHARES['ibc_lane']:g}), "
              f"top {top[net]:.3f}% (at most {SHARES['ibc_search']:g}), sum {total:.3f}% (at most {RAIL_LIMIT:g})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
