#!/usr/bin/env python3
# ============================================================================
# group_clocks.py : shift group clocks joined for the check
# ============================================================================
# The scan stage moves flops and copies of clock gates between the four shift
# group clocks, which the checker pairs by the gate that drives them. With
# test_mode low every group gate is open, so the four clocks are equal from
# the first low phase of core_clk on. Every load of groups 1 to 3 is moved
# onto group 0 only after the Liberty functions of the cells show GATE at 1
# and SCE at 0 on each group gate, and the script stops otherwise.

import re
import sys

GROUP_GATE = re.compile(r'\\u_core\.u_clock_reset\.g_group\[(\d)\]\.u_gate\.u_cell$')
OUTPUT_PINS = {'Y', 'X', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO', 'p2c'}


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
def read_functions(paths):
    functions = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell and pin:
                functions[(cell, pin)] = found.group(1)
    return functions


def tokens(text):
    return re.findall(r'\w+|[!()*+^&|\']', text)


def evaluate(text, values):
    """Three-valued value of a Liberty function (None is unknown)."""
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def factor():
        item = take()
        if item == '!':
            value = factor()
            return None if value is None else 1 - value
        if item == '(':
            value = either()
            take()
        elif item in ('0', '1'):
            value = int(item)
        else:
            value = values.get(item)
        while peek() == "'":
            take()
            value = None if value is None else 1 - value
        return value

    def exclusive():
        value = factor()
        while peek() == '^':
            take()
            other = factor()
            value = None if value is None or other is None else value ^ other
        return value

    def both():
        value = exclusive()
        while peek() in ('*', '&') or (peek() not in (None, '+', '|', ')')):
            if peek() in ('*', '&'):
                take()
            other = exclusive()
            if value == 0 or other == 0:
                value = 0
            elif value is None or other is None:
                value = None
            else:
                value = 1
        return value

    def either():
        value = both()
        while peek() in ('+', '|'):
            take()
            other = both()
            if value == 1 or other == 1:
                value = 1
            elif value is None or other is None:
                value = None
            else:
                value = 0
        return value

    return either()


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_cells(text):
    cells = []
    for found in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);', text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', found.group(3))}
        cells.append((found.group(1), found.group(2), pins))
    return cells


def main():
    source, target = sys.argv[1], sys.argv[2]
    functions = read_functions(sys.argv[3:])
    text = open(source).read()
    cells = read_cells(text)

    drivers = {}
    for cell, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, pins, pin)

    # Nets under test_mode low
    known = {'test_mode': 0}

    def value(net, depth=0):
        if net in known:
            return known[net]
        result = None
        if net in drivers and depth < 200:
            cell, pins, pin = drivers[net]
            if cell == 'sg13g2_IOPadIn':
                result = value(pins['pad'], depth + 1)
            elif (cell, pin) in functions and not re.search(r'\bI?QN?\b|int_', functions[(cell, pin)]):
                inputs = {other: value(pins[other], depth + 1)
                          for other in tokens(functions[(cell, pin)])
                          if re.match(r'[A-Za-z_]', other) and other in pins}
                result = evaluate(functions[(cell, pin)], inputs)
        known[net] = result
        return result

    clocks = {}
    for cell, name, pins in cells:
        found = GROUP_GATE.match(name)
        if not found:
            continue
        group = int(found.group(1))
        gate, enable = value(pins['GATE']), value(pins['SCE'])
        if gate != 1 or enable != 0:
            sys.exit(f'group_clocks: group {group} gate has GATE {gate} and SCE {enable} with test_mode low')
        clocks[group] = pins['GCLK']
    if sorted(clocks) != [0, 1, 2, 3] or len(set(clocks.values())) != 4:
        sys.exit(f'group_clocks: expected four group clocks, found {clocks}')

    # Loads of groups 1 to 3 onto group 0
    moved = 0
    for group in (1, 2, 3):
        name = re.escape(clocks[group])
        pin = re.compile(r'(\.(?!GCLK\b)\w+\(\s*)' + name + r'(\s*\))')
        text, count = pin.subn(lambda found: found.group(1) + clocks[0] + found.group(2), text)
        moved += count
        if re.search(r'[{,]\s*' + name + r'\s*[,}]|\bassign\b[^;]*' + name + r'\b', text):
            sys.exit(f'group_clocks: {clocks[group]} is read other than by a pin')
    open(target, 'w').write(text)
    print(f'group_clocks: {source}: {moved} clock pins moved onto {clocks[0]}')


if __name__ == '__main__':
    main()
