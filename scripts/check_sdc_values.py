#!/usr/bin/env python3
# SDC hold uncertainty and transition limit

import argparse
import re
import sys


def numbers(text, pattern):
    return [float(value) for value in re.findall(pattern, text, re.MULTILINE)]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the hold uncertainty of each clock and the data transition limit in an SDC.")
    parser.add_argument("sdc")
    parser.add_argument("--hold-uncertainty-ps", type=float, required=True)
    parser.add_argument("--max-transition-ps", type=float, required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    options = parser.parse_args(argv)

    try:
        with open(options.sdc) as handle:
            text = handle.read()
    except OSError as error:
        print("sdc values: FAIL, cannot read %s: %s" % (options.sdc, error))
        return 1
    print("sdc values: %s" % options.sdc)

    # Read the values as written
    if not re.search(r"^set_units -time ps -capacitance fF", text, re.MULTILINE):
        print("sdc values: FAIL, the file does not set ps and fF units")
        return 1
    values = []
    for clock in options.clocks:
        pattern = r"^set_clock_uncertainty -hold ([0-9.]+) \[get_clocks %s\]" % re.escape(clock)
        values.append(("hold uncertainty of " + clock, numbers(text, pattern), options.hold_uncertainty_ps))
    transition = numbers(text, r"^set_max_transition ([0-9.]+) \[current_design\]")
    values.append(("data transition limit", transition, options.max_transition_ps))

    failed = False
    for name, found, wanted in values:
        if len(found) != 1:
            print("sdc values: FAIL, %s set %d times" % (name, len(found)))
            failed = True
        elif found[0] != wanted:
            print("sdc values: FAIL, %s is %g ps, expected %g ps" % (name, found[0], wanted))
            failed = True
        else:
            print("sdc values: %s %g ps" % (name, found[0]))
    print("sdc values: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
