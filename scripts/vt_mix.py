"""SLVT share of the standard cells in a written netlist.

usage: vt_mix.py NETLIST LEVEL [LIMIT_PERCENT]

Taps, fillers and decaps are not counted, nor are macros and hardened blocks.
"""

import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
OTHER = re.compile(r"^\s*(module\b|endmodule\b|input\b|output\b|inout\b|wire\b|assign\b|\.\w+\s*\(|[\w\\].*[,;)]\s*$|$)")


def main():
    netlist, level = sys.argv[1:3]
    limit = float(sys.argv[3]) if len(sys.argv) > 3 else 28.0
    counts = {"L": 0, "R": 0, "SL": 0}
    blocks = {}
    unparsed = []
    with open(netlist) as file:
        for number, line in enumerate(file, 1):
            found = INSTANCE.match(line)
            if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                master = found.group(1)
                flavour = FLAVOUR.search(master)
                if PHYSICAL.match(master):
                    continue
                if flavour:
                    counts[flavour.group(1)] += 1
                elif "ASAP7" in master:
                    unparsed.append(f"line {number}: {master} has no known threshold flavour")
                else:
                    blocks[master] = blocks.get(master, 0) + 1
            elif not OTHER.match(line):
                unparsed.append(f"line {number}: {line.strip()[:80]}")

    total = sum(counts.values())
    for text in unparsed[:10]:
        print(f"FAIL vt_mix {level}: unparsed {text}")
    if unparsed or total == 0:
        print(f"FAIL vt_mix {level}: {len(unparsed)} unparsed lines, {total} cells counted")
        return 1
    share = 100.0 * counts["SL"] / total
    verdict = "pass" if share <= limit else "FAIL"
    others = ", ".join(f"{count} {master}" for master, count in sorted(blocks.items())) or "none"
    print(f"{verdict} vt_mix {level}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} of {total} cells, "
          f"SLVT {share:.1f}% (at most {limit:g}%), blocks not counted: {others}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
