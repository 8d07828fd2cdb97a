"""Scan chains of a written netlist, and the copy of it that the shift simulation reads.

usage: scan_shift.py [--block MODULE=CHAIN_TABLE]... NETLIST CHAINS SIM_NETLIST PLUSARGS MODEL...
Exits with 2 when the chains cannot be traced, and with 1 for other faults.

Every scan flop must sit on exactly one chain, from scan_in[k] to scan_out[k] through
buffers and inverters only. A chain's inversion counts each flop (SDFH has only QN) and
each inverter on the way. A chain enters a hardened block at its scan_in[j] and leaves at
its scan_out[j], and the block's own chain table (the PLUSARGS of its run) gives that
segment's length and inversion. Every chain of every block must be passed exactly once.
The simulation copy takes the RVT model of every cell flavour and leaves out the cells
without logic and those outside the scan paths' fan-in.
"""

import argparse
import re
import sys
from collections import defaultdict

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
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


def net_names(text):
    """Net names of a connection in their written order, for a concatenation the highest bit first."""
    found = []
    position = 0
    while position < len(text):
        if text[position] in " \t\n,{}":
            position += 1
            continue
        end = position
        stops = " \t\n" if text[position] == "\\" else " \t\n,{}"
        while end < len(text) and text[end] not in stops:
            end += 1
        found.append(text[position:end])
        position = end
    return found


def connections(text, instance):
    """Pin to net of one instance; a bus pin joined by a concatenation gives one entry a bit."""
    pins = {}
    position = 0
    while True:
        found = PIN.search(text, position)
        if not found:
            return pins
        depth = 1
        end = found.end()
        while depth:
            if end >= len(text):
                fail(f"netlist: unbalanced connection of {found.group(1)} on {instance}")
                return pins
            if text[end] == "\\":
                while end < len(text) and not text[end].isspace():
                    end += 1
                continue
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        inner = text[found.end():end - 1]
        nets = net_names(inner)
        if inner.strip().startswith("{"):
            for bit, net in enumerate(reversed(nets)):
                pins[f"{found.group(1)}[{bit}]"] = net
        elif len(nets) == 1:
            pins[found.group(1)] = nets[0]
        elif nets:
            fail(f"netlist: unparsed connection '{inner.strip()[:60]}' of {found.group(1)} on {instance}")
        position = end


