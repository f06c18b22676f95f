#!/usr/bin/env python3
"""Writes the capture unit's loop-delay case and checks where its feedback windows opened.

Usage: capture_offset.py generate|check FOLDER

A capture at a delay of 40 samples is followed by a write of 52 while the unit is idle, then a capture at 52,
then a capture with the test enable held high. Each capture is read back in full, and its feedback window must
open at the delay in force at its start.
"""
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'correction'))
import correction_check  # noqa: E402

FIELDS = [('test_enable', 1)] + correction_check.FIELDS['capture']
SEED = 52
LENGTH = 12800
RESET_CYCLES = 3
READ_LATENCY = 2

# start cycle, problem select, delay, test enable, first read-back cycle
CAPTURES = [(100, 0, 40, 0, 2500),
            (4400, 0, 52, 0, 6900),
            (8300, 1, 7, 1, 10700)]
DELAY_WRITE = 4000
QUIET_CYCLES = 300


def rows_for_case():
    rng = random.Random(SEED)
    rows = [{'reset_n': int(cycle >= RESET_CYCLES), 'capture_offset': 40} for cycle in range(LENGTH)]
    for cycle in range(RESET_CYCLES, LENGTH):
        row = rows[cycle]
        row['stream_running'] = int(cycle > 20)
        if cycle >= DELAY_WRITE:
            row['capture_offset'] = 52
        if cycle % 4 == 1:
            row['fir_valid'] = 1
            row['fir_i'] = rng.randrange(1 << 16)
            row['fir_q'] = rng.randrange(1 << 16)
        if cycle % 4 == 3:
            row['pd_valid'] = 1
            row['pd_i'] = rng.randrange(1 << 16)
            row['pd_q'] = rng.randrange(1 << 16)
        if cycle % 4 == 2 and cycle > 20:
            row['adc_sample_valid'] = 1
            row['adc_sample_i'] = rng.randrange(1 << 12)
            row['adc_sample_q'] = rng.randrange(1 << 12)
    for start, select, delay, test_enable, read_start in CAPTURES:
        rows[start]['capture_start'] = 1
        rows[start]['capture_select'] = select
        rows[start]['capture_offset'] = delay
        if test_enable:
            for cycle in range(start - 20, read_start + 1200):
                rows[cycle]['test_enable'] = 1
        for address in range(1024):
            rows[read_start + address]['capture_read'] = 1
            rows[read_start + address]['capture_read_addr'] = address
    return rows


def generate(folder):
    rows = rows_for_case()
    with open(os.path.join(folder, 'offset_stimulus.hex'), 'w') as handle:
        for row in rows:
            word = 0
            for name, width in FIELDS:
                word = (word << width) | (row.get(name, 0) & ((1 << width) - 1))
            handle.write('%032x\n' % word)
    with open(os.path.join(folder, 'offset_cycles'), 'w') as handle:
        handle.write('%d\n' % len(rows))


def feedback_word(row):
    i = row['adc_sample_i']
    q = row['adc_sample_q']
    extend_i = 0xF if i & 0x800 else 0
    extend_q = 0xF if q & 0x800 else 0
    return (extend_i << 28) | (i << 16) | (extend_q << 12) | q


def expected_words(rows, start, select, delay):
    transmit_rows = [cycle for cycle in range(start + 1, len(rows))
                     if rows[cycle].get('pd_valid' if select else 'fir_valid')][:512]
    transmitted = [(rows[cycle]['pd_i' if select else 'fir_i'] << 16) | rows[cycle]['pd_q' if select else 'fir_q']
                   for cycle in transmit_rows]
    window = transmit_rows[delay]
    feedback = [feedback_word(rows[cycle]) for cycle in range(window, len(rows))
                if rows[cycle].get('adc_sample_valid')][:512]
    return transmitted, feedback


def check(folder):
    rows = rows_for_case()
    path = os.path.join(folder, 'offset_rtl.txt')
    if not os.path.exists(path):
        print('FAIL capture delay: no log from the testbench')
        return False
    with open(path) as handle:
        logged = [line.split() for line in handle if line.strip()]
    if len(logged) != len(rows):
        print('FAIL capture delay: %d logged cycles for %d stimulus rows' % (len(logged), len(rows)))
        return False
    passed = True
    quiet = [int(fields[3]) for fields in logged[DELAY_WRITE - QUIET_CYCLES:DELAY_WRITE + QUIET_CYCLES]]
    if any(quiet):
        print('FAIL capture delay: the window gate pulsed within %d cycles of the write' % QUIET_CYCLES)
        passed = False
    else:
        print('capture delay: the window gate was closed from %d cycles before the write to %d cycles after it'
              % (QUIET_CYCLES, QUIET_CYCLES))
    for start, select, delay, test_enable, read_start in CAPTURES:
        read = [logged[read_start + address + READ_LATENCY][2] for address in range(1024)]
        transmitted, feedback = expected_words(rows, start, select, delay)
        label = 'capture at %d samples%s' % (delay, ', test enable high' if test_enable else '')
        if read[:512] != ['%08x' % word for word in transmitted]:
            print('FAIL capture delay, %s: transmitted words differ from the stimulus' % label)
            passed = False
            continue
        opened = [candidate for candidate in range(0, 120)
                  if ['%08x' % word for word in expected_words(rows, start, select, candidate)[1]] == read[512:]]
        if opened != [delay]:
            where = 'at %d samples' % opened[0] if opened else 'at no delay from 0 to 119'
            print('FAIL capture delay, %s: the feedback window opened %s' % (label, where))
            passed = False
        else:
            print('capture delay, %s: the feedback window opened at %d samples' % (label, delay))
    return passed


def main():
    action, folder = sys.argv[1:3]
    if action == 'generate':
        generate(folder)
        return 0
    return 0 if check(folder) else 1


if __name__ == '__main__':
    sys.exit(main())
