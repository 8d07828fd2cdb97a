"""Scan chains of a written netlist, and the copy of it that the shift simulation reads.

usage: scan_shift.py NETLIST CHAINS SIM_NETLIST PLUSARGS MODEL...
Exits with 2 when the chains cannot be traced, and with 1 for other faults.

Every scan flop must sit on exactly one chain, from scan_in[k] to scan_out[k] through
buffers and inverters only. A chain's inversion counts each flop (SDFH has only QN) and
each inverter on the way. The simulation copy takes the RVT model of every cell flavour and
leaves out the cells without logic and those outside the scan paths' fan-in.
"""

import re
import sys
from collections import defaultdict

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[[^\]]*\])?)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def net_name(text):
    return text.strip()


def read_outputs(models):
    outputs = {}
    for path in models:
        module = None
        with open(path) as file:
            for line in file:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                    outputs.setdefault(module, set())
                    continue
                found = re.match(r"\s*output\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
                if found and module:
                    for pin in found.group(1).split(","):
                        outputs[module].add(pin.strip())
    return outputs


def main():
    netlist, chains, sim_netlist, plusargs = sys.argv[1:5]
    chains = int(chains)
    outputs = read_outputs(sys.argv[5:])

    with open(netlist) as file:
        text = file.read()
    header, body = text.split(");", 1)
    statements = body.split(";")

    instances = []
    assigns = []
    kept = []
    for statement in statements:
        stripped = statement.strip()
        if stripped.startswith("assign"):
            found = ASSIGN.match(stripped)
            if not found:
                fail(f"netlist: unparsed assign '{stripped[:80]}'")
                continue
            assigns.append((net_name(found.group(1)), net_name(found.group(2))))
            kept.append(statement)
            continue
        if not stripped or re.match(r"(input|output|wire|endmodule)\b", stripped):
            kept.append(statement)
            continue
        found = INSTANCE.match(stripped)
        if not found:
            fail(f"netlist: unparsed statement '{stripped[:80]}'")
            continue
        master, name, pins = found.groups()
        if PHYSICAL.match(master):
            continue
        model = FLAVOUR.sub("_ASAP7_75t_R", master)
        if model not in outputs:
            fail(f"netlist: no model for {master} ({name.strip()})")
            continue
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins) if net}
        instances.append({"master": master, "model": model, "name": name.strip(),
                          "pins": connections, "statement": statement})

    # drivers and loads of every net
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for index, instance in enumerate(instances):
        for pin, net in instance["pins"].items():
            if pin in outputs[instance["model"]]:
                drivers[net].append(index)
            else:
                loads[net].append((index, pin))
    assigned = defaultdict(list)
    for target, source in assigns:
        assigned[target].append(source)
        loads[source].append((None, target))

    # A port net driven by a cell and by an assign as well is a conflict in the written netlist.
    # It is reported, and the simulation copy keeps the assign, so that the shift is still seen.
    dropped = set()
    for net, sources in assigned.items():
        cells = drivers.get(net, [])
        if len(sources) + len(cells) > 1:
            names = ", ".join(f"{instances[index]['name']} ({instances[index]['master']})" for index in cells)
            fail(f"drivers: {net} is driven by {names} and by net {', '.join(sources)}")
            dropped.update(cells)
    for net, cells in drivers.items():
        if len(cells) > 1 and net not in assigned:
            fail(f"drivers: {net} has {len(cells)} drivers")

    # chains
    flops = {index for index, instance in enumerate(instances) if SCAN_FLOP.match(instance["master"])}
    on_chain = {}
    lengths = []
    inversions = []
    for chain in range(chains):
        port_in = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        net = port_in
        length = 0
        parity = 0
        ended = False
        while True:
            # follow the net through buffers and inverters
            queue = [(net, parity)]
            seen = set()
            next_flops = []
            reaches_port = None
            while queue:
                current, current_parity = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for index, pin in loads.get(current, []):
                    if index is None:
                        if pin == port_out:
                            reaches_port = current_parity
                        else:
                            queue.append((pin, current_parity))
                        continue
                    master = instances[index]["master"]
                    if pin == "SI" and index in flops:
                        next_flops.append((index, current_parity))
                    elif BUFFER.match(master) or INVERTER.match(master):
                        output = instances[index]["pins"].get("Y")
                        if output:
                            queue.append((output, current_parity ^ bool(INVERTER.match(master))))
                if current == port_out:
                    reaches_port = current_parity
            if reaches_port is not None and not next_flops:
                parity = reaches_port
                ended = True
                break
            if len(next_flops) != 1:
                fail(f"chain {chain}: after {length} flops the chain reaches {len(next_flops)} scan inputs")
                break
            index, parity = next_flops[0]
            if index in on_chain:
                fail(f"chain {chain}: {instances[index]['name']} is already on chain {on_chain[index]}")
                break
            on_chain[index] = chain
            length += 1
            parity ^= 1
            net = instances[index]["pins"].get("QN")
            if net is None:
                fail(f"chain {chain}: {instances[index]['name']} has no QN net")
                break
        if not ended:
            fail(f"chain {chain}: does not reach {port_out}")
        lengths.append(length)
        inversions.append(parity)
        print(f"chain {chain}: {length} flops, {'inverting' if parity else 'not inverting'}")

    unchained = len(flops) - len(on_chain)
    print(f"scan flops: {len(flops)}, chained: {len(on_chain)}")
    if unchained:
        fail(f"chains: {unchained} scan flops on no chain")
    if any(text.startswith("chain") for text in failures):
        return 2

    # The copy keeps only the fan-in of the flops' CLK, SE and SI pins and of scan_out. With SE
    # high the D pins are ignored, and dropping their logic makes the run fast enough.
    wanted = [net for index in flops for pin, net in instances[index]["pins"].items() if pin in ("CLK", "SE", "SI")]
    wanted += [f"scan_out[{chain}]" for chain in range(chains)]
    needed = set()
    seen = set()
    while wanted:
        net = wanted.pop()
        if net in seen:
            continue
        seen.add(net)
        wanted.extend(assigned.get(net, []))
        for index in drivers.get(net, []):
            if index in needed or index in dropped:
                continue
            needed.add(index)
            instance = instances[index]
            wanted.extend(net for pin, net in instance["pins"].items()
                          if pin not in outputs[instance["model"]] and not (index in flops and pin == "D"))
    needed.update(flops)
    print(f"simulated: {len(needed)} of {len(instances)} cells, the fan-in of the scan paths")

    # simulation copy
    with open(sim_netlist, "w") as file:
        file.write(header + ");")
        for statement in kept:
            if not statement.strip().startswith("endmodule"):
                file.write(statement + ";")
        for index, instance in enumerate(instances):
            if index in dropped or index not in needed:
                continue
            statement = instance["statement"].replace(instance["master"], instance["model"], 1)
            file.write(statement + ";")
        file.write("\nendmodule\n")
    with open(plusargs, "w") as file:
        file.write(f"+chains={chains}\n")
        for chain in range(chains):
            file.write(f"+length{chain}={lengths[chain]}\n+invert{chain}={inversions[chain]}\n")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
