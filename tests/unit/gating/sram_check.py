#!/usr/bin/env python3
"""Writes stimulus for the SRAM wrappers' port clock gates and checks the testbench log.

Usage: sram_check.py generate|compare FOLDER
"""
import os
import random
import sys

SEED = 71
FIELDS = [('test_enable', 1),
          ('byte_select', 1), ('byte_write', 1), ('byte_address', 10), ('byte_data', 8),
          ('single_select0', 1), ('single_write0', 1), ('single_address0', 9), ('single_data0', 32),
          ('single_select1', 1), ('single_address1', 9),
          ('dual_select0', 1), ('dual_write0', 1), ('dual_address0', 9), ('dual_data0', 32),
          ('dual_select1', 1), ('dual_address1', 9)]

# every macro clock pin, the select that must open it, and its place in the logged edge counts and levels;
# clk1 of the single-port wrapper is tied low, so it never has a select
PINS = [('u_byte clk0', 'byte_select'),
        ('u_single clk0', 'single_select0'),
        ('u_single clk1', None),
        ('u_dual clk0', 'dual_select0'),
        ('u_dual clk1', 'dual_select1')]

# each read port, its select, write, address and the words it can hold
READ_PORTS = [('u_byte read data', 'byte_select', 'byte_write', 'byte_address', 'byte', 2),
              ('u_single read data 0', 'single_select0', 'single_write0', 'single_address0', 'single', 8),
              ('u_dual read data 0', 'dual_select0', 'dual_write0', 'dual_address0', 'dual', 8),
              ('u_dual read data 1', 'dual_select1', None, 'dual_address1', 'dual', 8)]
LOG_READS = {'u_byte read data': 0, 'u_single read data 0': 1, 'u_dual read data 0': 3, 'u_dual read data 1': 4}
SHOWN = 5


def pack(row):
    word = 0
    for name, width in FIELDS:
        word = (word << width) | (row.get(name, 0) & ((1 << width) - 1))
    return word


def access(rng, row, prefix, address_bits, data_bits, hot, select_chance):
    if rng.random() >= select_chance:
        return
    address = rng.randrange(hot) if rng.random() < 0.8 else rng.randrange(1 << address_bits)
    if prefix == 'byte':
        row['byte_select'] = 1
        row['byte_write'] = int(rng.random() < 0.5)
        row['byte_address'] = address
        row['byte_data'] = rng.randrange(1 << data_bits)
    else:
        row[prefix + '_select0'] = 1
        row[prefix + '_write0'] = int(rng.random() < 0.5)
        row[prefix + '_address0'] = address
        row[prefix + '_data0'] = rng.randrange(1 << data_bits)


def second_port(rng, row, prefix, select_chance):
    if rng.random() >= select_chance:
        return
    address = rng.randrange(24) if rng.random() < 0.8 else rng.randrange(512)
    # a port 1 read of the word that port 0 writes in the same cycle has no defined result in the kit's model
    if row.get(prefix + '_select0') and row.get(prefix + '_write0') and row.get(prefix + '_address0') == address:
        return
    row[prefix + '_select1'] = 1
    row[prefix + '_address1'] = address


def segment(rng, rows, length, select_chance, test_enable=0):
    for _ in range(length):
        row = {'test_enable': test_enable}
        access(rng, row, 'byte', 10, 8, 24, select_chance)
        access(rng, row, 'single', 9, 32, 24, select_chance)
        access(rng, row, 'dual', 9, 32, 24, select_chance)
        second_port(rng, row, 'single', select_chance)
        second_port(rng, row, 'dual', select_chance)
        rows.append(row)


def generate(folder):
    rng = random.Random(SEED)
    rows = []

    # fill the hot addresses first, so that most reads return written data
    for address in range(24):
        rows.append({'byte_select': 1, 'byte_write': 1, 'byte_address': address, 'byte_data': rng.randrange(256),
                     'single_select0': 1, 'single_write0': 1, 'single_address0': address,
                     'single_data0': rng.randrange(1 << 32),
                     'dual_select0': 1, 'dual_write0': 1, 'dual_address0': address,
                     'dual_data0': rng.randrange(1 << 32)})

    # random traffic with runs of idle cycles and of back-to-back accesses
    for _ in range(120):
        kind = rng.random()
        if kind < 0.3:
            segment(rng, rows, rng.randint(1, 40), 0.0)
        elif kind < 0.5:
            segment(rng, rows, rng.randint(1, 30), 1.0)
        else:
            segment(rng, rows, rng.randint(1, 60), rng.choice([0.1, 0.3, 0.5, 0.7]))

    # test enable held high over idle and busy cycles
    segment(rng, rows, 40, 0.0, 1)
    segment(rng, rows, 200, 0.4, 1)
    segment(rng, rows, 20, 0.0, 1)
    segment(rng, rows, 100, 0.5)

    # a row of idle cycles lets the last reads reach the log
    rows.extend({} for _ in range(4))

    with open(os.path.join(folder, 'sram_stimulus.hex'), 'w') as handle:
        for row in rows:
            handle.write('%032x\n' % pack(row))
    with open(os.path.join(folder, 'sram_cycles'), 'w') as handle:
        handle.write('%d\n' % len(rows))
    return rows


