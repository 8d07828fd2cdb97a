#!/usr/bin/env python3
"""usage: eco_patch.py ECO_NETLIST BASE_NETLIST OUT_TCL PATTERN... -- LEF...

Copies from ECO_NETLIST the fan-in cones of the registers that match a PATTERN or that BASE_NETLIST
lacks, and of the output ports that those new registers drive, back to register outputs and input
ports, and writes them as Tcl lists for eco.tcl.
"""
import fnmatch
import re
import sys


def read_directions(lefs):
    directions = {}
    master = None
    pin = None
    for path in lefs:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = unescape(name.strip())
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = kind
            else:
                ports[name] = kind
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                         re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            connections[pin] = unescape(net.strip())
        cells[unescape(name)] = (master, connections)
    return ports, cells


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG")) or master.startswith("fakeram")


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    arguments = sys.argv[1:]
    split = arguments.index("--")
    eco_path, base_path, out_path, *patterns = arguments[:split]
    directions = read_directions(arguments[split + 1:])

    ports, cells = read_netlist(eco_path)
    _, base_cells = read_netlist(base_path)
    base_registers = {name for name, (master, _) in base_cells.items() if is_register(master)}

    driver = {}
    for name, (master, connections) in cells.items():
        pins = directions.get(master)
        if pins is None:
            sys.exit(f"eco_patch: no LEF for {master}")
        for pin, net in connections.items():
            if pins.get(pin) == "OUTPUT":
                driver[net] = (name, pin)

    registers = {name for name, (master, _) in cells.items() if is_register(master)}
    new_registers = sorted(registers - base_registers)
    changed = sorted(name for name in registers
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
    if not changed:
        sys.exit("eco_patch: no register matches " + " ".join(patterns))

    # cone of a net back to registers and input ports
    cone = set()
    leaves = {}

    def walk(net, cells_seen, leaves_seen):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in leaves_seen:
                continue
            if ports.get(net) == "input":
                leaves_seen[net] = ("port", net)
                continue
            if net not in driver:
                sys.exit(f"eco_patch: {net} has no driver")
            name, pin = driver[net]
            master, connections = cells[name]
            if is_register(master):
                leaves_seen[net] = ("register", name, pin)
                continue
            if name in cells_seen:
                continue
            cells_seen.add(name)
            for input_pin, input_net in connections.items():
                if directions[master].get(input_pin) == "INPUT":
                    stack.append(input_net)

    targets = []
    for name in sorted(set(changed) | set(new_registers)):
        net = cells[name][1]["D"]
        walk(net, cone, leaves)
        targets.append(("register", name, net))

    # output ports that a new register reaches through a few gates
    for port, kind in sorted(ports.items()):
        if kind != "output":
            continue
        port_cells, port_leaves = set(), {}
        walk(port, port_cells, port_leaves)
        if any(leaf[0] == "register" and leaf[1] in new_registers for leaf in port_leaves.values()):
            cone.update(port_cells)
            leaves.update(port_leaves)
            targets.append(("port", port, port))

    leaf_nets = set(leaves)
    internal = set()
    for name in cone:
        for net in cells[name][1].values():
            if net not in leaf_nets:
                internal.add(net)
    for name in new_registers:
        internal.add(cells[name][1]["QN"])

    def key(net):
        return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", net)

    with open(out_path, "w") as out:
        out.write("# generated by flow/ibc_lane/eco_patch.py from " + eco_path + "\n")
        out.write("set eco_nets {\n")
        for net in sorted(internal):
            out.write(f"  {key(net)}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for net, leaf in sorted(leaves.items()):
            if leaf[0] == "port":
                out.write(f"  {{{key(net)} port {tcl_word(net)}}}\n")
            elif leaf[1] in new_registers:
                continue
            else:
                out.write(f"  {{{key(net)} register {tcl_word(odb_name(leaf[1]))} {leaf[2]}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cone):
            master, connections = cells[name]
            pins = " ".join(f"{pin} {key(net)}" for pin, net in sorted(connections.items()))
            out.write(f"  {{{tcl_word(odb_name('eco' + name))} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name in new_registers:
            master, connections = cells[name]
            out.write(f"  {{{tcl_word(odb_name(name))} {master} {key(connections['D'])} "
                      f"{key(connections['QN'])}}}\n")
        out.write("}\n")
        out.write("set eco_targets {\n")
        for kind, name, net in targets:
            if kind == "register":
                out.write(f"  {{register {tcl_word(odb_name(name))} {key(net)}}}\n")
            else:
                out.write(f"  {{port {tcl_word(name)} {key(net)}}}\n")
        out.write("}\n")

    print(f"eco_patch: {len(changed)} changed and {len(new_registers)} new registers, "
          f"{len(targets)} targets, {len(cone)} cells, {len(leaves)} leaves")


if __name__ == "__main__":
    main()
