#!/usr/bin/env python3
"""Apply a timing view's margins to its nominal Liberty model.

flow/views.tcl writes, for one corner, the nominal model that
write_timing_model gives and a table of margins per port:

  setup  added to the input's setup constraints: its on-chip variation and
         the effect of the driver's slew, which the model's scalar checks
         leave out
  hold   added to the input's hold constraints, likewise
  early  taken from the output's clock-to-output delays in the early
         library: the gap between its latest and its earliest path; "none"
         where there is no arrival to measure, and the arc is kept

Two libraries come out: the late one, which a top reads for every analysis,
and the early one, which it reads with read_liberty -min. Every table of a
setup, hold or clock-to-output arc must find its margin, and every margin its
table; anything else stops the script with an error.

Usage: view_margins.py NOMINAL_LIB MARGINS_TSV LATE_LIB EARLY_LIB
"""

import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
TABLE = re.compile(r'^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(')
VALUES = re.compile(r'values\("([^"]*)"')
LIBRARY = re.compile(r'^library\s*\((\w+)\)')

CONSTRAINTS = {'setup_rising': 'setup', 'hold_rising': 'hold',
               'setup_falling': 'setup', 'hold_falling': 'hold'}
EDGES = {'rising_edge', 'falling_edge'}
KINDS = ('setup', 'hold', 'early')


def read_margins(path):
    margins = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3 or fields[1] not in KINDS:
                raise SystemExit(f'{path}:{number}: cannot read "{line.strip()}"')
            if fields[2] == 'none' and fields[1] == 'early':
                value = None
            else:
                try:
                    value = float(fields[2])
                except ValueError:
                    raise SystemExit(f'{path}:{number}: "{fields[2]}" is not a number')
            margins[(fields[0], fields[1])] = value
    if not margins:
        raise SystemExit(f'{path} holds no margin')
    return margins


def shift_values(line, delta):
    """Add delta to every number inside values("...") on this line."""
    def shifted(match):
        numbers = []
        for item in match.group(1).split(','):
            numbers.append(f'{float(item) + delta:.5f}')
        return 'values("' + ','.join(numbers) + '"'
    return VALUES.sub(shifted, line)


def apply(lines, margins, early):
    """Return the library's lines with the margins applied, and the margins used."""
    out = []
    used = set()
    pin = None
    timing_type = None
    table = None
    for number, line in enumerate(lines, 1):
        found = LIBRARY.match(line)
        if found and early:
            line = line.replace(found.group(1), found.group(1) + '_early', 1)
        found = PIN.match(line)
        if found:
            pin = found.group(1)
            timing_type = None
        found = TIMING_TYPE.match(line)
        if found:
            timing_type = found.group(1)
        found = TABLE.match(line)
        if found:
            table = found.group(1)
        if 'values(' in line and table is not None:
            kind = None
            if timing_type in CONSTRAINTS and table in ('rise_constraint', 'fall_constraint'):
                kind = CONSTRAINTS[timing_type]
            elif timing_type in EDGES and table in ('cell_rise', 'cell_fall') and early:
                kind = 'early'
            if kind is not None:
                if (pin, kind) not in margins:
                    raise SystemExit(f'line {number}: {timing_type} {table} of pin {pin} has no {kind} margin')
                sign = -1.0 if kind == 'early' else 1.0
                if not line.rstrip().endswith(');'):
                    raise SystemExit(f'line {number}: a table of pin {pin} spans lines, which this script does not read')
                if margins[(pin, kind)] is not None:
                    line = shift_values(line, sign * margins[(pin, kind)])
                used.add((pin, kind))
            table = None
        out.append(line)
    return out, used


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    nominal, margins_path, late_path, early_path = sys.argv[1:]
    margins = read_margins(margins_path)
    with open(nominal) as source:
        lines = source.read().split('\n')
    if not any(LIBRARY.match(line) for line in lines):
        raise SystemExit(f'{nominal} names no library')
    late, used_late = apply(lines, margins, early=False)
    early, used_early = apply(lines, margins, early=True)
    unused = sorted(set(margins) - used_late - used_early)
    # An output margin only serves the early library; an input's serve both.
    unused = [key for key in unused if not (key[1] != 'early' and key in used_early)]
    if unused:
        shown = ', '.join(f'{pin} {kind}' for pin, kind in unused[:8])
        raise SystemExit(f'{len(unused)} margins found no arc: {shown}')
    with open(late_path, 'w') as target:
        target.write('\n'.join(late))
    with open(early_path, 'w') as target:
        target.write('\n'.join(early))
    for kind in KINDS:
        values = [value for (pin, which), value in margins.items() if which == kind and value is not None]
        if values:
            print(f'view margins: {kind} on {len(values)} ports, {min(values):.1f} to {max(values):.1f} ps')
    kept = sorted(f'{pin} {which}' for (pin, which), value in margins.items() if value is None)
    if kept:
        print(f'view margins: early arcs kept as modelled, with no latest arrival to measure: {len(kept)} ({kept[0]} ...)')
    print(f'view margins: wrote {late_path} and {early_path}')


if __name__ == '__main__':
    main()