def read_table(path):
    """Chain lengths and inversions from a block's own run."""
    table = {}
    with open(path) as file:
        for line in file:
            found = re.fullmatch(r"\+(chains|length|invert)(\d*)=(\d+)", line.strip())
            if not found:
                raise ValueError(f"{path}: unparsed line '{line.strip()}'")
            table[found.group(1) + found.group(2)] = int(found.group(3))
    chains = table.get("chains", 0)
    if not chains or any(f"{key}{chain}" not in table for chain in range(chains) for key in ("length", "invert")):
        raise ValueError(f"{path}: incomplete chain table")
    return {"length": [table[f"length{chain}"] for chain in range(chains)],
            "invert": [table[f"invert{chain}"] for chain in range(chains)]}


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
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("netlist")
    parser.add_argument("chains", type=int)
    parser.add_argument("sim_netlist")
    parser.add_argument("plusargs")
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()
    netlist, chains, sim_netlist, plusargs = (arguments.netlist, arguments.chains, arguments.sim_netlist,
                                               arguments.plusargs)
    outputs = read_outputs(arguments.models)
    blocks = {}
    for entry in arguments.block:
        module, path = entry.split("=", 1)
        try:
            blocks[module] = read_table(path)
        except (OSError, ValueError) as error:
            fail(f"block {module}: {error}")
            return 2

    def is_output(model, pin):
        return pin.split("[")[0] in outputs[model]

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
        instances.append({"master": master, "model": model, "name": name.strip(),
                          "pins": connections(pins, name.strip()), "statement": statement})

    # drivers and loads of every net
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for index, instance in enumerate(instances):
        for pin, net in instance["pins"].items():
            if is_output(instance["model"], pin):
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
    block_instances = {index for index, instance in enumerate(instances) if instance["master"] in blocks}
    on_chain = {}
    on_block = {}
    lengths = []
    inversions = []
    for chain in range(chains):
        port_in = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        net = port_in
        length = 0
        own = 0
        parity = 0
        ended = False
        while True:
            # follow the net through buffers and inverters
            queue = [(net, parity)]
            seen = set()
            following = []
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
                    block_input = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if pin == "SI" and index in flops:
                        following.append((index, None, current_parity))
                    elif index in block_instances and block_input:
                        following.append((index, int(block_input.group(1)), current_parity))
                    elif BUFFER.match(master) or INVERTER.match(master):
                        output = instances[index]["pins"].get("Y")
                        if output:
                            queue.append((output, current_parity ^ bool(INVERTER.match(master))))
                if current == port_out:
                    reaches_port = current_parity
            if reaches_port is not None and not following:
                parity = reaches_port
                ended = True
                break
            if len(following) != 1:
                fail(f"chain {chain}: after {length} flops the chain reaches {len(following)} scan inputs")
                break
            index, block_chain, parity = following[0]
            instance = instances[index]
            if block_chain is None:
                if index in on_chain:
                    fail(f"chain {chain}: {instance['name']} is already on chain {on_chain[index]}")
                    break
                on_chain[index] = chain
                length += 1
                own += 1
                parity ^= 1
                net = instance["pins"].get("QN")
                output = "QN"
            else:
                table = blocks[instance["master"]]
                if block_chain >= len(table["length"]) or (index, block_chain) in on_block:
                    fail(f"chain {chain}: {instance['name']} chain {block_chain} is unknown or already passed")
                    break
                on_block[(index, block_chain)] = chain
                length += table["length"][block_chain]
                parity ^= table["invert"][block_chain]
                output = f"scan_out[{block_chain}]"
                net = instance["pins"].get(output)
            if net is None:
                fail(f"chain {chain}: {instance['name']} has no {output} net")
                break
        if not ended:
            fail(f"chain {chain}: does not reach {port_out}")
        lengths.append(length)
        inversions.append(parity)
        passed = [f"{instances[index]['name']} chain {block_chain}"
                  for (index, block_chain), number in on_block.items() if number == chain]
        through = f" ({own} of this level's, and {', '.join(passed)})" if passed else ""
        print(f"chain {chain}: {length} flops{through}, {'inverting' if parity else 'not inverting'}")

    for index in sorted(block_instances):
        instance = instances[index]
        for block_chain in range(len(blocks[instance["master"]]["length"])):
            if (index, block_chain) not in on_block:
                fail(f"chains: {instance['name']} chain {block_chain} is on no chain")
    unchained = len(flops) - len(on_chain)
    print(f"scan flops: {len(flops)}, chained: {len(on_chain)}")
    if unchained:
        fail(f"chains: {unchained} scan flops on no chain")
    if any(text.startswith("chain") for text in failures):
        return 2

    # The copy keeps only the fan-in of the flops' CLK, SE and SI pins, of the blocks' inputs and
    # of scan_out. With SE high the D pins are ignored, and dropping their logic makes the run fast
    # enough.
    wanted = [net for index in flops for pin, net in instances[index]["pins"].items() if pin in ("CLK", "SE", "SI")]
    wanted += [f"scan_out[{chain}]" for chain in range(chains)]
    wanted += [net for index in block_instances for pin, net in instances[index]["pins"].items()
               if not is_output(instances[index]["model"], pin)]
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
                          if not is_output(instance["model"], pin) and not (index in flops and pin == "D"))
    needed.update(flops)
    needed.update(block_instances)
    print(f"simulated: {len(needed)} of {len(instances)} cells, the fan-in of the scan paths")

    # simulation copy
    # The cell models have no delays, so a flop on a clock leaf with more buffers (or behind a clock
    # gate) would take its neighbour's new value within the same edge. Each scan flop's QN therefore
    # reaches its net 50 ps after the edge, as a clock-to-output delay does, and the shift sees
    # one flop a clock. Hold across leaves is left to static timing.
    with open(sim_netlist, "w") as file:
        file.write(header + ");")
        for statement in kept:
            if not statement.strip().startswith("endmodule"):
                file.write(statement + ";")
        for index, instance in enumerate(instances):
            if index in dropped or index not in needed:
                continue
            statement = instance["statement"].replace(instance["master"], instance["model"], 1)
            output = instance["pins"].get("QN")
            if index in flops and output:
                delayed = f"scan_shift_qn_{index}"
                statement, count = re.subn(r"\.QN\s*\(\s*" + re.escape(output) + r"\s*\)", f".QN({delayed})", statement)
                if count != 1:
                    fail(f"netlist: QN of {instance['name']} not found in its statement")
                file.write(f"\n wire {delayed};\n assign #0.05 {output} = {delayed};")
            file.write(statement + ";")
        file.write("\nendmodule\n")
    with open(plusargs, "w") as file:
        file.write(f"+chains={chains}\n")
        for chain in range(chains):
            file.write(f"+length{chain}={lengths[chain]}\n+invert{chain}={inversions[chain]}\n")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
