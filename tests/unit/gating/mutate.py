#!/usr/bin/env python3
"""Lists the clock gates of an RTL file, or writes a copy with one gate's enable widened or narrowed.

Usage: mutate.py list SOURCE
       mutate.py widen|narrow SOURCE INSTANCE OUTPUT

A widened gate has its enable tied high. A narrowed gate has its enable ANDed with bit 1 of a free-running
cycle counter added to the module, so that it is cut in two cycles of every four.
"""
import re
import sys

GATE = re.compile(r'\bexc_clock_gate\s+(\w+)\s*\(')

COUNTER = """
    reg [1:0] narrowed_cycle = 2'd0;

    always @(posedge clock) begin
        narrowed_cycle <= narrowed_cycle + 2'd1;
    end
"""


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '(':
            depth += 1
        elif text[index] == ')':
            depth -= 1
            if depth == 0:
                return index
    raise SystemExit('unbalanced parentheses after offset %d' % start)


def mutate(text, instance, kind):
    for match in GATE.finditer(text):
        if match.group(1) != instance:
            continue
        body_end = closing(text, match.end() - 1)
        enable = re.compile(r'\.enable\s*\(').search(text, match.end(), body_end)
        if not enable:
            raise SystemExit('%s has no enable connection' % instance)
        expression_end = closing(text, enable.end() - 1)
        expression = text[enable.end():expression_end].strip()
        if kind == 'widen':
            replacement = "1'b1"
        else:
            replacement = '(%s) & narrowed_cycle[1]' % expression
        text = text[:enable.end()] + replacement + text[expression_end:]
        if kind == 'narrow':
            module = text.rfind('\nmodule ', 0, match.start())
            header_end = re.compile(r'^\);\s*$', re.M).search(text, module + 1)
            if not header_end:
                raise SystemExit('no end of the port list before %s' % instance)
            text = text[:header_end.end()] + '\n' + COUNTER + text[header_end.end():]
        return text, expression
    raise SystemExit('no clock gate %s' % instance)


def main():
    if sys.argv[1] == 'list':
        with open(sys.argv[2]) as handle:
            for match in GATE.finditer(handle.read()):
                print(match.group(1))
        return 0
    kind, source, instance, output = sys.argv[1:5]
    with open(source) as handle:
        text = '\n' + handle.read()
    text, expression = mutate(text, instance, kind)
    with open(output, 'w') as handle:
        handle.write(text[1:])
    print('%s %s: enable %s' % (kind, instance, "1'b1" if kind == 'widen' else '(%s) & narrowed_cycle[1]' % expression))
    return 0


if __name__ == '__main__':
    sys.exit(main())
