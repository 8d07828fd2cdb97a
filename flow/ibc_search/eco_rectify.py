#!/usr/bin/env python3
"""Rewrite the top's ECO patch so that the valid flags of the block records keep their base logic.

usage: eco_rectify.py PATCH_IN PATCH_OUT

The synthesis of the patched RTL folds the rejection into the validity check, so eco_patch.py
copies about 650 cells of the map's validity cones next to the map, whose wiring overflowed
global route by 16,714. The flags' next state changes only where the rejection applies:

    next = base_next & !(reject_current & checked & checked_block == b & checked_index == slot)

so each flag keeps its base D net as a leaf and gains one AND2 behind it. Every other target of
the patch is kept with the part of the patch that it reads. The equivalence check of the ECO
netlist against the patched RTL covers the rewrite.
"""

import re
import sys

FLAGS = re.compile(r'^u_candidate\.record_slot_valid\\\[(\d)\\\]\\\[(\d+)\\\]\$_DFFE_PP_$')
REJECT = 'u_candidate.reject_current$_DFF_P_'
CHECKED = 'u_candidate.checked$_SDFF_PN0_'
BLOCK = 'u_candidate.checked_block$_DFF_P_'
INDEX = [f'u_candidate.checked_index\\[{bit}\\]$_DFF_P_' for bit in range(3)]
SLOTS = 8
FIELD = 3
OUTPUTS = {'Y'}


def read_sets(text):
    sets = {}
    for name, body in re.findall(r'^set (eco_\w+) \{\n(.*?)^\}', text, re.S | re.M):
        sets[name] = [line.strip() for line in body.splitlines() if line.strip()]
    return sets


def braced(text):
    # top-level items of a Tcl list, braces kept off
    items = []
    depth = 0
    current = ''
    for char in text:
        if char == '{':
            if depth > 0:
                current += char
            depth += 1
        elif char == '}':
            depth -= 1
            if depth > 0:
                current += char
            else:
                items.append(current)
                current = ''
        elif char == ' ' and depth == 0:
            if current:
                items.append(current)
                current = ''
        else:
            current += char
    if current:
        items.append(current)
    return items


