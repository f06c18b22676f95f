#!/usr/bin/env python3
"""Writes the cycle-by-cycle register comparison of a gated unit and its ungated copy.

Usage: registers.py NETLIST_JSON TOP OUTPUT_VH

The register list comes from the flip-flops of the unit as Yosys elaborates it (proc and flatten only), so that
it names every register of every instance below the unit, with arrays split into words. The included block
compares each register of instance gated with the same register of instance ungated at every falling edge of
clock, once the rising edge has settled.
"""
import json
import re
import sys

CHUNK = 24


def registers(netlist, top):
    module = netlist['modules'][top]
    owners = {}
    for name, net in module['netnames'].items():
        for bit in net['bits']:
            if isinstance(bit, int):
                owners.setdefault(bit, []).append(name)
    found = {}
    unnamed = []
    # variables of functions called in clocked blocks, and the write ports of arrays split into registers, hold
    # nothing from one cycle to the next
    temporary = re.compile(r'\$func\$|^\$mem2reg_wr\$')
    for cell in module['cells'].values():
        kind = cell['type']
        if kind.startswith('$mem'):
            if 'wr' in kind:
                raise SystemExit('FAIL register list: memory %s was not split into registers'
                                 % cell['parameters'].get('MEMID'))
            continue
        if not re.match(r'^\$((a|s|al)?dff|dlatch)', kind) or 'Q' not in cell['connections']:
            continue
        for bit in cell['connections']['Q']:
            names = [name for name in owners.get(bit, []) if '$' not in name]
            if not names:
                if not any(temporary.search(name) for name in owners.get(bit, [])):
                    unnamed.append(min(owners.get(bit, ['?']), key=len))
                continue
            name = min(names, key=lambda text: (text.count('.'), len(text)))
            found[name] = len(module['netnames'][name]['bits'])
    return found, unnamed


def reference(instance, name):
    # yosys writes an array word as name[index] and a flattened path with dots, as the simulator does
    parts = name.split('.')
    return '.'.join([instance] + parts)


def write(found, path):
    names = sorted(found)
    # wide enough for the testbenches' own comparison of a unit's outputs
    widest = max(max(found.values()), 256)
    lines = []
    lines.append('    integer register_cycle = 0;')
    lines.append('    integer register_failures = 0;')
    lines.append('    integer register_count = %d;' % len(names))
    lines.append('')
    lines.append('    // a bit that is unknown in the ungated copy may hold anything in the gated one, because a macro')
    lines.append('    // clock that no longer pulses leaves its output at the last word rather than unknown')
    lines.append('    task compare_register(input [8*96-1:0] name, input integer width, input [%d:0] gated_value,'
                 % (widest - 1))
    lines.append('                          input [%d:0] ungated_value);' % (widest - 1))
    lines.append('        integer bit_index;')
    lines.append('        reg differs;')
    lines.append('        begin')
    lines.append('            differs = 1\'b0;')
    lines.append('            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin')
    lines.append('                if (ungated_value[bit_index] !== 1\'bx && ungated_value[bit_index] !== 1\'bz &&')
    lines.append('                    gated_value[bit_index] !== ungated_value[bit_index]) begin')
    lines.append('                    differs = 1\'b1;')
    lines.append('                end')
    lines.append('            end')
    lines.append('            if (differs) begin')
    lines.append('                register_failures = register_failures + 1;')
    lines.append('                if (register_failures <= 10 || $test$plusargs("continue")) begin')
    lines.append('                    $display("FAIL register %0s differs in cycle %0d: gated %0h, ungated %0h", name,')
    lines.append('                             register_cycle, gated_value, ungated_value);')
    lines.append('                end')
    lines.append('            end')
    lines.append('        end')
    lines.append('    endtask')
    lines.append('')
    lines.append('    always @(posedge clock) begin')
    lines.append('        register_cycle = register_cycle + 1;')
    lines.append('    end')
    lines.append('')
    lines.append('    always @(negedge clock) begin')
    for start in range(0, len(names), CHUNK):
        group = names[start:start + CHUNK]
        gated = ', '.join(reference('gated', name) for name in group)
        ungated = ', '.join(reference('ungated', name) for name in group)
        lines.append('        if ({%s} !== {%s}) begin' % (gated, ungated))
        for name in group:
            lines.append('            if (%s !== %s) compare_register("%s", %d, %s, %s);'
                         % (reference('gated', name), reference('ungated', name), name, found[name],
                            reference('gated', name), reference('ungated', name)))
        lines.append('        end')
    lines.append('    end')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    netlist_path, top, output = sys.argv[1:4]
    with open(netlist_path) as handle:
        netlist = json.load(handle)
    if top not in netlist['modules']:
        print('FAIL register list: no module %s in %s' % (top, netlist_path))
        return 1
    found, unnamed = registers(netlist, top)
    if not found:
        print('FAIL register list: no registers found in %s' % top)
        return 1
    if unnamed:
        print('FAIL register list: %d register bits of %s without a name, such as %s'
              % (len(unnamed), top, unnamed[0]))
        return 1
    write(found, output)
    print('%s: %d registers, %d bits compared' % (top, len(found), sum(found.values())))
    return 0


if __name__ == '__main__':
    sys.exit(main())