def report(problems, label, message):
    problems.setdefault(label, []).append(message)


def compare(folder):
    rows = generate(folder)
    path = os.path.join(folder, 'sram_rtl.txt')
    if not os.path.exists(path):
        print('FAIL sram wrappers: no log from the testbench')
        return False
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if len(lines) != len(rows):
        print('FAIL sram wrappers: %d logged cycles for %d stimulus rows' % (len(lines), len(rows)))
        return False

    problems = {}
    pulses = {pin: 0 for pin, _ in PINS}
    for cycle, (row, fields) in enumerate(zip(rows, lines)):
        edges = fields[5:10]
        high = fields[10]
        low = fields[11]
        for index, (pin, select) in enumerate(PINS):
            if select is None:
                expected = 0
            else:
                expected = 1 if (row.get(select) or row.get('test_enable')) else 0
            count = int(edges[index]) if edges[index].isdigit() else -1
            pulses[pin] += max(count, 0)
            if count != expected:
                state = 'selected' if expected else 'not selected'
                report(problems, pin, '%s: cycle %d, %s, %s rising edges' % (pin, cycle, state, edges[index]))
            if high[index] != str(expected):
                report(problems, pin, '%s: cycle %d, level %s in the high phase, expected %d'
                       % (pin, cycle, high[index], expected))
            if low[index] != '0':
                report(problems, pin, '%s: cycle %d, level %s in the low phase' % (pin, cycle, low[index]))

    # a read in row n reaches the read register at the edge of row n + 1, which line n + 1 logs
    reads = {label: 0 for label, *_ in READ_PORTS}
    memories = {'byte': {}, 'single': {}, 'dual': {}}
    for cycle, row in enumerate(rows):
        expected_reads = []
        for label, select, write, address, memory, digits in READ_PORTS:
            if row.get(select) and not (write and row.get(write)):
                word = memories[memory].get(row.get(address, 0))
                expected_reads.append((label, row.get(address, 0), word, digits))
        for prefix in ('byte', 'single', 'dual'):
            suffix = '' if prefix == 'byte' else '0'
            if row.get(prefix + '_select' + suffix) and row.get(prefix + '_write' + suffix):
                memories[prefix][row.get(prefix + '_address' + suffix, 0)] = row.get(prefix + '_data' + suffix, 0)
        if cycle + 1 >= len(lines):
            continue
        for label, address, word, digits in expected_reads:
            got = lines[cycle + 1][LOG_READS[label]]
            expected = 'x' * digits if word is None else '%0*x' % (digits, word)
            reads[label] += 1
            if got != expected:
                report(problems, label, '%s: cycle %d, address %d gave %s, written %s'
                       % (label, cycle, address, got, expected))

    for label in sorted(problems):
        for message in problems[label][:SHOWN]:
            print('FAIL ' + message)
        if len(problems[label]) > SHOWN:
            print('FAIL %s: %d more' % (label, len(problems[label]) - SHOWN))
    selected = {pin: sum(1 for row in rows if select and (row.get(select) or row.get('test_enable')))
                for pin, select in PINS}
    for pin, _ in PINS:
        print('%s: %d rising edges in %d cycles, %d of them selected or under test enable'
              % (pin, pulses[pin], len(rows), selected[pin]))
    for label in reads:
        print('%s: %d reads checked' % (label, reads[label]))
    if min(reads.values()) == 0:
        print('FAIL sram wrappers: a read port was never checked')
        return False
    if problems:
        print('sram wrappers: FAIL')
        return False
    print('sram wrappers: PASS')
    return True


def main():
    action, folder = sys.argv[1:3]
    if action == 'generate':
        generate(folder)
        return 0
    return 0 if compare(folder) else 1


if __name__ == '__main__':
    sys.exit(main())