def main():
    patch_in, patch_out = sys.argv[1:3]
    text = open(patch_in).read()
    sets = read_sets(text)
    for name in ('eco_nets', 'eco_leaves', 'eco_cells', 'eco_registers', 'eco_targets'):
        if name not in sets:
            sys.exit(f'eco_rectify: {patch_in} has no {name}')

    cells = [braced(line[1:-1]) for line in sets['eco_cells']]
    registers = [braced(line[1:-1]) for line in sets['eco_registers']]
    targets = [braced(line[1:-1]) for line in sets['eco_targets']]
    leaves = [braced(line[1:-1]) for line in sets['eco_leaves']]

    flags = []
    kept_targets = []
    for target in targets:
        kind, name, key = target
        match = FLAGS.match(name)
        if kind == 'register' and match:
            flags.append((name, int(match.group(1)), int(match.group(2))))
        else:
            kept_targets.append(target)
    if len(flags) != 2 * SLOTS * FIELD:
        sys.exit(f'eco_rectify: {len(flags)} flag targets found, expected {2 * SLOTS * FIELD}')
    reject_qn = [register[3] for register in registers if register[0] == REJECT]
    if len(reject_qn) != 1:
        sys.exit(f'eco_rectify: the patch holds no register {REJECT}')

    # the part of the patch that the kept targets and the new registers read
    driver = {}
    for cell in cells:
        pins = cell[2].split()
        for pin, net in zip(pins[0::2], pins[1::2]):
            if pin in OUTPUTS:
                driver[net] = cell
    needed = [target[2] for target in kept_targets] + [register[2] for register in registers]
    kept_cells = {}
    seen = set()
    while needed:
        net = needed.pop()
        if net in seen:
            continue
        seen.add(net)
        cell = driver.get(net)
        if cell is None:
            continue
        kept_cells[cell[0]] = cell
        pins = cell[2].split()
        for pin, input_net in zip(pins[0::2], pins[1::2]):
            if pin not in OUTPUTS:
                needed.append(input_net)
    leaf_keys = {leaf[0] for leaf in leaves}
    kept_leaves = [leaf for leaf in leaves if leaf[0] in seen]
    register_nets = {register[3] for register in registers}
    kept_nets = [net for net in sets['eco_nets'] if (net in seen or net in register_nets) and net not in leaf_keys]

    # rejection per record slot
    new_nets = []
    new_leaves = []
    new_cells = []

    def leaf(key, register, pin):
        new_leaves.append([key, 'register', register, pin])

    def cell(name, master, pins):
        new_cells.append([name, master, ' '.join(pins)])
        new_nets.append(pins[-1])

    leaf('eco_rect_checked_qn', CHECKED, 'QN')
    leaf('eco_rect_block_qn', BLOCK, 'QN')
    for bit in range(3):
        leaf(f'eco_rect_index{bit}_qn', INDEX[bit], 'QN')
    cell('eco_rect_checked_inv', 'INVx1_ASAP7_75t_R', ['A', 'eco_rect_checked_qn', 'Y', 'eco_rect_checked'])
    cell('eco_rect_block_inv', 'INVx1_ASAP7_75t_R', ['A', 'eco_rect_block_qn', 'Y', 'eco_rect_block'])
    for bit in range(3):
        cell(f'eco_rect_index{bit}_inv', 'INVx1_ASAP7_75t_R',
             ['A', f'eco_rect_index{bit}_qn', 'Y', f'eco_rect_index{bit}'])
    cell('eco_rect_reject_inv', 'INVx1_ASAP7_75t_R', ['A', reject_qn[0], 'Y', 'eco_rect_reject'])
    for block in range(2):
        block_net = 'eco_rect_block' if block else 'eco_rect_block_qn'
        for slot in range(SLOTS):
            index_nets = [f'eco_rect_index{bit}' if slot >> bit & 1 else f'eco_rect_index{bit}_qn'
                          for bit in range(3)]
            low = f'eco_rect_low_{block}_{slot}'
            hit = f'eco_rect_hit_{block}_{slot}'
            cell(low, 'AND5x1_ASAP7_75t_R',
                 ['A', 'eco_rect_reject', 'B', 'eco_rect_checked', 'C', block_net,
                  'D', index_nets[0], 'E', index_nets[1], 'Y', low])
            cell(hit, 'AND2x2_ASAP7_75t_R', ['A', low, 'B', index_nets[2], 'Y', hit])
            cell(f'eco_rect_keep_{block}_{slot}', 'INVx1_ASAP7_75t_R',
                 ['A', hit, 'Y', f'eco_rect_keep_{block}_{slot}'])

    flag_targets = []
    for name, block, position in flags:
        # flattened as slot 0 in the top field, as the synthesis packs the unpacked array
        slot = SLOTS - 1 - position // FIELD
        base = f'eco_rect_base_{block}_{position}'
        leaf(base, name, 'D')
        next_net = f'eco_rect_next_{block}_{position}'
        cell(f'eco_rect_flag_{block}_{position}', 'AND2x2_ASAP7_75t_R',
             ['A', base, 'B', f'eco_rect_keep_{block}_{slot}', 'Y', next_net])
        flag_targets.append(['register', name, next_net])

    def tcl_list(name, items):
        lines = [f'set {name} {{']
        for item in items:
            if isinstance(item, str):
                lines.append(f'  {item}')
            else:
                lines.append('  {' + ' '.join('{' + part + '}' if (' ' in part or '$' in part)
                                              else part for part in item) + '}')
        lines.append('}')
        return '\n'.join(lines)

    header = [line for line in text.splitlines() if line.startswith('#')]
    out = header + [f'# rewritten by flow/ibc_search/eco_rectify.py: the record flags keep their base logic']
    out.append(tcl_list('eco_nets', kept_nets + new_nets))
    out.append(tcl_list('eco_leaves', kept_leaves + new_leaves))
    out.append(tcl_list('eco_cells', list(kept_cells.values()) + new_cells))
    out.append(tcl_list('eco_registers', registers))
    out.append(tcl_list('eco_targets', kept_targets + flag_targets))
    open(patch_out, 'w').write('\n'.join(out) + '\n')
    print(f'eco_rectify: {len(flags)} record flags rectified with {len(new_cells)} cells, '
          f'{len(kept_cells)} of {len(cells)} patch cells kept for {len(kept_targets)} other targets, '
          f'{len(kept_cells) + len(new_cells)} cells in all')


if __name__ == '__main__':
    main()
