#!/usr/bin/env python3
"""usage: eco_patch.py ECO_NETLIST BASE_NETLIST ROUTED_NETLIST OUT_TCL PATTERN... -- LEF... -- LIBERTY...

The lane's patch extraction (flow/ibc_lane/eco_patch.py) for the top. The lanes, blocks of the
LEFs, end a cone as registers do, and the registers that synthesis leaves unnamed are matched by
count, not taken as new. A cone also ends at a gate of BASE_NETLIST that computes the same values
from the same registers and ports and that ROUTED_NETLIST still holds, so that only the logic that
differs is copied. Such a match rests on simulation alone; the equivalence check proves the result.
"""
import fnmatch
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "ibc_lane"))
import eco_patch  # noqa: E402

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
ABC = shutil.which("yosys-abc")


def read_blocks(lefs):
    blocks = set()
    master = None
    for path in lefs:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) > 1 and words[0] == "MACRO":
                    master = words[1]
                elif len(words) > 1 and words[0] == "CLASS" and words[1] == "BLOCK" and master:
                    blocks.add(master)
    return blocks


def unnamed(name):
    return re.fullmatch(r"_[0-9]+_", name) is not None


def read_functions(libraries):
    functions = {}
    cell = pin = None
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    return functions


def simulate(cells, ports, directions, functions, is_leaf, side):
    """Values of every net over random values of the registers, lanes and input ports."""
    driver = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if directions[master].get(pin) == "OUTPUT":
                driver[net] = (name, pin)
    values = {}

    def leaf(*key):
        return random.Random(repr(key)).getrandbits(PATTERNS)

    def value(net):
        if net in values:
            return values[net]
        if ports.get(net) == "input":
            result = leaf("port", net)
        elif net not in driver:
            result = leaf("undriven", side, net)
        else:
            name, pin = driver[net]
            master, connections = cells[name]
            if is_leaf(master):
                result = leaf("unnamed", side, name) if unnamed(name) else leaf("leaf", name, pin)
            elif pin in functions.get(master, {}):
                inputs = {input_pin: value(input_net) for input_pin, input_net in connections.items()
                          if directions[master].get(input_pin) == "INPUT"}
                result = eval(functions[master][pin], {}, inputs) & MASK
            else:
                sys.exit(f"eco_patch: no function for {master}/{pin}")
        values[net] = result
        return result

    for net in driver:
        value(net)
    return values, driver


class Prover:
    """Proves a net of the patch equal to a net of the base with ABC's cec, registers, lanes and
    ports being the inputs of both."""

    def __init__(self, sides, directions, functions, is_leaf, folder):
        self.sides = sides
        self.directions = directions
        self.functions = functions
        self.is_leaf = is_leaf
        self.folder = folder
        self.inputs = {}
        self.proofs = 0

    def input_name(self, key):
        return self.inputs.setdefault(key, f"i{len(self.inputs)}")

    def cone(self, side, net):
        cells, ports, driver = self.sides[side]
        lines = []
        leaves = set()
        names = {}

        def name(net):
            if net in names:
                return names[net]
            if ports.get(net) == "input":
                names[net] = self.input_name(("port", net))
            elif net not in driver:
                names[net] = self.input_name(("undriven", side, net))
            else:
                cell, pin = driver[net]
                master, connections = cells[cell]
                if self.is_leaf(master):
                    key = ("unnamed", side, cell) if unnamed(cell) else ("leaf", cell, pin)
                    names[net] = self.input_name(key)
                else:
                    names[net] = f"n{len(names)}"
                    return names[net]
            leaves.add(names[net])
            return names[net]

        root = name(net)
        stack = [net]
        done = set()
        while stack:
            net = stack.pop()
            if net in done or net not in driver:
                continue
            done.add(net)
            cell, pin = driver[net]
            master, connections = cells[cell]
            if self.is_leaf(master):
                continue
            inputs = sorted(input_pin for input_pin in connections
                            if self.directions[master].get(input_pin) == "INPUT")
            for input_pin in inputs:
                name(connections[input_pin])
                stack.append(connections[input_pin])
            lines.append(".names " + " ".join([names[connections[input_pin]] for input_pin in inputs] + [names[net]]))
            for row in range(1 << len(inputs)):
                bits = {input_pin: (row >> index) & 1 for index, input_pin in enumerate(inputs)}
                if eval(self.functions[master][pin], {}, bits) & 1:
                    lines.append("".join(str(bits[input_pin]) for input_pin in inputs) + " 1")
        return root, lines, leaves

    def equal(self, eco_net, base_net):
        self.proofs += 1
        eco_root, eco_lines, eco_leaves = self.cone("eco", eco_net)
        base_root, base_lines, base_leaves = self.cone("base", base_net)
        inputs = sorted(eco_leaves | base_leaves)
        paths = []
        for side, root, lines in (("eco", eco_root, eco_lines), ("base", base_root, base_lines)):
            path = os.path.join(self.folder, f"{side}.blif")
            with open(path, "w") as out:
                out.write(".model cone\n.inputs " + " ".join(inputs) + "\n.outputs out\n")
                out.write("\n".join(lines) + "\n")
                out.write(f".names {root} out\n1 1\n")
                out.write(".end\n")
            paths.append(path)
        try:
            result = subprocess.run([ABC, "-q", f"cec {paths[0]} {paths[1]}"], capture_output=True, text=True,
                                    timeout=120)
        except subprocess.TimeoutExpired:
            return False
        return result.returncode == 0 and "Networks are equivalent" in result.stdout


