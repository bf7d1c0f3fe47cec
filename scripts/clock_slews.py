#!/usr/bin/env python3
"""Summary of the clock net check of one revision (scripts/clock_slews.tcl).

Reads the pin and net tables that the check wrote for each corner and mode
under one folder, prints for each corner the nets and pins judged, the pins
over the limit by class and the worst pin with its net, then the worst nets
of each class with their driver, wire, load, fanout and slew. It fails if a
table is missing, empty or unparsed, if the corners' counts differ, or if
any pin is over the limit.

Usage: clock_slews.py FOLDER [--limit PS] [--worst N]
"""
import argparse
import csv
import pathlib
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CLASSES = ("port", "upper", "leaf", "feed", "gated", "sink")
NET_CLASSES = ("port", "upper", "leaf", "feed", "gated")


def read_table(path, columns):
    if not path.is_file() or path.stat().st_size == 0:
        raise ValueError(f"{path} is missing or empty")
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or any(c not in reader.fieldnames for c in columns):
            raise ValueError(f"{path} lacks the columns {columns}")
        rows = list(reader)
    if not rows:
        raise ValueError(f"{path} has no rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--limit", type=float, default=80.0)
    parser.add_argument("--worst", type=int, default=3)
    args = parser.parse_args()
    name = args.folder.name
    failed = False
    counts = {}
    worst_nets = {}
    for corner in CORNERS:
        over_by_class = {c: 0 for c in CLASSES}
        corner_worst = (0.0, "", "", "")
        for mode in MODES:
            folder = args.folder / f"{corner}_{mode}"
            try:
                pins = read_table(folder / "pins.tsv", ("class", "net", "pin", "rise_ps", "fall_ps"))
                nets = read_table(folder / "nets.tsv", ("class", "net", "driver_cell", "fanout",
                                                        "wire_um", "load_fF", "worst_ps"))
                pin_slews = [(max(float(p["rise_ps"]), float(p["fall_ps"])), p) for p in pins]
                net_rows = [(float(n["worst_ps"]), n) for n in nets]
            except (ValueError, KeyError) as error:
                print(f"clock slews {name}: FAIL {corner} {mode}: {error}")
                failed = True
                continue
            key = (len(nets), len(pins))
            counts.setdefault(corner, set()).add(key)
            for slew, pin in pin_slews:
                if slew > args.limit:
                    over_by_class[pin["class"]] = over_by_class.get(pin["class"], 0) + 1
                if slew > corner_worst[0]:
                    corner_worst = (slew, pin["pin"], pin["net"], mode)
            for slew, net in net_rows:
                entry = worst_nets.setdefault((corner, net["class"]), {})
                old = entry.get(net["net"])
                if old is None or slew > old[0]:
                    entry[net["net"]] = (slew, net, mode)
        sizes = counts.get(corner, set())
        if len(sizes) != 1:
            print(f"clock slews {name}: FAIL {corner}: the modes judged different counts {sorted(sizes)}")
            failed = True
            continue
        nets_count, pins_count = next(iter(sizes))
        over = sum(over_by_class.values())
        if over:
            failed = True
        classes = ", ".join(f"{c} {over_by_class.get(c, 0)}" for c in CLASSES)
        print(f"clock slews {name}: {corner}: {nets_count} nets and {pins_count} pins in each mode; "
              f"{over} pin slews over {args.limit:.0f} ps in the two modes ({classes}); "
              f"worst {corner_worst[0]:.1f} ps at {corner_worst[1]} on {corner_worst[2]} ({corner_worst[3]})")
    if len(set().union(*counts.values()) if counts else set()) > 1:
        print(f"clock slews {name}: FAIL the corners judged different counts")
        failed = True
    for corner in CORNERS:
        for cls in NET_CLASSES:
            entry = worst_nets.get((corner, cls), {})
            for slew, net, mode in sorted(entry.values(), key=lambda item: -item[0])[:args.worst]:
                print(f"clock slews {name}: {corner} {cls:5s} {slew:6.1f} ps  {net['net']}  "
                      f"driver {net['driver_cell']}, fanout {net['fanout']}, wire {net['wire_um']} um, "
                      f"load {net['load_fF']} fF")
    verdict = "FAIL" if failed else "PASS"
    print(f"clock slews {name}: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