def instance_names(path):
    pattern = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
    return {eco_patch.unescape(name) for name in pattern.findall(open(path).read())}


def main():
    arguments = sys.argv[1:]
    split = arguments.index("--")
    second = arguments.index("--", split + 1)
    eco_path, base_path, routed_path, out_path, *patterns = arguments[:split]
    lefs = arguments[split + 1:second]
    functions = read_functions(arguments[second + 1:])
    directions = eco_patch.read_directions(lefs)
    blocks = read_blocks(lefs)

    def is_leaf(master):
        return eco_patch.is_register(master) or master in blocks

    ports, cells = eco_patch.read_netlist(eco_path)
    base_ports, base_cells = eco_patch.read_netlist(base_path)
    base_registers = {name for name, (master, _) in base_cells.items() if is_leaf(master)}
    for master, _ in list(cells.values()) + list(base_cells.values()):
        if master not in directions:
            sys.exit(f"eco_patch: no LEF for {master}")

    # Gates of the base that the routed top still holds, found by their values over random
    # patterns of the registers and ports. A net of the patch is taken from such a gate only once
    # ABC proves the two equal, because random patterns rarely reach a lookup in the candidate
    # unit's map and can mistake a record's new next state for its old one.
    if ABC is None:
        sys.exit("eco_patch: yosys-abc not found")
    sys.setrecursionlimit(100000)
    values, driver = simulate(cells, ports, directions, functions, is_leaf, "eco")
    base_values, base_driver = simulate(base_cells, base_ports, directions, functions, is_leaf, "base")
    routed = instance_names(routed_path)
    base_gate = {}
    for net, (name, pin) in base_driver.items():
        if not is_leaf(base_cells[name][0]) and name in routed:
            base_gate.setdefault(base_values[net], []).append((net, name, pin))
    folder = tempfile.mkdtemp(prefix="eco_patch_")
    prover = Prover({"eco": (cells, ports, driver), "base": (base_cells, base_ports, base_driver)},
                    directions, functions, is_leaf, folder)
    proven = {}

    def base_equal(net):
        if net not in proven:
            proven[net] = None
            for base_net, name, pin in base_gate.get(values[net], [])[:3]:
                if prover.equal(net, base_net):
                    proven[net] = (name, pin)
                    break
        return proven[net]

    # Unnamed registers (recoded state) are numbered anew by every synthesis, so their names say
    # nothing about the base. Their count must agree, and no cone may end at one.
    registers = {name for name, (master, _) in cells.items() if is_leaf(master)}
    eco_unnamed = sorted(name for name in registers if unnamed(name))
    base_unnamed = sorted(name for name in base_registers if unnamed(name))
    if len(eco_unnamed) != len(base_unnamed):
        sys.exit(f"eco_patch: {len(eco_unnamed)} unnamed registers against {len(base_unnamed)} in the base")
    new_registers = sorted(name for name in registers - base_registers if not unnamed(name))
    changed = sorted(name for name in registers
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
    if not changed:
        sys.exit("eco_patch: no register matches " + " ".join(patterns))
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
            sys.exit(f"eco_patch: no register matches {pattern}")

    # cone of a net back to registers, lanes and input ports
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
            if is_leaf(master):
                if unnamed(name):
                    sys.exit(f"eco_patch: a cone ends at the unnamed register {name}")
                leaves_seen[net] = ("register", name, pin)
                continue
            if base_equal(net):
                leaves_seen[net] = ("register",) + base_equal(net)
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

    odb_name, tcl_word = eco_patch.odb_name, eco_patch.tcl_word
    with open(out_path, "w") as out:
        out.write("# generated by flow/ibc_search/eco_patch.py from " + eco_path + "\n")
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

    shutil.rmtree(folder)
    reused = sum(1 for leaf in leaves.values() if leaf[0] == "register" and leaf[1] not in registers)
    print(f"eco_patch: {len(changed)} changed and {len(new_registers)} new registers "
          f"({', '.join(new_registers)}), {len(targets)} targets, {len(cone)} cells, {len(leaves)} leaves "
          f"({reused} of them base gates proved equal in {prover.proofs} proofs)")


if __name__ == "__main__":
    main()
